set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

# Splits each port arc of one corner into its clock part and its data part, so that
# a timing model's arc that moved between two layouts can be traced to the tree or
# to the logic. One line a port, transition and min or max:
#   out PORT rise|fall max|min CLOCK_PIN CLOCK_PS DATA_PS ARRIVAL_PS
#     CLOCK_PS: clock arrival at the launching register's clock pin
#     DATA_PS: from that clock pin to the port (clock-to-output and logic)
#   in PORT rise|fall max|min CLOCK_PIN CLOCK_PS DATA_PS ARRIVAL_PS
#     CLOCK_PS: clock arrival at the capturing register's clock pin
#     DATA_PS: from the port to the capturing register's data pin
# Times are read without derates, as write_timing_model times the arcs.
# Environment: CORNER, DB, SDC (the model constraints), SPEF, OUT.
set corner $::env(CORNER)
if {![info exists libs($corner)]} {
  error "port_arcs: no corner $corner, expected one of [array names libs]"
}
read_db $::env(DB)
suppress_message STA 1212
# clk and reg_clk are asynchronous, and each search across them says so
suppress_message STA 1010
foreach lib [concat $libs($corner) [list $macro_lib]] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_tcl
if {$::env(SPEF) eq ""} {
  error "port_arcs: no SPEF given"
}
read_spef $::env(SPEF)
unset_timing_derate

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# the register clock pin on a path, searched from the data end
proc register_clock_pin {path} {
  foreach pin [$path pins] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Clock arrival at a register's clock pin on the one path that report_checks gives,
# less the time of the clock edge that the path starts or ends on.
proc clock_arrival {report pin} {
  set edge ""
  foreach line [split $report "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      set edge $time
    } elseif {[llength $words] >= 4 && [lindex $words 3] eq $pin && [string is double [lindex $words 1]]} {
      if {$edge eq ""} {
        error "port_arcs: $pin before any clock edge in\n$report"
      }
      return [expr {([lindex $words 1] - $edge) * 1e-12}]
    }
  }
  error "port_arcs: no line for $pin in\n$report"
}

set out [open $::env(OUT) w]
set lines 0
# Every figure is taken from the path end before report_checks runs, since a new
# search frees the path ends of the last one.
proc report_clock_arrival {args pin} {
  # with_output_to_variable runs its body in a scope of its own
  set ::report_args $args
  with_output_to_variable report {
    report_checks {*}$::report_args -format full_clock_expanded -digits 3
  }
  return [clock_arrival $report $pin]
}

foreach port [all_outputs] {
  foreach transition {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} continue
      set end [lindex $ends 0]
      set clock_pin [register_clock_pin [$end path]]
      if {$clock_pin eq ""} {
        # a port driven from another port has no clock part
        continue
      }
      set clock_name [get_full_name $clock_pin]
      set arrival [$end data_arrival_time]
      set clock [report_clock_arrival [list -${transition}_to $port -path_delay $side] $clock_name]
      puts $out [join [list out [get_full_name $port] $transition $side $clock_name \
        [ps $clock] [ps [expr {$arrival - $clock}]] [ps $arrival]] \t]
      incr lines
    }
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] in {clk reg_clk}} continue
  foreach transition {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} continue
      set end [lindex $ends 0]
      if {[$end is_unconstrained] || ![$end is_check]} continue
      set clock_name [get_full_name [[$end target_clk_path] pin]]
      set arrival [$end data_arrival_time]
      set data [expr {$arrival - [[[$end path] start_path] arrival]}]
      set clock [report_clock_arrival [list -${transition}_from $port -path_delay $side] $clock_name]
      puts $out [join [list in [get_full_name $port] $transition $side $clock_name \
        [ps $clock] [ps $data] [ps $arrival]] \t]
      incr lines
    }
  }
}
close $out
if {$lines == 0} {
  error "port_arcs: no constrained port path"
}
puts "port_arcs: $lines lines in $::env(OUT)"
