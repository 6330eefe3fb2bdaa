source constraints/func_budgets.sdc
source constraints/clocks.sdc

# Functional mode holds scan shift and the reset synchronizer bypass off.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/ports.sdc

# scan ports
# With scan_en held at 0 no flop takes SI, so the chains carry no functional
# data from scan_in or to scan_out. The shift mode times them.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out is driven by the last flop of each chain, whose functional data
# leaves through the design's own outputs
set_false_path -to [get_ports {scan_out[*]}]
source constraints/crossings.sdc
source constraints/resets.sdc
source constraints/write_data.sdc
