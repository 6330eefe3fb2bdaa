set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/config.tcl

read_db $design_dir/5_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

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

# rows taken by the ECO's cells
set taken {}
foreach list_file {feco_added.txt feco_repair_cells.txt} {
  set stream [open $report_dir/$list_file]
  foreach line [split [string trim [read $stream]] "\n"] {
    set inst [$block findInst [lindex [split $line " "] 0]]
    if {$inst eq "NULL"} {
      error "feco_final: no cell [lindex [split $line " "] 0]"
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  close $stream
}

# frozen fillers back in place, except where an ECO cell now stands
set restored 0
set removed {}
set stream [open $report_dir/feco_fillers.txt]
while {[gets $stream line] >= 0} {
  lassign [split $line " "] name master_name x y orient
  set master [$db findMaster $master_name]
  set left $x
  set right [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend removed "$name $master_name $x $y"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $stream
set stream [open $report_dir/feco_fillers_removed.txt w]
puts $stream [join $removed "\n"]
close $stream
puts "feco_final: $restored frozen fillers restored, [llength $removed] under ECO cells"

# the gaps beside the ECO's cells
filler_placement -prefix [string toupper $::env(ECO_PREFIX)]FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $design_dir/final.odb
write_def $design_dir/final.def
write_verilog $design_dir/final.v

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $design_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/final.spef
}

# reports
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/6_final_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/6_final_hold_$corner.rpt
  report_clock_skew -scenes $corner -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_drv.rpt
source $flow_dir/measure.tcl
