# Worst setup and hold paths from scan_en at one corner of one mode's constraints,
# for the run record. Usage:
#   CORNER=SS|TT|FF SDC=constraints/shift.sdc DB=... SPEF=... OUT=... openroad -exit flow/scan_enable_paths.tcl
# With SPEF empty the parasitics are estimated from placement. The last line of OUT
# gives the worst slack of each check, or says that no path starts at scan_en; a path
# count that cannot be read is an error, never a zero.
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "scan_enable_paths: CORNER must be SS, TT or FF"
}
read_db $::env(DB)
suppress_message STA 1212
foreach lib [concat $libs($corner) [list $macro_lib]] {
  read_liberty $lib
}
source $rc_tcl
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set out [open $::env(OUT) w]
puts $out "scan_enable_paths: $corner, constraints $::env(SDC), database $::env(DB), parasitics $parasitics"
set summary {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set endpoints [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
  set count [llength $endpoints]
  if {![string is integer -strict $count]} {
    error "scan_enable_paths: no endpoint count for $check"
  }
  if {$count == 0} {
    puts $out "scan_enable_paths: $check: no path from scan_en"
    lappend summary "$check none"
    continue
  }
  set worst [lindex $paths 0]
  # slack in the Liberty's time unit, ps
  set slack [get_property $worst slack]
  foreach path $paths {
    set value [get_property $path slack]
    if {$value < $slack} {
      set slack $value
      set worst $path
    }
  }
  set endpoint [get_full_name [get_property $worst endpoint]]
  puts $out [format "scan_enable_paths: %s: %d endpoint pins, worst slack %.1f ps at %s" $check $count $slack $endpoint]
  lappend summary [format "%s %.1f ps" $check $slack]
  close $out
  report_checks -from [get_ports scan_en] -to [get_pins $endpoint] -path_delay $delay \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(OUT)
  set out [open $::env(OUT) a]
}
puts $out "scan_enable_paths: $corner [join $summary {, }]"
close $out
