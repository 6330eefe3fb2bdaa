set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
file mkdir $report_dir

# ECO on the routed database, in three steps (flow/eco.sh): flow/eco_extract.tcl has
# extracted the routed wires; this step changes the netlist and the placement on
# those parasitics and gives the changed nets new guides; flow/eco_route.tcl then
# routes them.
read_db $design_dir/5_route.odb

suppress_message STA 1212
define_corners slow fast
foreach lib [concat $libs(SS) [list $macro_lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $libs(FF) [list $macro_lib]] {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/flow.sdc
source $rc_tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Shift mode times the write data registers to the macros in one cycle, with hold
# against the launch edge; the functional constraints give them two (constraints/
# write_data.sdc). Repair here covers both modes, so hold on these paths is taken at
# the launch edge, as in shift mode.
set write_data [get_cells {g_subtable*.u_subtable.*write_data[*}]
set write_data_pins [get_pins {g_subtable*.u_subtable.g_bank*.u_sram.u_macro/wd_in*}]
set_multicycle_path -hold 1 -from $write_data -to $write_data_pins

# parasitics of the routed wires, extracted by flow/eco_extract.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/5_route.spef
}

proc worst_slacks {} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  return [list $setup $hold]
}

proc slew_violations {} {
  set file $::report_dir/5_eco_slew.tmp
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set count [regexp -all -line {VIOLATED} [read $stream]]
  close $stream
  file delete $file
  return $count
}

lassign [worst_slacks] setup_slack hold_slack
puts [format "eco: routed worst slack setup %.1f ps, hold %.1f ps, %d slew violations" \
  $setup_slack $hold_slack [slew_violations]]
report_checks -path_delay min_max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_eco_before.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_before_drv.rpt

# Every net's pins, and the master and place of each cell on it, before the changes:
# a net whose record differs afterwards is routed again.
proc net_record {net} {
  set record {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend record [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend record [list [$bterm getName]]
  }
  return [lsort $record]
}
set records {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set records [$net getName] [net_record $net]
}

# masters at the start, with the swaps of step 1 counted as unchanged (same layout)
set eco_start_masters {}
foreach inst [$block getInsts] {
  dict set eco_start_masters [$inst getName] [regsub {_SL$} [[$inst getMaster] getName] _L]
}
# the global router follows the changes from here
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$max_routing_layer 0.10
global_route -start_incremental

# 1. setup by threshold voltage
# An LVT cell and its SLVT twin share one layout, so a swap changes no wire. The
# data-path cells of every failing path go to SLVT, round by round, until setup is met
# or no LVT cell is left on a failing path. Flops and the clock tree stay LVT. The
# repair aims a few picoseconds past zero, since sign-off extracts and times the
# layout afresh.
set setup_margin 5.0
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1]
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin eq "NULL"} {
        continue
      }
      set inst [$db_pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $master] || ![string match *_ASAP7_75t_L $master]} {
        continue
      }
      dict set cells [$inst getName] $inst
    }
  }
  set count 0
  dict for {name inst} $cells {
    set twin [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr count
    }
  }
  puts "eco: setup round $round, [llength $paths] endpoints under $setup_margin ps, $count cells to SLVT"
  incr swapped $count
  if {$count == 0} {
    break
  }
}
lassign [worst_slacks] setup_slack hold_slack
puts [format "eco: after %d swaps worst slack setup %.1f ps, hold %.1f ps" $swapped $setup_slack $hold_slack]

# 2. port buffers
# Each signal port meets a buffer and nothing else: an input drives one buffer, and an
# output is driven by a buffer that drives nothing else. Where synthesis or repair left
# logic on a port's net, a buffer goes between them beside the port; an output's other
# loads stay on the logic's side.
set port_buffer BUFx4_ASAP7_75t_L
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set direct 1
  set count 0
  foreach iterm [$net getITerms] {
    incr count
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 0
    }
  }
  if {[$bterm getIoType] eq "OUTPUT" && $count > 1} {
    set direct 0
  }
  if {$direct} {
    continue
  }
  set driver [$net getFirstOutput]
  lassign [$bterm getFirstPinLocation] found x y
  incr port_buffers
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  if {[$bterm getIoType] eq "OUTPUT"} {
    # the buffer now drives every load of the old net: give the others back to the driver
    set logic_net [$driver getNet]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $logic_net
      }
    }
  }
  puts "eco: port [$bterm getName] ([string tolower [$bterm getIoType]]) behind a buffer"
}
puts "eco: $port_buffers port buffers"

# Loads far from their driver are grouped by place (a group spans at most twice the
# reach), and each group is moved behind a buffer at its centre; a lone far load gets
# a repeater halfway along its wire. Loads within the reach of the driver stay on it.
proc iterm_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {\\ {}} $name]]
  }
  if {$pin eq ""} {
    error "eco: no timing pin for $name"
  }
  return $pin
}
proc regroup {net iterms reach buffer prefix} {
  global dbu eco_repairs
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $reach} {
      continue
    }
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] centre_x centre_y members
      if {abs($centre_x - $x) + abs($centre_y - $y) < $reach} {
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
  set added 0
  foreach group $groups {
    lassign $group x y members
    if {[llength $members] == 1} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    set pins {}
    foreach iterm $members {
      lappend pins [iterm_pin $iterm]
    }
    incr eco_repairs
    incr added
    insert_buffer -buffer_cell $buffer -load_pins $pins \
      -location [list [expr {round($x) / double($dbu)}] [expr {round($y) / double($dbu)}]] \
      -buffer_name ${prefix}_$eco_repairs -net_name ${prefix}net_$eco_repairs
    set new_net [[lindex $members 0] getNet]
    $new_net setSigType [$net getSigType]
    puts "eco: [[[$new_net getFirstOutput] getInst] getName] drives [llength $pins] loads of [$net getName]"
  }
  return $added
}
set eco_repairs 0

# 3. slew
# The flow's repair ran on placement estimates. On the routed parasitics some nets
# exceed the 320 ps limit at their far loads: scan enable branches whose wires run
# 50 um on the lower layers, and a flop that drives the clock gates of two
# subtables. repair_design sizes such nets by wire-load models here (it has no
# estimate of its own on a routed database), so they are mended directly: a weak
# driver gets a buffer beside it, and the far loads are grouped behind buffers.
set slew_nets {}
report_check_types -max_slew -violators > $report_dir/5_eco_slew.tmp
set stream [open $report_dir/5_eco_slew.tmp]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set slew_nets [get_full_name $net] 1
    }
  }
}
close $stream
file delete $report_dir/5_eco_slew.tmp
set slew_repairs 0
dict for {name flag} $slew_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$loads eq {}} {
    continue
  }
  if {![regexp {^BUFx(12|16|24)} [[[$driver getInst] getMaster] getName]]} {
    # a weak driver: a buffer beside it takes every load
    lassign [$driver getAvgXY] found x y
    incr eco_repairs
    incr slew_repairs
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets -of_objects [iterm_pin $driver]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slew_eco_$eco_repairs -net_name slew_econet_$eco_repairs
    set net [[lindex $loads 0] getNet]
    puts "eco: [[[$net getFirstOutput] getInst] getName] beside [[$driver getInst] getName] drives [$net getName]"
  }
  incr slew_repairs [regroup $net $loads [expr {round(12.0 * $dbu)}] BUFx8_ASAP7_75t_L slew_eco]
}
puts "eco: $slew_repairs slew buffers on [dict size $slew_nets] nets"

# Only what was added or resized moves in legalisation.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  set new [dict create]
  foreach inst $::eco_new_insts {
    dict set new $inst 1
  }
  set held {}
  foreach inst $locked {
    if {![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {80 50}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
proc unswapped_masters {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [regsub {_SL$} [[$inst getMaster] getName] _L]
    if {![dict exists $::eco_start_masters [$inst getName]] ||
        [dict get $::eco_start_masters [$inst getName]] ne $master} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set eco_new_insts [unswapped_masters]
legalize

# 4. hold
# Hold is repaired at both corners with the margin below, by delay buffers that the
# resizer places; setup is not given up for it. The block keeps 10 ps at FF in both
# modes, because the chip's flat timing reads hold inside a block a few picoseconds
# worse than the block's own run; the margin adds 2 ps for the difference between
# the flow's extraction and sign-off's.
set hold_margin 12.0
repair_timing -hold -hold_margin $hold_margin -max_utilization 90
set eco_new_insts [unswapped_masters]
legalize
check_placement -verbose

lassign [worst_slacks] setup_slack hold_slack
puts [format "eco: after the changes worst slack setup %.1f ps, hold %.1f ps, %d slew violations (changed nets without parasitics)" \
  $setup_slack $hold_slack [slew_violations]]
puts "eco: [llength $eco_new_insts] cells added or resized"
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_after_drv.rpt

# nets whose pins, cells or places changed lose their wires and get new guides
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $records $name]} {
    lappend changed $name
    continue
  }
  set before [dict get $records $name]
  set after [net_record $net]
  # a swap between LVT and SLVT keeps the layout
  if {[regsub -all {_SL } $before {_L } ] ne [regsub -all {_SL } $after {_L }]} {
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [llength $changed] nets to route again"
global_route -end_incremental -verbose

set stream [open $report_dir/5_eco_nets.txt w]
puts $stream [join $changed "\n"]
close $stream
write_db $design_dir/5_eco_placed.odb
