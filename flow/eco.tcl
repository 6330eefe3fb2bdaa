set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
file mkdir $report_dir

read_db $design_dir/5_route.odb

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

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $design_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/5_route.spef
}

proc worst_slacks {} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  return [list $setup $hold]
}

lassign [worst_slacks] setup_slack hold_slack
set stream [open $report_dir/5_route_violations.txt]
set violations [string trim [read $stream]]
close $stream
puts [format "eco: routed worst slack setup %.1f ps, hold %.1f ps, %d routing violations" \
  $setup_slack $hold_slack $violations]
report_checks -path_delay min_max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_eco_before.rpt

# setup by threshold voltage
# An LVT cell and its SLVT twin share one layout, so a swap on a routed database
# changes no wire. The data-path cells of every failing path go to SLVT, round by
# round, until setup is met or no LVT cell is left on a failing path. Flops and the
# clock tree stay LVT. Both repairs aim a few picoseconds past zero, since sign-off
# extracts and times the layout afresh.
set setup_margin 5.0
set hold_margin 3.0
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1]
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin eq "NULL"} {
        continue
      }
      set inst [$db_pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $master] || ![string match *_ASAP7_75t_L $master]} {
        continue
      }
      dict set cells [$inst getName] $inst
    }
  }
  set count 0
  dict for {name inst} $cells {
    set twin [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr count
    }
  }
  puts "eco: setup round $round, [llength $paths] endpoints under $setup_margin ps, $count cells to SLVT"
  incr swapped $count
  if {$count == 0} {
    break
  }
}
lassign [worst_slacks] setup_slack hold_slack
puts [format "eco: after %d swaps worst slack setup %.1f ps, hold %.1f ps" $swapped $setup_slack $hold_slack]

# hold by delay buffers
# Each failing endpoint gets a buffer in front of its data pin, placed beside it.
# Only the new buffers may move in legalisation, so every other cell is locked, and
# the nets that they split lose their wires and are routed again.
set repair [expr {$hold_slack < $hold_margin}]
if {$repair} {
  global_route -start_incremental
  set hold_buffer BUFx2_ASAP7_75t_L
  set changed_nets {}
  set added 0
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set db_pin [sta::sta_to_db_pin $pin]
    # a buffer would cost an endpoint with little setup slack more than it gains
    if {$db_pin eq "NULL" || [get_property $pin slack_max] < 30.0} {
      puts "eco: hold at [get_full_name $pin] left, setup slack [get_property $pin slack_max] ps"
      continue
    }
    lassign [$db_pin getAvgXY] found x y
    dict set changed_nets [[$db_pin getNet] getName] 1
    incr added
    insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_eco_$added -net_name net_hold_eco_$added
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![string match hold_eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict for {name flag} $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $added hold buffers, [dict size $changed_nets] nets to route again"
  global_route -end_incremental
  set repair [expr {$added > 0}]
}

# detailed route of what changed, and of what the first route left
if {$repair || $violations > 0} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_thread_count [ord::thread_count]
  detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set stream [open $report_dir/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  puts "eco: $violations violations after the ECO route"
}

write_db $design_dir/5_eco.odb
set stream [open $report_dir/5_eco_violations.txt w]
puts $stream $violations
close $stream
