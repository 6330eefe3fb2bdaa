read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# the front-end group, the one with reg_clk flops
set groups [dict create]
set removed ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_([a-z0-9_]+)_[0-9]+$} [$inst getName] -> group kind]} {
    dict lappend groups $group $inst
    if {$kind eq "sdfh_reg"} {
      set removed $group
    }
  }
}
if {$removed eq ""} {
  error "spares_missing_group: no spare group with reg_clk flops in $::env(GOOD_DB)"
}

set nets {}
foreach inst [dict get $groups $removed] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_${removed}_* [$net getName]]} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
}

# Each flop's chain loads move to its scan input, so the chains stay whole.
foreach inst [dict get $groups $removed] {
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set chain_in [[$inst findITerm SI] getNet]
    set chain_out [$output getNet]
    foreach iterm [$chain_out getITerms] {
      if {$iterm ne $output} {
        $iterm disconnect
        $iterm connect $chain_in
      }
    }
    foreach bterm [$chain_out getBTerms] {
      $bterm disconnect
      $bterm connect $chain_in
    }
  }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $nets] {
  odb::dbNet_destroy $net
}
puts "spares_missing_group: group $removed removed, [llength [dict get $groups $removed]] cells"
write_db $::env(BAD_DB)
