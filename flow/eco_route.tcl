set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
file mkdir $report_dir

# Detailed route of the ECO's changes (flow/eco.tcl). The router can stop with
# DRT-1231, a pin without an access point, on a net that the ECO did not touch but
# whose wires block a new cell's pins. Such a net's name is appended to
# 5_eco_cleared.txt and the stage exits with code 3; flow/eco.sh then runs it again,
# and each listed net loses its wires before the route.
# The route also mends what detailed route left. If violations remain after it and
# ECO_ATTEMPT is below ECO_ATTEMPTS, the routed database is kept as 5_eco_partial.odb,
# the signal nets that the violation report names (every signal net of a cell that it
# names) are written to 5_eco_violating.txt, and the stage exits with code 4. The next
# attempt starts from that database with those nets' wires removed, so that they are
# routed afresh. The last attempt writes the database whatever is left, for sign-off's
# drc to judge.
set cleared_file $report_dir/5_eco_cleared.txt
set violating_file $report_dir/5_eco_violating.txt
set partial $design_dir/5_eco_partial.odb
if {[file exists $partial]} {
  read_db $partial
  set lists [list $cleared_file $violating_file]
} else {
  read_db $design_dir/5_eco_placed.odb
  set lists [list $cleared_file]
}
set block [ord::get_db_block]

set cleared {}
foreach list_file $lists {
  if {[file exists $list_file]} {
    set stream [open $list_file]
    lappend cleared {*}[split [string trim [read $stream]] "\n"]
    close $stream
  }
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

source $flow_dir/drc_nets.tcl
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set attempts [expr {[info exists ::env(ECO_ATTEMPTS)] ? $::env(ECO_ATTEMPTS) : 1}]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_thread_count [ord::thread_count]
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 24 -verbose 1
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
set report [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type:} $report]
puts "eco_route: $violations violations after the ECO route (attempt $attempt of $attempts)"
file copy -force $report_dir/5_eco_drc.rpt $report_dir/5_eco_drc_$attempt.rpt

if {$violations > 0 && $attempt < $attempts} {
  set names [drc_nets $block $report]
  if {$names ne {}} {
    write_db $partial
    set stream [open $violating_file w]
    foreach name $names {
      puts $stream $name
      puts "eco_route: net $name is in a violation and is routed afresh in the next attempt"
    }
    close $stream
    exit 4
  }
  puts "eco_route: the violation report names no signal net, so no attempt follows"
}
set antennas [check_antennas -report_file $report_dir/5_eco_antenna.rpt]
puts "eco_route: $antennas antenna violations"

write_db $design_dir/5_eco.odb
set stream [open $report_dir/5_eco_violations.txt w]
puts $stream $violations
close $stream
