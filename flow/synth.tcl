yosys -import
source flow/config.tcl
# A small case (tests/flop_polarity) goes through this same script with its own top and files.
set rtl_files [lsort [glob rtl/*.sv]]
if {[info exists ::env(SYNTH_TOP)]} {
  set top $::env(SYNTH_TOP)
  set rtl_files $::env(SYNTH_FILES)
  set design_dir $build_dir/$top
  set report_dir $design_dir/reports
}
file mkdir $design_dir $report_dir

# libraries
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
foreach lib $libs(SS) {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib $macro_lib

# rtl
# WINDOW_DEPTH in the environment overrides the RTL's default, for depth trials only
set depth_override {}
if {[info exists ::env(WINDOW_DEPTH)] && $::env(WINDOW_DEPTH) ne ""} {
  set depth_override [list -G WINDOW_DEPTH=$::env(WINDOW_DEPTH)]
}
read_slang {*}$depth_override --top $top {*}$rtl_files
hierarchy -check -top $top

# assertions and prints are for simulation only
chformal -remove
delete {t:$print}

# coarse synthesis, flat
# FSM recoding is off: it renamed and re-encoded u_update's state and outcome registers,
# which the register-by-register comparison with the RTL cannot pair.
synth -top $top -flatten -nofsm -run begin:fine
opt -full
memory_map
opt -full

# Enable flops get a clock gate where the group is large enough. clockgate leaves the test
# enable open, so every new gate is tied to the scan enable here and opens in scan shift.
# read_slang has already flattened the RTL's own gates, so the wrapper is read again.
read_slang --top hlu_clock_gate rtl/hlu_clock_gate.sv
clockgate -pos hlu_clock_gate enable:clock:gated_clock -min_net_size $synth_clock_gate_min_flops
yosys cd $top
foreach gate [tee -q -s result.string select -list t:hlu_clock_gate] {
  connect -port [lindex [split $gate /] end] test_enable $scan_enable_port
}
yosys cd
flatten
hierarchy -top $top
opt_clean -purge

# generic gates
techmap
opt -fast -purge

# Registers are named after the wire they drive, so that the equivalence check pairs
# them with the RTL's.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# DFFHQN has only an inverted output. The flop takes D as it is and stores the RTL
# register's own value; the inverter goes on QN, where ABC folds it into the logic that the
# register drives. (An inverter on D instead would make every flop store the complement of
# its RTL register, which a register-by-register comparison with the RTL cannot pair:
# tests/flop_polarity.) Flops with an asynchronous reset are left to dfflibmap.
set dff_map $design_dir/dff_map.v
set stream [open $dff_map w]
puts $stream {module \$_DFF_P_ (input D, input C, output Q);}
puts $stream {  wire QN;}
puts $stream {  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(QN));}
puts $stream {  assign Q = ~QN;}
puts $stream {endmodule}
close $stream
dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_PN0_} x -cell {$_DFF_PN1_} x
techmap -map $dff_map
simplemap
set seq_libs [lsearch -all -inline $libs(SS) *_SEQ_LVT_*]
dfflibmap -liberty $seq_libs {*}$dont_use_args
opt -purge

set constraint_file $design_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell $synth_abc_driver"
puts $stream "set_load $synth_abc_load_ff"
close $stream

set abc_lib_args {}
foreach lib [lsearch -all -inline -not $libs(SS) *_SEQ_*] {
  lappend abc_lib_args -liberty $lib
}
setundef -zero
abc -script $synth_abc_script -D $synth_clock_period_ps -constr $constraint_file \
  {*}$abc_lib_args {*}$dont_use_args
opt_clean -purge

# ties and netlist clean-up
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
splitnets
insbuf -buf {*}$buffer_cell
opt_clean -purge

# reports and netlist
tee -o $report_dir/1_synth_check.txt check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat {*}[concat {*}[lmap lib $libs(SS) {list -liberty $lib}]] -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $design_dir/1_synth.v
