# Builds the clk and reg_clk trees by hand from the floorplan. Sourced by flow/cts.tcl
# with the database read, the macro clock pins already taken off clk, and $block and
# $dbu set.

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# a repeater driving a new net from an existing one
proc clock_buffer {master name x y from} {
  set inst [clock_cell $master $name $x $y]
  [$inst findITerm A] connect $from
  set net [clock_net clknet_$name]
  [$inst findITerm Y] connect $net
  return $net
}

proc sink_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# sinks of a net: clock pins of registers and gates, not the driver
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Splits a list of clock pins in two at the median of the wider side of their box,
# again and again, until each group spans at most $span (half-perimeter) and holds at
# most $count pins.
proc split_sinks {sinks span count} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [sink_place $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span && [llength $sinks] <= $count} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [sink_place $iterm] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $entry 1]
  }
  foreach entry [lrange $keyed $half end] {
    lappend high [lindex $entry 1]
  }
  return [concat [split_sinks $low $span $count] [split_sinks $high $span $count]]
}

# Groups of fewer than $least pins join the group with the nearest centre within 30 um,
# so that no gate or leaf buffer is left with a pin or two, which would clock far ahead
# of the rest. A group with no neighbour that near stays alone, to keep its wire short.
proc merge_small {groups least} {
  set kept {}
  set small {}
  set alone {}
  foreach group $groups {
    if {[llength $group] < $least} {
      lappend small $group
    } else {
      lappend kept $group
    }
  }
  if {$kept eq {}} {
    return [list [concat {*}$groups]]
  }
  foreach group $small {
    lassign [centre $group] x y
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $kept]} {incr index} {
      lassign [centre [lindex $kept $index]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best_distance > 30.0 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
      lappend alone $group
      continue
    }
    lset kept $best [concat [lindex $kept $best] $group]
  }
  return [concat $kept $alone]
}

proc centre {sinks} {
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [sink_place $iterm] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength $sinks]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc gate_master {count} {
  foreach {limit master} {3 ICGx1_ASAP7_75t_L 8 ICGx2_ASAP7_75t_L 14 ICGx3_ASAP7_75t_L 20 ICGx4_ASAP7_75t_L} {
    if {$count <= $limit} {
      return $master
    }
  }
  return ICGx5_ASAP7_75t_L
}

proc leaf_master {count} {
  foreach {limit master} {12 BUFx2_ASAP7_75t_L 18 BUFx3_ASAP7_75t_L} {
    if {$count <= $limit} {
      return $master
    }
  }
  return BUFx4_ASAP7_75t_L
}

# Gates whose registers lie far apart get one gate per group of registers, each a copy
# with the same enable, test enable and clock, placed at its group's centre. Returns
# the gates, old and new.
proc split_gates {gates span count} {
  set result {}
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set groups [merge_small [split_sinks [net_sinks $output] $span $count] 4]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create [ord::get_db_block] [$gate getMaster] "[$gate getName]_split$index"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [clock_net "[$output getName]_split$index"]
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
      }
      $copy swapMaster [[ord::get_db] findMaster [gate_master [llength $group]]]
      lassign [centre $group] x y
      set width [[$copy getMaster] getWidth]
      $copy setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
      $copy setPlacementStatus PLACED
      lappend result $copy
      incr index
    }
  }
  return $result
}

# Plain registers in groups behind leaf buffers fed from $from. Returns the leaf count.
proc leaf_buffers {registers from prefix span count} {
  set index 0
  foreach group [split_sinks $registers $span $count] {
    lassign [centre $group] x y
    set net [clock_buffer [leaf_master [llength $group]] ${prefix}_$index $x $y $from]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    incr index
  }
  return $index
}

set gate_span [expr {24.0 * $dbu}]
set gate_count 16
set leaf_span [expr {24.0 * $dbu}]
set leaf_count 16

# floorplan
# The strip lies between the north and south macro groups. Its middle row is the spine.
set core [$block getCoreArea]
set strip_south [$core yMin]
set strip_north [$core yMax]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle_y} {
    set strip_south [expr {max($strip_south, [$box yMax])}]
  } else {
    set strip_north [expr {min($strip_north, [$box yMin])}]
  }
}
set spine_y [expr {($strip_south + $strip_north) / 2}]
set strip_west [$core xMin]
set strip_east [$core xMax]
puts [format "clock_tree: strip %.1f to %.1f um high, spine at %.1f um" \
  [expr {$strip_south / $dbu}] [expr {$strip_north / $dbu}] [expr {$spine_y / $dbu}]]

# clk sinks
set clk_net [$block findNet clk]
set clk_gates {}
set clk_registers {}
foreach iterm [net_sinks $clk_net] {
  if {[is_gate [$iterm getInst]]} {
    lappend clk_gates [$iterm getInst]
  } else {
    lappend clk_registers $iterm
  }
}
set clk_gates [split_gates $clk_gates $gate_span $gate_count]
puts "clock_tree: clk feeds [llength $clk_gates] gates after splitting and [llength $clk_registers] plain registers"

# trunk
# From the pin at the south middle of the band north to the spine, with a repeater
# about every 45 um, all on the band's centre line.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_buffer BUFx16f_ASAP7_75t_SL
set from [clock_buffer $trunk_buffer clkbuf_trunk_0 $trunk_x [expr {[$pin_box yMax] + 2 * $dbu}] $clk_net]
set trunk_stages 2
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set y [expr {[$pin_box yMax] + ($spine_y - [$pin_box yMax]) * $stage / double($trunk_stages)}]
  set from [clock_buffer $trunk_buffer clkbuf_trunk_$stage $trunk_x $y $from]
}

# spine
# A binary tree along the strip: each level halves the span of its parent and puts a
# buffer at the middle of each half, so every tap is the same wire length from the
# trunk. Two levels of buffers (halves and quarters) lead to eight tap points.
set spans [list [list $strip_west $strip_east $from]]
set spine_nets {}
foreach {level master} {half BUFx16f_ASAP7_75t_SL quarter BUFx12f_ASAP7_75t_SL tap {}} {
  set next {}
  set index 0
  foreach span $spans {
    lassign $span west east parent
    set middle [expr {($west + $east) / 2}]
    foreach {left right} [list $west $middle $middle $east] {
      if {$master eq ""} {
        lappend next [list $left $right $parent]
        continue
      }
      set net [clock_buffer $master clkbuf_${level}_$index [expr {($left + $right) / 2}] $spine_y $parent]
      lappend next [list $left $right $net]
      dict set spine_nets $net $level
      incr index
    }
  }
  set spans $next
}

# leaves
# Plain registers hang on leaf buffers in groups like the gates' own, and the leaf
# buffers are sized so that they take about as long as a gate with its registers.
set leaf_inputs {}
set leaves 0
foreach group [merge_small [split_sinks $clk_registers $leaf_span $leaf_count] 4] {
  lassign [centre $group] x y
  set inst [clock_cell [leaf_master [llength $group]] clkbuf_leaf_$leaves $x $y]
  set net [clock_net clknet_clkbuf_leaf_$leaves]
  [$inst findITerm Y] connect $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  lappend leaf_inputs [$inst findITerm A]
  incr leaves
}

# sub-taps and taps
# The gates and leaf buffers of each tap's stretch of the strip are grouped by place,
# at most $subtap_count to a group, and each group gets a sub-tap at its centre. The
# logic is not spread evenly along the strip, so a tap point holds as many tap
# buffers as its sub-taps need, each driving at most $tap_count of them, and every
# tap buffer carries about the same load.
set drivers [concat $leaf_inputs [lmap gate $clk_gates {$gate findITerm CLK}]]
set subtap_span [expr {40.0 * $dbu}]
set subtap_count 12
set tap_count 6
set subtaps 0
set taps 0
set region 0
set outside_margin [expr {5.0 * $dbu}]
foreach span $spans {
  lassign $span west east parent
  set members {}
  foreach iterm $drivers {
    lassign [sink_place $iterm] x y
    if {$x >= $west && ($x < $east || $east == $strip_east) && $y >= $strip_south - $outside_margin} {
      lappend members $iterm
    }
  }
  set inputs {}
  if {$members ne {}} {
    foreach group [split_sinks $members $subtap_span $subtap_count] {
      lassign [centre $group] x y
      set inst [clock_cell BUFx12f_ASAP7_75t_SL clkbuf_subtap_$subtaps $x $y]
      set net [clock_net clknet_clkbuf_subtap_$subtaps]
      [$inst findITerm Y] connect $net
      foreach iterm $group {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      lappend inputs [$inst findITerm A]
      incr subtaps
    }
  }
  if {$inputs eq {}} {
    incr region
    continue
  }
  set tap_x [expr {($west + $east) / 2}]
  set index 0
  foreach group [split_sinks $inputs [expr {1000.0 * $dbu}] $tap_count] {
    if {$group eq {}} {
      continue
    }
    set net [clock_buffer BUFx16f_ASAP7_75t_SL clkbuf_tap_${region}_$index $tap_x $spine_y $parent]
    foreach iterm $group {
      $iterm connect $net
    }
    incr index
    incr taps
  }
  incr region
}
# The register port's front end lies south of the strip, beside the pins. Its
# sub-taps hang on tap buffers of their own at the strip's south edge, fed from the
# quarter net above them, so that their long wire does not load a strip tap.
set outside {}
foreach iterm $drivers {
  lassign [sink_place $iterm] x y
  if {$y < $strip_south - $outside_margin} {
    lappend outside $iterm
  }
}
if {$outside ne {}} {
  foreach group [split_sinks $outside $subtap_span $subtap_count] {
    lassign [centre $group] x y
    set parent {}
    foreach span $spans {
      lassign $span west east net
      if {$x >= $west && $x <= $east} {
        set parent $net
      }
    }
    set edge_net [clock_buffer BUFx16f_ASAP7_75t_SL clkbuf_tap_south_$taps $x $strip_south $parent]
    set net [clock_buffer BUFx12f_ASAP7_75t_SL clkbuf_subtap_$subtaps $x $y $edge_net]
    foreach iterm $group {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    incr subtaps
    incr taps
  }
}
puts "clock_tree: [llength $outside] gates and leaf buffers south of the strip"

puts "clock_tree: clk trunk of [expr {$trunk_stages + 1}] buffers, [dict size $spine_nets] spine buffers,\
  $taps tap buffers, $subtaps sub-taps and $leaves leaf buffers"
if {[llength [net_sinks $clk_net]] != 1} {
  error "clock_tree: clk still drives [llength [net_sinks $clk_net]] pins besides the trunk"
}

# reg_clk
# The register port's front end sits at the south edge beside its pin. One buffer at
# the pin feeds its gates and the leaf buffers of its plain registers.
set reg_net [$block findNet reg_clk]
set reg_gates {}
set reg_registers {}
foreach iterm [net_sinks $reg_net] {
  if {[is_gate [$iterm getInst]]} {
    lappend reg_gates [$iterm getInst]
  } else {
    lappend reg_registers $iterm
  }
}
set reg_gates [split_gates $reg_gates $gate_span $gate_count]
set pin_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set reg_root [clock_buffer BUFx8_ASAP7_75t_L clkbuf_reg_root \
  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 2 * $dbu}] $reg_net]
foreach gate $reg_gates {
  set clock [$gate findITerm CLK]
  $clock disconnect
  $clock connect $reg_root
}
set reg_leaves 0
if {$reg_registers ne {}} {
  set reg_leaves [leaf_buffers $reg_registers $reg_root clkbuf_reg_leaf $leaf_span $leaf_count]
}
puts "clock_tree: reg_clk feeds [llength $reg_gates] gates and $reg_leaves leaf buffers"

proc clock_input {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

# delay buffers already in front of a driver
proc delays {inst} {
  set count 0
  while {1} {
    set driver [[[clock_input $inst] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_delay_* [[$driver getInst] getName]]} {
      return $count
    }
    set inst [$driver getInst]
    incr count
  }
}

# balance
# Sub-taps, then gates and leaf buffers, are sized against the mean arrival at the
# registers' clock pins: a group that arrives early gets a weaker driver and a late
# one a stronger, a step at a time, on placement estimates with the macros' pins aside.
# Slew comes first. Clock pins may see 60 ps at TT, which is about 90 ps at SS, so a
# driver whose pins see more than $slew_high at SS is made stronger whatever its
# arrival, and one whose pins see more than $slew_low is never made weaker.
set sizes(subtap) {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set sizes(gate) {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set sizes(leaf) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set balance_window 6.0
set delay_buffers 0
set slew_high 75.0
set slew_low 55.0
set_propagated_clock [all_clocks]
detailed_placement -max_displacement {80 50}
foreach {round level} {1 subtap 2 subtap 3 leaf 4 leaf 5 leaf 6 slew} {
  estimate_parasitics -placement
  set groups {}
  set slews {}
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[get_property $pin name] eq "clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set driver [sta::sta_to_db_inst $cell]
    # A sub-tap is judged by its own output, at the clock pins of its gates and leaf
    # buffers, so that the gates' delays stay out of it.
    if {$level eq "subtap"} {
      set input [expr {[is_gate $driver] ? "CLK" : "A"}]
      foreach cell_pin [get_pins -of_objects $cell] {
        if {[get_property $cell_pin lib_pin_name] eq $input} {
          set arrival [get_property $cell_pin arrival_max_rise]
        }
      }
      set driver [[[$driver findITerm $input] getNet] getFirstOutput]
      set driver [$driver getInst]
    }
    dict lappend groups $driver $arrival
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![dict exists $slews $driver] || [dict get $slews $driver] < $slew} {
      dict set slews $driver $slew
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  set mean [expr {$total / $count}]
  set moves 0
  dict for {inst arrivals} $groups {
    set master [[$inst getMaster] getName]
    set kind [expr {$level eq "subtap" ? "subtap" : ([is_gate $inst] ? "gate" : "leaf")}]
    set slew [dict get $slews $inst]
    # a sub-tap's own output slew, not its registers', bounds its weakening
    if {$kind eq "subtap"} {
      set output [get_pins [$inst getName]/Y]
      set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    }
    set step [lsearch $sizes($kind) $master]
    if {$step < 0} {
      continue
    }
    set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$slew > $slew_high && $step < [llength $sizes($kind)] - 1} {
      incr step
    } elseif {$level eq "slew"} {
      continue
    } elseif {$group_mean < $mean - 2 * $balance_window && $step == 0 && $kind ne "subtap"
              && [delays $inst] < 2} {
      # The weakest driver is still early, as a few registers alone are (spare flops
      # for the most part): a delay buffer goes in front of it, twice at most.
      set input [clock_input $inst]
      set from [$input getNet]
      lassign [$input getAvgXY] found x y
      $input disconnect
      incr delay_buffers
      $input connect [clock_buffer BUFx2_ASAP7_75t_L clkbuf_delay_$delay_buffers $x $y $from]
      incr moves
      continue
    } elseif {$group_mean < $mean - $balance_window && $step > 0 && $slew < $slew_low} {
      incr step -1
    } elseif {$group_mean > $mean + $balance_window && $step < [llength $sizes($kind)] - 1} {
      incr step
    } else {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes($kind) $step]]
    incr moves
  }
  puts [format "clock_tree: balance round %d (%s), mean %.1f ps over %d clock pins, %d resized or delayed" \
    $round $level $mean $count $moves]
  detailed_placement -max_displacement {80 50}
}
