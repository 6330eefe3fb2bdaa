set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cells and mixes
set spare_masters {
  sdfh SDFHx1_ASAP7_75t_L
  sdfh_reg SDFHx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  xnor2 XNOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  buf BUFx4_ASAP7_75t_L
}
set spare_mix(light) {sdfh 2 nand2 4 nor2 4 xor2 4 xnor2 3 aoi22 3 oai22 3 inv 4 buf 1}
set spare_mix(front_end) [concat $spare_mix(light) {sdfh_reg 2}]
set spare_mix(counter) {sdfh 4 nand2 8 nor2 8 xor2 12 xnor2 8 aoi22 8 oai22 8 inv 8 buf 1}
set spare_tied_high {nor2 oai22}
set spare_tie_loads 64

# ECO 1 added 19 flops and 332 gates beside the counters.
set spare_change_flops 19
set spare_change_gates 332

# Groups are placed to reach every register within 28 um, so that the rule of 30 um
# still holds once detailed placement has moved the cells.
set spare_reach 28.0

foreach {kind master_name} $spare_masters {
  if {[$spare_db findMaster $master_name] eq "NULL"} {
    error "spares: no master $master_name"
  }
}
foreach {level cell kind} [list high $tie_high_cell tiehi low $tie_low_cell tielo] {
  set spare_tie_master($level) [$spare_db findMaster [lindex $cell 0]]
  set spare_tie_pin($level) [lindex $cell 1]
  set spare_tie_kind($level) $kind
}
foreach name {clk reg_clk scan_en} {
  set bterm [$spare_block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on port $name"
  }
  set spare_port_net($name) [$bterm getNet]
}

proc spare_microns {value} {
  global spare_dbu
  return [expr {$value / double($spare_dbu)}]
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [spare_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $insts])}] [expr {round($sum_y / [llength $insts])}]]
}

proc spare_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# strip, channels and registers
set spare_core [$spare_block getCoreArea]
set spare_middle_y [expr {([$spare_core yMin] + [$spare_core yMax]) / 2}]
set spare_strip_bottom [$spare_core yMin]
set spare_strip_top [$spare_core yMax]
set spare_rows [dict create south {} north {}]
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $spare_middle_y} {
    set spare_strip_bottom [expr {max($spare_strip_bottom, [$box yMax])}]
    dict lappend spare_rows south [list [$box xMin] [$box xMax]]
  } else {
    set spare_strip_top [expr {min($spare_strip_top, [$box yMin])}]
    dict lappend spare_rows north [list [$box xMin] [$box xMax]]
  }
}

set spare_registers {}
set spare_counters {}
set spare_counter_patterns {
  u_regport.counter_* u_regport.occupancy_reg* u_regport.*_count_reg*
  enable_reg clear_request_reg errinj_*
  u_update.state_reg* u_update.clear_state_reg* u_update.upd_status_q_reg* count_update_reg
}
foreach inst [$spare_block getInsts] {
  if {![regexp {^(SDFH|DFFASR)} [[$inst getMaster] getName]]} {
    continue
  }
  lappend spare_registers $inst
  set name [spare_name $inst]
  foreach pattern $spare_counter_patterns {
    if {[string match $pattern $name]} {
      lappend spare_counters $inst
      break
    }
  }
}
if {[llength $spare_counters] == 0} {
  error "spares: no counter or control registers found"
}

# group places
# Each group is a list of its place and its centre.
set spare_groups {}
set spare_place_mix {counter counter front_end front_end mouth light grid light reach light}

# counters and control registers
# The counter registers are cut into slices by x, one for each group that a change of
# ECO 1's size needs, and each slice gets a group at its centroid.
set counter_flops [dict get $spare_mix(counter) sdfh]
set counter_gates 0
dict for {kind count} $spare_mix(counter) {
  if {![string match sdfh* $kind]} {
    incr counter_gates $count
  }
}
set counter_groups [expr {max(int(ceil(double($spare_change_flops) / $counter_flops)),
                              int(ceil(double($spare_change_gates) / $counter_gates)))}]
set counter_units {}
foreach inst $spare_counters {
  lappend counter_units [list [lindex [spare_center $inst] 0] $inst]
}
set counter_units [lsort -integer -index 0 $counter_units]
for {set slice 0} {$slice < $counter_groups} {incr slice} {
  set first [expr {$slice * [llength $counter_units] / $counter_groups}]
  set last [expr {($slice + 1) * [llength $counter_units] / $counter_groups - 1}]
  set members [lmap unit [lrange $counter_units $first $last] {lindex $unit 1}]
  lappend spare_groups [list counter [spare_centroid $members]]
}
lassign [spare_centroid $spare_counters] counter_x counter_y
puts [format "spares: %d counter and control registers around (%.1f, %.1f) um, %d groups" \
  [llength $spare_counters] [spare_microns $counter_x] [spare_microns $counter_y] $counter_groups]

# register port front end
set south_macros [lsort -integer -index 0 [dict get $spare_rows south]]
set front_left 0
set front_right 0
set widest 0
for {set index 0} {$index < [llength $south_macros] - 1} {incr index} {
  set left [lindex $south_macros $index 1]
  set right [lindex $south_macros [expr {$index + 1}] 0]
  if {$right - $left > $widest} {
    set widest [expr {$right - $left}]
    set front_left $left
    set front_right $right
  }
}
set front_end {}
foreach inst $spare_registers {
  lassign [spare_center $inst] x y
  if {$x > $front_left && $x < $front_right && $y < $spare_strip_bottom} {
    lappend front_end $inst
  }
}
if {$front_end eq {}} {
  error "spares: no registers in the south gap for the register port front end"
}
lappend spare_groups [list front_end [spare_centroid $front_end]]

# channel mouths
# A channel lies between the pin edges of a facing pair, and its mouth is where it meets
# the strip.
set mouth_inset [expr {round(5.0 * $spare_dbu)}]
set channel_least [expr {round(10.0 * $spare_dbu)}]
set channel_most [expr {round(30.0 * $spare_dbu)}]
foreach side {south north} {
  set macros [lsort -integer -index 0 [dict get $spare_rows $side]]
  for {set index 0} {$index < [llength $macros] - 1} {incr index} {
    set left [lindex $macros $index 1]
    set right [lindex $macros [expr {$index + 1}] 0]
    if {$right - $left < $channel_least || $right - $left > $channel_most} {
      continue
    }
    set y [expr {$side eq "south" ? $spare_strip_bottom + $mouth_inset : $spare_strip_top - $mouth_inset}]
    lappend spare_groups [list mouth [list [expr {($left + $right) / 2}] $y]]
  }
}

proc spare_nearest {x y} {
  global spare_groups
  set best {}
  foreach group $spare_groups {
    lassign [lindex $group 1] group_x group_y
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# strip grid
# Three rows of groups split the strip's height, and the column pitch is the widest that
# keeps every point of the strip within reach of a grid point. A grid point is left out where
# another group is already near or no register is in reach.
set reach [expr {$spare_reach * $spare_dbu}]
set strip_height [expr {$spare_strip_top - $spare_strip_bottom}]
set row_pitch [expr {$strip_height / 3.0}]
set column_pitch [expr {2.0 * sqrt($reach * $reach - $row_pitch * $row_pitch / 4.0)}]
set columns [expr {int(ceil([$spare_core dx] / $column_pitch))}]
set column_pitch [expr {double([$spare_core dx]) / $columns}]
for {set row 0} {$row < 3} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$spare_core xMin] + ($column + 0.5) * $column_pitch)}]
    set y [expr {round($spare_strip_bottom + ($row + 0.5) * $row_pitch)}]
    if {[spare_nearest $x $y] < $reach / 2} {
      continue
    }
    foreach inst $spare_registers {
      lassign [spare_center $inst] register_x register_y
      if {hypot($register_x - $x, $register_y - $y) <= $reach} {
        lappend spare_groups [list grid [list $x $y]]
        break
      }
    }
  }
}

# registers still out of reach, each given a group of its own in turn
foreach inst $spare_registers {
  lassign [spare_center $inst] x y
  if {[spare_nearest $x $y] > $reach} {
    lappend spare_groups [list reach [list $x $y]]
  }
}

# cells
# The cells of a group are laid out in rows of about 6 um around its centre, and
# detailed placement then moves them onto free sites.
set site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set row_length [expr {round(6.0 * $spare_dbu)}]
set spare_cells 0
set spare_kept {}
set spare_count [dict create]
set number 0
set spare_places [dict create counter 0 front_end 0 mouth 0 grid 0 reach 0]
foreach group $spare_groups {
  lassign $group place center
  lassign $center center_x center_y
  set mix [dict get $spare_place_mix $place]
  dict incr spare_places $place
  set name [format g%02d [incr number]]
  set cells {}

  set tie_nets [dict create high {} low {}]
  set tie_used [dict create high $spare_tie_loads low $spare_tie_loads]
  foreach {kind count} $spare_mix($mix) {
    set master [$spare_db findMaster [dict get $spare_masters $kind]]
    set level [expr {$kind in $spare_tied_high ? "high" : "low"}]
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $spare_block $master spare_${name}_${kind}_$index]
      lappend cells $inst
      dict incr spare_count $kind
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in {CLK SE SI}} {
          continue
        }
        if {[dict get $tie_used $level] >= $spare_tie_loads} {
          set tie_index [expr {[llength [dict get $tie_nets $level]] + 1}]
          set tie [odb::dbInst_create $spare_block $spare_tie_master($level) \
            spare_${name}_$spare_tie_kind($level)_$tie_index]
          set net [odb::dbNet_create $spare_block spare_${name}_${level}_$tie_index]
          [$tie findITerm $spare_tie_pin($level)] connect $net
          lappend cells $tie
          lappend spare_kept $tie
          dict incr spare_count $spare_tie_kind($level)
          dict lappend tie_nets $level $net
          dict set tie_used $level 0
        }
        $iterm connect [lindex [dict get $tie_nets $level] end]
        dict incr tie_used $level
      }

      # Flops stay free for the tree and for repair. Until the chains are stitched,
      # each SI takes its own QN, as after scan replacement.
      if {[string match sdfh* $kind]} {
        set clock [expr {$kind eq "sdfh_reg" ? "reg_clk" : "clk"}]
        [$inst findITerm CLK] connect $spare_port_net($clock)
        [$inst findITerm SE] connect $spare_port_net(scan_en)
        set output [odb::dbNet_create $spare_block spare_${name}_${kind}_${index}_qn]
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
      } else {
        lappend spare_kept $inst
      }
    }
  }

  lappend spare_kept {*}[concat {*}[dict values $tie_nets]]

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set lines [expr {int(ceil(double($width) / $row_length))}]
  set x0 [expr {$center_x - $row_length / 2}]
  set x0 [expr {[$spare_core xMin] + ($x0 - [$spare_core xMin]) / $site_width * $site_width}]
  set y [expr {$center_y - $lines * $row_height / 2}]
  set y [expr {[$spare_core yMin] + ($y - [$spare_core yMin]) / $row_height * $row_height}]
  set x $x0
  foreach inst $cells {
    if {$x - $x0 >= $row_length} {
      set x $x0
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  incr spare_cells [llength $cells]
}

# Supplies are connected before dont_touch is set, because global_connect skips a
# dont_touch cell.
global_connect
foreach object $spare_kept {
  $object setDoNotTouch 1
}

set mix_text {}
foreach kind [concat [dict keys $spare_masters] tiehi tielo] {
  lappend mix_text "[dict get $spare_count $kind] $kind"
}
set place_text {}
dict for {place count} $spare_places {
  lappend place_text "$count [string map {_ " "} $place]"
}
puts "spares: $spare_cells cells in [llength $spare_groups] groups ([join $place_text {, }]), [join $mix_text {, }]"
