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
# clock tree stay LVT. The repair aims a few picoseconds past zero, since sign-off
# extracts and times the layout afresh.
set setup_margin 5.0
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

# Hold is not mended here. Delay buffers need a detailed route of the nets they split,
# and the router's incremental pass stopped with DRT-1231 (a pin without an access
# point) on an untouched register beside the swapped cells, so hold misses found
# after extraction stay open.

# detailed route of what the first route left
if {$violations > 0} {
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
