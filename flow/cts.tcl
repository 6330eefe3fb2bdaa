set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
file mkdir $report_dir

read_db $design_dir/3_place.odb

# corners
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $libs(SS) [list $macro_lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $libs(FF) [list $macro_lib]] {
  read_liberty -corner fast $lib
}

set sdc_file [file dirname $flow_dir]/constraints/flow.sdc
read_sdc $sdc_file
source $rc_tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The tree builder would give the macros a tree of their own, clocked well apart from
# the registers that feed them. Their clock pins are taken off the net here and hung on
# the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "[$inst getName]/clk is not on clk"
  }
  $iterm disconnect
  lappend macro_clock_pins $iterm
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off clk"

# tree
source $flow_dir/clock_tree.tcl

# macro clock pins
# The two macros of a facing pair have their clock pins side by side at the far end of
# their channel, some 90 um from the strip. Each half of the strip gets a macro buffer
# beside its half buffer, fed from the same net, so that the macros' long wires stay
# off the registers' tree. Each pair then gets two buffers, one at the channel mouth
# and one beside the pins, so that neither drives the long channel wire and the 50 fF
# of the two pins together. Three stages after the trunk against the registers' five
# (half, quarter, tap, sub-tap, gate) put the macros ahead of the registers' mean.
set taps {}
dict for {net level} $spine_nets {
  if {$level ne "half"} {
    continue
  }
  set half [[$net getFirstOutput] getInst]
  lassign [[$half findITerm Y] getAvgXY] found x y
  lappend taps [clock_buffer BUFx16f_ASAP7_75t_SL clkbuf_macro_[$half getName] $x [expr {$y - 1.0 * $dbu}] \
    [[$half findITerm A] getNet]]
}
set pairs {}
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set placed 0
  foreach index [dict keys $pairs] {
    lassign [dict get $pairs $index] other
    lassign [$other getAvgXY] found other_x other_y
    if {abs($other_x - $x) < 30 * $dbu && abs($other_y - $y) < 5 * $dbu} {
      dict lappend pairs $index $iterm
      set placed 1
    }
  }
  if {!$placed} {
    dict set pairs [dict size $pairs] [list $iterm]
  }
}

set macro_buffer BUFx12f_ASAP7_75t_SL
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set mouth_gap [expr {round(3.0 * $dbu)}]
dict for {index pins} $pairs {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  set box [[[lindex $pins 0] getInst] getBBox]
  if {[$box yMin] < $core_middle} {
    set mouth_y [expr {[$box yMax] + $mouth_gap}]
  } else {
    set mouth_y [expr {[$box yMin] - $mouth_gap}]
  }

  set best NULL
  set best_distance 1e12
  foreach net $taps {
    lassign [[$net getFirstOutput] getAvgXY] found tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $mouth_y)) / double($dbu)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  set master [[ord::get_db] findMaster $macro_buffer]
  set mouth [odb::dbInst_create $block $master clkbuf_macro_mouth_$index]
  set channel [odb::dbNet_create $block clknet_macro_channel_$index]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $channel setSigType CLOCK
  $net setSigType CLOCK
  [$mouth findITerm A] connect $best
  [$mouth findITerm Y] connect $channel
  [$buffer findITerm A] connect $channel
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $mouth setLocation [expr {round($x)}] [expr {round($mouth_y)}]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  foreach inst [list $mouth $buffer] {
    $inst setPlacementStatus PLACED
  }
  puts [format "cts: macro pair %d (%d pins) from %s, %.1f um from the channel mouth" $index \
    [llength $pins] [$best getName] $best_distance]
}

set displacement {80 50}
detailed_placement -max_displacement $displacement

# timing with the tree
# The port budgets move to the registers' mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "cts: %s/clk arrival %.1f ps, slew %.1f ps" [$inst getName] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}
write_db $design_dir/4_cts_tree.odb
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
  exit
}

# repair at both corners
# The reset ports' bounds count their input delay from the reference register's clock
# arrival, so those paths lose the whole insertion delay and no cell change mends them.
# Setup repair is cut off after a few passes so that it does not spin on them.
set hold_margin 15
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement -max_displacement $displacement
check_placement -verbose

write_db $design_dir/4_cts.odb

# reports
estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_drv.rpt
source $flow_dir/measure.tcl
