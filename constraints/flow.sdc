source constraints/func_budgets.sdc
source constraints/clocks.sdc

source constraints/ports.sdc

# scan controls
# scan_en and scan_mode stay free here, so that placement and the clock tree
# repair the shift paths for hold as well. Both reach registers on the two
# clocks, so each is timed against each clock and never from one clock to
# the other.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$register_side -min 0 -add_delay $scan_controls
set_input_delay {*}$register_side -max $scan_budget -add_delay $scan_controls
# a scan control launched on clk is captured on clk only
set_false_path -from [get_clocks clk] -through $scan_controls -to [get_clocks reg_clk]
# a scan control launched on reg_clk is captured on reg_clk only
set_false_path -from [get_clocks reg_clk] -through $scan_controls -to [get_clocks clk]
# No setup from the scan controls here: in functional operation both are held
# at 0, and timing their 8,400-pin fanout at the 1.111 ns period only sends
# setup repair after paths that never switch at that rate. Sign-off's shift
# mode times setup and hold from scan_en at both clocks' 10 ns; scan_mode is
# static for the whole test, held at 1 there, and is timed in no mode. Hold
# stays here, so that placement, the clock tree and the routed ECO repair the
# paths from both for hold.
set_false_path -setup -from $scan_controls

source constraints/crossings.sdc
source constraints/resets.sdc
source constraints/write_data.sdc
# Shift mode times the write data to the macros in one cycle, with hold at the launch
# edge. The flow repairs both modes in this one view, so hold on these paths is taken
# at the launch edge here; setup keeps its two cycles.
set_multicycle_path -hold 1 -from $write_data -to $write_data_pins
