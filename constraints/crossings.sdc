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
