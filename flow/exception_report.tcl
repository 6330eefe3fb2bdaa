# Lists every timing exception of one mode with the endpoints it covers, for the run
# record. Usage: MODE=func|shift DB=... OUT=... openroad -exit flow/exception_report.tcl
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
set mode $::env(MODE)
set out $::env(OUT)
if {$mode ni {func shift}} {
  error "exceptions: MODE must be func or shift"
}

read_db $::env(DB)
suppress_message STA 1212
foreach lib [concat $libs(SS) [list $macro_lib]] {
  read_liberty $lib
}

# Each exception is caught as it is applied, with its objects already found. Its file,
# line and comment come from the constraint files read in the same order, since
# read_sdc keeps no source position.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set applied {}
proc note_exception {command_string operation} {
  lappend ::applied $command_string
}
foreach command $exception_commands {
  trace add execution $command enter note_exception
}
read_sdc [file dirname $flow_dir]/constraints/$mode.sdc
foreach command $exception_commands {
  trace remove execution $command enter note_exception
}

proc exception_lines {file} {
  set found {}
  set stream [open [file join [file dirname $::flow_dir] $file]]
  set lines [split [read $stream] "\n"]
  close $stream
  set comment {}
  set number 0
  foreach text $lines {
    incr number
    set text [string trim $text]
    if {[string match "#*" $text]} {
      lappend comment [string trim [string range $text 1 end]]
      continue
    }
    if {[regexp {^source\s+(\S+)} $text -> included]} {
      set found [concat $found [exception_lines $included]]
    } elseif {[lindex [split $text] 0] in $::exception_commands} {
      lappend found [list [lindex [split $text] 0] $file $number [join $comment " "]]
    }
    set comment {}
  }
  return $found
}
set written [exception_lines constraints/$mode.sdc]
if {[llength $written] != [llength $applied]} {
  error "exceptions: [llength $written] exception lines in the files, [llength $applied] applied"
}
set exceptions {}
foreach line $written command_string $applied {
  lassign $line command file number reason
  if {[lindex $command_string 0] ne $command} {
    error "exceptions: $file:$number is $command, but [lindex $command_string 0] was applied"
  }
  lappend exceptions [list $command [lrange $command_string 1 end] $file $number $reason]
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

proc endpoints {arguments} {
  set path_delay max
  set query {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -through - -to {
        lappend query $word [lindex $arguments [incr index]]
      }
      -hold {
        set path_delay min
      }
      -setup - -ignore_clock_latency - -start - -end - -rise - -fall {
      }
      default {
        if {![string is double -strict $word]} {
          error "exceptions: cannot read argument $word"
        }
      }
    }
  }
  set names {}
  foreach path [find_timing_paths {*}$query -path_delay $path_delay -unconstrained \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    dict set names [get_full_name [get_property $path endpoint]] 1
  }
  return [dict keys $names]
}

# With every exception taken off again, each one's own paths are found in the timer.
foreach exception $exceptions {
  set reset {}
  set arguments [lindex $exception 1]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -through -to}} {
      lappend reset $word [lindex $arguments [incr index]]
    } elseif {$word in {-setup -hold}} {
      lappend reset $word
    }
  }
  unset_path_exceptions {*}$reset
}

set stream [open $out w]
puts $stream "mode\tfile\tline\tcommand\tendpoints\texample\treason"
set covered {}
foreach exception $exceptions {
  lassign $exception command arguments file line reason
  set flags [lsearch -all -inline -regexp $arguments {^-(setup|hold)$}]
  set covers [endpoints $arguments]
  foreach name $covers {
    dict set covered $name 1
  }
  puts $stream [join [list $mode $file $line "$command [join $flags]" [llength $covers] \
    [expr {$covers eq {} ? "-" : [lindex [lsort $covers] 0]}] $reason] "\t"]
}

set timed {}
foreach path [find_timing_paths -path_delay max -unconstrained -group_path_count 1000000 -endpoint_path_count 1] {
  dict set timed [get_full_name [get_property $path endpoint]] 1
}
puts $stream [format "# %s: %d exceptions, %d endpoints under one or more of %d endpoints" \
  $mode [llength $exceptions] [dict size $covered] [dict size $timed]]
close $stream
puts [format "exceptions: %s %d exceptions, %d of %d endpoints excepted" \
  $mode [llength $exceptions] [dict size $covered] [dict size $timed]]
