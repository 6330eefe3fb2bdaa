ROUTE_SDC = $(PNR_SDC)
KIT_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_LYP = $(PLATFORM_DIR)/KLayout/asap7.lyp
KIT_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_GDS_LAYERS = $(GDS_PYTHON) flow/check_gds_layers.py --lyt $(KIT_LYT) --lyp $(KIT_LYP) --top hlu

.PHONY: cts groute route eco final gds clock-report clock-report-fails check-gds-layers check-gds-layers-fails

cts: place
	@$(STAMP) $(BUILD)/stamps/cts --in flow/cts.tcl flow/clock_tree.tcl flow/measure.tcl flow/config.tcl $(ROUTE_SDC) \
	  $(PNR_DIR)/3_place.odb $(BUILD)/stamps/platform \
	  --out $(PNR_DIR)/4_cts.odb -- \
	  $(OPENROAD) -log $(PNR_LOGS)/4_cts.log flow/cts.tcl

groute: cts
	@$(STAMP) $(BUILD)/stamps/groute --in flow/groute.tcl flow/config.tcl $(ROUTE_SDC) \
	  $(PNR_DIR)/4_cts.odb $(BUILD)/stamps/platform \
	  --out $(PNR_DIR)/5_1_global.odb $(PNR_DIR)/5_route.guide -- \
	  $(OPENROAD) -log $(PNR_LOGS)/5_1_global.log flow/groute.tcl

# The router's result depends on its thread count, which is therefore part of the stamp.
route: groute
	@$(STAMP) $(BUILD)/stamps/route --in flow/droute.tcl flow/config.tcl \
	  $(PNR_DIR)/5_1_global.odb $(PNR_DIR)/5_route.guide $(BUILD)/stamps/platform --key threads=$(THREADS) \
	  --out $(PNR_DIR)/5_route.odb -- \
	  $(OPENROAD) -log $(PNR_LOGS)/5_route.log flow/droute.tcl

# timing, slew and port repair on extracted parasitics, and a detailed route of what
# it changed (flow/eco.sh runs flow/eco_extract.tcl, flow/eco.tcl and flow/eco_route.tcl)
eco: route
	@$(STAMP) $(BUILD)/stamps/eco --in flow/eco.sh flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/drc_nets.tcl flow/config.tcl $(ROUTE_SDC) \
	  $(PNR_DIR)/5_route.odb $(BUILD)/stamps/platform --key threads=$(THREADS) \
	  --out $(PNR_DIR)/5_eco.odb -- \
	  env BUILD=$(BUILD) flow/eco.sh $(OPENROAD)

final: eco
	@$(STAMP) $(BUILD)/stamps/final --in flow/final.tcl flow/measure.tcl flow/config.tcl $(ROUTE_SDC) \
	  $(PNR_DIR)/5_eco.odb $(BUILD)/stamps/platform \
	  --out $(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.spef -- \
	  $(OPENROAD) -log $(PNR_LOGS)/6_final.log flow/final.tcl

gds: final
	@$(STAMP) $(BUILD)/stamps/gds --in flow/gds.py $(PNR_DIR)/final.def $(BUILD)/platform/KLayout/asap7_7m.lyt \
	  $(KIT_CELL_GDS) \
	  --out $(PNR_DIR)/final.gds -- \
	  $(GDS_PYTHON) flow/gds.py --def $(PNR_DIR)/final.def --lyt $(BUILD)/platform/KLayout/asap7_7m.lyt \
	  --top hlu --gds $(KIT_CELL_GDS) --out $(PNR_DIR)/final.gds
	@$(MAKE) --no-print-directory check-gds-layers

check-gds-layers:
	$(CHECK_GDS_LAYERS) $(PNR_DIR)/final.gds

# the check must reject a GDS with shapes on M8 and V7
check-gds-layers-fails:
	@mkdir -p $(BUILD)/tests
	$(GDS_PYTHON) tests/cases/gds_bad_layers.py $(BUILD)/tests/gds_bad_layers.gds
	@if $(CHECK_GDS_LAYERS) $(BUILD)/tests/gds_bad_layers.gds >$(BUILD)/tests/gds_bad_layers.log 2>&1; then \
	  cat $(BUILD)/tests/gds_bad_layers.log; echo "check_gds_layers passed a GDS with M8 and V7"; exit 1; fi
	@grep '^check_gds_layers: FAIL' $(BUILD)/tests/gds_bad_layers.log
	@grep -q 'FAIL 1 shapes on M8 (80/0)' $(BUILD)/tests/gds_bad_layers.log
	@grep -q 'FAIL 1 shapes on V7 (75/0)' $(BUILD)/tests/gds_bad_layers.log
	@echo "check_gds_layers rejected the bad GDS, as it must"

# One corner a session. Every corner is reported even when an earlier one fails, so
# that the log holds the figures of all three.
CLOCK_CORNERS = slow typical fast
CLOCK_DB ?= $(PNR_DIR)/4_cts.odb
CLOCK_LOGS ?= $(PNR_LOGS)
clock-report:
	@mkdir -p $(CLOCK_LOGS)
	@failed=; \
	for corner in $(CLOCK_CORNERS); do \
	  CORNER=$$corner DB=$(CLOCK_DB) $(OPENROAD) -log $(CLOCK_LOGS)/clock_$$corner.log flow/clock_report.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock_report: fails at$$failed"; exit 1; fi

# The report must fail at the slow corner on three copies of the tree. In the first the
# buffer on the longest clock net is the kit's weakest, and the report must name that
# buffer's output. In the second the reg_clk port drives nothing. In the third the
# leaf buffer of the latest flop drives its sinks through three BUFx2. Because the
# tree itself may be over the spread already, the spread line must name one of those
# sinks as the latest, at least 40 ps later than the latest flop before the chain (the
# chain adds about 65 ps at SS).
CLOCK_BAD = $(BUILD)/tests/clock_weak_buffer
CLOCK_CUT = $(BUILD)/tests/clock_port_cut
CLOCK_LATE = $(BUILD)/tests/clock_leaf_delay
clock-report-fails: cts
	@mkdir -p $(CLOCK_BAD)
	GOOD_DB=$(PNR_DIR)/4_cts.odb BAD_DB=$(CLOCK_BAD).odb \
	  $(OPENROAD) -log $(CLOCK_BAD)/build.log tests/cases/clock_weak_buffer.tcl >/dev/null
	@if SPEF= $(MAKE) --no-print-directory clock-report CLOCK_DB=$(CLOCK_BAD).odb CLOCK_CORNERS=slow \
	  CLOCK_LOGS=$(CLOCK_BAD) >$(CLOCK_BAD)/make.log 2>&1; then \
	  cat $(CLOCK_BAD)/make.log; echo "clock_report passed a tree with a weak buffer"; exit 1; fi
	@grep '^clock_report: FAIL' $(CLOCK_BAD)/clock_slow.log
	@buffer=$$(sed -n 's/^clock_weak_buffer: \([^ ]*\) .*/\1/p' $(CLOCK_BAD)/build.log | tr -d '\\'); \
	  test -n "$$buffer" && grep '^clock_report: FAIL slow [a-z_]* tree slew' $(CLOCK_BAD)/clock_slow.log | grep -qF " at $$buffer/Y,"
	@grep -q 'clock_report: slow fails' $(CLOCK_BAD)/make.log
	@mkdir -p $(CLOCK_CUT)
	GOOD_DB=$(PNR_DIR)/4_cts.odb BAD_DB=$(CLOCK_CUT).odb \
	  $(OPENROAD) -log $(CLOCK_CUT)/build.log tests/cases/clock_port_cut.tcl >/dev/null
	@if SPEF= $(MAKE) --no-print-directory clock-report CLOCK_DB=$(CLOCK_CUT).odb CLOCK_CORNERS=slow \
	  CLOCK_LOGS=$(CLOCK_CUT) >$(CLOCK_CUT)/make.log 2>&1; then \
	  cat $(CLOCK_CUT)/make.log; echo "clock_report passed a reg_clk that reaches no register"; exit 1; fi
	@grep '^clock_report: FAIL' $(CLOCK_CUT)/clock_slow.log
	@grep -q '^clock_report: FAIL reg_clk reaches no register' $(CLOCK_CUT)/clock_slow.log
	@mkdir -p $(CLOCK_LATE)
	GOOD_DB=$(PNR_DIR)/4_cts.odb BAD_DB=$(CLOCK_LATE).odb \
	  $(OPENROAD) -log $(CLOCK_LATE)/build.log tests/cases/clock_leaf_delay.tcl >/dev/null
	@if SPEF= $(MAKE) --no-print-directory clock-report CLOCK_DB=$(CLOCK_LATE).odb CLOCK_CORNERS=slow \
	  CLOCK_LOGS=$(CLOCK_LATE) >$(CLOCK_LATE)/make.log 2>&1; then \
	  cat $(CLOCK_LATE)/make.log; echo "clock_report passed a tree with a delayed leaf"; exit 1; fi
	@grep '^clock_report: FAIL slow clk spread' $(CLOCK_LATE)/clock_slow.log
	@latest=$$(sed -n 's/^clock_report: FAIL slow clk spread .*, latest \([^ ]*\) [0-9.]* ps$$/\1/p' $(CLOCK_LATE)/clock_slow.log); \
	  test -n "$$latest" && grep -qxF "clock_leaf_delay: sink $$latest" $(CLOCK_LATE)/build.log
	@after=$$(sed -n 's/^clock_report: FAIL slow clk spread .*, latest [^ ]* \([0-9.]*\) ps$$/\1/p' $(CLOCK_LATE)/clock_slow.log); \
	  before=$$(sed -n 's/^clock_leaf_delay: .*, latest flop at \([0-9.]*\) ps$$/\1/p' $(CLOCK_LATE)/build.log); \
	  echo "clock_leaf_delay: latest flop at $$before ps before the chain, $$after ps after"; \
	  test -n "$$after" && test -n "$$before" && awk -v after=$$after -v before=$$before 'BEGIN { exit !(after >= before + 40) }'
	@echo "clock_report rejected the tree with a weak buffer, the cut reg_clk port and the delayed leaf, as it must"
