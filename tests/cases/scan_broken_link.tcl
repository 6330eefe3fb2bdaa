# Chain 0 with one flop cut out: the middle flop's SI is moved to the net that feeds
# the flop ahead of it, so the chain is one stage shorter than its report says.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set net [[$block findBTerm {scan_out[0]}] getNet]
set flops {}
while {[$net getFirstOutput] ne "NULL"} {
  set inst [[$net getFirstOutput] getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
    set net [[$inst findITerm SI] getNet]
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set net [[$inst findITerm A] getNet]
  } else {
    error "scan_broken_link: chain 0 passes through [$inst getName], a $master"
  }
}
if {[[$block findBTerm {scan_in[0]}] getNet] ne $net || [llength $flops] < 3} {
  error "scan_broken_link: chain 0 does not lead back to scan_in\[0\]"
}

set middle [expr {[llength $flops] / 2}]
set flop [lindex $flops $middle]
set bypass [[[lindex $flops [expr {$middle + 1}]] findITerm SI] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $bypass
puts "scan_broken_link: [$flop getName] now takes SI from [$bypass getName], [llength $flops] flops on chain 0"

write_verilog $::env(SCAN_NETLIST)
