set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
file mkdir $report_dir

# Parasitics of the ECO's routed database for the skew stage (flow/skew.tcl).
read_db $design_dir/5_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $design_dir/5_skew_before.spef
