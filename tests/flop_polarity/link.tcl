# Links the small case's netlist into a database for the rtl check; no layout is made.
source flow/config.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $libs(SS) { read_liberty $lib }
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)
write_db $::env(CASE_ODB)
exit
