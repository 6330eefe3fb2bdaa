export BUILD
export WINDOW_DEPTH

SYNTH_LIBS = $(foreach group,AO_LVT INVBUF_LVT OA_LVT SIMPLE_LVT SEQ_LVT AO_SLVT INVBUF_SLVT OA_SLVT SIMPLE_SLVT SEQ_SLVT, \
  $(wildcard $(BUILD)/platform/lib/asap7sc7p5t_$(group)_SS_nldm_*.lib))
SYNTH_OUT = $(BUILD)/hlu/1_synth.v

.PHONY: synth
synth: platform
	@mkdir -p $(BUILD)/hlu/logs $(BUILD)/hlu/reports
	@$(STAMP) $(BUILD)/stamps/synth --in flow/synth.tcl flow/config.tcl $(sort $(wildcard rtl/*.sv)) \
	  $(BUILD)/stamps/platform \
	  --key WINDOW_DEPTH=$(WINDOW_DEPTH) \
  --out $(SYNTH_OUT) $(BUILD)/hlu/reports/1_synth_stat.txt -- \
	  yosys -q -l $(BUILD)/hlu/logs/1_synth.log -c flow/synth.tcl
	@$(PYTHON) flow/report_cells.py $(SYNTH_OUT) --liberty $(SYNTH_LIBS) \
	  --macro $(BUILD)/platform/lib/fakeram7_256x256.lib | tee $(BUILD)/hlu/reports/1_synth_cells.txt

# the flop mapping of flow/synth.tcl on a small case, judged by sign-off's rtl check
.PHONY: flop-polarity
flop-polarity: platform
	sh tests/flop_polarity/run.sh
