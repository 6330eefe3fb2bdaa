set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

set mode $::env(MODE)
read_db $::env(DB)
suppress_message STA 1212
# clk and reg_clk are asynchronous, and each search across them says so
suppress_message STA 1010

# The three corners are loaded together, so that at_mean_arrival picks one register
# near the mean at every corner. Each corner reads the parasitics itself, because one
# read_spef for all of them left the TT and FF means 2 to 8 ps below those of a
# session with that corner alone.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $libs($corner) [list $macro_lib]] {
    read_liberty -corner $corner $lib
  }
}
source $rc_tcl
if {$::env(SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  puts "handoff_arrival: no SPEF given, parasitics estimated from placement"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# reference pin and mean arrival in ps, one line a clock and corner
set out [open $::env(OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    error "handoff_arrival: $name has no clock tree to measure in $::env(DB)"
  }
  set pin [get_full_name [lindex $words 3]]
  foreach corner $corners {
    set mean [mean_clock_arrival $name $corner]
    puts $out [join [list $name $pin $corner [format %.1f $mean]] \t]
    puts "handoff_arrival: $mode $name $corner mean arrival [format %.1f $mean] ps, reference pin $pin"
  }
}
close $out
