# A copy of the clock tree in which the reg_clk port drives nothing, so that reg_clk
# reaches no register.
read_db $::env(GOOD_DB)
set net [[[ord::get_db_block] findBTerm reg_clk] getNet]
set loads [$net getITerms]
foreach iterm $loads {
  $iterm disconnect
}
puts "clock_port_cut: [llength $loads] pins taken off reg_clk"
write_db $::env(BAD_DB)
