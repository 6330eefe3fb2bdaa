# A copy of the clock tree in which the clock buffer with the longest net is replaced
# by the kit's weakest buffer, so that the slew on that net exceeds the limit at the
# slow corner.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set weak ""
set longest 0
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $longest} {
    set longest $span
    set weak $inst
  }
}
if {$weak eq ""} {
  error "clock_weak_buffer: no clock buffer in $::env(GOOD_DB)"
}

set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
puts [format "clock_weak_buffer: %s (%s, net span %.1f um) becomes %s" [$weak getName] \
  [[$weak getMaster] getName] [expr {$longest / double([[ord::get_db_tech] getDbUnitsPerMicron])}] [$master getName]]
$weak swapMaster $master
write_db $::env(BAD_DB)
