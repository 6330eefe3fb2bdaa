source [file dirname [info script]]/config.tcl
read_db $design_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps of 0.12 um at 5.4 um over the whole core. Run r11 had 0.408 um straps in
# the band and over the macros, with M6 pairs at half the pitch below; its detailed
# route needed 48 iterations and five hours and still left two violations (M4 and V4,
# runs/r11_clean_run.rst), where r11t, with this M5 and as much M6, took 12. With
# the feed points at the M5 and M6 strap ends, r11a's estimate of such a grid was
# 15.6 mV VDD and 16.1 mV VSS (runs/r11_ir_attempts.rst), within the 21 mV limit.
set band_left [expr {$die_width / 3.0}]
set band_right [expr {2.0 * $die_width / 3.0}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Under the band the M6 straps carry the current of the logic and of the four inner
# macros sideways from the M7 pairs at the band edges. They run the whole width, one
# straight run each, as VDD and VSS pairs 0.072 um apart at 7.168 um, 15% of M6 as in
# r11t. Pairs give both nets the same count and the same distance to the fed north and
# south edges. With the nets half a pitch apart, VSS met M6 3.6 um further from the
# edges and lost a strap (runs/r11_ir_attempts.rst). Pairs at 3.584 um (r11) doubled
# the M6 metal and its V5 cuts and took a fifth of M6's routing resource.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.072 -pitch 7.168 -offset 0.528 \
  -snap_to_grid -extend_to_boundary

# M7 straps stand only in the outer thirds, each set worked outward from its band edge,
# so that a VDD and VSS pair stands at each edge of the band. They run the full height
# and are the block's supply pins. Strap offsets count from the core edge. The chip can
# feed them only at their ends, so they fill about two thirds of M7 outside the band,
# at the wide-metal spacing of 0.072 um, which halves the static drop (runs r05).
set m7_width 0.544
set m7_spacing 0.072
set m7_pitch 1.664
set edge_gap 0.5
set pair_width [expr {2 * $m7_width + $m7_spacing}]
set pairs [expr {int(floor(($band_left - $edge_gap - $pair_width - 1.0) / $m7_pitch)) + 1}]
set west_offset [expr {$band_left - $edge_gap - $pair_width - ($pairs - 1) * $m7_pitch - $core_left}]
set east_offset [expr {$band_right + $edge_gap - $core_left}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $west_offset -number_of_straps $pairs -extend_to_boundary -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $east_offset -number_of_straps $pairs -extend_to_boundary -snap_to_grid -starts_with GROUND
puts [format "pdn: %d M7 pairs a side at %.2f um, band edges at %.3f and %.3f um" \
  $pairs $m7_pitch $band_left $band_right]

# pdngen's default V6 arrays put the cuts 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# macro grid
# M5 straps over each macro cross its M4 supply pins and reach the M6 straps above.
define_pdn_grid -name macro -macro -cells fakeram7_256x256 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# feed stubs under the band
# The chip can reach the band only from below its own M7, so every M5 strap in the band
# is carried on to the north and south die edges, where the chip's ring meets it. The
# M6 straps reach the west and east edges through -extend_to_boundary above.
set die [$block getDieArea]
set band_low [expr {round($band_left * $dbu)}]
set band_high [expr {round($band_right * $dbu)}]
set reach [expr {round(2.0 * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
set stubs 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set ends {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} {
        continue
      }
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$middle < $band_low || $middle > $band_high} {
        continue
      }
      if {[$box yMin] > [$die yMin] && [$box yMin] - [$die yMin] < $reach} {
        lappend ends [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
      }
      if {[$box yMax] < [$die yMax] && [$die yMax] - [$box yMax] < $reach} {
        lappend ends [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach end $ends {
    odb::dbSBox_create $swire $m5 {*}$end STRIPE
    incr stubs
  }
}
puts "pdn: $stubs M5 feed stubs to the north and south edges under the band"

# every supply net in one piece, every macro supply pin on the grid
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "pdn: $net fails check_power_grid: $message"
    set failed 1
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      set failed 1
    }
  }
}
if {$failed} {
  error "power grid is not connected"
}

write_db $design_dir/2_pdn.odb
