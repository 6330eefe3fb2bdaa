set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/config.tcl

read_db $design_dir/5_route.odb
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

check_placement -verbose
write_db $design_dir/final.odb
write_def $design_dir/final.def
write_verilog $design_dir/final.v

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $design_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/final.spef
}

# reports
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/6_final_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/6_final_hold_$corner.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_drv.rpt
source $flow_dir/measure.tcl
