set core_period 10000
set register_period 10000
source constraints/clocks.sdc

# Test mode: scan_mode is held at 1 for the whole test and bypasses the reset
# synchronizers. scan_en stays free, so that this mode times both shift (scan_en
# at 1) and capture (scan_en at 0) at the scan clocks' 10 ns, and times the
# scan-enable tree from its pin to every SE pin and clock gate test enable for
# setup and hold.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets released for the whole test, shift and
# capture, so the reset bypass carries no transition.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

set lookup_budget 4000
set result_budget 4000
set update_budget 4000
set register_budget 4000
set scan_budget 4000
set reset_budget 4000
source constraints/ports.sdc

# scan_en reaches the flops and clock gates of both clocks. ports.sdc times it
# against clk; the tester drives it within the same budget of reg_clk as well,
# so it is also timed against reg_clk. The two clocks have no fixed phase, so a
# path from one clock's budget to the other clock's flops is bounded by one
# scan period, as the register port's crossings are, without hold.
set scan_enable [get_ports scan_en]
set_input_delay {*}$register_side -min 0 -add_delay $scan_enable
set_input_delay {*}$register_side -max $scan_budget -add_delay $scan_enable
# scan_en against clk into the reg_clk flops and gates, within one scan period
set_max_delay -ignore_clock_latency $register_period -from [get_clocks clk] -through $scan_enable -to [get_clocks reg_clk]
# scan_en against clk is not checked for hold at reg_clk, whose phase is free
set_false_path -hold -from [get_clocks clk] -through $scan_enable -to [get_clocks reg_clk]
# scan_en against reg_clk into the clk flops and gates, within one scan period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -through $scan_enable -to [get_clocks clk]
# scan_en against reg_clk is not checked for hold at clk, whose phase is free
set_false_path -hold -from [get_clocks reg_clk] -through $scan_enable -to [get_clocks clk]

source constraints/crossings.sdc
