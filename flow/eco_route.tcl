set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
file mkdir $report_dir

# Detailed route of the ECO's changes (flow/eco.tcl). The router can stop with
# DRT-1231, a pin without an access point, on a net that the ECO did not touch but
# whose wires block a new cell's pins. Such a net's name is appended to
# 5_eco_cleared.txt and the stage exits with code 3; the make recipe then runs it
# again, and each listed net loses its wires before the route.
read_db $design_dir/5_eco_placed.odb
set block [ord::get_db_block]

set cleared_file $report_dir/5_eco_cleared.txt
set cleared {}
if {[file exists $cleared_file]} {
  set stream [open $cleared_file]
  set cleared [split [string trim [read $stream]] "\n"]
  close $stream
}
foreach name $cleared {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco_route: wires of $name removed"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_thread_count [ord::thread_count]
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$pins eq {}} {
    error "eco_route: $message"
  }
  set stream [open $cleared_file a]
  foreach {all pin_name} $pins {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      close $stream
      error "eco_route: $message, and no instance $inst_name"
    }
    # every net of the cell, since any of its wires may block the pin
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        puts $stream [$net getName]
        puts "eco_route: $pin_name has no access point; net [$net getName] is cleared in the next attempt"
      }
    }
  }
  close $stream
  exit 3
}

set stream [open $report_dir/5_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "eco_route: $violations violations after the ECO route"
set antennas [check_antennas -report_file $report_dir/5_eco_antenna.rpt]
puts "eco_route: $antennas antenna violations"

write_db $design_dir/5_eco.odb
set stream [open $report_dir/5_eco_violations.txt w]
puts $stream $violations
close $stream
