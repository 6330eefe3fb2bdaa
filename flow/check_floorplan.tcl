source [file dirname [info script]]/config.tcl
set design_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$design_dir/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$design_dir/2_floorplan.odb"}]

# targets
set target_utilization 48.0
set utilization_tolerance 0.25
set target_aspect 1.5
set aspect_tolerance 0.005
set channel 20.0
set channel_tolerance 0.2
set flush_tolerance 0.1
set band_edge_reach 2.0
set clock_pin_tolerance 1.0

set failures {}
set passes 0
proc check {ok message} {
  global failures passes
  if {$ok} {
    incr passes
  } else {
    lappend failures $message
    puts "FAIL: $message"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

foreach file [list $design_db $floorplan_db] {
  if {![file exists $file]} {
    error "check_floorplan: no database $file"
  }
}

# utilization at the floorplan, from its own checkpoint
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set dbu [[$floorplan getTech] getDbUnitsPerMicron]
set used_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used_area / (double([$core dx]) * [$core dy])}]
check [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "floorplan utilization %.2f%%, target %.1f%% within %.2f" $utilization \
    $target_utilization $utilization_tolerance]
odb::dbDatabase_destroy $floorplan

read_db $design_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "die aspect %.4f, target %.2f" $aspect $target_aspect]

# layers
set top_layer ""
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set top_layer [$layer getName]
  }
  check [expr {[$layer getName] ni {V7 M8 V8 M9 V9 Pad}}] "technology has layer [$layer getName] above M7"
}
check [expr {$top_layer eq "M7"}] "top routing layer is $top_layer, not M7"
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
check [expr {$min_layer == 2 && $max_layer == 7}] "routing layers are levels $min_layer to $max_layer, not M2 to M7"
set min_clock [$block getMinLayerForClock]
set max_clock [$block getMaxLayerForClock]
check [expr {$min_clock >= 2 && $max_clock <= 7}] "clock layers are levels $min_clock to $max_clock, outside M2 to M7"

# M7 band
set band_left [expr {round([$die xMin] + [$die dx] / 3.0)}]
set band_right [expr {round([$die xMin] + 2.0 * [$die dx] / 3.0)}]
set band_blockages 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  incr band_blockages
  check [expr {abs([$box xMin] - $band_left) <= 1 && abs([$box xMax] - $band_right) <= 1
               && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}] \
    [format "M7 blockage %.3f to %.3f um is not the middle third %.3f to %.3f um at full height" \
      [microns [$box xMin]] [microns [$box xMax]] [microns $band_left] [microns $band_right]]
}
check [expr {$band_blockages == 1}] "$band_blockages M7 blockages, expected one over the band"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check 0 "no supply net $net_name"
    continue
  }
  set in_band 0
  set west_edge 0
  set east_edge 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$box xMax] > $band_left && [$box xMin] < $band_right} {
        incr in_band
      }
      if {[$box xMax] <= $band_left && $band_left - [$box xMax] <= round($band_edge_reach * $dbu)} {
        incr west_edge
      }
      if {[$box xMin] >= $band_right && [$box xMin] - $band_right <= round($band_edge_reach * $dbu)} {
        incr east_edge
      }
    }
  }
  check [expr {$in_band == 0}] "$in_band $net_name M7 shapes inside the band"
  check [expr {$west_edge > 0 && $east_edge > 0}] \
    "$net_name has no M7 strap within $band_edge_reach um of each band edge"
}

# macros
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set indices [regexp -all -inline {\d+} [regsub {[./]u_macro$} $name ""]]
  if {[$master getName] ne "fakeram7_256x256" || [llength $indices] != 2} {
    check 0 "macro $name of [$master getName] has no subtable and bank in its name"
    continue
  }
  lassign $indices subtable bank
  dict lappend groups $subtable $inst
  set box [$inst getBBox]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is not fixed"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
               && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name lies outside the core"
  set site [[lindex [$block getRows] 0] getSite]
  check [expr {([$box xMin] - [$core xMin]) % [$site getWidth] == 0}] "$name is off the site grid"

  # the read-data pins must face the middle strip, and sit on M4 tracks
  set pin [[$inst findITerm {rd_out[0]}] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set tracks [$block findTrackGrid [$tech findLayer M4]]
  check [expr {$pin_y in [$tracks getGridY]}] "$name has its pins off the M4 tracks"
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set north [expr {[$box yMin] > $middle}]
  if {$north} {
    check [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}] "$name read-data pins face north, away from the strip"
  } else {
    check [expr {[$box yMax] - $pin_y < $pin_y - [$box yMin]}] "$name read-data pins face south, away from the strip"
  }
  set expected [expr {$north ? {R0 MY} : {MX R180}}]
  check [expr {[$inst getOrient] in $expected}] "$name is [$inst getOrient], expected one of $expected"
}

set macros [$block getInsts]
set boxes {}
foreach inst $macros {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [list [$inst getName] [$inst getBBox]]
  }
}
foreach first $boxes {
  foreach second $boxes {
    lassign $first name_a box_a
    lassign $second name_b box_b
    if {[string compare $name_a $name_b] >= 0} {
      continue
    }
    check [expr {[$box_a xMax] <= [$box_b xMin] || [$box_b xMax] <= [$box_a xMin]
                 || [$box_a yMax] <= [$box_b yMin] || [$box_b yMax] <= [$box_a yMin]}] \
      "$name_a overlaps $name_b"
  }
}

check [expr {[dict size $groups] == 4}] "[dict size $groups] subtables have macros, expected 4"
set flush [expr {round($flush_tolerance * $dbu)}]
dict for {subtable insts} $groups {
  check [expr {[llength $insts] == 4}] "subtable $subtable has [llength $insts] macros, expected 4"
  set row {}
  foreach inst $insts {
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
  set row [lsort -integer -index 0 $row]
  set first [lindex $row 0 1]
  set last [lindex $row end 1]
  set west [expr {$subtable < 2}]
  set north [expr {$subtable % 2}]
  if {$west} {
    check [expr {[[$first getBBox] xMin] - [$core xMin] <= $flush}] "subtable $subtable is not flush with the west core edge"
  } else {
    check [expr {[$core xMax] - [[$last getBBox] xMax] <= $flush}] "subtable $subtable is not flush with the east core edge"
  }
  foreach entry $row {
    set box [[lindex $entry 1] getBBox]
    if {$north} {
      check [expr {[$core yMax] - [$box yMax] <= $flush}] "[[lindex $entry 1] getName] is not flush with the north core edge"
    } else {
      check [expr {[$box yMin] - [$core yMin] <= $flush}] "[[lindex $entry 1] getName] is not flush with the south core edge"
    }
  }

  # two facing pairs, channels between the pin edges, pairs back to back
  for {set index 0} {$index < [llength $row] - 1} {incr index} {
    set left [lindex $row $index 1]
    set right [lindex $row [expr {$index + 1}] 1]
    set gap [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$index % 2 == 0} {
      check [expr {$gap >= $channel && $gap <= $channel + $channel_tolerance}] \
        [format "subtable %d channel %d is %.3f um, expected %.1f um" $subtable $index $gap $channel]
      set left_pin [[$left findITerm clk] getBBox]
      set right_pin [[$right findITerm clk] getBBox]
      check [expr {[$left_pin xMin] >= [[$left getBBox] xMax] - 100 && [$right_pin xMax] <= [[$right getBBox] xMin] + 100}] \
        "subtable $subtable channel $index does not lie between two pin edges"
    } else {
      check [expr {$gap >= 0.0 && $gap <= $flush_tolerance}] \
        [format "subtable %d pairs are %.3f um apart, expected back to back" $subtable $gap]
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
check [expr {$soft == 8}] "$soft soft blockages, expected one in each of the 8 channels"

# pins
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {$pins eq {}} {
    check 0 "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set edge none
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  }
  if {[regexp {^(lk[01]_|upd_)} $name]} {
    check [expr {$edge eq "west"}] "$name is on the $edge edge, expected west"
  } elseif {[regexp {^res[01]_} $name]} {
    check [expr {$edge eq "east"}] "$name is on the $edge edge, expected east"
  } elseif {[regexp {^(reg_|scan_|clk$|rst_n$)} $name]} {
    check [expr {$edge eq "south" && $x > $band_left && $x < $band_right}] \
      "$name is on the $edge edge at [format %.3f [microns $x]] um, expected south inside the band"
  } else {
    check 0 "$name has no assigned edge"
  }
}
set clock_pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
check [expr {abs($clock_x - $centre) <= round($clock_pin_tolerance * $dbu)}] \
  [format "clk pin at %.3f um, expected the middle of the south edge at %.3f um" [microns $clock_x] [microns $centre]]

# scan
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFFHQN?x} $master]} {
    lappend plain_flops [$inst getName]
  }
}
check [expr {$scan_flops > 0}] "no scan flops"
check [expr {[llength $plain_flops] == 0}] "[llength $plain_flops] flops left without scan, first [lindex $plain_flops 0]"

# Once the chains are stitched, every scan input reaches its scan output through scan
# flops, buffers and inverters only, and every scan flop lies on one chain. Before that,
# each SI is tied to its own flop's QN.
proc chain_step {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return out
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $cell]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set found [chain_step [$output getNet] $port [expr {$depth - 1}]]
            if {$found ne ""} {
              return $found
            }
          }
        }
      }
    }
  }
  return ""
}

set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] ne $inst
        && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      set stitched 1
      break
    }
  }
}
# Placement can put ten or more repair buffers on the long wire from the last flop to
# its scan_out pin, so the walk allows 32 in a row. Its work is bounded by the buffer
# trees that hang off each flop's output, not by this depth.
set buffer_depth 32
if {$stitched} {
  set on_chain 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set step [chain_step $net "scan_out\[$chain\]" $buffer_depth]
    set length 0
    while {$step ne "" && $step ne "out" && $length <= $scan_flops} {
      incr length
      set step [chain_step [[$step findITerm QN] getNet] "scan_out\[$chain\]" $buffer_depth]
    }
    check [expr {$step eq "out"}] "scan chain $chain does not reach scan_out\[$chain\]"
    incr on_chain $length
  }
  check [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops lie on the chains"
} else {
  puts "check_floorplan: scan chains are not stitched yet, chains not checked"
}

# spare cells
set spare_reach 30.0
set counter_reach 40.0
set change_flops 19
set change_gates 332
set spare_least {sdfh 2 nand2 4 nor2 4 xor2 4 xnor2 3 aoi22 3 oai22 3 inv 4 buf 1 tiehi 1 tielo 1}
set spare_master_patterns {
  sdfh SDFHx*_ASAP7_75t_* sdfh_reg SDFHx*_ASAP7_75t_* nand2 NAND2x*_ASAP7_75t_* nor2 NOR2x*_ASAP7_75t_*
  xor2 XOR2x*_ASAP7_75t_* xnor2 XNOR2x*_ASAP7_75t_* aoi22 AOI22x*_ASAP7_75t_* oai22 OAI22x*_ASAP7_75t_*
  inv INVx*_ASAP7_75t_* buf BUFx4*_ASAP7_75t_* tiehi TIEHIx*_ASAP7_75t_* tielo TIELOx*_ASAP7_75t_*
}
set counter_patterns {
  u_regport.counter_* u_regport.occupancy_reg* u_regport.*_count_reg*
  enable_reg clear_request_reg errinj_*
  u_update.state_reg* u_update.clear_state_reg* u_update.upd_status_q_reg* count_update_reg
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {![regexp {^(BUF|HB|INV|ICG|CKINV)} [[$inst getMaster] getName]] || $input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# spares taken into use by a metal-only change
set spare_map [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : ""}]
set spare_used [dict create]
if {$spare_map ne ""} {
  if {![file exists $spare_map]} {
    error "check_floorplan: no table of used spares $spare_map"
  }
  set stream [open $spare_map]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  if {[string trimright [lindex $lines 0] \r] ne "spare\tmaster\tfunction"} {
    error "check_floorplan: $spare_map does not begin with the header line spare, master, function"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split [string trimright $line \r] \t]
    if {[llength $fields] != 3 || [lindex $fields 0] eq ""} {
      error "check_floorplan: $spare_map has a line without spare, master and function: $line"
    }
    dict set spare_used [lindex $fields 0] [lindex $fields 1]
  }
}

# A spare flop's QN always reaches the next scan input, through chain buffers that are
# not spares. Any other load means the flop drives logic.
proc logic_loads {net driver depth} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      continue
    }
    if {$depth > 0 && ![string match spare_* [plain_name $inst]] && [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[logic_loads [$output getNet] $output [expr {$depth - 1}]]
        }
      }
      continue
    }
    lappend loads [plain_name $inst]/$pin
  }
  return $loads
}

set spare_groups [dict create]
set registers {}
set counters {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {[regexp {^spare_(g[0-9]+)_([a-z0-9_]+)_([0-9]+)$} $name -> group kind]} {
    if {![dict exists $spare_master_patterns $kind]} {
      check 0 "spare $name is of no known kind"
      continue
    }
    check [expr {[string match [dict get $spare_master_patterns $kind] $master] && ![string match *xp* $master]}] \
      "spare $name is a $master"
    if {[dict exists $spare_used $name]} {
      check [expr {[dict get $spare_used $name] eq $master}] \
        "used spare $name is $master, listed as [dict get $spare_used $name] in $spare_map"
    }
    dict lappend spare_groups $group [list $inst $kind]
    continue
  }
  if {![regexp {^(SDFH|DFFASR)} $master]} {
    continue
  }
  lappend registers $inst
  foreach pattern $counter_patterns {
    if {[string match $pattern $name]} {
      lappend counters $inst
      break
    }
  }
}
check [expr {[dict size $spare_groups] > 0}] "no spare cells"
check [expr {[llength $counters] > 0}] "no counter or control registers"

set group_places [dict create]
set group_flops [dict create]
set group_gates [dict create]
set group_free_flops [dict create]
set group_free_gates [dict create]
set spare_count 0
set spare_used_count 0
set spare_found [dict create]
set register_clock_spares 0
dict for {group members} $spare_groups {
  set mix [dict create]
  set sum_x 0.0
  set sum_y 0.0
  set flops 0
  set gates 0
  set free_flops 0
  set free_gates 0
  foreach member $members {
    lassign $member inst kind
    dict incr mix $kind
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    set name [plain_name $inst]
    incr spare_count
    foreach supply {VDD VSS} {
      set iterm [$inst findITerm $supply]
      check [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $supply}] \
        "spare $name has no $supply"
    }

    # Gates and ties are kept, every gate input on a tie of its own group, every output open.
    # Flops are left free, D on a tie of the group, on a clock and on scan_en. A spare that
    # a metal-only change has taken into use is wired instead, and kept.
    set used [dict exists $spare_used $name]
    set flop [string match sdfh* $kind]
    set tie_cell [string match tie* $kind]
    if {$used} {
      incr spare_used_count
      dict set spare_found $name 1
    } elseif {$flop} {
      incr free_flops
    } elseif {!$tie_cell} {
      incr free_gates
    }
    if {$flop} {
      incr flops
      if {$used} {
        check [$inst isDoNotTouch] "used spare flop $name is not dont_touch"
      } else {
        check [expr {![$inst isDoNotTouch]}] "spare flop $name is dont_touch"
      }
      set clock [clock_source [[$inst findITerm CLK] getNet]]
      set expected [expr {$kind eq "sdfh_reg" ? "reg_clk" : "clk"}]
      check [expr {$clock eq $expected}] "spare flop $name is clocked from '$clock', expected $expected"
      if {$clock eq "reg_clk"} {
        incr register_clock_spares
      }
      set enable [[$inst findITerm SE] getNet]
      check [expr {$enable ne "NULL" && [clock_source $enable] eq "scan_en"}] "spare flop $name SE is not on scan_en"
    } else {
      check [$inst isDoNotTouch] "spare $name is not dont_touch"
      if {![string match tie* $kind]} {
        incr gates
      }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && !$flop && ![string match tie* $kind]} {
          check [expr {[$iterm getNet] eq "NULL"}] "spare $name output $pin is connected"
        }
        if {[$iterm isOutputSignal] && $flop && $spare_map ne "" && [$iterm getNet] ne "NULL"} {
          set loads [logic_loads [$iterm getNet] $iterm $buffer_depth]
          check [expr {$loads eq {}}] "spare flop $name output $pin drives [lindex $loads 0]"
        }
        if {![$iterm isInputSignal] || $pin in {CLK SE SI}} {
          continue
        }
        set net [$iterm getNet]
        set tie ""
        if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
          set tie [plain_name [[$net getFirstOutput] getInst]]
        }
        check [regexp "^spare_${group}_tie(hi|lo)_\[0-9\]+\$" $tie] "spare $name input $pin is not tied in its group"
      }
      continue
    }

    # used spares, wired into the change
    # A tie can also hold the inputs of logic that the change has left without function,
    # wherever it lies, so its loads are not checked.
    if {$tie_cell} {
      continue
    }
    set inputs 0
    set tied_inputs 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$flop} {
          check [expr {$net ne "NULL" && [logic_loads $net $iterm $buffer_depth] ne {}}] \
            "used spare flop $name output $pin drives no logic"
        } else {
          check [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}] \
            "used spare $name output $pin drives nothing"
        }
        continue
      }
      if {![$iterm isInputSignal] || $pin in {CLK SE SI}} {
        continue
      }
      incr inputs
      set driver "NULL"
      if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
      }
      check [expr {$driver ne "NULL" || ($net ne "NULL" && [$net getBTerms] ne {})}] \
        "used spare $name input $pin is undriven"
      if {$driver ne "NULL" && [regexp "^spare_${group}_tie(hi|lo)_\[0-9\]+\$" [plain_name [$driver getInst]]]} {
        incr tied_inputs
      }
    }
    if {$inputs > 0} {
      check [expr {$tied_inputs < $inputs}] "used spare $name has every input tied in its group"
    }
  }
  dict for {kind least} $spare_least {
    set count [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}]
    check [expr {$count >= $least}] "spare group $group has $count $kind, at least $least expected"
  }
  dict set group_places $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  dict set group_flops $group $flops
  dict set group_gates $group $gates
  dict set group_free_flops $group $free_flops
  dict set group_free_gates $group $free_gates
}
check [expr {$register_clock_spares > 0}] "no spare flop on reg_clk"
foreach name [dict keys $spare_used] {
  check [dict exists $spare_found $name] "used spare $name of $spare_map is no spare cell of the layout"
}

# coverage of the registers
set worst 0.0
set worst_name ""
foreach inst $registers {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest {}
  dict for {group place} $group_places {
    set distance [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne {} && $nearest > $worst} {
    set worst $nearest
    set worst_name [plain_name $inst]
  }
}
check [expr {$worst <= $spare_reach * $dbu}] \
  [format "register %s is %.1f um from the nearest spare group, at most %.0f um" $worst_name [microns $worst] $spare_reach]

# a change of ECO 1's size beside the counters
set counter_flops 0
set counter_gates 0
set counter_free_flops 0
set counter_free_gates 0
if {$counters ne {}} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $counters {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set counter_x [expr {$sum_x / [llength $counters]}]
  set counter_y [expr {$sum_y / [llength $counters]}]
  dict for {group place} $group_places {
    if {hypot([lindex $place 0] - $counter_x, [lindex $place 1] - $counter_y) <= $counter_reach * $dbu} {
      incr counter_flops [dict get $group_flops $group]
      incr counter_gates [dict get $group_gates $group]
      incr counter_free_flops [dict get $group_free_flops $group]
      incr counter_free_gates [dict get $group_free_gates $group]
    }
  }
}
check [expr {$counter_flops >= $change_flops && $counter_gates >= $change_gates}] \
  [format "%d spare flops and %d gates within %.0f um of the counters, at least %d and %d expected" \
    $counter_flops $counter_gates $counter_reach $change_flops $change_gates]
puts [format "check_floorplan: spares %d cells in %d groups, worst register %.1f um from a group (%s),\
%d flops and %d gates within %.0f um of the counters" $spare_count [dict size $spare_groups] [microns $worst] \
  $worst_name $counter_flops $counter_gates $counter_reach]

# capacity left by a metal-only change, reported and not failed on
if {$spare_map ne ""} {
  set fits [expr {$counter_free_flops >= $change_flops && $counter_free_gates >= $change_gates}]
  puts [format "check_floorplan: spares used %d of %d (%s), free within %.0f um of the counters %d flops and\
%d gates against ECO 1's %d and %d, so a change of that size %s" $spare_used_count $spare_count $spare_map \
    $counter_reach $counter_free_flops $counter_free_gates $change_flops $change_gates \
    [expr {$fits ? "still fits there" : "no longer fits there"}]]
}

puts "check_floorplan: $passes passed, [llength $failures] failed ($design_db)"
if {[llength $failures] > 0} {
  exit 1
}
