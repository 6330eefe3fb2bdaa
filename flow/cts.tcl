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
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L
# The tree takes its buffers from the LVT library alone. Dummy loads are left out
# because the builder cannot find their masters with two corners loaded (CTS-0118).
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -dont_use_dummy_load

# trunk foot
# The builder puts its root buffer at the middle of the sinks, 140 um up the band from
# the clk pin, which leaves the pin's driver a long bare wire (150 ps of slew at SS).
# A buffer at the pin drives that first run of the trunk.
set clock_net [$block findNet clk]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set foot [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clkbuf_trunk_foot]
set trunk [odb::dbNet_create $block clknet_trunk]
$trunk setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
[$foot findITerm A] connect $clock_net
[$foot findITerm Y] connect $trunk
$foot setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + round(2.0 * $dbu)}]
$foot setPlacementStatus PLACED

# macro clock pins
# The two macros of a facing pair have their clock pins side by side at the far end of
# their channel, some 90 um from the strip. Each pair gets two buffers: one at the
# channel mouth, fed from the nearest net of the ungated tree that arrives 100 to 200
# ps ahead of the registers' mean, and one beside the pins, so that neither drives the
# long channel wire and the 50 fF of the two pins together. The macros then clock near
# the registers' mean, and their 50 ps of hold on some 4,000 data pins needs few hold
# buffers.
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[$net getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[get_property $pin is_clock] && $arrival ne "" && $arrival > 0} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set mean_arrival [expr {$total / $count}]

set taps {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clk* [[$driver getInst] getName]] || ![ungated $net]} {
    continue
  }
  set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  if {$arrival > $mean_arrival - 200.0 && $arrival < $mean_arrival - 100.0} {
    lappend taps $net $arrival
  }
}
if {$taps eq {}} {
  error "no net of the clk tree arrives 100 to 200 ps ahead of the mean of [format %.1f $mean_arrival] ps"
}
puts [format "cts: registers' mean clk arrival %.1f ps, %d tap nets" $mean_arrival [expr {[llength $taps] / 2}]]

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

set macro_buffer BUFx12_ASAP7_75t_L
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
  foreach {net arrival} $taps {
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

# clock slew
# The builder leaves a few clock nets whose sinks lie 100 um and more apart (a gated
# net with registers in two subtables, the trunk from the foot buffer), and their far
# pins see up to 160 ps of slew at TT against the 60 ps allowed at clock pins. Such a
# net's far pins are grouped by place and each group is moved behind a buffer at its
# centre; a lone far pin gets a repeater halfway. Rounds repeat until no pin of the
# tree sees more than 55 ps at SS on placement estimates, which keeps TT under 60 ps.
set clock_slew_limit 55.0
# A register, gate or macro pin more than 60 um of wire from its driver is treated as
# far as well (the trunk's own buffers are left to the builder). The estimate
# takes clock wires on M5, but a short gated leaf is routed lower: a reg_clk gate whose
# ten registers spanned 97 um read 55 ps here and 86 ps on its routed wires.
set clock_span_limit 60.0
set clock_group_reach [expr {round(20.0 * $dbu)}]
set clock_repair_buffer BUFx12_ASAP7_75t_L
set clock_upsize {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_repairs 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      set sink [expr {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]}]
      if {$slew > $clock_slew_limit || ($sink && $distance > $clock_span_limit)} {
        lappend far $iterm
      }
    }
    if {$far ne {}} {
      lappend over $net $far
    }
  }
  puts "cts: clock slew round $round, [expr {[llength $over] / 2}] nets over $clock_slew_limit ps"
  if {$over eq {}} {
    break
  }
  # buffers go in first, since the estimator loses track of a master swapped under it
  set upsizes {}
  foreach {net far} $over {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set groups {}
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] centre_x centre_y members
        if {abs($centre_x - $x) + abs($centre_y - $y) < $clock_group_reach} {
          lappend members $iterm
          set count [llength $members]
          set centre_x [expr {$centre_x + ($x - $centre_x) / $count}]
          set centre_y [expr {$centre_y + ($y - $centre_y) / $count}]
          lset groups $index [list $centre_x $centre_y $members]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    set driver_inst [[$net getFirstOutput] getInst]
    set upsized 0
    foreach group $groups {
      lassign $group x y members
      # a group beside its driver gets a stronger driver
      set near [expr {abs($x - $driver_x) + abs($y - $driver_y) < $clock_group_reach}]
      set driver_master [[$driver_inst getMaster] getName]
      if {$near} {
        if {!$upsized && [dict exists $clock_upsize $driver_master]} {
          lappend upsizes $driver_inst [dict get $clock_upsize $driver_master]
          set upsized 1
        }
        continue
      }
      # a lone pin gets a repeater halfway along its wire
      if {[llength $members] == 1} {
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
      set pins {}
      foreach iterm $members {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      incr clock_repairs
      insert_buffer -buffer_cell $clock_repair_buffer -load_pins $pins \
        -location [list [expr {round($x) / double($dbu)}] [expr {round($y) / double($dbu)}]] \
        -buffer_name clkbuf_slew_$clock_repairs -net_name clknet_slew_$clock_repairs
      set new_net [[lindex $members 0] getNet]
      puts "cts: [[[$new_net getFirstOutput] getInst] getName] drives [llength $pins] pins of [$net getName]"
      $new_net setSigType CLOCK
    }
  }
  foreach {inst master} $upsizes {
    puts "cts: [$inst getName] [[$inst getMaster] getName] to $master"
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  detailed_placement -max_displacement $displacement
}
puts "cts: $clock_repairs clock slew buffers"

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
