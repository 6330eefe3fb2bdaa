# Latest arrival at SS of each net that a combinational cell of the frozen layout drives,
# from its own extracted parasitics, for the cone cutter: a net that arrives late leaves
# the change too little of the cycle (flow/meco/cut.py --latest).
set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/config.tcl

read_db $::env(MECO_START)
suppress_message STA 1212
define_corners slow
foreach lib [concat $libs(SS) [list $macro_lib]] {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/flow.sdc
read_spef -corner slow $::env(MECO_START_SPEF)

set out [open $::env(MECO_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} {
      continue
    }
    puts $out "[string map {\\ {}} [$net getName]]\t[format %.1f [expr {max($rise, $fall)}]]"
    incr count
  }
}
close $out
puts "meco_arrivals: $count nets with an arrival at SS"
