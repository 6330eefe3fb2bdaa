set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
file mkdir $design_dir

# platform and netlist, without Liberty, which the floorplan does not need
suppress_message ORD 2011
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $design_dir/1_synth.v
link_design $top

source $flow_dir/scan_replace.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_site [$lib findSite $site]
  }
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The outline is fixed at RTL freeze (die 406.62 x 271.08 um, sized then at 48%
# utilization and an aspect of 1.5) and no longer follows the netlist. The core keeps a
# margin of four rows on every side, which keeps the edge rails' vias and the pins off
# the core boundary.
set die_width 406.62
set die_height 271.08
set margin [expr {4 * $row_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "outline: standard cells with scan flops [format %.1f $cell_area] um2,\
  [llength $macros] macros [format %.1f $macro_area] um2"
puts "outline: die [format %.3f $die_width] x [format %.3f $die_height] um,\
  core [format %.3f $core_width] x [format %.3f $core_height] um,\
  utilization [format %.2f [expr {100.0 * $utilization}]]%"

if {[llength $macros] != 16} {
  error "expected 16 fakeram7_256x256 macros, found [llength $macros]"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tracks_tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# macro groups
# Subtables 0 and 1 stand on the west edge and 2 and 3 on the east, odd subtables to
# the north. The read-data pins (the 37 um of the pin edge nearest the macro origin)
# face the middle strip, which holds the crossbars and the slot compare.
set macro_width 33.25
set macro_height 84.0
set channel 20.0
set group_width [expr {4 * $macro_width + 2 * $channel}]
if {$core_height < 2 * $macro_height + 60.0 || $core_width < 2 * $group_width + 20.0} {
  error "core [format %.1f $core_width] x [format %.1f $core_height] um cannot hold the macro groups"
}

# Slots are counted from the west: a channel between slots 0 and 1 and between 2 and 3,
# slots 1 and 2 back to back. Each origin is on the site grid, worked inward from the
# group's own core edge, so an edge macro is flush to within one site.
set position $margin
foreach slot {0 1 2 3} {
  set west_x($slot) [expr {ceil($position / $site_width - 1e-6) * $site_width}]
  set position [expr {$west_x($slot) + $macro_width + ($slot % 2 ? 0.0 : $channel)}]
}
set position [expr {$margin + $core_width}]
foreach slot {3 2 1 0} {
  set east_x($slot) [expr {floor(($position - $macro_width) / $site_width + 1e-6) * $site_width}]
  set position [expr {$east_x($slot) - ($slot % 2 ? $channel : 0.0)}]
}

foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    error "unexpected macro [$inst getName] of [[$inst getMaster] getName]"
  }
  set path [regsub {[./]u_macro$} $name ""]
  set indices [regexp -all -inline {\d+} $path]
  if {[llength $indices] != 2} {
    error "cannot read subtable and bank from $name"
  }
  lassign $indices subtable bank
  if {$subtable > 3 || $bank > 3 || [info exists macro_at($subtable,$bank)]} {
    error "subtable $subtable bank $bank of $name is out of range or taken twice"
  }
  set macro_at($subtable,$bank) $name

  set north [expr {$subtable % 2}]
  set x [expr {$subtable / 2 ? $east_x($bank) : $west_x($bank)}]
  # even slots have their pins on the east side, odd slots on the west
  if {$north} {
    set orientation [expr {$bank % 2 ? "R0" : "MY"}]
    # one M4 pitch low, since place_macro rounds the pins onto the M4 tracks
    set y [expr {$margin + $core_height - $macro_height - 0.048}]
  } else {
    set orientation [expr {$bank % 2 ? "MX" : "R180"}]
    set y $margin
  }

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  if {[$box yMax] > round(($margin + $core_height) * $dbu) || [$box xMax] > round(($margin + $core_width) * $dbu)} {
    error "$name lies outside the core"
  }
  puts [format "macro: subtable %d bank %d %-5s at %.3f %.3f  %s" $subtable $bank $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $name]
}

# keep-outs
# Rows within 2 um of a macro are cut, which leaves the channels 16 um of row, wide
# enough for taps. The channels themselves get soft blockages: they carry the read,
# write and address wiring of two macros each, so global placement keeps logic out,
# while repair and hold buffers may still be legalized there next to the pins.
set halo 2.0
set halo_dbu [expr {round($halo * $dbu)}]
foreach group {0 1 2 3} {
  foreach {left right} {0 1 2 3} {
    set left_box [[$block findInst $macro_at($group,$left)] getBBox]
    set right_box [[$block findInst $macro_at($group,$right)] getBBox]
    set blockage [odb::dbBlockage_create $block \
      [expr {[$left_box xMax] + $halo_dbu}] [$left_box yMin] \
      [expr {[$right_box xMin] - $halo_dbu}] [$left_box yMax]]
    $blockage setSoft
  }
}

# The middle third of M7 is kept for the chip's cross-pipe buses.
set band_left [expr {round($die_width * $dbu / 3.0)}]
set band_right [expr {round(2.0 * $die_width * $dbu / 3.0)}]
odb::dbObstruction_create $block [$tech findLayer M7] \
  $band_left 0 $band_right [expr {round($die_height * $dbu)}]
puts [format "band: M7 blockage %.3f to %.3f um" \
  [expr {$band_left / double($dbu)}] [expr {$band_right / double($dbu)}]]

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins
# Each edge gets its buses in order, spread evenly over its own span and snapped to a
# track of the pin layer. West and east pins are on M4, beside the middle strip. South
# pins are on M3, clear of the M5 and M7 straps, between the two south groups, which
# is inside the band, with clk at the centre of the edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    if {$group eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_edge {names edge layer from to} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set grid [expr {$edge eq "south" ? [$tracks getGridX] : [$tracks getGridY]}]
  set first [expr {[lindex $grid 0] / double($dbu)}]
  set pitch [expr {([lindex $grid 1] - [lindex $grid 0]) / double($dbu)}]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2.0}]
  set die [$block getDieArea]
  foreach name $names {
    set snapped [expr {$first + round(($position - $first) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0.0 $snapped] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $snapped] }
      south { set location [list $snapped 0.0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

set strip_low [expr {$margin + $macro_height + $halo}]
set strip_high [expr {$margin + $core_height - $macro_height - $halo}]
place_edge [port_names {lk0_* lk1_* upd_*}] west M4 $strip_low $strip_high
place_edge [port_names {res0_* res1_*}] east M4 $strip_low $strip_high

set centre [expr {$die_width / 2.0}]
set gap_low $margin
set gap_high [expr {$margin + $core_width}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] < $centre * $dbu} {
    set low [expr {[$box xMax] / double($dbu)}]
    set high [expr {[$box xMin] / double($dbu)}]
    if {$low < $centre && $low > $gap_low} {
      set gap_low $low
    }
    if {$high > $centre && $high < $gap_high} {
      set gap_high $high
    }
  }
}
set gap_low [expr {$gap_low + $halo}]
set gap_high [expr {$gap_high - $halo}]
place_edge [port_names {reg_*}] south M3 $gap_low [expr {$centre - 2.0}]
place_edge [port_names {rst_n}] south M3 [expr {$centre - 2.0}] [expr {$centre - 0.5}]
place_edge [port_names {clk}] south M3 [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_edge [port_names {scan_*}] south M3 [expr {$centre + 2.0}] $gap_high
puts [format "pins: west and east %.2f to %.2f um, south %.2f to %.2f um, clk at %.3f um" \
  $strip_low $strip_high $gap_low $gap_high $centre]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "ports without a pin: $unplaced"
}

write_db $design_dir/2_floorplan.odb
