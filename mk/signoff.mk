SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_STEPS = flow handoff signoff scan-shift fourstate gds-layers measure clock-report abstract floorplan exceptions counter-top
FINAL_DB = $(PNR_DIR)/final.odb
FINAL_SPEF = $(PNR_DIR)/final.spef
SLVT_LIMIT_PCT = 32

# Every step runs even when an earlier one fails. Each outcome goes to
# build/signoff/steps and each log to build/signoff/logs. With SIGNOFF_DRY_RUN=1
# every step only prints its commands.
.PHONY: signoff signoff-step
signoff:
	@mkdir -p $(SIGNOFF_DIR)/logs
	@rm -f $(SIGNOFF_DIR)/steps
	@for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory signoff-step STEP=$$step; \
	done
	@echo "signoff summary"
	@while read -r step outcome seconds; do \
	  printf '%-13s %-4s %7s s  %s\n' $$step $$outcome $$seconds "$$(grep -v '^make\[' $(SIGNOFF_DIR)/logs/$$step.log | tail -n 1)"; \
	done <$(SIGNOFF_DIR)/steps
	@! grep -q ' fail ' $(SIGNOFF_DIR)/steps

signoff-step:
	@echo "signoff: $(STEP) started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(if $(filter 1,$(SIGNOFF_DRY_RUN)),-n) signoff-$(STEP) \
	  >$(SIGNOFF_DIR)/logs/$(STEP).log 2>&1; then outcome=pass; else outcome=fail; fi; \
	echo "$(STEP) $$outcome $$(( $$(date +%s) - start ))" >>$(SIGNOFF_DIR)/steps; \
	echo "signoff: $(STEP) $$outcome"

# rebuild to GDS
.PHONY: $(addprefix signoff-,$(SIGNOFF_STEPS))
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
	DB=$(FINAL_DB) $(OPENROAD) -log $(SIGNOFF_DIR)/measure.log flow/measure.tcl
	@awk -v limit=$(SLVT_LIMIT_PCT) ' \
	  /^measure: SLVT / { found = 1; share = $$NF; sub(/%/, "", share); \
	    over = share + 0 > limit } \
	  END { if (!found) { print "signoff: FAIL no SLVT share in the measure log"; exit 1 } \
	    print "signoff: " (over ? "FAIL " : "") "SLVT " share "% of cells, limit " limit "%"; exit over }' \
	  $(SIGNOFF_DIR)/measure.log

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

signoff-counter-top:
	$(MAKE) --no-print-directory bench-counter-top
