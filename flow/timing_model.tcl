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
# clk and reg_clk are asynchronous, and each search across them says so
suppress_message STA 1010
foreach lib [concat $libs($corner) [list $macro_lib]] {
  read_liberty $lib
}

# A driving cell in these constraints would be folded into every arc, the clock's too.
set stream [open $::env(SDC)]
set constraints [read $stream]
close $stream
if {[regexp -line {^\s*set_driving_cell\s} $constraints]} {
  error "timing_model: $::env(SDC) sets a driving cell, which write_timing_model folds into every arc"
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

# output arcs
# write_timing_model gives each output's driver a lumped load, so the RC delay of the
# wire from the driver to the pin is partly lost (up to 15 ps at SS on the long result
# nets). Each clock-to-output arc is therefore shifted to the block's own arrival at
# the port load of the constraints. The arrivals are read without derates, as
# write_timing_model times the arcs, and ahead of it, since arrivals read after it
# came out 12.7 ps early on the result ports.
unset_timing_derate
set arrivals [file rootname $::env(LIBERTY)].arrivals
set stream [open $arrivals w]
foreach port [all_outputs] {
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
      if {![$end is_unconstrained]} {
        puts $stream [format "%s\t%s\t%.4f" [get_full_name $port] $transition [expr {[$end data_arrival_time] * 1e12}]]
      }
    }
  }
}
close $stream

set raw [file rootname $::env(LIBERTY)].raw.lib
write_timing_model -library_name hlu_$corner -cell_name hlu $raw
puts [exec $::env(PYTHON) $flow_dir/model_outputs.py --raw $raw --arrivals $arrivals --sdc $::env(SDC) --out $::env(LIBERTY)]
file delete $raw $arrivals
