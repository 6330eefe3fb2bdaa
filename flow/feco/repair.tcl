set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/config.tcl

# One repair round on the ECO's own cells, with every frozen cell held, and the guides of
# every net that the ECO changed. Old nets carry the frozen layout's extracted parasitics;
# new nets have none until they are routed, so the round judges them on cell delays.
read_db $design_dir/3_clock_scan.odb
set block [ord::get_db_block]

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

# as in the flow's ECO stage: hold on the write data paths at the launch edge
set write_data [get_cells {g_subtable*.u_subtable.*write_data[*}]
set write_data_pins [get_pins {g_subtable*.u_subtable.g_bank*.u_sram.u_macro/wd_in*}]
set_multicycle_path -hold 1 -from $write_data -to $write_data_pins

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

# the ECO's cells
set added {}
set stream [open $report_dir/feco_added.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  dict set added [lindex [split $line " "] 0] 1
}
close $stream
set frozen {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} {
    dict set frozen [$inst getName] [[$inst getMaster] getName]
  }
}

proc worst_slacks {} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  return [list $setup $hold]
}

lassign [worst_slacks] setup_slack hold_slack
puts [format "feco_repair: before repair worst slack setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
report_checks -path_delay min_max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/feco_before.rpt

# nets to route again: new nets, nets on an ECO cell, and nets that lost a pin
set reroute {}
set stream [open $report_dir/feco_touched_nets.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name ne ""} {
    dict set reroute $name 1
  }
}
close $stream
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set reroute [$net getName] 1
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $added [[$iterm getInst] getName]]} {
      dict set reroute [$net getName] 1
      break
    }
  }
}

# each such net loses its wires; the guides come from a global route of the whole
# block at the end, since the incremental router follows only what changes in its own
# session, and the detailed router keeps every wire that is left
dict for {name flag} $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "feco_repair: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# cells and nets that are dont_touch in the frozen layout (the spare cells) stay so
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set kept_insts [$inst getName] 1
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set kept_nets [$net getName] 1
  }
}

# frozen cells are held: nothing of theirs is sized, swapped or removed, and nets among
# frozen cells alone get no buffer
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $reroute [$net getName]]} {
    $net setDoNotTouch 1
  }
}

repair_design -max_utilization 90
repair_timing -setup -setup_margin 5.0 -max_utilization 90

# Hold buffers go ahead of the capturing pins, which are often a frozen flop's scan
# input after a new flop, so the frozen cells are released for this step alone: hold
# repair only adds buffers, and the check below stops the step if any frozen cell was
# changed.
foreach inst [$block getInsts] {
  if {![dict exists $kept_insts [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
repair_timing -hold -hold_margin 12.0 -max_utilization 90

foreach net [$block getNets] {
  if {![dict exists $kept_nets [$net getName]]} {
    $net setDoNotTouch 0
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && [dict get $frozen $name] ne [[$inst getMaster] getName]} {
    error "feco_repair: frozen cell $name changed from [dict get $frozen $name] to [[$inst getMaster] getName]"
  }
}
foreach name [dict keys $frozen] {
  if {[$block findInst $name] eq "NULL"} {
    error "feco_repair: frozen cell $name was removed"
  }
}

# repair cells into free sites
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]] && ![dict exists $added [$inst getName]]} {
    lappend repaired $inst
  }
}
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set reroute [[$iterm getNet] getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {40 20}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

lassign [worst_slacks] setup_slack hold_slack
puts [format "feco_repair: after repair worst slack setup %.1f ps, hold %.1f ps (changed nets without parasitics)" \
  $setup_slack $hold_slack]
report_checks -path_delay min_max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/feco_after.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/feco_after_drv.rpt

set stream [open $report_dir/feco_repair_cells.txt w]
foreach inst $repaired {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream
puts "feco_repair: [llength $repaired] repair cells, [dict size $reroute] nets to route again"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$max_routing_layer 0.10
global_route -verbose -congestion_report_file $report_dir/feco_congestion.rpt
set stream [open $report_dir/feco_nets.txt w]
puts $stream [join [lsort [dict keys $reroute]] "\n"]
close $stream
write_db $design_dir/5_eco_placed.odb
