# A copy of the power grid checkpoint with three floorplan faults: a south macro turned so
# that its read-data pins face the die edge, clk moved to the west edge, and a VDD strap
# on M7 inside the band. check_floorplan must report each of them.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    break
  }
}
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus LOCKED
puts "floorplan_bad: [$inst getName] turned to R0"

set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
set middle [expr {[[$block getDieArea] dy] / 2}]
odb::dbBox_create $pin [$tech findLayer M4] 0 $middle 100 [expr {$middle + 24}]
puts "floorplan_bad: clk moved to the west edge"

set die [$block getDieArea]
set centre [expr {[$die xMin] + [$die dx] / 2}]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [$tech findLayer M7] $centre [$die yMin] [expr {$centre + 544}] [$die yMax] STRIPE
puts "floorplan_bad: VDD strap added on M7 in the band"

write_db $::env(BAD_DB)
