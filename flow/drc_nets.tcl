# drc_nets BLOCK REPORT: the signal nets that a detailed router's violation report
# (detailed_route -output_drc) names, sorted and without repeats. A source net:NAME
# gives its net, iterm:CELL/PIN the net on that pin, inst:NAME every signal net on the
# cell's pins; supply nets and obstructions give none.
proc drc_nets {block report} {
  set names {}
  foreach {all sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
    # split on blanks, not as a Tcl list, which would eat the names' backslashes
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend names [$net getName]
        }
      } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> name pin]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
          continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend names [[$iterm getNet] getName]
        }
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend names [$net getName]
          }
        }
      }
    }
  }
  return [lsort -unique $names]
}
