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

set source [open $out_dir/hlu.full.lef]
set lines [split [read $source] \n]
close $source
set abstract {}
set in_obstruction 0
set layer ""
set cut 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS {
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
proc inline_sdc {root path} {
  set source [open $root/$path]
  set text [read $source]
  close $source
  set lines {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      lappend lines "# $included" [inline_sdc $root $included]
    } else {
      lappend lines $line
    }
  }
  return [join $lines \n]
}

foreach mode {func shift} {
  set target [open $out_dir/hlu_$mode.sdc w]
  puts $target [inline_sdc $root constraints/$mode.sdc]
  close $target
}

# The timing models are read from the functional SDC without its driving cells,
# because write_timing_model folds the driver of each input, the clock ports too,
# into every arc, and the chip's own drivers must set the input slews.
set kept {}
set dropped 0
foreach line [split [inline_sdc $root constraints/func.sdc] \n] {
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
