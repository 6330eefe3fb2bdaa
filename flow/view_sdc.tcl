# Writes one mode's SDC view again from the present constraints, keeping the reference
# pins and mean arrivals that a committed view of the same mode gives, so that a
# constraint change that does not touch the layout reaches the view before a run
# rebuilds it. It uses flow/handoff.tcl's own inline_sdc, so the text is what the
# hand-off would write for the same arrivals. Usage (tclsh, from the project root):
#   tclsh flow/view_sdc.tcl MODE COMMITTED_VIEW OUT
# On the committed views of r16 and the constraints of their commit it reproduces
# views/hlu_shift.sdc byte for byte.
lassign $argv mode committed out
if {$mode eq "" || $committed eq "" || $out eq ""} {
  error "view_sdc: usage: tclsh flow/view_sdc.tcl MODE COMMITTED_VIEW OUT"
}
set root [pwd]
set stream [open $root/flow/handoff.tcl]
set text [read $stream]
close $stream
if {![regexp {(proc inline_sdc .*?\n\})\n} $text -> procedure]} {
  error "view_sdc: flow/handoff.tcl has no inline_sdc"
}
eval $procedure

# "# register nearest the mean CLOCK arrival (M ps at SS, M ps at TT, M ps at FF)"
# followed by "set NAME {-clock CLOCK -reference_pin PIN}"
set stream [open $committed]
set lines [split [read $stream] \n]
close $stream
set arrivals {}
for {set i 0} {$i < [llength $lines] - 1} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^# register nearest the mean (\w+) arrival \((.*)\)$} $line -> clock means]} {
    set next [lindex $lines [expr {$i + 1}]]
    set words [expr {[string is list $next] && [llength $next] == 3 ? [lindex $next 2] : {}}]
    if {![string is list $words] || [llength $words] != 4 || [lindex $words 0] ne "-clock"
        || [lindex $words 1] ne $clock || [lindex $words 2] ne "-reference_pin"} {
      error "view_sdc: $committed line [expr {$i + 2}] gives no reference pin for $clock"
    }
    set pin [lindex $words 3]
    dict set arrivals $clock pin $pin
    foreach item [split $means ,] {
      if {![regexp {^\s*(\S+) ps at (\w+)\s*$} $item -> mean corner]} {
        error "view_sdc: $committed line [expr {$i + 1}] has an unreadable mean: $item"
      }
      dict set arrivals $clock means $corner $mean
    }
  }
}
if {[dict size $arrivals] == 0} {
  error "view_sdc: $committed gives no reference pin"
}
set target [open $out w]
puts $target [inline_sdc $root constraints/$mode.sdc $arrivals]
close $target
puts "view_sdc: $out from constraints/$mode.sdc with the reference pins of $committed"
