set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
file mkdir $report_dir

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

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $design_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/5_route.spef
}

proc worst_slacks {} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  return [list $setup $hold]
}

lassign [worst_slacks] setup_slack hold_slack
set stream [open $report_dir/5_route_violations.txt]
set violations [string trim [read $stream]]
close $stream
puts [format "eco: routed worst slack setup %.1f ps, hold %.1f ps, %d routing violations" \
  $setup_slack $hold_slack $violations]
report_checks -path_delay min_max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_eco_before.rpt

# timing repair
# Only new and resized cells may move, so every placed cell is locked around the
# legalisation. A net whose pins changed, or that touches a resized or moved cell,
# loses its wires and is routed again.
set repair [expr {$setup_slack < 0.0 || $hold_slack < 0.0}]
if {$repair} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins_before [$net getName] [lsort $pins]
  }

  global_route -start_incremental
  repair_timing -setup -repair_tns 100 -max_passes 10 -skip_last_gasp
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5

  set changed_insts {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      dict set changed_insts $name 1
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      dict set changed_insts $name 1
    }
  }
  check_placement -verbose

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins $inst_name/[[$iterm getMTerm] getName]
      if {[dict exists $changed_insts $inst_name]} {
        set touched 1
      }
    }
    set name [$net getName]
    if {$touched || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "eco: [dict size $changed_insts] cells new, resized or moved, $rerouted nets to route again"
  global_route -end_incremental
}

# detailed route of what changed, and of what the first route left
if {$repair || $violations > 0} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_thread_count [ord::thread_count]
  detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set stream [open $report_dir/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  puts "eco: $violations violations after the ECO route"
}

write_db $design_dir/5_eco.odb
set stream [open $report_dir/5_eco_violations.txt w]
puts $stream $violations
close $stream
