set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

set corner $::env(CORNER)
if {![info exists libs($corner)]} {
  error "model_arcs: no corner $corner, expected one of [array names libs]"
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
  error "model_arcs: no SPEF given, and a model check on estimated parasitics proves nothing"
}
read_spef $::env(SPEF)

# the Tcl interface works in seconds
proc ps {seconds} {
  return [format %.4f [expr {$seconds * 1e12}]]
}

set out [open $::env(OUT) w]
puts $out [join {timing corner port direction transition side role target data_arrival start_arrival clock_delay margin slack endpoint} \t]

proc write_ends {out timing port direction transition side ends} {
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set path [$end path]
    set role [expr {[$end is_path_delay] ? "path_delay/[$end check_role]" : [$end check_role]}]
    set target [$end target_clk]
    puts $out [join [list $timing $::corner $port $direction $transition $side [string map {" " _} $role] \
      [expr {$target eq "NULL" ? "-" : [get_name $target]}] \
      [ps [$end data_arrival_time]] [ps [[$path start_path] arrival]] \
      [ps [$end target_clk_delay]] [ps [$end margin]] [ps [$end slack]] \
      [get_full_name [$end pin]]] \t]
  }
}

proc write_arcs {out timing} {
  # inputs
  # Constant and false-path inputs give no ends and so no arcs. A reset's worst end in
  # the path delay group has no clock, so ten ends a group are kept to reach the clocked
  # ones at its synchronizer.
  foreach port [all_inputs -no_clocks] {
    foreach transition {rise fall} {
      foreach side {max min} {
        write_ends $out $timing [get_full_name $port] input $transition $side \
          [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 10 -endpoint_path_count 1]
      }
    }
  }

  # outputs
  foreach port [all_outputs] {
    foreach transition {rise fall} {
      foreach side {max min} {
        write_ends $out $timing [get_full_name $port] output $transition $side \
          [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
    }
  }

  # clock insertion at every register and macro clock pin
  foreach clock {clk reg_clk} {
    set period [get_property [get_clocks $clock] period]
    foreach pin [all_registers -clock_pins -clock $clock] {
      foreach transition {rise fall} edge [list 0.0 [expr {$period / 2.0}]] {
        foreach side {max min} {
          set arrival [get_property $pin arrival_${side}_${transition}]
          if {$arrival eq "" || abs($arrival) > 1e6} {
            continue
          }
          puts $out [join [list $timing $::corner $clock clock $transition $side insertion $clock \
            [format %.4f [expr {$arrival - $edge}]] 0 0 0 0 [get_full_name $pin]] \t]
        }
      }
    }
  }
}

# The block is timed twice: with the derates of the SDC, as sign-off times it, and
# without them, because write_timing_model leaves every derate out of the arcs.
write_arcs $out derated
unset_timing_derate
write_arcs $out nominal
close $out
puts "model_arcs: $corner [llength [all_inputs -no_clocks]] inputs and [llength [all_outputs]] outputs timed, ends in $::env(OUT)"
