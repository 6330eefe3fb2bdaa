set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
file mkdir $report_dir

# Detailed route of the globally routed database, with the global router's guides.
read_db $design_dir/5_1_global.odb
read_guides $design_dir/5_route.guide

# the layers of the global route: signals on M2 to M7, the clock on M4 and above
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# At most 24 iterations: r11's router spent its last 30 iterations and three hours on
# its last 9 violations, and the ECO stage (flow/eco_route.tcl) reroutes what is left
# with the violating nets cleared.
set_thread_count [ord::thread_count]
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 24 -verbose 1

if {![file exists $report_dir/5_route_drc.rpt]} {
  error "droute: the router wrote no violation report"
}
set stream [open $report_dir/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "droute: $violations violations after detailed route"

set antennas [check_antennas -report_file $report_dir/5_route_antenna.rpt]
puts "droute: $antennas antenna violations after detailed route"

# The routed database is written even with violations left, so that the final stage,
# the GDS and sign-off give every check a figure; sign-off's drc judges the GDS, and the
# ECO stage (flow/eco.tcl) mends what is left.
write_db $design_dir/5_route.odb
set stream [open $report_dir/5_route_violations.txt w]
puts $stream $violations
close $stream
