set core_period 1111
set register_period 4000

set lookup_budget 450
set result_budget 500
set update_budget 610
set register_budget 1600
set scan_budget 450

# The resets are bounded from the pin by set_max_delay instead.
set reset_budget 0
