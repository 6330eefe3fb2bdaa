# Slack at SS of each mapped cell of a first spare assignment, from placement parasitics
# of the whole layout, for the second assignment (flow/meco/map.py with MECO_SLACK):
# the cells with the least slack then take the spares nearest their connections first.
set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/config.tcl

read_db $::env(MECO_DB)
suppress_message STA 1212
define_corners slow
foreach lib [concat $libs(SS) [list $macro_lib]] {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/flow.sdc
source $rc_tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set used [open $::env(MECO_USED) r]
set out [open $::env(MECO_OUT) w]
set count 0
gets $used
while {[gets $used line] >= 0} {
  lassign [split $line "\t"] spare master function
  set mapped [lindex $function 0]
  if {$mapped eq "constant"} {
    # a spare that gives a constant to inputs of other levels times nothing
    continue
  }
  set pin [get_pins -quiet $spare/Y]
  if {$pin eq ""} {
    # a spare flop: the slack at its D pin
    set pin [get_pins -quiet $spare/D]
  }
  if {$pin eq ""} {
    puts "meco_criticality: FAIL no output or D pin on $spare"
    exit 1
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
    puts "meco_criticality: FAIL no slack at [get_full_name $pin]"
    exit 1
  }
  puts $out "$mapped\t[format %.1f $slack]"
  incr count
}
close $out
puts "meco_criticality: slack of $count mapped cells"
