set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
file mkdir $report_dir

read_db $design_dir/3_place.odb
suppress_message STA 1212
foreach lib [concat $libs(SS) [list $macro_lib]] {
  read_liberty $lib
}
source $rc_tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set supply 0.7
set limit_mv [expr {0.03 * $supply * 1000.0}]

# analyze_power_grid adds the power given here to the power that STA finds for each
# instance. With the default activity STA gives about 2.9 W (the macro's Liberty alone
# 136 mW each), so every switching density is set to zero and only leakage is left.
set_power_activity -global -density 0.0
set_power_activity -input -density 0.0

# power budget
# Each macro draws 8 mW at one access a cycle. The logic's 40 mW is spread over the
# standard cells in proportion to their area, since no activity is known yet.
set macro_power 8.0e-3
set logic_power 40.0e-3
set logic_cells {}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend logic_cells [$inst getName] $area
    set logic_area [expr {$logic_area + $area}]
  }
}
foreach {name area} $logic_cells {
  set_pdnsim_inst_power -inst $name -power [expr {$logic_power * $area / $logic_area}]
}
utl::teeStringBegin
report_power
set leakage 0.0
regexp {\nTotal +\S+ +\S+ +(\S+)} [utl::teeStringEnd] -> leakage
puts [format "ir: %.1f mW budget plus %.1f mW of leakage from the SS libraries" \
  [expr {1000.0 * (16 * $macro_power + $logic_power)}] [expr {1000.0 * $leakage}]]

# feed points
# On a seven-layer chip nothing lies above M7 to feed a strap along its length, so each
# M7 strap is fed only at its north and south ends, by a source as wide as the strap.
# IR_FEED=m6_edges also feeds the west and east ends of every M6 strap, which assumes a
# chip M6 mesh that abuts the block and is not part of the plan.
set feed [expr {[info exists ::env(IR_FEED)] ? $::env(IR_FEED) : "m7_ends"}]
if {$feed ni {m7_ends m6_edges}} {
  error "ir: IR_FEED must be m7_ends or m6_edges"
}
set die [$block getDieArea]
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set sources $report_dir/3_ir_$net.vsrc
  set stream [open $sources w]
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M7"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set width [expr {[$box getDX] / double($dbu)}]
        foreach y [list [expr {[$die yMin] / double($dbu) + $width / 2}] \
                        [expr {[$die yMax] / double($dbu) - $width / 2}]] {
          puts $stream [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $voltage]
          incr count
        }
      } elseif {$layer eq "M6" && $feed eq "m6_edges"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set width [expr {[$box getDY] / double($dbu)}]
        foreach x [list [expr {[$box xMin] / double($dbu) + $width / 2}] \
                        [expr {[$box xMax] / double($dbu) - $width / 2}]] {
          puts $stream [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $voltage]
          incr count
        }
      }
    }
  }
  close $stream
  if {$count == 0} {
    error "ir: no M7 straps on $net"
  }

  set voltages $report_dir/3_ir_$net.voltage.csv
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
  set log [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop: *([-0-9.e+]+) V} $log -> drop]} {
    error "ir: no worst-case drop in the report for $net"
  }
  set drop_mv [expr {1000.0 * $drop}]
  puts [format "ir: %s worst drop %.2f mV from %d sources (%s), limit %.1f mV (3%% of %.2f V)" \
    $net $drop_mv $count $feed $limit_mv $supply]
  exec python3 $flow_dir/ir_map.py $voltages $net $supply >@ stdout
}
