# Worst setup (SS) or hold (FF) path into the registers that functional ECO 1
# changed or added, on a final database with its extracted parasitics, for the
# run record. The register names come from the cone comparison (REGISTERS, one
# name per line). Stops if a register is missing from the database.
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

set corner $::env(CORNER)
set liberty_corner [dict get {slow SS fast FF} $corner]
read_db $::env(DB)
suppress_message STA 1212
suppress_message STA 1010
foreach lib [concat $libs($liberty_corner) [list $macro_lib]] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/flow.sdc
source $rc_tcl
read_spef $::env(SPEF)

set stream [open $::env(REGISTERS)]
set names [split [string trim [read $stream]] "\n"]
close $stream
set pins {}
foreach name $names {
  set inst [get_cells -quiet $name]
  if {$inst eq ""} {
    error "eco1_paths: register $name is not in $::env(DB)"
  }
  lappend pins [get_pins -of_objects $inst -filter "direction == input && name == D"]
}
puts "eco1_paths: $corner, [llength $pins] registers"
set delay [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -to $pins -path_delay $delay -format full_clock_expanded -digits 1
report_checks -to $pins -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
