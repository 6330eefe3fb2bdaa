set flow_dir [file dirname [info script]]
set root [file dirname $flow_dir]
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# abstract
# With -bloat_occupied_layers every layer that the block uses is obstructed over the
# whole outline, M7 too, so the M7 obstruction is cut back to the outer thirds.
# The band edges are taken at the same rounding as the floorplan's blockage.
set die [$block getDieArea]
set band_left [expr {round([$die xMin] + [$die dx] / 3.0) / double($dbu)}]
set band_right [expr {round([$die xMin] + 2.0 * [$die dx] / 3.0) / double($dbu)}]
write_abstract_lef -bloat_occupied_layers $out_dir/hlu.full.lef

# supply pins
# The chip reaches the grid only at the feed points of the sign-off IR analysis, so
# each point becomes one pin shape on the strap end that it lies on: the strap's
# width, reaching from the end to twice the point's distance from it, with the point
# at its centre. The abstract's own supply pins, which cover whole straps, are dropped.
set sources $::env(POWER_SOURCES)
set points {}
foreach line [split [exec $::env(PYTHON) $flow_dir/power_points.py $sources] \n] {
  lassign $line net_name layer_name x y
  dict lappend points $net_name [list $layer_name $x $y]
}
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![dict exists $points [$net getName]]} {
    error "handoff: $sources gives the supply [$net getName] no feed point"
  }
}
dict for {net_name net_points} $points {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    error "handoff: $sources names $net_name, which is no supply net of the block"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shapes {}
  foreach point $net_points {
    lassign $point layer_name x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set best ""
    set best_distance ""
    foreach strap [expr {[dict exists $straps $layer_name] ? [dict get $straps $layer_name] : {}}] {
      lassign $strap x_low y_low x_high y_high
      if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
        continue
      }
      if {$y_high - $y_low >= $x_high - $x_low} {
        set distance [expr {min($y - $y_low, $y_high - $y)}]
        if {$y - $y_low <= $y_high - $y} {
          set shape [list $x_low $y_low $x_high [expr {$y_low + 2 * $distance}]]
        } else {
          set shape [list $x_low [expr {$y_high - 2 * $distance}] $x_high $y_high]
        }
      } else {
        set distance [expr {min($x - $x_low, $x_high - $x)}]
        if {$x - $x_low <= $x_high - $x} {
          set shape [list $x_low $y_low [expr {$x_low + 2 * $distance}] $y_high]
        } else {
          set shape [list [expr {$x_high - 2 * $distance}] $y_low $x_high $y_high]
        }
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $shape
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "handoff: $net_name feed point $point lies on no $layer_name strap of $net_name"
    }
    if {$best_distance == 0} {
      error "handoff: $net_name feed point $point lies on the end line of its strap, so it gives no pin area"
    }
    dict lappend shapes $layer_name [lmap value $best coordinate {x y x y} {
      format %.3f [expr {($value - [$die ${coordinate}Min]) / double($dbu)}]
    }]
  }
  set use [expr {[$net getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  lappend supply_pins "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  set counts {}
  foreach layer_name [lsort [dict keys $shapes]] {
    set layer_shapes [lsort -unique [dict get $shapes $layer_name]]
    lappend supply_pins "      LAYER $layer_name ;"
    foreach shape [lsort -real -index 0 [lsort -real -index 1 $layer_shapes]] {
      lappend supply_pins "        RECT  [join $shape] ;"
    }
    lappend counts "[llength $layer_shapes] on $layer_name"
  }
  lappend supply_pins "    END" "  END $net_name"
  puts "handoff: $net_name pins at [llength $net_points] feed points, [join $counts {, }]"
}

set source [open $out_dir/hlu.full.lef]
set lines [split [read $source] \n]
close $source
set abstract {}
set in_obstruction 0
set in_supply ""
set layer ""
set cut 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {$in_supply ne ""} {
    if {$words eq [list END $in_supply]} {
      set in_supply ""
    }
    continue
  }
  if {[lindex $words 0] eq "PIN" && [dict exists $points [lindex $words 1]]} {
    set in_supply [lindex $words 1]
    continue
  }
  switch -- [lindex $words 0] {
    OBS {
      lappend abstract {*}$supply_pins
      set supply_pins {}
      set in_obstruction 1
    }
    END {
      set in_obstruction 0
    }
    LAYER {
      set layer [string trimright [lindex $words 1] ";"]
    }
  }
  if {!$in_obstruction || $layer ne "M7" || [lindex $words 0] ne "RECT"} {
    lappend abstract $line
    continue
  }
  lassign [lrange $words 1 4] x_low y_low x_high y_high
  if {$x_low < $band_left} {
    lappend abstract [format "     RECT  %s %s %s %s ;" $x_low $y_low [expr {min($x_high, $band_left)}] $y_high]
  }
  if {$x_high > $band_right} {
    lappend abstract [format "     RECT  %s %s %s %s ;" [expr {max($x_low, $band_right)}] $y_low $x_high $y_high]
  }
  incr cut
}
if {$cut == 0} {
  error "handoff: the abstract has no M7 obstruction to cut back"
}
if {$supply_pins ne {}} {
  error "handoff: the abstract has no obstruction section to put the supply pins ahead of"
}
set target [open $out_dir/hlu.lef w]
puts -nonewline $target [join $abstract \n]
close $target
file delete $out_dir/hlu.full.lef
puts [format "handoff: abstract %.3f x %.3f um, M7 obstruction cut back from %.3f to %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $band_left $band_right]

# netlist
# Fill, taps and other cells without signal pins are left out of the netlist.
set physical {}
foreach master [concat {*}[lmap library [[ord::get_db] getLibs] {$library getMasters}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out_dir/hlu.v
puts "handoff: netlist without [join $physical {, }]"

# constraints
# Each mode's SDC is written out whole, with the files it sources from
# constraints/ read in, so that the views do not depend on this checkout.
# Pipe integration has no sign-off scripts either. The line that sources them
# becomes set_propagated_clock, as they propagate the clocks of a built tree, and
# each at_mean_arrival becomes the clock and reference pin that
# flow/handoff_arrival.tcl found with it on this layout.
proc inline_sdc {root path arrivals} {
  set source [open $root/$path]
  set text [read $source]
  close $source
  set lines {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      lappend lines "# $included" [inline_sdc $root $included $arrivals]
    } elseif {[regexp {^\s*source\s+\S+/sdc\.tcl\s*$} $line]} {
      lappend lines "# clocks of the built tree" "set_propagated_clock \[all_clocks\]"
    } elseif {[regexp {\[at_mean_arrival\s+(\w+)\]} $line call clock]} {
      if {![dict exists $arrivals $clock]} {
        error "handoff: $path measures $clock, which has no reference pin"
      }
      set means [lmap {corner mean} [dict get $arrivals $clock means] {format "%s ps at %s" $mean $corner}]
      set words [list -clock $clock -reference_pin [dict get $arrivals $clock pin]]
      lappend lines "# register nearest the mean $clock arrival ([join $means {, }])" \
        [string map [list $call "{$words}"] $line]
    } elseif {[regexp {^\s*source\s} $line] || [regexp {^[^#]*mean_clock_arrival} $line]} {
      error "handoff: $path has a line that no view can carry: $line"
    } else {
      lappend lines $line
    }
  }
  return [join $lines \n]
}

set sdc {}
foreach mode {func shift} {
  set arrivals {}
  set stream [open $::env(ARRIVALS)/$mode.tsv]
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] clock pin corner mean
    dict set arrivals $clock pin $pin
    dict set arrivals $clock means $corner $mean
  }
  close $stream
  dict set sdc $mode [inline_sdc $root constraints/$mode.sdc $arrivals]
  dict for {clock values} $arrivals {
    puts "handoff: hlu_$mode.sdc counts $clock budgets from [dict get $values pin]"
  }
  set target [open $out_dir/hlu_$mode.sdc w]
  puts $target [dict get $sdc $mode]
  close $target
}

# The timing models are read from the functional SDC without its driving cells,
# because write_timing_model folds the driver of each input, the clock ports too,
# into every arc, and the chip's own drivers must set the input slews.
set kept {}
set dropped 0
foreach line [split [dict get $sdc func] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped == 0} {
  error "handoff: constraints/func.sdc sets no driving cell to leave out"
}
set target [open $out_dir/hlu_func_model.sdc w]
puts $target [join $kept \n]
close $target
puts "handoff: hlu_func_model.sdc leaves out $dropped set_driving_cell commands"
