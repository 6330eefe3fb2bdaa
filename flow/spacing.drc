# M2 and M3 spacing at every edge, over the whole die.
#
# The kit's rule M2.S.1 (M3.S.1) puts two M2 (M3) edges at least 18 nm apart, and the
# rules S.2 to S.5 ask for more where an edge is short. The flow's KLayout deck, which
# sign-off's drc check runs on a sample of 10 um windows, keeps an S.1 marker only
# where no edge under 36 nm touches it and an S.2 marker only where no edge over 36 nm
# does, so a gap between a short edge (a line end, a jog) and a long one is judged by
# neither. This deck measures every gap of the two layers against the 18 nm that all
# of S.1 to S.5 ask at least, whatever the edges' lengths, on the whole layout.
#
# Sign-off runs it through [decks] own in signoff/hlu.toml and signoff/hlu_eco2.toml
# (items own/spacing/RULE); make check-spacing runs it alone (flow/drc_markers.py reads
# its report). Variables: input (GDS), top_cell, report (.lyrdb), thr (threads).
source($input, $top_cell)
report("M2 and M3 spacing at every edge", $report)
deep
threads(($thr || "1").to_i)

m2 = input(20, 0)
m3 = input(30, 0)

# KLayout's default metric is Euclidian: facing edges and corners alike.
m2.space(18.nm).output("M2.S.1", "M2.S.1 at every edge : two M2 edges closer than 18 nm, whatever their lengths")
m3.space(18.nm).output("M3.S.1", "M3.S.1 at every edge : two M3 edges closer than 18 nm, whatever their lengths")

puts "spacing: deck finished"
