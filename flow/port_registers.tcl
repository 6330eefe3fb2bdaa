# port_registers BLOCK PATTERN: the clock pins of the registers that the ports whose
# names match PATTERN (a regexp) reach through logic without a register between: the
# registers that capture an input and those that launch an output. Sign-off holds the
# clock arrivals of the port registers within 5% of the period of their mean.
proc port_register_is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm QN] ne "NULL"
                || [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc port_register_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_register_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_registers {block pattern} {
  set clocks [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp $pattern $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      # forward through repeaters to the registers' data pins
      set nets [list $net]
      set seen [dict create]
      for {set depth 0} {$depth < 64 && $nets ne {}} {incr depth} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[port_register_is_register $master]} {
              if {[[$iterm getMTerm] getName] in {D}} {
                dict set clocks [$inst getName]/CLK 1
              }
            } elseif {![$master isBlock]} {
              foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [$out getNet]]} {
                  dict set seen [$out getNet] 1
                  lappend next [$out getNet]
                }
              }
            }
          }
        }
        set nets $next
      }
    } else {
      # backward through logic to the registers that launch the output
      set nets [list $net]
      set seen [dict create]
      for {set depth 0} {$depth < 64 && $nets ne {}} {incr depth} {
        set next {}
        foreach net $nets {
          foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
              continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[port_register_is_register $master]} {
              dict set clocks [$inst getName]/CLK 1
            } elseif {![$master isBlock]} {
              foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![dict exists $seen [$in getNet]]} {
                  dict set seen [$in getNet] 1
                  lappend next [$in getNet]
                }
              }
            }
          }
        }
        set nets $next
      }
    }
  }
  return [dict keys $clocks]
}
