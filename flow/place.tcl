set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
file mkdir $report_dir

read_db $design_dir/2_pdn.odb

# the kit's timing groups from output ports
suppress_message STA 1212
foreach lib [concat $libs(SS) [list $macro_lib]] {
  read_liberty $lib
}

# A warning while the constraints are read is a constraint that matches nothing or
# cannot be applied, and stops the run.
utl::teeStringBegin
read_sdc [file dirname $flow_dir]/constraints/flow.sdc
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $sdc_log]
if {$sdc_warnings ne {}} {
  error "constraints: [llength $sdc_warnings] warnings while reading flow.sdc"
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
if {[string trim $setup_log] ne ""} {
  error "constraints: check_setup reports problems"
}

source $rc_tcl
# The tree will be routed on M5 (19 ohm/um against the platform's 51 for clock wires).
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# band gaps
# North and south of the strip, the gaps between the west and east groups lie under the
# M7 band, and over the inner macros beside them M6 is the only horizontal layer. Logic
# spilled into the gaps draws its read data from the channels across those macros and
# overflows global route there, so global placement keeps out of both gaps. A reserve
# at the south edge is left for the register port front end. The blockages are removed
# once global placement is done, because no later step reads them and the floorplan
# check counts the channel blockages alone.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set gap_left [$core xMin]
set gap_right [$core xMax]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle_x} {
    set gap_left [expr {max($gap_left, [$box xMax])}]
  } else {
    set gap_right [expr {min($gap_right, [$box xMin])}]
  }
  if {[$box yMax] < $middle_y} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set register_port_reserve [expr {round(20.0 * $dbu)}]
set gap_blockages [list \
  [odb::dbBlockage_create $block $gap_left [expr {[$core yMin] + $register_port_reserve}] \
    $gap_right $south_top] \
  [odb::dbBlockage_create $block $gap_left $north_bottom $gap_right [$core yMax]]]
foreach blockage $gap_blockages {
  $blockage setSoft
}
puts [format "place: band gaps %.2f to %.2f um kept free, south from %.2f to %.2f um, north from %.2f um" \
  [expr {$gap_left / double($dbu)}] [expr {$gap_right / double($dbu)}] \
  [expr {([$core yMin] + $register_port_reserve) / double($dbu)}] [expr {$south_top / double($dbu)}] \
  [expr {$north_bottom / double($dbu)}]]

# global placement
# The strip holds all the logic, about a sixth of the core, so the target density is set
# well above the average: it packs each unit near its pins instead of spreading it over
# the whole strip.
set density 0.60
global_placement -timing_driven -routability_driven -density $density
foreach blockage $gap_blockages {
  odb::dbBlockage_destroy $blockage
}

# tie cells, spare groups and scan chains
# Tie repair runs ahead of the spares, which it would otherwise split into one tie per
# pin, and the spares ahead of stitching, so that their flops join the chains by place.
repair_tie_fanout [join $tie_low_cell /]
repair_tie_fanout [join $tie_high_cell /]
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
write_db $design_dir/3_1_global.odb
if {[info exists ::env(PLACE_GLOBAL_ONLY)] && $::env(PLACE_GLOBAL_ONLY)} {
  exit
}

# port buffers
# Every switching port meets a buffer and nothing else. Setup repair here and after
# the tree runs with -skip_buffer_removal, which would otherwise take them out of
# critical paths again (dont_touch on them stops repair_design with RSZ-3006).
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# electrical repair
# Routed wires on M2 and M3 are slower than the placement estimate, and the long ones
# (scan enable branches, enables that reach two subtables) ended over the 320 ps slew
# limit after routing, so repair keeps a margin and splits wires longer than 100 um.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 100

# Repair can leave a buffer over the middle of a back-to-back macro pair, 35 um from the
# nearest row, beyond the legalizer's default reach of 27 um.
set displacement {80 50}
detailed_placement -max_displacement $displacement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
# the spares, connected when they were made
suppress_message ODB 383
global_connect

write_db $design_dir/3_place.odb

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/3_place_checks.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
# scan_en and scan_mode are left free in the flow constraints, which time their paths to
# every SE pin and through the reset bypass for hold alone (setup from them is timed by
# sign-off's shift mode, scan_en only). The paths of functional mode alone are reported
# apart.
set functional_starts [all_registers -clock_pins]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en scan_mode}} {
    lappend functional_starts $port
  }
}
report_checks -path_delay max -from $functional_starts -group_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/3_place_checks_functional.rpt
set violations 0
set functional_tns 0.0
foreach path [find_timing_paths -from $functional_starts -path_delay max -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1] {
  incr violations
  set functional_tns [expr {$functional_tns + [get_property $path slack]}]
}
set worst [lindex [find_timing_paths -from $functional_starts -path_delay max -sort_by_slack] 0]
puts [format "functional paths: worst slack %.1f ps, %d endpoints violated, tns %.1f ps" \
  [get_property $worst slack] $violations $functional_tns]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_drv.rpt
report_design_area
source $flow_dir/measure.tcl

# congestion estimate
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place_congestion.rpt
