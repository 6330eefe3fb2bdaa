set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
file mkdir $report_dir

# Parasitics of the routed wires for the ECO (flow/eco.tcl). Extraction reorders the
# wires and drops the router's patches (the M2 end caps around V1), so it runs in a
# session of its own that writes no database.
read_db $design_dir/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $design_dir/5_route.spef
