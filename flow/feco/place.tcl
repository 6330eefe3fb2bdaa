set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/config.tcl

# New cells into free sites beside their starting places, with every frozen cell held
read_db $design_dir/1_import.odb
set block [ord::get_db_block]

set added {}
set stream [open $report_dir/feco_added.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  set name [lindex [split $line " "] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "feco_place: no cell $name"
  }
  dict set added [$inst getName] $inst
}
close $stream

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {40 20}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

write_db $design_dir/2_place.odb
puts "feco_place: [dict size $added] new cells placed, [llength $held] cells held"
