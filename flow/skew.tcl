set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/port_registers.tcl
file mkdir $report_dir

# Port-register skew, on the routed database after the ECO.
# Sign-off holds the clock arrival of every port register (a register that an
# input reaches, or that launches an output, through logic without another
# register) within 5% of the core period of their mean. The tree step's clock slew
# repair (flow/cts.tcl) can leave a leaf behind a chain of repeaters, so that its
# registers come late: in r12, three repeaters put six lk1_key capture registers
# 63 ps after the mean at SS against 55.6 ps. Each port register later or earlier
# than the mean by more than three quarters of the limit is moved to the nearest leaf
# of the same tree whose registers lie within a quarter of the limit of the mean (a
# register behind a clock gate, which cannot move, stops the stage only if it is
# over the limit itself), and clock
# buffers left driving nothing are removed. Hold is then repaired as in the ECO and
# the changed nets get new guides; flow/skew_route.tcl routes them in a session of
# its own, as the ECO does. With nothing to move the database passes through
# unchanged.
read_db $design_dir/5_eco.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

suppress_message STA 1212
define_corners slow fast
foreach lib [concat $libs(SS) [list $macro_lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $libs(FF) [list $macro_lib]] {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/flow.sdc
source $rc_tcl
set_dont_use $dont_use
# as in flow/eco.tcl: hold on the write data into the macros is taken at the launch edge
set write_data [get_cells {g_subtable*.u_subtable.*write_data[*}]
set write_data_pins [get_pins {g_subtable*.u_subtable.g_bank*.u_sram.u_macro/wd_in*}]
set_multicycle_path -hold 1 -from $write_data -to $write_data_pins

# parasitics of the routed wires, extracted in a session of their own (first step of
# the stage in mk/route.mk), as flow/eco_extract.tcl does for the ECO
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/5_skew_before.spef
}

set period 1111.0
set limit [expr {0.05 * $period}]
set move_over [expr {0.75 * $limit}]
set leaf_within [expr {0.25 * $limit}]
set max_sinks 16
set port_pattern {^(lk0_|lk1_|res0_|res1_|upd_)}

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc port_skew {pins} {
  set sum 0.0
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  foreach pin $pins {
    set off [expr {abs([arrival $pin] - $mean)}]
    if {$off > $worst} {
      set worst $off
      set worst_pin $pin
    }
  }
  return [list $mean $worst $worst_pin]
}

proc worst_slacks {} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  return [list $setup $hold]
}

set pins [port_registers $block $port_pattern]
lassign [port_skew $pins] mean worst worst_pin
lassign [worst_slacks] setup_slack hold_slack
puts [format "skew: %d port registers of clk, mean arrival %.1f ps, furthest %s %.1f ps off (limit %.1f ps at SS)" \
  [llength $pins] $mean $worst_pin $worst $limit]
puts [format "skew: worst slack setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

set moves {}
foreach pin $pins {
  set off [expr {[arrival $pin] - $mean}]
  if {abs($off) > $move_over} {
    lappend moves $pin $off
  }
}
if {$moves eq {}} {
  puts "skew: no port register is more than [format %.1f $move_over] ps off the mean; nothing changed"
  write_db $design_dir/5_skew_placed.odb
  exit
}

# leaves: nets that drive register clock pins, with the mean arrival of those pins
proc clock_sink {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getName] eq "CLK" && [$mterm getSigType] ne "POWER" && [$iterm isInputSignal]}]
}
set leaves {}
foreach net [$block getNets] {
  if {[$net isSpecial] || ![string match clknet_* [$net getName]]} {
    continue
  }
  set sinks {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[clock_sink $iterm]} {
      lappend sinks "[[$iterm getInst] getName]/CLK"
    }
  }
  if {$driver eq "NULL" || $sinks eq {}} {
    continue
  }
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [arrival $sink]}]
  }
  lassign [[$driver getInst] getLocation] x y
  dict set leaves [$net getName] [list [expr {$sum / [llength $sinks]}] [llength $sinks] $x $y]
}

# Every net's pins, and the master and place of each cell on it, before the changes:
# a net whose record differs afterwards is routed again (as in flow/eco.tcl).
proc net_record {net} {
  set record {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend record [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend record [list [$bterm getName]]
  }
  return [lsort $record]
}
set records {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set records [$net getName] [net_record $net]
  }
}
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$max_routing_layer 0.10
global_route -start_incremental

set old_nets {}
foreach {pin off} $moves {
  set inst_name [string range $pin 0 end-4]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm CLK]
  set old_net [$iterm getNet]
  lassign [$inst getLocation] x y
  # only leaves of the same tree (clknet_leaf_N_TREE), so that a register never moves
  # behind a clock gate or onto another clock
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$old_net getName] -> tree]} {
    if {abs($off) > $limit} {
      error "skew: $pin is [format %+.1f $off] ps off the mean on [$old_net getName], not on a leaf of a tree"
    }
    puts [format "skew: %s (%+.1f ps) is on %s, behind a clock gate, and stays" $pin $off [$old_net getName]]
    continue
  }
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf leaf_arrival sinks lx ly
    if {$name eq [$old_net getName] || ![regexp {^clknet_leaf_\d+_(.+)$} $name -> leaf_tree]
        || $leaf_tree ne $tree || abs($leaf_arrival - $mean) > $leaf_within || $sinks >= $max_sinks} {
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "skew: no leaf within [format %.1f $leaf_within] ps of the mean for $pin"
  }
  $iterm disconnect
  $iterm connect [$block findNet $best]
  dict set leaves $best [lreplace [dict get $leaves $best] 1 1 [expr {[lindex [dict get $leaves $best] 1] + 1}]]
  dict set old_nets [$old_net getName] 1
  puts [format "skew: %s (%+.1f ps) moved from %s to %s (%.1f ps, %.1f um away)" $pin $off \
    [$old_net getName] $best [lindex [dict get $leaves $best] 0] [expr {double($best_distance) / $dbu}]]
}

if {[dict size $old_nets] == 0} {
  puts "skew: no port register could move; nothing changed"
  write_db $design_dir/5_skew_placed.odb
  exit
}

# clock buffers that now drive nothing, up the chain
set removed 0
set queue [dict keys $old_nets]
while {$queue ne {}} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  puts "skew: [$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
  odb::dbInst_destroy $inst
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  incr removed
  lappend queue {*}$inputs
}
puts "skew: $removed clock buffers removed"

lassign [port_skew $pins] mean worst worst_pin
puts [format "skew: after the moves mean arrival %.1f ps, furthest %s %.1f ps off (changed nets without parasitics)" \
  $mean $worst_pin $worst]

# hold, as in the ECO, and legalisation of what was added
set hold_margin 5.0
repair_timing -hold -hold_margin $hold_margin -max_utilization 90
set new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name] || [dict get $start_insts $name] ne [[$inst getMaster] getName]} {
    lappend new_insts $name
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_insts} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {80 50}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "skew: [llength $new_insts] cells added or resized by hold repair"

lassign [worst_slacks] setup_slack hold_slack
puts [format "skew: after the changes worst slack setup %.1f ps, hold %.1f ps (changed nets without parasitics)" \
  $setup_slack $hold_slack]

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $records $name] || [dict get $records $name] ne [net_record $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "skew: [llength $changed] nets to route again: [join $changed {, }]"
global_route -end_incremental -verbose
write_db $design_dir/5_skew_placed.odb
