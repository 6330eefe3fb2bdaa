set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

set corner $::env(CORNER)
set liberty_corner [dict get {slow SS fast FF typical TT} $corner]
read_db $::env(DB)
suppress_message STA 1212
foreach lib [concat $libs($liberty_corner) [list $macro_lib]] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/flow.sdc
source $rc_tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "clock_report: $corner database $::env(DB), parasitics $::env(SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_report: $corner database $::env(DB), parasitics estimated from placement"
}

# The kit's limit is the Liberty max_transition of the cells, 320 ps at SS.
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 320.0}]
set failed 0

# skew and insertion
utl::teeStringBegin
report_clock_skew -digits 1
set skew_text [utl::teeStringEnd]
foreach clock {clk reg_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    puts "clock_report: FAIL no clock $clock"
    set failed 1
    continue
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [get_property [get_nets -quiet -of_objects $pin] full_name] ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    puts "clock_report: FAIL $clock reaches no register"
    set failed 1
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set skew ""
  foreach block [split [string map [list "\nClock " \x01] "\n$skew_text"] \x01] {
    if {[lindex $block 0] eq $clock} {
      regexp {(-?[0-9.]+) setup skew} $block -> skew
    }
  }
  if {$skew eq ""} {
    puts "clock_report: FAIL cannot read the setup skew of $clock"
    set failed 1
    continue
  }
  puts [format "clock_report: %s %s insertion %.1f to %.1f ps, mean %.1f ps, %d sinks, spread %.1f ps, setup skew %.1f ps" \
    $corner $clock $low $high $mean [llength $arrivals] [expr {$high - $low}] $skew]
}

# slew at every pin of the trees
# Each tree is walked from its port through buffers, inverters and clock gates, and
# every input and output on the way and every sink's clock pin is read.
set pins 0
set worst 0.0
set worst_pin ""
set over 0
foreach clock {clk reg_clk} {
  set clock_worst 0.0
  set clock_worst_pin ""
  # the port's net carries the port's name
  set nets [get_nets -quiet $clock]
  set seen {}
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    # the driver's output was read with its cell
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      incr pins
      if {$slew > $clock_worst} {
        set clock_worst $slew
        set clock_worst_pin [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        incr over
        puts [format "clock_report: FAIL %s slew %.1f ps" [get_full_name $pin] $slew]
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|CKINV|ICG|HB)} $master]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
          incr pins
          if {$slew > $clock_worst} {
            set clock_worst $slew
            set clock_worst_pin [get_full_name $output]
          }
          if {$slew > $slew_limit} {
            incr over
            puts [format "clock_report: FAIL %s slew %.1f ps" [get_full_name $output] $slew]
          }
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend nets $next
          }
        }
      }
    }
  }
  set root none
  if {[get_clocks -quiet $clock] ne ""} {
    set root [join [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}] ,]
  }
  puts [format "clock_report: %s %s root %s, worst tree slew %.1f ps at %s" \
    $corner $clock $root $clock_worst $clock_worst_pin]
  if {$clock_worst > $worst} {
    set worst $clock_worst
    set worst_pin $clock_worst_pin
  }
}
if {$pins == 0} {
  puts "clock_report: FAIL no clock-tree pins found"
  set failed 1
}
puts [format "clock_report: %s slew at %d clock-tree pins, worst %.1f ps at %s, %d over %.0f ps" \
  $corner $pins $worst $worst_pin $over $slew_limit]
if {$over > 0 || $failed} {
  error "clock_report: $corner fails"
}
