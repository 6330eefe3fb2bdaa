source [file join [file dirname [info script]] measure.tcl]

# cells by threshold flavour
set flavours {SLVT 0 LVT 0 RVT 0 other 0}
set flavour_areas {SLVT 0.0 LVT 0.0 RVT 0.0 other 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]
      || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set flavour other
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    set flavour [dict get {SL SLVT L LVT R RVT} $suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr flavours $flavour
  dict set flavour_areas $flavour [expr {[dict get $flavour_areas $flavour] + $area}]
}
dict for {flavour count} $flavours {
  if {$count > 0 || $flavour ne "other"} {
    puts [format "measure: vt %s %d cells, %.1f um2" $flavour $count [dict get $flavour_areas $flavour]]
  }
}
