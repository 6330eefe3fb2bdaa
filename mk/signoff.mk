SIGNOFF_DIR = $(BUILD)/signoff
# Steps of one phase run side by side; a phase starts when the one before has ended.
# make signoff builds and signs off both levels: release 2.0's layout (hlu) and metal-only
# ECO 2 on it (hlu_eco2, release 2.1), each with the project's own checks. The ECO's
# synthesis needs only the frozen RTL and netlist, its mapping and route the final
# database, its sign-off its hand-off views, and its static-drop step both sign-off runs.
SIGNOFF_PHASES = "flow eco-prepare" "handoff eco-flow" \
  "signoff eco-handoff scan-shift fourstate gds-layers measure clock-report abstract floorplan exceptions \
  eco-scan-shift eco-fourstate eco-gds-layers eco-clock-report eco-floorplan" \
  "eco-signoff counter-top" \
  "eco-ir check-fails eco-check-fails"
SIGNOFF_STEPS = flow eco-prepare handoff eco-flow signoff eco-handoff scan-shift fourstate gds-layers measure \
  clock-report abstract floorplan exceptions eco-scan-shift eco-fourstate eco-gds-layers eco-clock-report \
  eco-floorplan eco-signoff counter-top eco-ir check-fails eco-check-fails
# make signoff-eco2 runs ECO 2's steps alone, on the layout and sign-off results that an
# earlier make signoff left in the build.
SIGNOFF_ECO2_PHASES = "eco-prepare" "eco-flow" \
  "eco-handoff eco-scan-shift eco-fourstate eco-gds-layers eco-clock-report eco-floorplan" \
  "eco-signoff" "eco-ir eco-check-fails"
SIGNOFF_ECO2_STEPS = eco-prepare eco-flow eco-handoff eco-scan-shift eco-fourstate eco-gds-layers \
  eco-clock-report eco-floorplan eco-signoff eco-ir eco-check-fails
FINAL_DB = $(PNR_DIR)/final.odb
FINAL_SPEF = $(PNR_DIR)/final.spef
SLVT_LIMIT_PCT = 32

# Every step runs even when an earlier one fails. Each outcome goes to the phases'
# steps file in build/signoff and each log to build/signoff/logs. With
# SIGNOFF_DRY_RUN=1 every step only prints its commands.
# A step is open when it fails under a row of its own name in signoff/pending, or when
# its sign-off run ends SIGNOFF OPEN. The run passes only when every step passes, and
# ends OPEN, with exit 0, when every miss is listed.
# run_phases: phases, steps, steps file
define run_phases
	@mkdir -p $(SIGNOFF_DIR)/logs
	@rm -f $(SIGNOFF_DIR)/$(3)
	@for phase in $(1); do \
	  for step in $$phase; do \
	    $(MAKE) --no-print-directory signoff-step STEP=$$step STEPS_FILE=$(3) & \
	  done; \
	  wait; \
	done
	@$(PYTHON) flow/signoff_steps.py $(SIGNOFF_DIR)/$(3) --steps "$(2)" --all-steps "$(SIGNOFF_STEPS)" \
	  --logs $(SIGNOFF_DIR)/logs --pending signoff/pending
endef

STEPS_FILE ?= steps
.PHONY: signoff signoff-eco2 signoff-step
signoff:
	$(call run_phases,$(SIGNOFF_PHASES),$(SIGNOFF_STEPS),steps)

signoff-eco2:
	$(call run_phases,$(SIGNOFF_ECO2_PHASES),$(SIGNOFF_ECO2_STEPS),eco2_steps)

signoff-step:
	@echo "signoff: $(STEP) started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(if $(filter 1,$(SIGNOFF_DRY_RUN)),-n) signoff-$(STEP) \
	  >$(SIGNOFF_DIR)/logs/$(STEP).log 2>&1; then outcome=pass; else outcome=fail; fi; \
	echo "$(STEP) $$outcome $$(( $$(date +%s) - start ))" >>$(SIGNOFF_DIR)/$(STEPS_FILE); \
	echo "signoff: $(STEP) $$outcome"

# rebuild to GDS
.PHONY: $(addprefix signoff-,$(SIGNOFF_STEPS) $(SIGNOFF_ECO2_STEPS))
signoff-flow:
	$(MAKE) --no-print-directory gds

signoff-handoff:
	$(MAKE) --no-print-directory handoff

# OPEN exits 0, FAIL and ERROR do not. SIGNOFF_FLAGS=--record writes the run's
# figures to runs/signoff.csv in the same run.
SIGNOFF_FLAGS ?=
signoff-signoff:
	signoff run signoff/hlu.toml --out $(SIGNOFF_DIR)/hlu $(SIGNOFF_FLAGS)

# own checks on the final layout
signoff-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FINAL_DB)

signoff-fourstate:
	$(MAKE) --no-print-directory fourstate

signoff-gds-layers:
	$(MAKE) --no-print-directory check-gds-layers

signoff-measure:
	$(MAKE) --no-print-directory check-slvt SLVT_DB=$(FINAL_DB) SLVT_LOG=$(SIGNOFF_DIR)/measure.log

signoff-clock-report:
	SPEF=$(FINAL_SPEF) $(MAKE) --no-print-directory clock-report CLOCK_DB=$(FINAL_DB)

signoff-abstract:
	$(MAKE) --no-print-directory check-abstract

signoff-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FINAL_DB)

# each timing exception of each mode with the endpoints it covers, for the run record
signoff-exceptions:
	@for mode in func shift; do \
	  MODE=$$mode DB=$(FINAL_DB) OUT=$(SIGNOFF_DIR)/exceptions_$$mode.tsv \
	    $(OPENROAD) -log $(SIGNOFF_DIR)/logs/exceptions_$$mode.log flow/exception_report.tcl || exit 1; \
	  tail -n 1 $(SIGNOFF_DIR)/exceptions_$$mode.tsv; \
	done

# Worst setup and hold paths from scan_en at SS and FF on the final layout, with the
# flow's extraction, for the run record. SCAN_ENABLE_SDC may name another shift-mode
# constraint file, to compare constraints on the same layout.
SCAN_ENABLE_SDC ?= constraints/shift.sdc
SCAN_ENABLE_DIR ?= $(SIGNOFF_DIR)/scan_enable
.PHONY: scan-enable-paths
scan-enable-paths:
	@mkdir -p $(SCAN_ENABLE_DIR)
	@for corner in SS FF; do \
	  CORNER=$$corner SDC=$(SCAN_ENABLE_SDC) DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) OUT=$(SCAN_ENABLE_DIR)/$$corner.txt \
	    $(OPENROAD) -log $(SCAN_ENABLE_DIR)/$$corner.log flow/scan_enable_paths.tcl >/dev/null || exit 1; \
	  tail -n 1 $(SCAN_ENABLE_DIR)/$$corner.txt; \
	done

signoff-counter-top:
	$(MAKE) --no-print-directory bench-counter-top

signoff-check-fails:
	$(MAKE) --no-print-directory own-check-fails OWN_CHECK_FAILS="$(HLU_CHECK_FAILS)"

signoff-eco-check-fails:
	$(MAKE) --no-print-directory own-check-fails OWN_CHECK_FAILS="$(ECO2_CHECK_FAILS)"

# metal-only ECO 2 on the final layout (release 2.1)
ECO2 = eco/2
ECO2_DIR = $(BUILD)/feco/2
ECO2_DB = $(ECO2_DIR)/layout/hlu/final.odb
ECO2_SPEF = $(ECO2_DIR)/layout/hlu/final.spef
ECO2_MAP = $(ECO2_DIR)/map/spares_used.tsv

signoff-eco-prepare:
	$(MAKE) --no-print-directory feco-synth ECO=$(ECO2)

signoff-eco-flow:
	$(MAKE) --no-print-directory meco ECO=$(ECO2)
	$(MAKE) --no-print-directory meco-frozen-goal ECO=$(ECO2)
	$(MAKE) --no-print-directory meco-spares ECO=$(ECO2)

signoff-eco-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_DB=$(ECO2_DB) HANDOFF_DIR=$(ECO2_DIR)/handoff \
	  HANDOFF_GDS=$(ECO2_DIR)/layout/hlu/final.gds HANDOFF_SPEF=$(ECO2_SPEF)

signoff-eco-signoff:
	signoff run signoff/hlu_eco2.toml --out $(SIGNOFF_DIR)/hlu_eco2 $(SIGNOFF_FLAGS)

signoff-eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO2_DB) SCAN_DIR=$(ECO2_DIR)/scan-shift

signoff-eco-fourstate:
	$(MAKE) --no-print-directory feco-src ECO=$(ECO2)
	$(MAKE) --no-print-directory fourstate FOURSTATE_DIR=$(ECO2_DIR)/fourstate \
	  RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_DIR)/src/design.json"))["files"]))')"

signoff-eco-gds-layers:
	$(CHECK_GDS_LAYERS) $(ECO2_DIR)/layout/hlu/final.gds

signoff-eco-clock-report:
	SPEF=$(ECO2_SPEF) $(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO2_DB) CLOCK_LOGS=$(ECO2_DIR)/layout/hlu/logs

signoff-eco-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(ECO2_DB) SPARE_MAP=$(ECO2_MAP)

# static drop at tap 3's point and at the used spares, before and after the change
signoff-eco-ir:
	$(PYTHON) flow/meco/ir_points.py --before $(SIGNOFF_DIR)/hlu/ir --after $(SIGNOFF_DIR)/hlu_eco2/ir \
	  --spares $(ECO2_MAP) --out $(SIGNOFF_DIR)/eco_ir_points.txt

# SLVT share of the logic cells
# The share is taken from the counts, not from the rounded percentage, so that one
# cell over the limit fails.
SLVT_DB ?= $(FINAL_DB)
SLVT_LOG ?= $(SIGNOFF_DIR)/measure.log
.PHONY: check-slvt check-slvt-fails
check-slvt:
	@mkdir -p $(dir $(SLVT_LOG))
	@rm -f $(SLVT_LOG)
	DB=$(SLVT_DB) $(OPENROAD) -log $(SLVT_LOG) flow/measure.tcl
	@awk -v limit=$(SLVT_LIMIT_PCT) -v file=$(SLVT_LOG) ' \
	  /^measure: SLVT / { lines++; slvt = $$3; cells = $$5 } \
	  END { if (lines != 1 || slvt !~ /^[0-9]+$$/ || cells !~ /^[1-9][0-9]*$$/) { \
	      print "check_slvt: FAIL no single readable SLVT line in " file; exit 1 } \
	    share = 100.0 * slvt / cells; over = share > limit + 0; \
	    printf "check_slvt: %sSLVT %d of %d cells, %.3f%%, limit %s%%\n", over ? "FAIL " : "", slvt, cells, share, limit; \
	    exit over }' \
	  $(SLVT_LOG)

# the check must reject the floorplan database with one cell over the limit swapped to SLVT
check-slvt-fails: floorplan
	@mkdir -p $(BUILD)/tests
	GOOD_DB=$(PNR_DIR)/2_floorplan.odb BAD_DB=$(BUILD)/tests/slvt_over_limit.odb SHARE=$(SLVT_LIMIT_PCT) \
	  $(OPENROAD) -log $(BUILD)/tests/slvt_over_limit_build.log tests/cases/slvt_over_limit.tcl >/dev/null
	@if $(MAKE) --no-print-directory check-slvt SLVT_DB=$(BUILD)/tests/slvt_over_limit.odb \
	  SLVT_LOG=$(BUILD)/tests/slvt_over_limit.log >$(BUILD)/tests/check_slvt_over_limit.log 2>&1; then \
	  cat $(BUILD)/tests/check_slvt_over_limit.log; echo "check_slvt passed a database over the SLVT limit"; exit 1; fi
	@grep '^check_slvt: FAIL SLVT' $(BUILD)/tests/check_slvt_over_limit.log
	@echo "check_slvt rejected the database over the SLVT limit, as it must"

# The step summary must end OPEN on a listed miss, and fail on a miss without its row, on
# a row over a step that passed, on a row that names no step and on a step that never ended.
SIGNOFF_STEPS_CASES = tests/cases/signoff_steps
SIGNOFF_STEPS_CHECK = $(PYTHON) flow/signoff_steps.py --steps "route floorplan level" \
  --all-steps "route floorplan level" --logs $(SIGNOFF_STEPS_CASES)/logs
.PHONY: signoff-steps-fails
signoff-steps-fails:
	@mkdir -p $(BUILD)/tests
	@$(SIGNOFF_STEPS_CHECK) $(SIGNOFF_STEPS_CASES)/listed.steps --pending $(SIGNOFF_STEPS_CASES)/pending \
	  >$(BUILD)/tests/signoff_steps_listed.log 2>&1 || { cat $(BUILD)/tests/signoff_steps_listed.log; \
	  echo "signoff_steps failed a run whose every miss is listed"; exit 1; }
	@grep -q '^signoff: OPEN, 3 steps: 1 passed, 2 open' $(BUILD)/tests/signoff_steps_listed.log
	@for case in unlisted:route stale:floorplan listed:floor-plan missing:level; do \
	  steps=$${case%%:*}; pending=$(SIGNOFF_STEPS_CASES)/pending; \
	  test $$steps:$${case#*:} = listed:floor-plan && pending=$(SIGNOFF_STEPS_CASES)/pending_unknown; \
	  if $(SIGNOFF_STEPS_CHECK) $(SIGNOFF_STEPS_CASES)/$$steps.steps --pending $$pending \
	    >$(BUILD)/tests/signoff_steps_$${case#*:}.log 2>&1; then \
	    cat $(BUILD)/tests/signoff_steps_$${case#*:}.log; echo "signoff_steps passed the case $$case"; exit 1; fi; \
	  grep -q '^signoff: FAIL' $(BUILD)/tests/signoff_steps_$${case#*:}.log || exit 1; \
	  grep "$${case#*:}" $(BUILD)/tests/signoff_steps_$${case#*:}.log | grep -q 'fail\|names no step\|removed' || exit 1; \
	done
	@echo "signoff_steps failed the unlisted miss, the stale row, the unknown row and the missing step, as it must"

# failing cases of the project's own checks
# Every case runs even when an earlier one does not fail as it must. make signoff runs
# those of level hlu in step check-fails and those that need ECO 2's mapping and layout
# in step eco-check-fails.
HLU_CHECK_FAILS = platform-check-fails port-arcs-fails fourstate-fails check-floorplan-fails \
  check-floorplan-spares-fails check-slvt-fails scan-shift-fails clock-report-fails check-gds-layers-fails \
  check-abstract-fails check-abstract-supply-fails check-timing-model-fails check-manifest-fails \
  check-handoff-sdc-fails compare-models-fails feco-src-fails signoff-steps-fails check-spacing-fails
ECO2_CHECK_FAILS = check-floorplan-eco-fails meco-trim-fails
OWN_CHECK_FAILS = $(HLU_CHECK_FAILS) $(ECO2_CHECK_FAILS)
.PHONY: own-check-fails
own-check-fails:
	@missed=; \
	for case in $(OWN_CHECK_FAILS); do \
	  echo "own-check-fails: $$case"; \
	  $(MAKE) --no-print-directory $$case || missed="$$missed $$case"; \
	done; \
	if [ -n "$$missed" ]; then echo "own-check-fails: FAIL$$missed"; exit 1; fi; \
	echo "own-check-fails: all $(words $(OWN_CHECK_FAILS)) checks rejected their bad inputs"
