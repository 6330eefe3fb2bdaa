read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set stream [open $::env(SPARE_MAP)]
set used [dict create]
foreach line [lrange [split [read $stream] \n] 1 end] {
  dict set used [lindex [split $line \t] 0] 1
}
close $stream

# the first free spare gate by name
set free {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^spare_g[0-9]+_(nand2|nor2|xor2|xnor2|aoi22|oai22|inv|buf)_[0-9]+$} $name]
      && ![dict exists $used $name]} {
    lappend free [list $name $inst]
  }
}
if {$free eq {}} {
  error "spare_free_untied: no free spare gate in $::env(GOOD_DB)"
}
set spare [lindex [lsort -dictionary -index 0 $free] 0 1]
set input ""
foreach iterm [$spare getITerms] {
  if {[$iterm isInputSignal]} {
    set input $iterm
    break
  }
}

# the output net of the nearest logic cell
lassign [center $spare] spare_x spare_y
set target ""
set nearest {}
foreach inst [$block getInsts] {
  if {[string match spare_* [plain_name $inst]] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
      set target $net
    }
  }
}

# Both the spare and its tie net are dont_touch, which the database enforces on a
# reconnection, so each is released for the move and kept again after it.
set tie [$input getNet]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$input disconnect
$input connect $target
$tie setDoNotTouch 1
$spare setDoNotTouch 1
puts "spare_free_untied: [plain_name $spare] input [[$input getMTerm] getName] moved from [$tie getName]\
to [$target getName]"
write_db $::env(BAD_DB)
