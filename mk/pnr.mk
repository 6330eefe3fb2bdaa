PNR_DIR = $(BUILD)/hlu
PNR_LOGS = $(PNR_DIR)/logs
OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit
PNR_PLATFORM = $(BUILD)/platform/lef/asap7_tech_7m.lef $(BUILD)/platform/make_tracks.tcl \
  $(BUILD)/platform/setRC.tcl $(BUILD)/stamps/platform
PNR_SDC = $(sort $(wildcard constraints/*.sdc))

.PHONY: floorplan pdn place place-global check-floorplan check-floorplan-fails check-floorplan-spares-fails \
  check-floorplan-eco-fails spares picture ir-estimate ci-place

floorplan: synth
	@mkdir -p $(PNR_LOGS)
	@$(STAMP) $(BUILD)/stamps/floorplan \
	  --in flow/floorplan.tcl flow/scan_replace.tcl flow/config.tcl $(PNR_DIR)/1_synth.v $(PNR_PLATFORM) \
	  --out $(PNR_DIR)/2_floorplan.odb -- \
	  $(OPENROAD) -log $(PNR_LOGS)/2_floorplan.log flow/floorplan.tcl

pdn: floorplan
	@$(STAMP) $(BUILD)/stamps/pdn --in flow/pdn.tcl flow/config.tcl $(PNR_DIR)/2_floorplan.odb \
	  --out $(PNR_DIR)/2_pdn.odb -- \
	  $(OPENROAD) -log $(PNR_LOGS)/2_pdn.log flow/pdn.tcl

place: pdn
	@$(STAMP) $(BUILD)/stamps/place \
	  --in flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/measure.tcl flow/config.tcl $(PNR_SDC) $(PNR_DIR)/2_pdn.odb $(BUILD)/stamps/platform \
	  --out $(PNR_DIR)/3_place.odb -- \
	  $(OPENROAD) -log $(PNR_LOGS)/3_place.log flow/place.tcl

# global placement only, with the constraint checks that run ahead of it
place-global: pdn
	@$(STAMP) $(BUILD)/stamps/place-global \
	  --in flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/config.tcl $(PNR_SDC) $(PNR_DIR)/2_pdn.odb $(BUILD)/stamps/platform \
	  --out $(PNR_DIR)/3_1_global.odb -- \
	  env PLACE_GLOBAL_ONLY=1 $(OPENROAD) -log $(PNR_LOGS)/3_1_global.log flow/place.tcl

PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_DB ?= $(PNR_DIR)/3_place.odb

check-floorplan:
	DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl

# The check must fail on a copy of the grid with a turned macro, clk on the west edge,
# an M7 strap in the band and a netlist grown by 1% of the core, and name each fault.
# The copy stands in for the floorplan checkpoint too, since utilization is read there.
check-floorplan-fails: pdn
	GOOD_DB=$(PNR_DIR)/2_pdn.odb BAD_DB=$(PNR_DIR)/floorplan_bad.odb \
	  $(OPENROAD) tests/cases/floorplan_bad.tcl
	GOOD_DB=$(PNR_DIR)/floorplan_bad.odb BAD_DB=$(PNR_DIR)/floorplan_bad.odb \
	  $(OPENROAD) tests/cases/floorplan_grown.tcl
	@if DB=$(PNR_DIR)/floorplan_bad.odb FLOORPLAN_DB=$(PNR_DIR)/floorplan_bad.odb \
	  $(OPENROAD) flow/check_floorplan.tcl >$(PNR_LOGS)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep '^FAIL' $(PNR_LOGS)/floorplan_bad.log
	@grep -q '^FAIL: floorplan utilization ' $(PNR_LOGS)/floorplan_bad.log
	@grep -q 'read-data pins face south' $(PNR_LOGS)/floorplan_bad.log
	@grep -q '^FAIL: clk is on the west edge' $(PNR_LOGS)/floorplan_bad.log
	@grep -q 'VDD M7 shapes inside the band' $(PNR_LOGS)/floorplan_bad.log
	@echo "check_floorplan rejected the bad floorplan, as it must"

# The check must fail on the placed database with the front end's spare group taken out
# and its flops cut out of their chains.
check-floorplan-spares-fails: place
	GOOD_DB=$(PNR_DIR)/3_place.odb BAD_DB=$(PNR_DIR)/spares_bad.odb \
	  $(OPENROAD) -log $(PNR_LOGS)/spares_bad_build.log tests/cases/spares_missing_group.tcl >/dev/null
	@if DB=$(PNR_DIR)/spares_bad.odb $(OPENROAD) flow/check_floorplan.tcl >$(PNR_LOGS)/spares_bad.log 2>&1; then \
	  echo "check_floorplan passed a layout without a spare group"; exit 1; fi
	@grep '^FAIL' $(PNR_LOGS)/spares_bad.log
	@grep -q '^FAIL: register .* from the nearest spare group' $(PNR_LOGS)/spares_bad.log
	@grep -q '^FAIL: no spare flop on reg_clk' $(PNR_LOGS)/spares_bad.log
	@echo "check_floorplan rejected the layout without a spare group, as it must"

# On the metal-only ECO layout, the check must pass and must fail on a copy in which one
# free spare has an input moved off its tie onto a logic net.
SPARE_ECO_DB ?= $(BUILD)/feco/2/layout/hlu/final.odb
SPARE_ECO_MAP ?= $(BUILD)/feco/2/map/spares_used.tsv

check-floorplan-eco-fails:
	@mkdir -p $(BUILD)/tests
	@for file in $(SPARE_ECO_DB) $(SPARE_ECO_MAP); do \
	  test -s $$file || { echo "check_floorplan: FAIL the ECO layout input $$file is missing"; exit 1; }; \
	done
	@if ! DB=$(SPARE_ECO_DB) SPARE_MAP=$(SPARE_ECO_MAP) $(OPENROAD) flow/check_floorplan.tcl \
	  >$(BUILD)/tests/spare_eco_good.log 2>&1; then \
	  grep '^FAIL' $(BUILD)/tests/spare_eco_good.log; echo "check_floorplan failed the ECO layout itself"; exit 1; fi
	@grep '^check_floorplan: spares used' $(BUILD)/tests/spare_eco_good.log
	GOOD_DB=$(SPARE_ECO_DB) SPARE_MAP=$(SPARE_ECO_MAP) BAD_DB=$(BUILD)/tests/spare_free_untied.odb \
	  $(OPENROAD) -log $(BUILD)/tests/spare_free_untied_build.log tests/cases/spare_free_untied.tcl >/dev/null
	@if DB=$(BUILD)/tests/spare_free_untied.odb SPARE_MAP=$(SPARE_ECO_MAP) $(OPENROAD) flow/check_floorplan.tcl \
	  >$(BUILD)/tests/spare_free_untied.log 2>&1; then \
	  echo "check_floorplan passed a free spare with an input off its tie"; exit 1; fi
	@grep '^FAIL' $(BUILD)/tests/spare_free_untied.log
	@moved=$$(sed -n 's/^spare_free_untied: \(spare_[^ ]*\) input \([^ ]*\) moved .*/\1 input \2/p' \
	  $(BUILD)/tests/spare_free_untied_build.log); \
	  test -n "$$moved" && grep -q "^FAIL: spare $$moved is not tied in its group" $(BUILD)/tests/spare_free_untied.log
	@echo "check_floorplan rejected the ECO layout with a free spare off its tie, as it must"

SPARE_DB ?= $(PNR_DIR)/3_place.odb
SPARE_MAP ?=

# An ECO layout (SPARE_MAP given) is not built here, and its listing goes beside it.
SPARE_OUT = $(if $(SPARE_MAP),$(dir $(SPARE_DB))reports/spares.txt,$(PNR_DIR)/reports/spares.txt)

spares: $(if $(SPARE_MAP),,place)
	$(if $(SPARE_MAP),SPARE_MAP=$(SPARE_MAP) )DB=$(SPARE_DB) OUT=$(SPARE_OUT) $(OPENROAD) flow/spare_table.tcl
	@cat $(SPARE_OUT)

picture: place
	DB=$(PNR_DIR)/3_place.odb DEF=$(PNR_DIR)/3_place.def $(OPENROAD) flow/picture.tcl
	$(PICTURE_PYTHON) flow/picture.py $(PNR_DIR)/3_place.def $(BUILD)/platform $(PNR_DIR)/3_place.png

ir-estimate: place
	$(OPENROAD) -log $(PNR_LOGS)/3_ir.log flow/ir_estimate.tcl

ci-place: place-global
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(PNR_DIR)/3_1_global.odb

# sign-off feed points, taken again from the grid whenever the outline moves
power-sources: pdn
	DB=$(PNR_DIR)/2_pdn.odb OUT=signoff/hlu_power_sources.toml $(OPENROAD) flow/power_sources.tcl
