set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

# DB, IR_DIR and SOURCES let a trial grid be judged apart from the flow's own files
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$design_dir/3_place.odb"}]
set ir_dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : $report_dir}]
file mkdir $ir_dir
read_db $database
suppress_message STA 1212
foreach lib [concat $libs(TT) [list $macro_lib]] {
  read_liberty $lib
}
source $rc_tcl

set block [ord::get_db_block]
set supply 0.7
set limit_mv [expr {0.03 * $supply * 1000.0}]

# analyze_power_grid adds the power given here to the power that STA finds for each
# instance. With the default activity STA gives about 2.9 W (the macro's Liberty alone
# 136 mW each), so every switching density is set to zero and only leakage is left.
# The TT libraries keep that leakage near the sign-off corner's.
set_power_activity -global -density 0.0
set_power_activity -input -density 0.0

# power budget
# Each macro draws 8 mW in all, the specification's figure, of which STA already gives
# the Liberty leakage. The logic takes the 8.5 mW that sign-off found on the workload in
# r10 (177.9 mW less 169.4 mW of macros), spread over the standard cells by area.
set macros {}
set logic_cells {}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend logic_cells [$inst getName] $area
    set logic_area [expr {$logic_area + $area}]
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
utl::teeStringBegin
report_power
set report [utl::teeStringEnd]
if {![regexp {\nMacro +\S+ +\S+ +(\S+)} $report -> macro_leakage]
    || ![regexp {\nTotal +\S+ +\S+ +(\S+)} $report -> leakage]} {
  error "ir: no leakage in report_power"
}
set macro_power [expr {8.0e-3 - $macro_leakage / [llength $macros]}]
set logic_power 8.5e-3
foreach name $macros {
  set_pdnsim_inst_power -inst $name -power $macro_power
}
foreach {name area} $logic_cells {
  set_pdnsim_inst_power -inst $name -power [expr {$logic_power * $area / $logic_area}]
}
puts [format "ir: macros %.3f mW each plus %.3f mW of Liberty leakage, logic %.1f mW plus %.2f mW" \
  [expr {1000.0 * $macro_power}] [expr {1000.0 * $macro_leakage / [llength $macros]}] \
  [expr {1000.0 * $logic_power}] [expr {1000.0 * ($leakage - $macro_leakage)}]]

# feed points
# The sign-off feed points are used as they stand. analyze_power_grid attaches every
# source to the nearest node of the top layer, whatever layer it names, so the grid is
# written out with write_pg_spice and solved again by flow/ir_map.py with each point on
# its own layer. The M7 points only give write_pg_spice the sources that it needs.
set sources_toml [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) \
  : "[file dirname $flow_dir]/signoff/hlu_power_sources.toml"}]
set macro_model [expr {[info exists ::env(IR_MACRO)] ? $::env(IR_MACRO) : "tied"}]
set stream [open $sources_toml]
set toml [read $stream]
close $stream
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $toml -> entries]} {
    error "ir: no sources.$net in $sources_toml"
  }
  set placeholder $ir_dir/3_ir_$net.vsrc
  set stream [open $placeholder w]
  foreach {- x y} [regexp -all -inline {\["M7", ([-0-9.]+), ([-0-9.]+)\]} $entries] {
    puts $stream "$x,$y,0.544,$voltage"
  }
  close $stream

  # write_pg_spice stops with map::at unless the grid has been analyzed first
  analyze_power_grid -net $net -vsrc $placeholder
  set deck $ir_dir/3_ir_$net.sp
  write_pg_spice -net $net -vsrc $placeholder $deck
  set voltages $ir_dir/3_ir_$net.voltage.csv
  exec python3 $flow_dir/ir_map.py $voltages $net $supply --deck $deck --sources $sources_toml \
    --macro $macro_model >@ stdout
  set worst_mv 0.0
  set stream [open $voltages]
  gets $stream
  while {[gets $stream line] >= 0} {
    set value [lindex [split $line ,] 5]
    set drop_mv [expr {1000.0 * ($net eq "VDD" ? $supply - $value : $value)}]
    set worst_mv [expr {max($worst_mv, $drop_mv)}]
  }
  close $stream
  puts [format "ir: %s worst drop %.2f mV (%.2f%%), %s macro model, limit %.1f mV (3%% of %.2f V)" \
    $net $worst_mv [expr {100.0 * $worst_mv / 1000.0 / $supply}] $macro_model $limit_mv $supply]
}
