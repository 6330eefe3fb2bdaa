set scan_block [ord::get_db_block]
set scan_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_core_chains 7
set scan_register_chain 7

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

# flops by clock port and by clock net
set scan_flops [dict create]
set scan_clock_of [dict create]
set scan_net_port [dict create]
set scan_clock_net [dict create]
set scan_group [dict create]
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
  dict set scan_clock_net [$inst getName] $clock_name
  dict set scan_group [$inst getName] $clock_name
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

# Reverses stretches of a walk wherever that shortens it (2-opt), with its start fixed at
# the previous flop and its end free.
proc scan_untangle {start units} {
  set xs [concat [lindex $start 0] [lmap unit $units {lindex $unit 1}]]
  set ys [concat [lindex $start 1] [lmap unit $units {lindex $unit 2}]]
  set order [concat {{}} $units]
  set last [expr {[llength $order] - 1}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      set before_x [lindex $xs [expr {$i - 1}]]
      set before_y [lindex $ys [expr {$i - 1}]]
      set first_x [lindex $xs $i]
      set first_y [lindex $ys $i]
      set cut [expr {abs($first_x - $before_x) + abs($first_y - $before_y)}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set end_x [lindex $xs $j]
        set end_y [lindex $ys $j]
        set old $cut
        set new [expr {abs($end_x - $before_x) + abs($end_y - $before_y)}]
        if {$j < $last} {
          set after_x [lindex $xs [expr {$j + 1}]]
          set after_y [lindex $ys [expr {$j + 1}]]
          set old [expr {$old + abs($after_x - $end_x) + abs($after_y - $end_y)}]
          set new [expr {$new + abs($after_x - $first_x) + abs($after_y - $first_y)}]
        }
        if {$new < $old} {
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
          set first_x [lindex $xs $i]
          set first_y [lindex $ys $i]
          set cut [expr {abs($first_x - $before_x) + abs($first_y - $before_y)}]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lrange $order 1 end]
}

# Walks a chain's flops from its scan input, one clock group at a time, so that a shift
# path crosses between branches of the clock tree only where a group ends. The groups in
# the half of the area nearer the scan pins come first, the others after them. The walk
# always steps to the nearest flop, within the group while it lasts, so that a group in
# several clusters is taken one cluster at a time.
proc scan_order {flops start} {
  global scan_leader scan_followers scan_group
  set members [dict create]
  set heights {}
  foreach inst $flops {
    if {[dict exists $scan_followers [$inst getName]]} {
      continue
    }
    lassign [scan_center $inst] x y
    dict lappend members [dict get $scan_group [$inst getName]] [list $inst $x $y]
    lappend heights $y
  }
  set heights [lsort -integer $heights]
  set median [lindex $heights [expr {[llength $heights] / 2}]]
  lassign $start here_x here_y
  set near_upper [expr {$here_y >= $median}]

  set halves [dict create 0 {} 1 {}]
  dict for {group units} $members {
    set sum_y 0
    foreach unit $units {
      incr sum_y [lindex $unit 2]
    }
    set upper [expr {$sum_y / [llength $units] >= $median}]
    dict lappend halves [expr {$upper != $near_upper}] $group
  }

  set order {}
  foreach half {0 1} {
    set left [dict get $halves $half]
    while {$left ne {}} {
      set best_distance {}
      foreach group $left {
        foreach unit [dict get $members $group] {
          lassign $unit inst x y
          set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
          if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set best_group $group
          }
        }
      }
      set left [lsearch -all -inline -not -exact $left $best_group]
      set entry [list $here_x $here_y]
      set units [dict get $members $best_group]
      set walk {}
      while {$units ne {}} {
        set best_distance {}
        set index 0
        foreach unit $units {
          lassign $unit inst x y
          set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
          if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set best_index $index
          }
          incr index
        }
        lappend walk [lindex $units $best_index]
        lassign [lindex $units $best_index] inst here_x here_y
        set units [lreplace $units $best_index $best_index]
      }
      foreach unit [scan_untangle $entry $walk] {
        set inst [lindex $unit 0]
        if {[dict exists $scan_leader [$inst getName]]} {
          lappend order [dict get $scan_leader [$inst getName]]
        }
        lappend order $inst
      }
      lassign [scan_center [lindex $order end]] here_x here_y
    }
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

# core flops in balanced slices, by clock group centroid and then by x
set scan_chains [dict create]
set core_units {}
foreach inst [dict get $scan_flops clk] {
  if {[dict exists $scan_followers [$inst getName]]} {
    continue
  }
  lappend core_units [list [lindex [scan_center $inst] 0] $inst]
}
set core_units [lsort -integer -index 0 $core_units]

# The ungated flops are spread over the whole strip. They are split into as many x
# slices as there are chains, and each slice is kept together like a gated group.
set position 0
foreach unit $core_units {
  set name [[lindex $unit 1] getName]
  set net [$scan_block findNet [dict get $scan_clock_net $name]]
  if {[llength [$net getBTerms]] > 0} {
    dict set scan_group $name "[$net getName]/[expr {$position * $scan_core_chains / [llength $core_units]}]"
  }
  incr position
}

set group_xs [dict create]
foreach unit $core_units {
  lassign $unit x inst
  dict lappend group_xs [dict get $scan_group [$inst getName]] $x
}
set core_keyed {}
foreach unit $core_units {
  lassign $unit x inst
  set group [dict get $scan_group [$inst getName]]
  set xs [dict get $group_xs $group]
  lappend core_keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $group $x $inst]
}
set core_keyed [lsort -dictionary -index 1 [lsort -integer -index 2 $core_keyed]]
set core_list {}
foreach unit [lsort -integer -index 0 $core_keyed] {
  set inst [lindex $unit end]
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
  dict set scan_chains $chain [scan_order $members [scan_pin_center "scan_in\[$chain\]"]]
  incr slice
}

# register port flops
dict set scan_chains $scan_register_chain [scan_order [dict get $scan_flops reg_clk] \
  [scan_pin_center "scan_in\[$scan_register_chain\]"]]

# stitch
set scan_report {}
set scan_changes 0
dict for {chain flops} $scan_chains {
  set net [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]
  set wire 0
  set previous [scan_pin_center "scan_in\[$chain\]"]
  set previous_clock {}
  foreach inst $flops {
    set clock_net [dict get $scan_clock_net [$inst getName]]
    if {$previous_clock ne {} && $clock_net ne $previous_clock} {
      incr scan_changes
    }
    set previous_clock $clock_net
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
puts "scan_stitch: $scan_total flops on [dict size $scan_chains] chains, $scan_changes changes of clock net along them"
