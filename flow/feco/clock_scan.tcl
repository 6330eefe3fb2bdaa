set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/config.tcl

# New flops onto a clock leaf beside them and into the nearest chain of their clock
read_db $design_dir/2_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The clock port behind a clock net, through tree buffers only; empty behind a clock gate.
proc ungated_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the clock port behind a clock net, through buffers and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst [[$net getFirstOutput] getInst]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  error "feco_clock_scan: clock net [$net getName] is deeper than 32 cells"
}

# New flops and their clock sources. A flop behind a clock gate comes with the
# registers of its gate, and those of them that the frozen layout has show where the
# gate's branches are, since the tree may have split the gate into copies by place.
set open {}
set sources {}
set gated {}
set stream [open $report_dir/feco_open_clocks.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  set fields [split $line " "]
  lassign $fields name source
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "feco_clock_scan: no cell $name"
  }
  dict set open $name $inst
  dict set sources $name $source
  if {[llength $fields] > 2} {
    dict set gated $name [lrange $fields 2 end]
  } elseif {[$block findBTerm $source] eq "NULL"} {
    error "feco_clock_scan: $name is clocked by $source, which is neither a port nor a clock gate"
  }
}
close $stream

# flops on ungated leaves, by clock port
set leaf_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $open [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set port [ungated_port $net]
  if {$port ne ""} {
    dict lappend leaf_flops $port $inst
  }
}
dict for {port flops} $leaf_flops {
  puts "feco_clock_scan: [llength $flops] flops on ungated $port leaves"
}

# Each new flop's leaf candidates: the ungated flops of its port, or the frozen
# registers of its gate. Its chain candidates are the ungated flops of its clock port.
set leaf_candidates {}
set chain_candidates {}
dict for {name inst} $open {
  if {[dict exists $gated $name]} {
    set registers {}
    foreach register [dict get $gated $name] {
      set frozen [$block findInst $register]
      if {$frozen ne "NULL" && ![dict exists $open $register] && [[$frozen findITerm CLK] getNet] ne "NULL"} {
        lappend registers $frozen
      }
    }
    if {$registers eq {}} {
      error "feco_clock_scan: the gate [dict get $sources $name] of $name clocks no frozen register"
    }
    dict set leaf_candidates $name $registers
    set port [clock_port [[[lindex $registers 0] findITerm CLK] getNet]]
  } else {
    set port [dict get $sources $name]
    if {![dict exists $leaf_flops $port]} {
      error "feco_clock_scan: no ungated $port leaf for $name"
    }
    dict set leaf_candidates $name [dict get $leaf_flops $port]
  }
  if {![dict exists $leaf_flops $port]} {
    error "feco_clock_scan: no ungated $port flop to chain $name after"
  }
  dict set chain_candidates $name [dict get $leaf_flops $port]
}

# clock: the leaf of the nearest candidate, at most four new sinks a leaf
set leaf_added {}
set clock_lines {}
dict for {name inst} $open {
  set ranked [lsort -integer -index 0 [lmap flop [dict get $leaf_candidates $name] {list [distance $inst $flop] $flop}]]
  foreach entry $ranked {
    set leaf [[[lindex $entry 1] findITerm CLK] getNet]
    set leaf_name [$leaf getName]
    if {[dict exists $leaf_added $leaf_name] && [dict get $leaf_added $leaf_name] >= 4} {
      continue
    }
    [$inst findITerm CLK] connect $leaf
    dict incr leaf_added $leaf_name
    lappend clock_lines [format "%s %s %.1f" $name $leaf_name [expr {[lindex $entry 0] / double($dbu)}]]
    break
  }
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    error "feco_clock_scan: no leaf for $name"
  }
}

# chain links: from a flop's QN through buffers to the next flop's SI
proc scan_successors {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} $master] && $depth > 0} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_successors $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# scan: each new flop goes in after the nearest frozen flop of its clock that is not a
# chain's last, and takes its scan enable from that flop's branch
set scan_lines {}
dict for {name inst} $open {
  set ranked [lsort -integer -index 0 [lmap flop [dict get $chain_candidates $name] {list [distance $inst $flop] $flop}]]
  set linked 0
  foreach entry $ranked {
    set before [lindex $entry 1]
    set successors [scan_successors [[$before findITerm QN] getNet] 4]
    if {[llength $successors] != 1} {
      continue
    }
    set after [lindex $successors 0]
    set link [$after getNet]
    $after disconnect
    $after connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $link
    # the scan enable from the same branch of its tree as the flop ahead
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect [[$before findITerm SE] getNet]
    lappend scan_lines "$name after [$before getName], ahead of [[$after getInst] getName]"
    set linked 1
    break
  }
  if {!$linked} {
    error "feco_clock_scan: no chain link for $name"
  }
}

# chain report in the form of flow/scan_stitch.tcl's, traced from the scan inputs
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  for {set count 0} {$count < 4000} {incr count} {
    set next [scan_successors $net 32]
    if {[llength $next] == 0} {
      return $flops
    }
    if {[llength $next] > 1} {
      error "feco_clock_scan: chain $chain forks after [llength $flops] flops"
    }
    set inst [[lindex $next 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  error "feco_clock_scan: chain $chain does not end"
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set stream [open $report_dir/scan_chains.txt w]
puts $stream "chain clock   length  wire_um  first  last"
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [chain_flops $chain]
  set wire 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    incr wire [distance [lindex $flops [expr {$index - 1}]] [lindex $flops $index]]
  }
  set last [lindex $flops end]
  set clock [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
  puts $stream [format "%-5d %-7s %6d %8.0f  %s  %s" $chain $clock [llength $flops] [expr {$wire / double($dbu)}] \
    [string map {\\ ""} [[lindex $flops 0] getName]] [string map {\\ ""} [$last getName]]]
  incr total [llength $flops]
}
puts $stream ""
close $stream

set stream [open $report_dir/feco_clock_scan.txt w]
puts $stream [join $clock_lines "\n"]
puts $stream [join $scan_lines "\n"]
close $stream
puts [join $clock_lines "\n"]
puts [join $scan_lines "\n"]
puts "feco_clock_scan: [dict size $open] flops on clock leaves and chains, $total flops on $chains chains"
write_db $design_dir/3_clock_scan.odb
