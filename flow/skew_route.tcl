set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
file mkdir $report_dir

# Detailed route of the skew stage's changes (flow/skew.tcl), in a session of its
# own as in the ECO (flow/eco_route.tcl): routed in the session that extracted and
# edited the database, the router counted millions of violations on r12's layout.
read_db $design_dir/5_skew_placed.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_thread_count [ord::thread_count]
detailed_route -output_drc $report_dir/5_skew_drc.rpt -droute_end_iter 24 -verbose 1
set stream [open $report_dir/5_skew_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "skew_route: $violations violations after the route"
set antennas [check_antennas -report_file $report_dir/5_skew_antenna.rpt]
puts "skew_route: $antennas antenna violations"
write_db $design_dir/5_skew.odb
