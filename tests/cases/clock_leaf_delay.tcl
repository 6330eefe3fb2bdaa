# A copy of the clock tree in which the sinks of one leaf buffer of clk are moved behind
# a chain of three BUFx2. The leaf is the one that drives the latest flop at the slow
# corner, so its flops become the latest of the tree and the spread grows by the chain's
# delay.
set flow_dir [file dirname [info script]]/../../flow
source $flow_dir/config.tcl
read_db $::env(GOOD_DB)
suppress_message STA 1212
foreach lib [concat $libs(SS) [list $macro_lib]] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/flow.sdc
source $rc_tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set leaf ""
set latest 0.0
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
      set leaf $inst
    }
  }
}
if {$leaf eq ""} {
  error "clock_leaf_delay: no clock buffer drives a flop in $::env(GOOD_DB)"
}

set net [[$leaf findITerm Y] getNet]
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
puts [format "clock_leaf_delay: %s (%s) drives %d pins, latest flop at %.1f ps" [$leaf getName] \
  [[$leaf getMaster] getName] [llength $loads] $latest]
foreach iterm $loads {
  puts "clock_leaf_delay: sink [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]"
}

# chain
lassign [$leaf getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set from $net
for {set index 1} {$index <= 3} {incr index} {
  set buffer [odb::dbInst_create $block $master clkbuf_leaf_delay_$index]
  set to [odb::dbNet_create $block clknet_leaf_delay_$index]
  $to setSigType CLOCK
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set from $to
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $from
}
write_db $::env(BAD_DB)
