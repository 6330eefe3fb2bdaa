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
