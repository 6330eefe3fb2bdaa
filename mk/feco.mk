# Functional ECO on a frozen final layout, named by its folder of patches (ECO=eco/<n>).
# The patches are applied to a copy of rtl/, model/ and tb/ under $(ECO_DIR)/src, which
# is synthesized in a build folder of its own, so that the main flow's netlist is never
# overwritten. The layout steps start from the frozen final database and write into
# $(ECO_DIR)/layout/hlu, with their own platform copy. The frozen database, its
# parasitics and its synthesized netlist must exist: the lane never builds them.
ECO ?=
ECO_NAME = $(notdir $(abspath $(ECO)))
ECO_PREFIX = eco$(ECO_NAME)_
ECO_DIR ?= $(BUILD)/feco/$(ECO_NAME)
ECO_START ?= $(PNR_DIR)/final.odb
ECO_START_SPEF ?= $(PNR_DIR)/final.spef
ECO_FROZEN_NETLIST ?= $(SYNTH_OUT)
ECO_PATCHES = $(sort $(wildcard $(ECO)/*.patch))
ECO_COPIED = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ECO_STAMPS = $(ECO_DIR)/stamps

ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_BUILD = $(ECO_DIR)/synth
ECO_SYNTH = $(ECO_SYNTH_BUILD)/hlu/1_synth.v
ECO_CONES = $(ECO_DIR)/cones.json
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_PNR = $(ECO_LAYOUT)/hlu
ECO_LOGS = $(ECO_PNR)/logs
ECO_REPORTS = $(ECO_PNR)/reports
ECO_OPENROAD = env BUILD=$(ECO_LAYOUT) ECO_PREFIX=$(ECO_PREFIX) openroad -threads $(THREADS) -no_init -no_splash -exit

# expanded when a recipe runs, after the synthesis platform exists
ECO_LIBERTY = $(sort $(wildcard $(ECO_SYNTH_BUILD)/platform/lib/asap7sc7p5t_*_SS_nldm_*.lib)) \
  $(ECO_SYNTH_BUILD)/platform/lib/fakeram7_256x256.lib

.PHONY: feco-check feco-frozen feco-src feco-synth feco-cones feco-platform feco-import feco-place \
  feco-clock-scan feco-repair feco-route feco-final feco-gds feco feco-picture feco-src-fails

feco-check:
	@test -n "$(ECO)" || { echo "feco: FAIL no ECO folder given (ECO=eco/<n>)"; exit 1; }
	@test -n "$(ECO_PATCHES)" || { echo "feco: FAIL no patch in $(ECO)"; exit 1; }

feco-frozen: feco-check
	@for file in $(ECO_START) $(ECO_START_SPEF) $(ECO_FROZEN_NETLIST); do \
	  test -s $$file || { echo "feco: FAIL frozen input $$file is missing"; exit 1; }; \
	done

# a patch that no longer applies stops the target
feco-src: feco-check
	@$(STAMP) $(ECO_STAMPS)/src --in flow/feco/src.py design.json $(ECO_COPIED) $(ECO_PATCHES) \
	  --out $(ECO_SRC)/design.json $(ECO_SRC)/manifest.txt -- \
	  $(PYTHON) flow/feco/src.py --out $(ECO_SRC) --patches $(ECO_PATCHES) --files $(ECO_COPIED)

feco-synth: feco-src
	@$(MAKE) --no-print-directory platform BUILD=$(ECO_SYNTH_BUILD)
	@mkdir -p $(ECO_SYNTH_BUILD)/hlu/logs $(ECO_SYNTH_BUILD)/hlu/reports
	@$(STAMP) $(ECO_STAMPS)/synth --in flow/synth.tcl flow/config.tcl $(ECO_SRC)/manifest.txt \
	  $(ECO_SYNTH_BUILD)/stamps/platform --key WINDOW_DEPTH=$(WINDOW_DEPTH) \
	  --out $(ECO_SYNTH) $(ECO_SYNTH_BUILD)/hlu/reports/1_synth_stat.txt -- \
	  env BUILD=$(ECO_SYNTH_BUILD) SYNTH_TOP=hlu SYNTH_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
	  yosys -q -l $(ECO_SYNTH_BUILD)/hlu/logs/1_synth.log -c flow/synth.tcl
	@$(PYTHON) flow/report_cells.py $(ECO_SYNTH) --liberty $(ECO_SYNTH_BUILD)/platform/lib/asap7sc7p5t_*_SS_nldm_*.lib \
	  --macro $(ECO_SYNTH_BUILD)/platform/lib/fakeram7_256x256.lib | tee $(ECO_SYNTH_BUILD)/hlu/reports/1_synth_cells.txt

feco-cones: feco-synth feco-frozen
	@$(STAMP) $(ECO_STAMPS)/cones --in flow/feco/cones.py flow/netlist.py $(ECO_FROZEN_NETLIST) $(ECO_SYNTH) \
	  --out $(ECO_CONES) -- \
	  sh -c '$(PYTHON) flow/feco/cones.py --frozen $(ECO_FROZEN_NETLIST) --patched $(ECO_SYNTH) \
	    --liberty $(ECO_LIBERTY) --out $(ECO_CONES) >$(ECO_DIR)/cones.log'
	@grep -v ' \(changed\|new\|removed\|output\) ' $(ECO_DIR)/cones.log

feco-platform:
	@$(MAKE) --no-print-directory platform BUILD=$(ECO_LAYOUT)

feco-import: feco-cones feco-platform
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@$(STAMP) $(ECO_STAMPS)/import --in flow/feco/import.py $(ECO_CONES) $(ECO_START) --key prefix=$(ECO_PREFIX) \
	  --out $(ECO_PNR)/1_import.odb -- \
	  env ECO_START=$(ECO_START) ECO_CONES=$(ECO_CONES) ECO_OUT=$(ECO_PNR)/1_import.odb ECO_REPORTS=$(ECO_REPORTS) \
	  $(ECO_OPENROAD) -python -log $(ECO_LOGS)/1_import.log flow/feco/import.py

feco-place: feco-import
	@$(STAMP) $(ECO_STAMPS)/place --in flow/feco/place.tcl flow/config.tcl $(ECO_PNR)/1_import.odb \
	  --out $(ECO_PNR)/2_place.odb -- \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/2_place.log flow/feco/place.tcl

feco-clock-scan: feco-place
	@$(STAMP) $(ECO_STAMPS)/clock-scan --in flow/feco/clock_scan.tcl flow/config.tcl $(ECO_PNR)/2_place.odb \
	  --out $(ECO_PNR)/3_clock_scan.odb $(ECO_REPORTS)/scan_chains.txt -- \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/3_clock_scan.log flow/feco/clock_scan.tcl

feco-repair: feco-clock-scan
	@$(STAMP) $(ECO_STAMPS)/repair --in flow/feco/repair.tcl flow/config.tcl $(ROUTE_SDC) $(ECO_PNR)/3_clock_scan.odb \
	  $(ECO_START_SPEF) --out $(ECO_PNR)/5_eco_placed.odb -- \
	  env ECO_START_SPEF=$(ECO_START_SPEF) $(ECO_OPENROAD) -log $(ECO_LOGS)/4_repair.log flow/feco/repair.tcl

# The router's result depends on its thread count, which is therefore part of the stamp.
feco-route: feco-repair
	@$(STAMP) $(ECO_STAMPS)/route --in flow/feco/route.sh flow/eco_route.tcl flow/drc_nets.tcl flow/config.tcl \
	  $(ECO_PNR)/5_eco_placed.odb --key threads=$(THREADS) \
	  --out $(ECO_PNR)/5_eco.odb -- \
	  env BUILD=$(ECO_LAYOUT) flow/feco/route.sh openroad -threads $(THREADS) -no_init -no_splash -exit

feco-final: feco-route
	@$(STAMP) $(ECO_STAMPS)/final --in flow/feco/final.tcl flow/measure.tcl flow/config.tcl $(ROUTE_SDC) \
	  $(ECO_PNR)/5_eco.odb --key prefix=$(ECO_PREFIX) \
	  --out $(ECO_PNR)/final.odb $(ECO_PNR)/final.def $(ECO_PNR)/final.spef -- \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/6_final.log flow/feco/final.tcl

feco-gds: feco-final
	@$(STAMP) $(ECO_STAMPS)/gds --in flow/gds.py $(ECO_PNR)/final.def $(ECO_LAYOUT)/platform/KLayout/asap7_7m.lyt \
	  $(KIT_CELL_GDS) --out $(ECO_PNR)/final.gds -- \
	  $(GDS_PYTHON) flow/gds.py --def $(ECO_PNR)/final.def --lyt $(ECO_LAYOUT)/platform/KLayout/asap7_7m.lyt \
	  --top hlu --gds $(KIT_CELL_GDS) --out $(ECO_PNR)/final.gds
	$(CHECK_GDS_LAYERS) $(ECO_PNR)/final.gds

# the ECO layout, from the frozen database to GDS
feco: feco-gds

# the ECO layout drawn with the cells that the frozen layout has not
ECO_PICTURE = $(ECO_DIR)/picture
feco-picture: feco-frozen
	@mkdir -p $(ECO_PICTURE)
	DB=$(ECO_START) DEF=$(ECO_PICTURE)/start.def $(OPENROAD) flow/picture.tcl
	DB=$(ECO_PNR)/final.odb DEF=$(ECO_PICTURE)/final.def $(OPENROAD) flow/picture.tcl
	$(PYTHON) flow/feco/marked.py $(ECO_PICTURE)/start.def $(ECO_PICTURE)/final.def $(ECO_PICTURE)/marked.txt
	$(PICTURE_PYTHON) flow/picture.py $(ECO_PICTURE)/final.def $(ECO_LAYOUT)/platform $(ECO_PICTURE)/final.png \
	  $(ECO_PICTURE)/marked.txt

# the copy must refuse a patch that does not apply to the frozen files
feco-src-fails:
	@mkdir -p $(BUILD)/tests
	@if $(PYTHON) flow/feco/src.py --out $(BUILD)/tests/feco_stale --patches tests/cases/feco_stale.patch \
	  --files $(ECO_COPIED) >$(BUILD)/tests/feco_stale.log 2>&1; then \
	  cat $(BUILD)/tests/feco_stale.log; echo "feco_src applied a stale patch"; exit 1; fi
	@grep '^feco_src: FAIL tests/cases/feco_stale.patch does not apply' $(BUILD)/tests/feco_stale.log
	@echo "feco_src refused the stale patch, as it must"
