HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_DB ?= $(PNR_DIR)/final.odb
HANDOFF_SPEF ?= $(PNR_DIR)/final.spef
HANDOFF_GDS ?= $(PNR_DIR)/final.gds
HANDOFF_CORNERS = SS TT FF
HANDOFF_STAMPS = $(HANDOFF_DIR)/stamps
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_ARRIVALS = $(HANDOFF_DIR)/arrivals
HANDOFF_MODES = func shift
HANDOFF_SDC = hlu_func.sdc hlu_shift.sdc hlu_func_model.sdc
HANDOFF_VIEWS = hlu.gds hlu.lef hlu.v hlu.spef $(HANDOFF_SDC) \
  $(foreach corner,$(HANDOFF_CORNERS),hlu_$(corner).lib)
POWER_SOURCES = signoff/hlu_power_sources.toml
CHECK_ABSTRACT = $(PYTHON) flow/check_abstract.py
CHECK_MODEL = $(PYTHON) flow/check_timing_model.py
MANIFEST = $(PYTHON) flow/manifest.py
CHECK_HANDOFF_SDC = $(PYTHON) flow/check_handoff_sdc.py
HANDOFF_SDC_LIBERTY = $(wildcard $(BUILD)/platform/lib/asap7sc7p5t_*_SS_nldm_*.lib) $(BUILD)/platform/lib/fakeram7_256x256.lib
RUN ?=
# the small views that are committed under views/ and compared by sign-off's rebuilt check
VIEWS_COMMITTED = hlu.lef hlu_SS.lib hlu_TT.lib hlu_FF.lib hlu_func.sdc hlu_shift.sdc hlu_func_model.sdc

.PHONY: views handoff handoff-views handoff-checks handoff-manifest check-abstract check-abstract-fails \
  check-abstract-supply-fails check-handoff-gds check-handoff-gds-layers check-timing-model check-timing-model-compare \
  check-timing-model-fails check-manifest check-manifest-fails check-handoff-sdc check-handoff-sdc-fails

# The manifest is written last, once every view is built and checked.
handoff: gds
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-checks
	@$(MAKE) --no-print-directory handoff-manifest

# The views of whatever database HANDOFF_DB names, without the stages ahead of it.
# With HANDOFF_SPEF empty the timing models and the SDCs' reference pins rest on
# placement estimates.
handoff-views:
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_ARRIVALS)
	@for mode in $(HANDOFF_MODES); do \
	  $(STAMP) $(HANDOFF_STAMPS)/arrival_$$mode \
	    --in flow/handoff_arrival.tcl flow/config.tcl $(PNR_SDC) $(HANDOFF_DB) $(HANDOFF_SPEF) \
	    --out $(HANDOFF_ARRIVALS)/$$mode.tsv -- \
	    env MODE=$$mode DB=$(HANDOFF_DB) SPEF=$(HANDOFF_SPEF) OUT=$(HANDOFF_ARRIVALS)/$$mode.tsv \
	    $(OPENROAD) -log $(HANDOFF_DIR)/logs/arrival_$$mode.log flow/handoff_arrival.tcl || exit 1; \
	done
	@$(STAMP) $(HANDOFF_STAMPS)/views --in flow/handoff.tcl flow/power_points.py $(POWER_SOURCES) $(PNR_SDC) $(HANDOFF_DB) \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ARRIVALS)/$(mode).tsv) \
	  --out $(HANDOFF_DIR)/hlu.lef $(HANDOFF_DIR)/hlu.v $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC)) -- \
	  env DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) ARRIVALS=$(HANDOFF_ARRIVALS) POWER_SOURCES=$(POWER_SOURCES) \
	  PYTHON=$(PYTHON) $(OPENROAD) -log $(HANDOFF_DIR)/logs/handoff.log flow/handoff.tcl
	@for corner in $(HANDOFF_CORNERS); do \
	  $(STAMP) $(HANDOFF_STAMPS)/model_$$corner \
	    --in flow/timing_model.tcl flow/model_outputs.py flow/check_timing_model.py flow/config.tcl \
	    $(HANDOFF_DIR)/hlu_func_model.sdc $(HANDOFF_DB) $(HANDOFF_SPEF) \
	    --out $(HANDOFF_DIR)/hlu_$$corner.lib -- \
	    env CORNER=$$corner DB=$(HANDOFF_DB) SDC=$(HANDOFF_DIR)/hlu_func_model.sdc SPEF=$(HANDOFF_SPEF) \
	    LIBERTY=$(HANDOFF_DIR)/hlu_$$corner.lib PYTHON=$(PYTHON) \
	    $(OPENROAD) -log $(HANDOFF_DIR)/logs/model_$$corner.log flow/timing_model.tcl || exit 1; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/hlu.gds
	$(if $(HANDOFF_SPEF),cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/hlu.spef,rm -f $(HANDOFF_DIR)/hlu.spef)

# Every check runs even when an earlier one fails.
handoff-checks:
	@failed=0; \
	for check in check-abstract check-handoff-gds check-timing-model check-handoff-sdc; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	exit $$failed

# RUN names the run in the manifest; a run that is given no name is written as unnamed,
# so that make handoff and make signoff need no RUN to end with a manifest.
handoff-manifest:
	$(MANIFEST) $(HANDOFF_DIR) --run "$(or $(strip $(RUN)),unnamed)" --views $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory check-manifest

# abstract: the M7 band and the supply pins at the feed points
check-abstract: check-abstract-fails check-abstract-supply-fails
	$(CHECK_ABSTRACT) $(HANDOFF_DIR)/hlu.lef --sources $(POWER_SOURCES)

# the check must reject an abstract with an M7 supply strap and an M7 obstruction in the band
check-abstract-fails:
	@mkdir -p $(BUILD)/tests
	@if $(CHECK_ABSTRACT) tests/cases/handoff_band_shapes.lef >$(BUILD)/tests/handoff_band_shapes.log 2>&1; then \
	  cat $(BUILD)/tests/handoff_band_shapes.log; echo "check_abstract passed an abstract with M7 shapes in the band"; exit 1; fi
	@grep '^check_abstract: FAIL' $(BUILD)/tests/handoff_band_shapes.log
	@grep -q 'FAIL PIN VDD M7 200.112 ' $(BUILD)/tests/handoff_band_shapes.log
	@grep -q 'FAIL OBS M7 270.000 ' $(BUILD)/tests/handoff_band_shapes.log
	@echo "check_abstract rejected the bad abstract, as it must"

# the check must reject supply pins that miss a feed point, have none, or hold another net's
check-abstract-supply-fails:
	@mkdir -p $(BUILD)/tests
	@if $(CHECK_ABSTRACT) tests/cases/handoff_supply_pins.lef --sources tests/cases/handoff_supply_sources.toml \
	  >$(BUILD)/tests/handoff_supply_pins.log 2>&1; then \
	  cat $(BUILD)/tests/handoff_supply_pins.log; echo "check_abstract passed supply pins off the feed points"; exit 1; fi
	@grep '^check_abstract: FAIL' $(BUILD)/tests/handoff_supply_pins.log
	@grep -q 'FAIL VSS feed point M7 20.272 272.060 lies in 0 VSS pin shapes' $(BUILD)/tests/handoff_supply_pins.log
	@grep -q 'FAIL VSS feed point M6 0.100 100.272 lies in a shape of PIN VDD' $(BUILD)/tests/handoff_supply_pins.log
	@grep -q 'FAIL PIN VDD M6 0.000 100.000 0.200 100.544 holds 0 feed points' $(BUILD)/tests/handoff_supply_pins.log
	@echo "check_abstract rejected the supply pins off the feed points, as it must"

# layers of the GDS as handed off
check-handoff-gds: check-gds-layers-fails check-handoff-gds-layers

check-handoff-gds-layers:
	$(CHECK_GDS_LAYERS) $(HANDOFF_DIR)/hlu.gds

# every SDC view in a plain sta session, as pipe integration reads it
check-handoff-sdc: check-handoff-sdc-fails
	$(CHECK_HANDOFF_SDC) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC)) --netlist $(HANDOFF_DIR)/hlu.v \
	  $(if $(HANDOFF_SPEF),--spef $(HANDOFF_DIR)/hlu.spef) --logs $(HANDOFF_CHECKS)/sdc --liberty $(HANDOFF_SDC_LIBERTY)

# the check must reject the functional SDC of release 1.0, which sources the sign-off scripts
check-handoff-sdc-fails:
	@mkdir -p $(BUILD)/tests
	@if $(CHECK_HANDOFF_SDC) tests/cases/handoff_func_release_1_0.sdc --netlist $(HANDOFF_DIR)/hlu.v \
	  --logs $(BUILD)/tests/handoff_sdc --liberty $(HANDOFF_SDC_LIBERTY) >$(BUILD)/tests/handoff_func_release_1_0.log 2>&1; then \
	  cat $(BUILD)/tests/handoff_func_release_1_0.log; echo "check_handoff_sdc passed the release 1.0 SDC"; exit 1; fi
	@grep '^check_handoff_sdc: FAIL' $(BUILD)/tests/handoff_func_release_1_0.log | head -n 3
	@grep -q 'release_1_0.sdc line 43 names ' $(BUILD)/tests/handoff_func_release_1_0.log
	@grep -q 'release_1_0.sdc, 43 sources .*sdc.tcl, so the view does not stand alone' $(BUILD)/tests/handoff_func_release_1_0.log
	@grep -q 'release_1_0.sdc, 44 invalid command name "at_mean_arrival"' $(BUILD)/tests/handoff_func_release_1_0.log
	@echo "check_handoff_sdc rejected the release 1.0 SDC, as it must"

# timing models against the block's own timing, one corner a session
check-timing-model:
	@mkdir -p $(HANDOFF_CHECKS)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(STAMP) $(HANDOFF_STAMPS)/arcs_$$corner \
	    --in flow/model_arcs.tcl flow/config.tcl $(HANDOFF_DIR)/hlu_func_model.sdc $(HANDOFF_DB) $(HANDOFF_SPEF) \
	    --out $(HANDOFF_CHECKS)/arcs_$$corner.tsv -- \
	    env CORNER=$$corner DB=$(HANDOFF_DB) SDC=$(HANDOFF_DIR)/hlu_func_model.sdc SPEF=$(HANDOFF_SPEF) \
	    OUT=$(HANDOFF_CHECKS)/arcs_$$corner.tsv \
	    $(OPENROAD) -log $(HANDOFF_CHECKS)/arcs_$$corner.log flow/model_arcs.tcl || exit 1; \
	done
	@$(MAKE) --no-print-directory check-timing-model-compare
	@$(MAKE) --no-print-directory check-timing-model-fails

check-timing-model-compare:
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(CHECK_MODEL) --corner $$corner --liberty $(HANDOFF_DIR)/hlu_$$corner.lib --arcs $(HANDOFF_CHECKS)/arcs_$$corner.tsv \
	    --sdc $(HANDOFF_DIR)/hlu_func_model.sdc >$(HANDOFF_CHECKS)/model_$$corner.txt 2>&1 || failed=1; \
	  cat $(HANDOFF_CHECKS)/model_$$corner.txt; \
	done; \
	exit $$failed

# the check must reject the SS model with one hold arc moved by 2 ps
check-timing-model-fails:
	@mkdir -p $(BUILD)/tests
	$(PYTHON) tests/cases/timing_model_altered_arc.py $(HANDOFF_DIR)/hlu_SS.lib $(BUILD)/tests/hlu_SS_altered.lib
	@if $(CHECK_MODEL) --corner SS --liberty $(BUILD)/tests/hlu_SS_altered.lib --arcs $(HANDOFF_CHECKS)/arcs_SS.tsv \
	  --sdc $(HANDOFF_DIR)/hlu_func_model.sdc >$(BUILD)/tests/timing_model_altered.log 2>&1; then \
	  cat $(BUILD)/tests/timing_model_altered.log; echo "check_timing_model passed a model with an altered arc"; exit 1; fi
	@grep 'check_timing_model: SS FAIL' $(BUILD)/tests/timing_model_altered.log
	@grep -Eq 'FAIL lk0_key\[0\] rise hold_rising clk: model [0-9.]+ ps, block [0-9.]+ ps, \+2\.000 ps' $(BUILD)/tests/timing_model_altered.log
	@echo "check_timing_model rejected the altered model, as it must"

# every file of the hand-off folder against its manifest
check-manifest: check-manifest-fails
	$(MANIFEST) $(HANDOFF_DIR) --check

# the check must reject a folder in which one file changed after the manifest was written
check-manifest-fails:
	@rm -rf $(BUILD)/tests/manifest
	@mkdir -p $(BUILD)/tests/manifest
	@printf 'module hlu;\nendmodule\n' >$(BUILD)/tests/manifest/hlu.v
	@$(MANIFEST) $(BUILD)/tests/manifest --run test --views hlu.v >/dev/null
	@printf '// changed\n' >>$(BUILD)/tests/manifest/hlu.v
	@if $(MANIFEST) $(BUILD)/tests/manifest --check >$(BUILD)/tests/manifest.log 2>&1; then \
	  cat $(BUILD)/tests/manifest.log; echo "the manifest check passed a changed file"; exit 1; fi
	@grep -q 'manifest: FAIL hlu.v differs from the manifest' $(BUILD)/tests/manifest.log
	@echo "the manifest check rejected the changed file, as it must"

# Copies the small views of a finished hand-off into views/, with the manifest that
# names the run and commit that built them and gives every view's SHA-256, the large
# ones too. Sign-off's rebuilt check then compares each committed view with the one
# that the next build writes.
VIEWS_OUT ?= views
views:
	@for view in $(VIEWS_COMMITTED) MANIFEST; do \
	  test -f $(HANDOFF_DIR)/$$view || { echo "views: no $(HANDOFF_DIR)/$$view" >&2; exit 1; }; \
	done
	@mkdir -p $(VIEWS_OUT)
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEWS_COMMITTED) MANIFEST) $(VIEWS_OUT)/

# The committed views of an earlier release, taken from its release commit, for
# make compare-models OLD_VIEWS=$(BUILD)/views-REF (release 1.0 by default).
RELEASE_REF ?= 8b74f39
.PHONY: release-views
release-views:
	rm -rf $(BUILD)/views-$(RELEASE_REF)
	mkdir -p $(BUILD)/views-$(RELEASE_REF)
	git archive $(RELEASE_REF) views | tar -x -C $(BUILD)/views-$(RELEASE_REF) --strip-components=1
	@test -f $(BUILD)/views-$(RELEASE_REF)/hlu_SS.lib

# Arcs of the built timing models against a release's, corner by corner, with the arcs
# that moved by more than 2 ps listed (OLD_VIEWS is the release's folder of views).
OLD_VIEWS ?= views
.PHONY: compare-models compare-models-fails
compare-models:
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "compare_models: $$corner"; \
	  $(PYTHON) flow/compare_models.py --old $(OLD_VIEWS)/hlu_$$corner.lib --new $(HANDOFF_DIR)/hlu_$$corner.lib \
	    --sdc $(HANDOFF_DIR)/hlu_func_model.sdc || exit 1; \
	done

# Each port arc of the built layout split into the clock arrival at its register and the
# data part, one corner a session, for tracing the arcs that compare-models lists.
# PORT_ARCS_OLD names a folder of another layout's files (port_arcs_CORNER.tsv) to
# compare with.
PORT_ARCS_OLD ?=
PORT_ARCS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/port_arcs_$(corner).tsv)
.PHONY: port-arcs port-arcs-fails
port-arcs: port-arcs-fails $(PORT_ARCS)
	$(if $(PORT_ARCS_OLD),@for corner in $(HANDOFF_CORNERS); do \
	  echo "port_arcs: $$corner"; \
	  $(PYTHON) flow/port_arcs.py --old $(PORT_ARCS_OLD)/port_arcs_$$corner.tsv \
	    --new $(HANDOFF_DIR)/port_arcs_$$corner.tsv || exit 1; \
	done)

$(PORT_ARCS): $(HANDOFF_DIR)/port_arcs_%.tsv: flow/port_arcs.tcl flow/config.tcl $(HANDOFF_DB) $(HANDOFF_SPEF) \
  $(HANDOFF_DIR)/hlu_func_model.sdc
	CORNER=$* DB=$(HANDOFF_DB) SPEF=$(HANDOFF_SPEF) SDC=$(HANDOFF_DIR)/hlu_func_model.sdc OUT=$@.part \
	  $(OPENROAD) -log $(HANDOFF_DIR)/logs/port_arcs_$*.log flow/port_arcs.tcl
	@mv $@.part $@

# the comparison must fail on a file with a line cut short
port-arcs-fails:
	@mkdir -p $(BUILD)/tests
	@if $(PYTHON) flow/port_arcs.py --old tests/cases/port_arcs_good.tsv --new tests/cases/port_arcs_cut.tsv \
	  >$(BUILD)/tests/port_arcs_cut.log 2>&1; then \
	  cat $(BUILD)/tests/port_arcs_cut.log; echo "port_arcs passed a file with a line cut short"; exit 1; fi
	@grep -q "^port_arcs: FAIL tests/cases/port_arcs_cut.tsv:2: cannot parse" $(BUILD)/tests/port_arcs_cut.log
	@$(PYTHON) flow/port_arcs.py --old tests/cases/port_arcs_good.tsv --new tests/cases/port_arcs_good.tsv \
	  >$(BUILD)/tests/port_arcs_good.log
	@echo "port_arcs rejected the file with a line cut short, as it must"

# the comparison must fail on a model with one of upd_done's timing groups taken out
compare-models-fails:
	@mkdir -p $(BUILD)/tests
	$(PYTHON) tests/cases/timing_model_dropped_arc.py views/hlu_SS.lib $(BUILD)/tests/hlu_SS_dropped.lib
	@if $(PYTHON) flow/compare_models.py --old views/hlu_SS.lib --new $(BUILD)/tests/hlu_SS_dropped.lib \
	  --sdc views/hlu_func_model.sdc >$(BUILD)/tests/compare_models_dropped.log 2>&1; then \
	  cat $(BUILD)/tests/compare_models_dropped.log; echo "compare_models passed a model with an arc missing"; exit 1; fi
	@grep '^compare_models: FAIL arc upd_done' $(BUILD)/tests/compare_models_dropped.log
	@echo "compare_models rejected the model with an arc missing, as it must"
