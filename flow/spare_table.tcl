source [file dirname [info script]]/config.tcl
set design_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$design_dir/3_place.odb"}]
set table_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$report_dir/spares.txt"}]
set map_file [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : ""}]
if {![file exists $design_db]} {
  error "spare_table: no database $design_db"
}
if {$map_file ne "" && ![file exists $map_file]} {
  error "spare_table: no table of used spares $map_file"
}
read_db $design_db
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return -
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [string map {\\ ""} [[$driver getInst] getName]]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# used spares
set used [dict create]
if {$map_file ne ""} {
  set stream [open $map_file]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  if {[string trimright [lindex $lines 0] \r] ne "spare\tmaster\tfunction"} {
    error "spare_table: $map_file does not begin with the header line spare, master, function"
  }
  set line_number 1
  foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [split [string trimright $line \r] \t]
    lassign $fields spare master function
    if {[llength $fields] != 3 || $spare eq "" || $master eq ""} {
      error "spare_table: $map_file line $line_number has no spare, master and function"
    }
    if {[dict exists $used $spare]} {
      error "spare_table: $map_file lists $spare twice"
    }
    dict set used $spare [list $master $function]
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
    set name [plain_name $inst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      continue
    }
    if {$depth > 0 && ![string match spare_* $name] && [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[logic_loads [$output getNet] $output [expr {$depth - 1}]]
        }
      }
      continue
    }
    lappend loads $name/$pin
  }
  return $loads
}

# how a gate or flop is wired beyond its free state, empty while it is still tied and open
proc wiring {inst group kind} {
  set flop [string match sdfh* $kind]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && !$flop} {
        return "$pin is on net [$net getName]"
      }
      if {$net ne "NULL" && [logic_loads $net $iterm 32] ne {}} {
        return "$pin drives [lindex [logic_loads $net $iterm 32] 0]"
      }
      continue
    }
    if {![$iterm isInputSignal] || $pin in {CLK SE SI}} {
      continue
    }
    set tie ""
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set tie [plain_name [[$net getFirstOutput] getInst]]
    }
    if {![regexp "^spare_${group}_tie(hi|lo)_\[0-9\]+\$" $tie]} {
      return "$pin is on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]"
    }
  }
  return ""
}

set rows {}
set groups [dict create]
set errors {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^spare_(g[0-9]+)_([a-z0-9_]+)_([0-9]+)$} $name -> group kind]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set clock -
  if {[$inst findITerm CLK] ne "NULL"} {
    set clock [driver_name [$inst findITerm CLK]]
  }
  set master [[$inst getMaster] getName]
  set state free
  set function ""
  # A tie can also hold the inputs of logic that the change has left without function,
  # so it counts as used only where the table says so.
  if {$map_file ne ""} {
    set tie_cell [string match tie* $kind]
    set wired [expr {$tie_cell ? "" : [wiring $inst $group $kind]}]
    if {[dict exists $used $name]} {
      set state used
      lassign [dict get $used $name] listed_master function
      if {$listed_master ne $master} {
        lappend errors "$name is $master, listed as $listed_master"
      }
      if {$wired eq "" && !$tie_cell} {
        lappend errors "$name is listed as used but is still tied and open"
      }
      dict unset used $name
    } elseif {$wired ne ""} {
      lappend errors "$name is not listed as used, but $wired"
    }
  }
  lappend rows [list $group $name $master $x $y [$inst getPlacementStatus] $clock $state $function]
  dict lappend groups $group [list $x $y $kind $state]
}
if {$rows eq {}} {
  error "spare_table: no spare cells in $design_db"
}
foreach spare [dict keys $used] {
  lappend errors "$spare is listed as used but is no spare cell of the layout"
}
if {$errors ne {}} {
  foreach message $errors {
    puts "spare_table: $message"
  }
  error "spare_table: $design_db does not match $map_file"
}

# free spares beside the counters
# The groups and the reach are those of the floorplan check's counter rule.
set counter_reach 40.0
set change_flops 19
set change_gates 332
set counter_patterns {
  u_regport.counter_* u_regport.occupancy_reg* u_regport.*_count_reg*
  enable_reg clear_request_reg errinj_*
  u_update.state_reg* u_update.clear_state_reg* u_update.upd_status_q_reg* count_update_reg
}
set capacity {flops 0 free_flops 0 gates 0 free_gates 0}
set counter_groups {}
if {$map_file ne ""} {
  set sum_x 0.0
  set sum_y 0.0
  set counters 0
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string match spare_* $name] || ![regexp {^(SDFH|DFFASR)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $counter_patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr counters
        break
      }
    }
  }
  if {$counters == 0} {
    error "spare_table: no counter or control registers in $design_db"
  }
  set counter_x [expr {$sum_x / $counters}]
  set counter_y [expr {$sum_y / $counters}]
}

file mkdir [file dirname $table_file]
set stream [open $table_file w]
if {$map_file eq ""} {
  puts $stream [format "%-5s %-8s %8s %8s  %s" group cells x_um y_um mix]
} else {
  puts $stream [format "%-5s %-8s %-5s %8s %8s  %s" group cells used x_um y_um mix]
}
dict for {group members} [lsort -dictionary -stride 2 -index 0 $groups] {
  set sum_x 0.0
  set sum_y 0.0
  set mix [dict create]
  set group_used 0
  set tally [dict create flops 0 free_flops 0 gates 0 free_gates 0]
  foreach member $members {
    lassign $member x y kind state
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr mix $kind
    incr group_used [expr {$state eq "used"}]
    set role [expr {[string match sdfh* $kind] ? "flops" : [string match tie* $kind] ? "" : "gates"}]
    if {$role ne ""} {
      dict incr tally $role
      dict incr tally free_$role [expr {$state eq "free"}]
    }
  }
  set count [llength $members]
  set text {}
  foreach kind {sdfh sdfh_reg nand2 nor2 xor2 xnor2 aoi22 oai22 inv buf tiehi tielo} {
    if {[dict exists $mix $kind]} {
      lappend text "[dict get $mix $kind] $kind"
      dict unset mix $kind
    }
  }
  dict for {kind number} $mix {
    lappend text "$number $kind"
  }
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  if {$map_file eq ""} {
    puts $stream [format "%-5s %-8d %8.2f %8.2f  %s" $group $count $center_x $center_y [join $text {, }]]
    continue
  }
  puts $stream [format "%-5s %-8d %-5d %8.2f %8.2f  %s" $group $count $group_used $center_x $center_y \
    [join $text {, }]]
  if {hypot($center_x - $counter_x, $center_y - $counter_y) <= $counter_reach} {
    lappend counter_groups $group
    dict for {key value} $tally {
      dict incr capacity $key $value
    }
  }
}
puts $stream ""
if {$map_file eq ""} {
  puts $stream [format "%-5s %-28s %-22s %8s %8s  %-7s %s" group cell master x_um y_um status clock]
} else {
  set clock_width 5
  foreach row $rows {
    set clock_width [expr {max($clock_width, [string length [lindex $row 6]])}]
  }
  puts $stream [format "%-5s %-28s %-22s %8s %8s  %-7s %-*s  %-5s %s" group cell master x_um y_um status \
    $clock_width clock state function]
}
foreach row [lsort -dictionary -index 1 $rows] {
  lassign $row group name master x y status clock state function
  if {$map_file eq ""} {
    puts $stream [format "%-5s %-28s %-22s %8.2f %8.2f  %-7s %s" $group $name $master $x $y $status $clock]
  } else {
    puts $stream [string trimright [format "%-5s %-28s %-22s %8.2f %8.2f  %-7s %-*s  %-5s %s" $group $name \
      $master $x $y $status $clock_width $clock $state $function]]
  }
}

# capacity left for a change of ECO 1's size
if {$map_file ne ""} {
  set used_count [llength [lsearch -all -exact -index 7 $rows used]]
  set fits [expr {[dict get $capacity free_flops] >= $change_flops && [dict get $capacity free_gates] >= $change_gates}]
  set summary [format "%d of %d spares used, %d flops and %d gates free within %.0f um of the counters\
against ECO 1's %d and %d, so a change of that size %s" $used_count [llength $rows] \
    [dict get $capacity free_flops] [dict get $capacity free_gates] $counter_reach $change_flops $change_gates \
    [expr {$fits ? "still fits there" : "no longer fits there"}]]
  puts $stream ""
  puts $stream [format "counter groups within %.0f um of (%.2f, %.2f) um: %s" $counter_reach $counter_x $counter_y \
    [join $counter_groups { }]]
  puts $stream [format "%-6s %6s %6s %6s %6s" "" cells used free "ECO 1"]
  foreach {key change} [list flops $change_flops gates $change_gates] {
    set total [dict get $capacity $key]
    set free [dict get $capacity free_$key]
    puts $stream [format "%-6s %6d %6d %6d %6d" $key $total [expr {$total - $free}] $free $change]
  }
  puts $stream $summary
}
close $stream
puts "spare_table: [llength $rows] spare cells in [dict size $groups] groups, listed in $table_file"
if {$map_file ne ""} {
  puts "spare_table: $summary"
}
