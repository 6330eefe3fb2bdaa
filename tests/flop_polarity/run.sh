#!/bin/sh
# Small case for the flop mapping: tests/cases/flop_polarity/polarity.sv through the same
# flow/synth.tcl as the block, linked into a database, then sign-off's rtl check alone.
# Run from the project's root after 'make platform'. Its own build folder: build/polarity.
set -e
mkdir -p build/polarity
SYNTH_TOP=polarity SYNTH_FILES=tests/cases/flop_polarity/polarity.sv TMPDIR=/tmp \
  yosys -q -l build/polarity/synth.log -c flow/synth.tcl
CASE_NETLIST=build/polarity/1_synth.v CASE_TOP=polarity CASE_ODB=build/polarity/linked.odb \
  openroad -exit -no_init -log build/polarity/link.log tests/flop_polarity/link.tcl >/dev/null
touch build/polarity/none.gds
signoff run tests/cases/flop_polarity/polarity.toml --only rtl --out build/polarity/signoff
