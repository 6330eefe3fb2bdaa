# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers, which
# at_mean_arrival finds once the clock tree is built.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# lookup lanes
set lookup_inputs [get_ports {lk0_valid lk0_key* lk1_valid lk1_key*}]
set lookup_outputs [get_ports {lk0_ready lk1_ready}]
set_input_delay {*}$core_side -min 0 $lookup_inputs
set_input_delay {*}$core_side -max $lookup_budget $lookup_inputs
set_output_delay {*}$core_side -min 0 $lookup_outputs
set_output_delay {*}$core_side -max $lookup_budget $lookup_outputs

# results
set result_outputs [get_ports {res0_* res1_*}]
set_output_delay {*}$core_side -min 0 $result_outputs
set_output_delay {*}$core_side -max $result_budget $result_outputs

# update port
set update_inputs [get_ports {upd_valid upd_op* upd_key* upd_result*}]
set update_outputs [get_ports {upd_ready upd_done upd_status*}]
set_input_delay {*}$core_side -min 0 $update_inputs
set_input_delay {*}$core_side -max $update_budget $update_inputs
set_output_delay {*}$core_side -min 0 $update_outputs
set_output_delay {*}$core_side -max $update_budget $update_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_side -min 0 $register_inputs
set_input_delay {*}$register_side -max $register_budget $register_inputs
set_output_delay {*}$register_side -min 0 $register_outputs
set_output_delay {*}$register_side -max $register_budget $register_outputs

# scan
# Chain 7 holds the reg_clk flops and chains 0 to 6 the core flops.
set scan_core_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -min 0 $scan_core_inputs
set_input_delay {*}$core_side -max $scan_budget $scan_core_inputs
set_output_delay {*}$core_side -min 0 $scan_core_outputs
set_output_delay {*}$core_side -max $scan_budget $scan_core_outputs
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_side -max $scan_budget [get_ports {scan_in[7]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_side -max $scan_budget [get_ports {scan_out[7]}]

# resets
# The resets are bounded from the pin by set_max_delay -ignore_clock_latency,
# so their delay is given against the ideal clock edge. A reference pin
# would add the tree's insertion delay at the launch end of that bound only.
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock clk -max $reset_budget [get_ports rst_n]
set_input_delay -clock reg_clk -min 0 [get_ports reg_rst_n]
set_input_delay -clock reg_clk -max $reset_budget [get_ports reg_rst_n]
