# A copy of a floorplan checkpoint whose netlist has grown by buffers worth 1% of the
# core area while the outline stayed fixed, so that its utilization is off target.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set core [$block getCoreArea]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added [expr {int(ceil(0.01 * [$core dx] * [$core dy] / ([$buffer getWidth] * [$buffer getHeight])))}]
for {set index 0} {$index < $added} {incr index} {
  odb::dbInst_create $block $buffer grown_$index
}
puts "floorplan_grown: $added [$buffer getName] added"

write_db $::env(BAD_DB)
