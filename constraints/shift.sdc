set core_period 10000
set register_period 10000
source constraints/clocks.sdc

# Shift mode selects the scan inputs and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# The tester holds both resets released while the chains shift.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

set lookup_budget 4000
set result_budget 4000
set update_budget 4000
set register_budget 4000
set scan_budget 4000
set reset_budget 4000
source constraints/ports.sdc
source constraints/crossings.sdc
