read_verilog cone.v
synth -flatten -top eco_cone -noabc
abc -liberty spares.lib
opt_clean -purge
stat -liberty spares.lib
write_verilog -noattr mapped.v
