source [file dirname [info script]]/config.tcl
set design_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$design_dir/3_place.odb"}]
set table_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$report_dir/spares.txt"}]
if {![file exists $design_db]} {
  error "spare_table: no database $design_db"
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

set rows {}
set groups [dict create]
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
  lappend rows [list $group $name [[$inst getMaster] getName] $x $y [$inst getPlacementStatus] $clock]
  dict lappend groups $group [list $x $y $kind]
}
if {$rows eq {}} {
  error "spare_table: no spare cells in $design_db"
}

set stream [open $table_file w]
puts $stream [format "%-5s %-8s %8s %8s  %s" group cells x_um y_um mix]
dict for {group members} [lsort -dictionary -stride 2 -index 0 $groups] {
  set sum_x 0.0
  set sum_y 0.0
  set mix [dict create]
  foreach member $members {
    lassign $member x y kind
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr mix $kind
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
  puts $stream [format "%-5s %-8d %8.2f %8.2f  %s" $group $count [expr {$sum_x / $count}] \
    [expr {$sum_y / $count}] [join $text {, }]]
}
puts $stream ""
puts $stream [format "%-5s %-28s %-22s %8s %8s  %-7s %s" group cell master x_um y_um status clock]
foreach row [lsort -dictionary -index 1 $rows] {
  lassign $row group name master x y status clock
  puts $stream [format "%-5s %-28s %-22s %8.2f %8.2f  %-7s %s" $group $name $master $x $y $status $clock]
}
close $stream
puts "spare_table: [llength $rows] spare cells in [dict size $groups] groups, listed in $table_file"
