set scan_block [ord::get_db_block]
set scan_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_core_chains 7
set scan_register_chain 7

# Narrow columns shorten the steps within a column and add turns at its ends. Columns of
# 3 um gave the least scan wire on this strip, about 20 mm against 24 mm at 6 um.
set scan_column_width 3.0

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# Follows a clock net back through buffers and clock gates to its port.
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [scan_input_net $inst CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [scan_input_net $inst A]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by [$inst getName], a $master"
    }
  }
  error "scan_stitch: clock net [$net getName] is deeper than 32 cells"
}

# The flops that a net reaches through buffers and inverters, with the pin that each uses.
proc scan_flop_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend loads [list $inst [[$iterm getMTerm] getName]]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_flop_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    } else {
      lappend loads [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# flops by clock
set scan_flops [dict create]
set scan_clock_of [dict create]
set scan_net_port [dict create]
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [scan_input_net $inst CLK]
  set clock_name [$clock_net getName]
  if {![dict exists $scan_net_port $clock_name]} {
    dict set scan_net_port $clock_name [scan_clock_port $clock_net]
  }
  set port [dict get $scan_net_port $clock_name]
  if {$port ni {clk reg_clk}} {
    error "scan_stitch: [$inst getName] is clocked from port $port"
  }
  dict set scan_clock_of [$inst getName] $port
  dict lappend scan_flops $port $inst
}

# Every SI is cut here and joins its chain below.
foreach inst [concat {*}[dict values $scan_flops]] {
  [$inst findITerm SI] disconnect
}

# Each synchronizer's first stage goes straight ahead of its second stage, so its output
# reaches that flop alone (on D and on SI) and never a scan output, where the crossing
# check would count a second load.
set scan_leader [dict create]
set scan_followers [dict create]
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]
      || ![string match *_sync.first_stage_reg* [$inst getName]]} {
    continue
  }
  set next {}
  foreach load [scan_flop_loads [scan_input_net $inst QN] 4] {
    lassign $load flop pin
    if {$pin ne "D" || ![string match SDFH* [[$flop getMaster] getName]]} {
      error "scan_stitch: synchronizer stage [$inst getName] drives [$flop getName]/$pin"
    }
    lappend next $flop
  }
  set next [lsort -unique $next]
  if {[llength $next] != 1} {
    error "scan_stitch: synchronizer stage [$inst getName] drives [llength $next] flops, expected one"
  }
  set second [lindex $next 0]
  if {[dict get $scan_clock_of [$inst getName]] ne [dict get $scan_clock_of [$second getName]]} {
    error "scan_stitch: [$inst getName] and [$second getName] are on different clocks"
  }
  dict set scan_leader [$second getName] $inst
  dict set scan_followers [$inst getName] 1
}

# Orders a group of flops as a U over its area: out along the lower half from the edge
# nearest the scan pins, back along the upper half, each half in serpentine columns.
proc scan_order {flops near_x column_width} {
  global scan_leader scan_followers
  set units {}
  set heights {}
  set x_min {}
  set x_max {}
  foreach inst $flops {
    if {[dict exists $scan_followers [$inst getName]]} {
      continue
    }
    lassign [scan_center $inst] x y
    lappend units [list $inst $x $y]
    lappend heights $y
    if {$x_min eq {} || $x < $x_min} {
      set x_min $x
    }
    if {$x_max eq {} || $x > $x_max} {
      set x_max $x
    }
  }
  set heights [lsort -integer $heights]
  set median [lindex $heights [expr {[llength $heights] / 2}]]
  set edge [expr {abs($near_x - $x_min) <= abs($near_x - $x_max) ? $x_min : $x_max}]

  set keyed {}
  foreach unit $units {
    lassign $unit inst x y
    set column [expr {int(abs($x - $edge) / $column_width)}]
    set upper [expr {$y >= $median}]
    set rising [expr {($column % 2 == 0) != $upper}]
    set along [expr {$upper ? -$column : $column}]
    set across [expr {$rising ? $y : -$y}]
    lappend keyed [list $upper $along $across $x $inst]
  }
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  set order {}
  foreach entry $keyed {
    set inst [lindex $entry end]
    if {[dict exists $scan_leader [$inst getName]]} {
      lappend order [dict get $scan_leader [$inst getName]]
    }
    lappend order $inst
  }
  return $order
}

proc scan_pin_center {name} {
  global scan_block
  set bterm [$scan_block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getBPins] eq {}} {
    error "scan_stitch: no placed port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_chain_x {chain} {
  set input [scan_pin_center "scan_in\[$chain\]"]
  set output [scan_pin_center "scan_out\[$chain\]"]
  return [expr {([lindex $input 0] + [lindex $output 0]) / 2}]
}

# core flops in balanced slices by x
set scan_chains [dict create]
set core_units {}
foreach inst [dict get $scan_flops clk] {
  if {[dict exists $scan_followers [$inst getName]]} {
    continue
  }
  lappend core_units [list [lindex [scan_center $inst] 0] $inst]
}
set core_list {}
foreach unit [lsort -integer -index 0 $core_units] {
  set inst [lindex $unit 1]
  if {[dict exists $scan_leader [$inst getName]]} {
    lappend core_list [dict get $scan_leader [$inst getName]]
  }
  lappend core_list $inst
}
set core_count [llength $core_list]

# A cut between a synchronizer's two stages moves the flop ahead of the pair behind it.
set core_cuts {0}
for {set slice 1} {$slice < $scan_core_chains} {incr slice} {
  set cut [expr {($slice * $core_count + $scan_core_chains / 2) / $scan_core_chains}]
  if {[dict exists $scan_followers [[lindex $core_list [expr {$cut - 1}]] getName]]} {
    set core_list [lreplace $core_list [expr {$cut - 2}] $cut \
      [lindex $core_list [expr {$cut - 1}]] [lindex $core_list $cut] [lindex $core_list [expr {$cut - 2}]]]
  }
  lappend core_cuts $cut
}
lappend core_cuts $core_count

set core_by_pin {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  lappend core_by_pin [list [scan_chain_x $chain] $chain]
}
set slice 0
foreach entry [lsort -integer -index 0 $core_by_pin] {
  lassign $entry pin_x chain
  set members [lrange $core_list [lindex $core_cuts $slice] [expr {[lindex $core_cuts [expr {$slice + 1}]] - 1}]]
  dict set scan_chains $chain [scan_order $members $pin_x [expr {round($scan_column_width * $scan_dbu)}]]
  incr slice
}

# register port flops
dict set scan_chains $scan_register_chain [scan_order [dict get $scan_flops reg_clk] \
  [scan_chain_x $scan_register_chain] [expr {round($scan_column_width * $scan_dbu)}]]

# stitch
set scan_report {}
dict for {chain flops} $scan_chains {
  set net [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]
  set wire 0
  set previous [scan_pin_center "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [scan_input_net $inst QN]
    set here [scan_center $inst]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  set here [scan_pin_center "scan_out\[$chain\]"]
  set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]

  # The scan output's buffer takes the last QN in place of the RTL's constant.
  set output_net [[$scan_block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$output_net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  set constant [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  if {$constant ne "NULL"} {
    set source [$constant getFirstOutput]
    if {[llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0 && $source ne "NULL"
        && [string match TIE* [[[$source getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$source getInst]
      odb::dbNet_destroy $constant
    }
  }

  set clock [dict get $scan_clock_of [[lindex $flops 0] getName]]
  foreach inst $flops {
    if {[dict get $scan_clock_of [$inst getName]] ne $clock} {
      error "scan_stitch: chain $chain mixes $clock and [dict get $scan_clock_of [$inst getName]]"
    }
  }
  if {[dict exists $scan_followers [[lindex $flops end] getName]]} {
    error "scan_stitch: chain $chain ends on synchronizer stage [[lindex $flops end] getName]"
  }
  lappend scan_report [format "%-5d %-7s %6d %8.0f  %s  %s" $chain $clock [llength $flops] \
    [expr {double($wire) / $scan_dbu}] [string map {\\ ""} [[lindex $flops 0] getName]] \
    [string map {\\ ""} [[lindex $flops end] getName]]]
}

set scan_stitched [concat {*}[dict values $scan_chains]]
set scan_total [llength [concat {*}[dict values $scan_flops]]]
if {[llength [lsort -unique $scan_stitched]] != $scan_total || [llength $scan_stitched] != $scan_total} {
  error "scan_stitch: [llength $scan_stitched] places on the chains for $scan_total scan flops"
}

file mkdir $report_dir
set scan_file [open $report_dir/scan_chains.txt w]
puts $scan_file "chain clock   length  wire_um  first  last"
foreach line [lsort -dictionary $scan_report] {
  puts $scan_file $line
}
puts $scan_file ""
puts $scan_file "synchronizer first stages, each ahead of its second stage"
dict for {second first} $scan_leader {
  puts $scan_file "[string map {\\ ""} [$first getName]]  [string map {\\ ""} $second]"
}
close $scan_file
puts "scan_stitch: $scan_total flops on [dict size $scan_chains] chains"
