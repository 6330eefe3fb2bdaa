set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/port_registers.tcl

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

set block [ord::get_db_block]
set failed 0

proc fail {text} {
  puts "clock_report: FAIL $text"
  set ::failed 1
}

proc slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# targets of the corner
# The targets hold on the tree-stage database as well, where parasitics are estimated,
# because a tree that misses them there will miss them on the final layout.
set at_slow [expr {$liberty_corner eq "SS"}]
set at_typical [expr {$liberty_corner eq "TT"}]
if {$at_slow} {
  puts [format "clock_report: %s targets for clk: mean insertion %.1f ps, spread %.1f ps, macros %.1f to %.1f ps ahead of the mean" \
    $corner $clock_insertion_max $clock_spread_max $macro_clock_lead_max $macro_clock_lead_min]
} elseif {$at_typical} {
  puts [format "clock_report: %s target: sink slew %.1f ps" $corner $clock_sink_slew_max]
} else {
  puts "clock_report: $corner has no target beyond the cells' slew limit"
}

# slew at every pin of the trees
# The kit's limit is the Liberty max_transition of the cells, 320 ps at SS.
# Each tree is walked from its port through buffers, inverters and clock gates, and
# every input and output on the way is read. The input of any cell other than a buffer
# or an inverter is a sink: a register, macro or clock-gate clock pin.
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 320.0}]
set pins 0
set worst 0.0
set worst_pin ""
set over 0
foreach clock {clk reg_clk} {
  set clock_worst 0.0
  set clock_worst_pin ""
  set sinks($clock) {}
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
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set tree_pins [list $pin]
      if {[regexp {^(BUF|INV|CKINV|ICG|HB)} $master]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend tree_pins $output
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend nets $next
          }
        }
      }
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        dict set sinks($clock) [get_full_name $pin] [slew $pin]
      }
      foreach tree_pin $tree_pins {
        set slew [slew $tree_pin]
        incr pins
        if {$slew > $clock_worst} {
          set clock_worst $slew
          set clock_worst_pin [get_full_name $tree_pin]
        }
        if {$slew > $slew_limit} {
          incr over
          fail [format "%s %s tree slew %.1f ps at %s, over %.0f ps" $corner $clock $slew \
            [get_full_name $tree_pin] $slew_limit]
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
  fail "no clock-tree pins found"
}
puts [format "clock_report: %s slew at %d clock-tree pins, worst %.1f ps at %s, %d over %.0f ps" \
  $corner $pins $worst $worst_pin $over $slew_limit]

# insertion, spread, macro arrivals and sink slew
set macro_masters {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
    lappend macro_pins [get_full_name [get_pins [$inst getName]/clk]]
  }
}
foreach clock {clk reg_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock"
    continue
  }
  set flops {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      fail "$corner $clock arrival missing at $name"
      continue
    }
    if {![dict exists $sinks($clock) $name]} {
      dict set sinks($clock) $name [slew $pin]
    }
    if {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros $name $arrival
    } else {
      lappend flops $name $arrival
    }
  }
  if {$flops eq {}} {
    fail "$clock reaches no register"
    continue
  }

  set total 0.0
  set earliest [lindex $flops 1]
  set earliest_pin [lindex $flops 0]
  set latest $earliest
  set latest_pin $earliest_pin
  foreach {name arrival} $flops {
    set total [expr {$total + $arrival}]
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $name
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
  }
  set count [expr {[llength $flops] / 2}]
  set mean [expr {$total / $count}]
  set mean_of($clock) $mean
  set spread [expr {$latest - $earliest}]

  set macro_text "no macros"
  if {$macros ne {}} {
    set offsets {}
    foreach {name arrival} $macros {
      set offset [expr {$arrival - $mean}]
      lappend offsets $offset
      puts [format "clock_report: %s %s macro %s arrival %.1f ps, %+.1f ps from the mean" \
        $corner $clock $name $arrival $offset]
      if {$at_slow && ($offset < -$macro_clock_lead_max || $offset > -$macro_clock_lead_min)} {
        fail [format "%s %s macro arrival %+.1f ps from the mean at %s, window %+.1f to %+.1f ps" \
          $corner $clock $offset $name -$macro_clock_lead_max -$macro_clock_lead_min]
      }
    }
    set macro_text [format "%d macros %+.1f to %+.1f ps from the mean" [expr {[llength $macros] / 2}] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  if {$clock eq "clk"} {
    foreach name $macro_pins {
      if {[lsearch -exact $macros $name] < 0} {
        fail "$corner clk macro arrival missing at $name"
      }
    }
  }

  set sink_worst 0.0
  set sink_worst_pin ""
  dict for {name slew} $sinks($clock) {
    if {$slew > $sink_worst} {
      set sink_worst $slew
      set sink_worst_pin $name
    }
    if {$at_typical && $slew > $clock_sink_slew_max} {
      fail [format "%s %s sink slew %.1f ps at %s, over %.1f ps" $corner $clock $slew $name $clock_sink_slew_max]
    }
  }

  puts [format "clock_report: %s %s %d flops, insertion mean %.1f ps, earliest %.1f ps, latest %.1f ps, spread %.1f ps, %s, %d sinks, worst sink slew %.1f ps at %s" \
    $corner $clock $count $mean $earliest $latest $spread $macro_text [dict size $sinks($clock)] \
    $sink_worst $sink_worst_pin]

  if {$at_slow && $clock eq "clk"} {
    if {$mean > $clock_insertion_max} {
      fail [format "%s clk mean insertion %.1f ps, over %.1f ps" $corner $mean $clock_insertion_max]
    }
    if {$spread > $clock_spread_max} {
      fail [format "%s clk spread %.1f ps, over %.1f ps, earliest %s %.1f ps, latest %s %.1f ps" \
        $corner $spread $clock_spread_max $earliest_pin $earliest $latest_pin $latest]
    }
  }
}

# port registers
# Sign-off holds them within 5% of the period of the mean at every corner. The figure
# is printed here for the tree stage and is not judged.
if {$at_slow && [info exists mean_of(clk)]} {
  set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
  set furthest 0.0
  set furthest_pin ""
  set port_pins [port_registers $block {^(lk0_|lk1_|res0_|res1_|upd_)}]
  foreach name $port_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin arrival_max_rise] eq ""} {
      fail "$corner clk port register $name has no arrival"
      continue
    }
    set distance [expr {abs([get_property $pin arrival_max_rise] - $mean_of(clk))}]
    if {$distance > $furthest} {
      set furthest $distance
      set furthest_pin [get_full_name $pin]
    }
  }
  if {$port_pins eq {}} {
    fail "$corner clk has no port registers"
  }
  puts [format "clock_report: %s clk %d port registers, furthest %.1f ps from the mean at %s (sign-off's limit %.1f ps, not judged here)" \
    $corner [llength $port_pins] $furthest $furthest_pin $limit]
}

if {$failed} {
  error "clock_report: $corner fails"
}
puts "clock_report: $corner passes"
