# constraints/func_budgets.sdc
set core_period 1111
set register_period 4000

set lookup_budget 450
set result_budget 500
set update_budget 610
set register_budget 1600
set scan_budget 450

# The resets are bounded from the pin by set_max_delay instead.
set reset_budget 0
# constraints/clocks.sdc
# core and register port clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macro has a typical view only, so it gets twice the derate of the
# standard cells at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Functional mode holds scan shift and the reset synchronizer bypass off.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# constraints/ports.sdc
# drivers and loads
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers, which
# at_mean_arrival finds once the clock tree is built.
# clocks of the built tree
set_propagated_clock [all_clocks]
# register nearest the mean clk arrival (269.7 ps at SS, 215.9 ps at TT, 188.6 ps at FF)
set core_side {-clock clk -reference_pin {u_regport.g_seed[96].row_value[2]_reg/CLK}}
# register nearest the mean reg_clk arrival (65.7 ps at SS, 47.9 ps at TT, 37.6 ps at FF)
set register_side {-clock reg_clk -reference_pin {u_regport.port_rdata[28]_reg/CLK}}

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

# scan ports
# With scan_en held at 0 no flop takes SI, so the chains carry no functional
# data from scan_in or to scan_out. The shift mode times them.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out is driven by the last flop of each chain, whose functional data
# leaves through the design's own outputs
set_false_path -to [get_ports {scan_out[*]}]
# constraints/crossings.sdc
# register port crossings
# Every crossing between clk and reg_clk is inside the register port. Each is
# bounded by one functional core period in every mode, without clock latency,
# and has no hold check because the two clocks have no fixed phase.
set crossing_bound 1111

set request_source [get_cells u_regport.held_request*]
set request_sync [get_cells u_regport.u_request_sync.first_stage*]
# request into the two-flop synchronizer on clk
set_max_delay -ignore_clock_latency $crossing_bound -from $request_source -to $request_sync
# request synchronizer takes any arrival, so no hold check
set_false_path -hold -from $request_source -to $request_sync

set acknowledge_source [get_cells u_regport.core_acknowledge*]
set acknowledge_sync [get_cells u_regport.u_acknowledge_sync.first_stage*]
# acknowledge into the two-flop synchronizer on reg_clk
set_max_delay -ignore_clock_latency $crossing_bound -from $acknowledge_source -to $acknowledge_sync
# acknowledge synchronizer takes any arrival, so no hold check
set_false_path -hold -from $acknowledge_source -to $acknowledge_sync

set held_command [get_cells {u_regport.held_address* u_regport.held_wdata* u_regport.held_write*}]
set command_capture [get_cells {u_regport.command_address* u_regport.command_wdata* u_regport.command_write*}]
# The held address, write data and write flag load before the request rises
# and stay unchanged until the acknowledge is seen. The command registers load
# at least two core cycles after the request, so the bound leaves margin.
set_max_delay -ignore_clock_latency $crossing_bound -from $held_command -to $command_capture
# held command is stable whenever the command registers load
set_false_path -hold -from $held_command -to $command_capture

set read_source [get_cells u_regport.core_rdata*]
set read_capture [get_cells u_regport.port_rdata*]
# The core read data loads before the acknowledge rises and stays unchanged
# until the request falls. The port read data loads only after the
# acknowledge has passed its synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $read_source -to $read_capture
# core read data is stable whenever the port read data loads
set_false_path -hold -from $read_source -to $read_capture
# constraints/resets.sdc
# resets
# Both resets assert asynchronously at the clear pins of their synchronizers,
# and the readies and output valids fall with them. Each path from a reset
# pin is bounded by one period of its own clock, output budget included, so
# that no port of that domain shows a ready or a valid at the next edge.
# core reset to u_core_reset and the core ports
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# core reset release is synchronized, so no removal check at the pin
set_false_path -hold -from [get_ports rst_n]
# register port reset to u_register_reset and reg_ack
set_max_delay -ignore_clock_latency $register_period -from [get_ports reg_rst_n]
# register port reset release is synchronized, so no removal check at the pin
set_false_path -hold -from [get_ports reg_rst_n]
# constraints/write_data.sdc
# subtable write data
# The write data register of each subtable loads the probed bucket, the
# modified bucket or zero, and never in the cycle before a bank write or in
# the write cycle itself. The assertion "write data changed next to a bank
# write" in hlu_subtable checks this in every testbench run, so the data at
# wd_in has two full cycles to settle before the macro samples it. Synthesis
# may name the register after the write data net inside hlu_sram, hence the
# pattern.
set write_data [get_cells {g_subtable*.u_subtable.*write_data[*}]
set write_data_pins [get_pins {g_subtable*.u_subtable.g_bank*.u_sram.u_macro/wd_in*}]
# two-cycle setup from the write data register to the macros, as the assertion holds
set_multicycle_path -setup 2 -from $write_data -to $write_data_pins
# The same assertion forbids a load at the edge at which a write is sampled,
# so the earliest change after a write comes one edge later. Hold is checked
# against the edge before launch, and the 1,024 write data nets get no hold
# buffers.
set_multicycle_path -hold 2 -from $write_data -to $write_data_pins
