set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
file mkdir $report_dir

read_db $design_dir/4_cts.odb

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
set tech [ord::get_db_tech]

# The M7 blockage over the band comes from the floorplan and must still be there.
set band_blockages 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    incr band_blockages
  }
}
if {$band_blockages == 0} {
  error "groute: no M7 blockage over the band"
}

# global route
# Clock wires stay on M4 and above, where the tree was timed (M5 wire), and off the
# tracks that reach the cell pins.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# M2 to M4 keep a quarter of their tracks for pin access, M4 also for the macro pins.
# M5 to M7 reach no cell pin and the grid is already counted as blockage on them, so
# they keep a tenth. In the band M5 is the only vertical layer above M3, and over the
# inner macros M6 is the only horizontal one.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$max_routing_layer 0.10

# A run with overflow stops here with the congestion report, since the detailed
# router cannot converge on it.
if {[catch {
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $report_dir/5_route_congestion.rpt
} message]} {
  write_db $design_dir/5_global_failed.odb
  error "groute: global route left overflow ($message), see $report_dir/5_route_congestion.rpt"
}

# repair at global route
# On global-route parasitics the macro clock pins arrive later than the placement
# estimate had them, and hold on the macro inputs, repaired after the tree, misses again.
# Both corners are repaired once more, and the changed nets are routed again.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set hold_margin 15
set displacement {80 50}
global_route -start_incremental
# The global route knows each wire's layers and length, which the placement estimate
# did not. Slew and capacitance are repaired on it, with the margin of placement.
repair_design -slew_margin 25 -cap_margin 10
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement -max_displacement $displacement
check_placement -verbose
if {[catch {
  global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion_repair.rpt
} message]} {
  write_db $design_dir/5_global_failed.odb
  error "groute: global route after repair left overflow ($message)"
}

# timing at global route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# A detailed route takes most of an hour, so it starts only when global-route setup
# is within 5% of the period and hold is within the hold uncertainty. The reset ports'
# bounds are left out of the setup figure: their input delay counts from the reference
# register's clock arrival, so they carry the insertion delay, which routing cannot
# change. They are still reported.
set setup_floor -55.0
set hold_floor -8.0
set starts [all_registers -clock_pins]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n reg_rst_n}} {
    lappend starts $port
  }
}
set setup_slack [get_property [lindex [find_timing_paths -from $starts -path_delay max -sort_by_slack] 0] slack]
set reset_slack [get_property [lindex [find_timing_paths -from [get_ports {rst_n reg_rst_n}] \
  -path_delay max -sort_by_slack] 0] slack]
set hold_slack [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts [format "groute: global-route worst slack setup %.1f ps (reset ports %.1f ps), hold %.1f ps" \
  $setup_slack $reset_slack $hold_slack]
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
  report_checks -path_delay min_max -format full_clock_expanded -digits 1 \
    > $report_dir/5_global_checks.rpt
  error "groute: timing at global route is beyond the floors ($setup_floor ps setup, $hold_floor ps hold)"
}

# antennas
# The kit's technology LEF has no antenna rules and the library no diode, so this
# normally finds nothing, and repair runs only where a rule is broken.
set antennas [check_antennas -report_file $report_dir/5_global_antenna.rpt]
puts "groute: $antennas antenna violations at global route"
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
}

write_guides $design_dir/5_route.guide
write_db $design_dir/5_1_global.odb
