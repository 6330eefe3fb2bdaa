source constraints/func_budgets.sdc
source constraints/clocks.sdc

# Functional mode holds scan shift and the reset synchronizer bypass off.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/resets.sdc
source constraints/write_data.sdc
