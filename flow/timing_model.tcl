set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

# Each corner is written in a session of its own. With several corners loaded,
# the faster views get the slow corner's clock-to-output.
set corner $::env(CORNER)
if {![info exists libs($corner)]} {
  error "timing_model: no corner $corner, expected one of [array names libs]"
}
read_db $::env(DB)
suppress_message STA 1212
foreach lib [concat $libs($corner) [list $macro_lib]] {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  puts "timing_model: no SPEF given, parasitics estimated from placement"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_timing_model -library_name hlu_$corner -cell_name hlu $::env(LIBERTY)
