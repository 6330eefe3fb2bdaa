# Functional ECO 1 (release 1.1): the OCCUPANCY register, as an ECO on the release 1.0
# layout. rtl/ and the 1.0 scripts stay as they are. The patches under eco/ are applied
# to a copy under $(ECO1)/src, which has its own design.json; the patched RTL goes
# through flow/synth.tcl in a build folder of its own ($(ECO1)/synth, with its own
# platform copy), so that build/hlu/1_synth.v is never overwritten.
ECO1 = $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_SYNTH_BUILD = $(ECO1)/synth
ECO1_SYNTH = $(ECO1_SYNTH_BUILD)/hlu/1_synth.v
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_COPIED = $(sort $(wildcard rtl/*.sv)) model/hlu_model.sv tb/hlu_tb.sv tb/hlu_model_test.sv

.PHONY: eco1-src eco1-synth

# A patch that no longer applies stops the target.
eco1-src:
	@$(STAMP) $(BUILD)/stamps/eco1-src --in flow/eco1_src.py design.json $(ECO1_COPIED) $(ECO1_PATCHES) \
	  --out $(ECO1_SRC)/design.json $(ECO1_SRC)/manifest.txt -- \
	  $(PYTHON) flow/eco1_src.py --out $(ECO1_SRC) --patches $(ECO1_PATCHES) --files $(ECO1_COPIED)

eco1-synth: eco1-src
	@$(MAKE) --no-print-directory platform BUILD=$(ECO1_SYNTH_BUILD)
	@mkdir -p $(ECO1_SYNTH_BUILD)/hlu/logs $(ECO1_SYNTH_BUILD)/hlu/reports
	@$(STAMP) $(BUILD)/stamps/eco1-synth --in flow/synth.tcl flow/config.tcl rtl/hlu_clock_gate.sv \
	  $(ECO1_SRC)/manifest.txt $(ECO1_SYNTH_BUILD)/stamps/platform \
	  --out $(ECO1_SYNTH) $(ECO1_SYNTH_BUILD)/hlu/reports/1_synth_stat.txt -- \
	  env BUILD=$(ECO1_SYNTH_BUILD) SYNTH_TOP=hlu SYNTH_FILES="$$(ls $(ECO1_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
	  yosys -q -l $(ECO1_SYNTH_BUILD)/hlu/logs/1_synth.log -c flow/synth.tcl
	@$(PYTHON) flow/report_cells.py $(ECO1_SYNTH) \
	  --liberty $(subst $(BUILD)/platform,$(ECO1_SYNTH_BUILD)/platform,$(SYNTH_LIBS)) \
	  --macro $(ECO1_SYNTH_BUILD)/platform/lib/fakeram7_256x256.lib | tee $(ECO1_SYNTH_BUILD)/hlu/reports/1_synth_cells.txt

# layout steps, in $(ECO1_LAYOUT)/hlu with a platform copy of their own
ECO1_LAYOUT = $(ECO1)/layout
ECO1_PNR = $(ECO1_LAYOUT)/hlu
ECO1_LOGS = $(ECO1_PNR)/logs
ECO1_REPORTS = $(ECO1_PNR)/reports
ECO1_OPENROAD = env BUILD=$(ECO1_LAYOUT) openroad -threads $(THREADS) -no_init -no_splash -exit
ECO1_START = $(PNR_DIR)/final.odb
ECO1_LIBERTY = $(sort $(wildcard $(BUILD)/platform/lib/asap7sc7p5t_*_SS_nldm_*.lib)) $(BUILD)/platform/lib/fakeram7_256x256.lib

.PHONY: eco1-cones eco1-import eco1-platform eco1-place eco1-clock-scan eco1-repair eco1-route eco1-final eco1-gds eco1

eco1-cones: eco1-synth synth
	@mkdir -p $(ECO1)
	@$(STAMP) $(BUILD)/stamps/eco1-cones --in flow/eco1_cones.py flow/netlist.py $(SYNTH_OUT) $(ECO1_SYNTH) \
	  --out $(ECO1)/cones.json -- \
	  sh -c '$(PYTHON) flow/eco1_cones.py --frozen $(SYNTH_OUT) --patched $(ECO1_SYNTH) \
	    --liberty $(ECO1_LIBERTY) --out $(ECO1)/cones.json >$(ECO1)/cones.log'
	@grep -v ' \(changed\|new\|removed\|output\) ' $(ECO1)/cones.log

eco1-platform:
	@$(MAKE) --no-print-directory platform BUILD=$(ECO1_LAYOUT)

eco1-import: eco1-cones eco1-platform final
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	@$(STAMP) $(BUILD)/stamps/eco1-import --in flow/eco1_import.py $(ECO1)/cones.json $(ECO1_START) \
	  --out $(ECO1_PNR)/1_import.odb -- \
	  env ECO_START=$(ECO1_START) ECO_CONES=$(ECO1)/cones.json ECO_OUT=$(ECO1_PNR)/1_import.odb ECO_REPORTS=$(ECO1_REPORTS) \
	  $(ECO1_OPENROAD) -python -log $(ECO1_LOGS)/1_import.log flow/eco1_import.py

eco1-place: eco1-import
	@$(STAMP) $(BUILD)/stamps/eco1-place --in flow/eco1_place.tcl flow/config.tcl $(ECO1_PNR)/1_import.odb \
	  --out $(ECO1_PNR)/2_place.odb -- \
	  $(ECO1_OPENROAD) -log $(ECO1_LOGS)/2_place.log flow/eco1_place.tcl

eco1-clock-scan: eco1-place
	@$(STAMP) $(BUILD)/stamps/eco1-clock-scan --in flow/eco1_clock_scan.tcl flow/config.tcl $(ECO1_PNR)/2_place.odb \
	  --out $(ECO1_PNR)/3_clock_scan.odb $(ECO1_REPORTS)/scan_chains.txt -- \
	  $(ECO1_OPENROAD) -log $(ECO1_LOGS)/3_clock_scan.log flow/eco1_clock_scan.tcl

eco1-repair: eco1-clock-scan
	@$(STAMP) $(BUILD)/stamps/eco1-repair --in flow/eco1_repair.tcl flow/config.tcl $(ROUTE_SDC) $(ECO1_PNR)/3_clock_scan.odb \
	  $(PNR_DIR)/final.spef --out $(ECO1_PNR)/5_eco_placed.odb -- \
	  env ECO_START_SPEF=$(PNR_DIR)/final.spef $(ECO1_OPENROAD) -log $(ECO1_LOGS)/4_repair.log flow/eco1_repair.tcl

# The router's result depends on its thread count, which is therefore part of the stamp.
eco1-route: eco1-repair
	@$(STAMP) $(BUILD)/stamps/eco1-route --in flow/eco1_route.sh flow/eco_route.tcl flow/drc_nets.tcl flow/config.tcl \
	  $(ECO1_PNR)/5_eco_placed.odb --key threads=$(THREADS) \
	  --out $(ECO1_PNR)/5_eco.odb -- \
	  env BUILD=$(ECO1_LAYOUT) flow/eco1_route.sh openroad -threads $(THREADS) -no_init -no_splash -exit

eco1-final: eco1-route
	@$(STAMP) $(BUILD)/stamps/eco1-final --in flow/eco1_final.tcl flow/measure.tcl flow/config.tcl $(ROUTE_SDC) \
	  $(ECO1_PNR)/5_eco.odb --out $(ECO1_PNR)/final.odb $(ECO1_PNR)/final.def $(ECO1_PNR)/final.spef -- \
	  $(ECO1_OPENROAD) -log $(ECO1_LOGS)/6_final.log flow/eco1_final.tcl

eco1-gds: eco1-final
	@$(STAMP) $(BUILD)/stamps/eco1-gds --in flow/gds.py $(ECO1_PNR)/final.def $(ECO1_LAYOUT)/platform/KLayout/asap7_7m.lyt \
	  $(KIT_CELL_GDS) --out $(ECO1_PNR)/final.gds -- \
	  $(GDS_PYTHON) flow/gds.py --def $(ECO1_PNR)/final.def --lyt $(ECO1_LAYOUT)/platform/KLayout/asap7_7m.lyt \
	  --top hlu --gds $(KIT_CELL_GDS) --out $(ECO1_PNR)/final.gds
	$(CHECK_GDS_LAYERS) $(ECO1_PNR)/final.gds

# the ECO layout, from the 1.0 database to GDS
eco1: eco1-gds

# the copy must refuse a patch that does not apply to the frozen files
.PHONY: eco1-src-fails
eco1-src-fails:
	@mkdir -p $(BUILD)/tests
	@if $(PYTHON) flow/eco1_src.py --out $(BUILD)/tests/eco1_stale --patches $(ECO1_PATCHES) tests/cases/eco1_stale.patch \
	  --files $(ECO1_COPIED) >$(BUILD)/tests/eco1_stale.log 2>&1; then \
	  cat $(BUILD)/tests/eco1_stale.log; echo "eco1_src applied a stale patch"; exit 1; fi
	@grep '^eco1_src: FAIL tests/cases/eco1_stale.patch does not apply' $(BUILD)/tests/eco1_stale.log
	@echo "eco1_src refused the stale patch, as it must"
