if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(DB)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Taps, end caps, fill and decap are physical only and are counted apart from the
# logic cells, which include the repair and clock buffers.
set cells 0
set slvt 0
set physical 0
set cell_area 0.0
set physical_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$cells == 0 || $core_area <= 0} {
  error "measure: no cells or no core in the database"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_physical [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "measure: core %.3f x %.3f um, %.1f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "measure: cells %d (%.1f um2), macros %d (%.1f um2), taps and end caps %d (%.1f um2)" \
  $cells $cell_area $macros $macro_area $physical $physical_area]
puts [format "measure: utilization %.2f%% (cells and macros), %.2f%% with taps and end caps" \
  $utilization $with_physical]
puts [format "measure: SLVT %d of %d cells, %.2f%%" $slvt $cells $slvt_share]
