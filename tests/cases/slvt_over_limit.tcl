# A copy of the database in which LVT logic cells are swapped to their SLVT twins, in
# instance order, until the SLVT share of the logic cells exceeds SHARE percent.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# logic cells as flow/measure.tcl counts them
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

set target [expr {int(floor([llength $cells] * $::env(SHARE) / 100.0))}]
set swapped 0
foreach inst $cells {
  if {$slvt > $target} {
    break
  }
  set name [[$inst getMaster] getName]
  # spare cells are dont_touch and keep their masters
  if {![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch]} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
if {$slvt <= $target} {
  error "slvt_over_limit: only $slvt of [llength $cells] cells can be SLVT"
}
puts "slvt_over_limit: $swapped cells swapped to SLVT, $slvt of [llength $cells]"
write_db $::env(BAD_DB)
