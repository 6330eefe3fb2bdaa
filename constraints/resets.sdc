# resets
# Both resets assert asynchronously at the clear pins of their synchronizers,
# and the readies and output valids fall with them. Each path from a reset
# pin is bounded by one period of its own clock, output budget included, so
# that no port of that domain shows a ready or a valid at the next edge.
# core reset to u_core_reset and the core ports
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# core reset release is synchronized, so no removal check at the pin
set_false_path -hold -from [get_ports rst_n]
# register port reset to u_register_reset and reg_ack
set_max_delay -ignore_clock_latency $register_period -from [get_ports reg_rst_n]
# register port reset release is synchronized, so no removal check at the pin
set_false_path -hold -from [get_ports reg_rst_n]
