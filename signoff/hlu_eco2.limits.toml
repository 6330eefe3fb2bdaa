# Slipway-HLU: the specification's limits for metal-only ECO 2 of the lookup engine (level hlu_eco2), the same as those of hlu
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 standard-cell instances

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # seven-layer stack: no signal or clock above M7
top_supply_layer = "M7"

[power]
# Each macro is taken at 8 mW in all (estimate, one access per cycle). Sign-off adds this
# figure to the macro's own Liberty power, which is already 2.55 mW with the clock running
# every cycle at 900 MHz (1.345 pJ per clock edge) and 0.129 mW of leakage.
macro_mw.fakeram7_256x256 = 5.45

# core at 900 MHz, register port at 250 MHz, both at 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets by interface, functional mode
[[timing.port]]
name = ["lk0_*", "lk1_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["res0_*", "res1_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# scan shift: every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every mode
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput on the workload and latency without bank conflicts, from the testbench
[[goal]]
figure = "bench_keys_per_cycle"
min = 1.4

[[goal]]
figure = "bench_latency_cycles"
max = 10

# outline fixed at RTL freeze: 1.5:1 at 48% starting utilization, die 406.62 x 271.08 um
[[goal]]
figure = "die_area_um2"
min = 109700
max = 110750
