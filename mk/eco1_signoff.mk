# sign-off steps of the ECO layout, run by make signoff beside those of 1.0
ECO1_SIGNOFF_EARLY = eco1-bench
ECO1_SIGNOFF_STEPS = eco1-flow eco1-handoff eco1-signoff eco1-scan-shift eco1-fourstate eco1-gds-layers \
  eco1-measure eco1-clock-report eco1-abstract eco1-floorplan eco1-exceptions
ECO1_FINAL_DB = $(ECO1_PNR)/final.odb
ECO1_HANDOFF = $(ECO1)/handoff
ECO1_HANDOFF_VARS = HANDOFF_DIR=$(ECO1_HANDOFF) HANDOFF_DB=$(ECO1_FINAL_DB) HANDOFF_SPEF=$(ECO1_PNR)/final.spef \
  HANDOFF_GDS=$(ECO1_PNR)/final.gds

.PHONY: $(addprefix signoff-,$(ECO1_SIGNOFF_EARLY) $(ECO1_SIGNOFF_STEPS)) eco1-handoff

signoff-eco1-bench:
	$(MAKE) --no-print-directory eco1-bench

signoff-eco1-flow:
	$(MAKE) --no-print-directory eco1

eco1-handoff:
	$(MAKE) --no-print-directory handoff-views $(ECO1_HANDOFF_VARS)
	$(MAKE) --no-print-directory handoff-checks $(ECO1_HANDOFF_VARS)
	$(MAKE) --no-print-directory handoff-manifest $(ECO1_HANDOFF_VARS)

signoff-eco1-handoff:
	$(MAKE) --no-print-directory eco1-handoff

signoff-eco1-signoff:
	signoff run signoff/hlu_eco1.toml --out $(SIGNOFF_DIR)/hlu_eco1 $(SIGNOFF_FLAGS)

signoff-eco1-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO1_FINAL_DB) SCAN_REPORT=$(ECO1_REPORTS)/scan_chains.txt \
	  SCAN_DIR=$(ECO1)/scan-shift

signoff-eco1-fourstate:
	@sh tests/fourstate/run.sh $(ECO1)/fourstate $$($(call READ_ECO1_DESIGN,design["files"]))

signoff-eco1-gds-layers:
	$(CHECK_GDS_LAYERS) $(ECO1_PNR)/final.gds

signoff-eco1-measure:
	$(MAKE) --no-print-directory check-slvt SLVT_DB=$(ECO1_FINAL_DB) SLVT_LOG=$(SIGNOFF_DIR)/eco1_measure.log

signoff-eco1-clock-report:
	SPEF=$(ECO1_PNR)/final.spef $(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO1_FINAL_DB) CLOCK_LOGS=$(ECO1_LOGS)

signoff-eco1-abstract:
	$(MAKE) --no-print-directory check-abstract HANDOFF_DIR=$(ECO1_HANDOFF)

signoff-eco1-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(ECO1_FINAL_DB)

signoff-eco1-exceptions:
	@for mode in func shift; do \
	  MODE=$$mode DB=$(ECO1_FINAL_DB) OUT=$(SIGNOFF_DIR)/eco1_exceptions_$$mode.tsv \
	    $(OPENROAD) -log $(SIGNOFF_DIR)/logs/eco1_exceptions_$$mode.log flow/exception_report.tcl || exit 1; \
	  tail -n 1 $(SIGNOFF_DIR)/eco1_exceptions_$$mode.tsv; \
	done

# the small views of release 1.1, compared by the [[rebuilt]] entries of signoff/hlu_eco1.toml
.PHONY: eco1-views
eco1-views:
	@mkdir -p views/1.1
	@for view in $(VIEWS_COMMITTED); do \
	  test -f $(ECO1_HANDOFF)/$$view || { echo "eco1-views: no $(ECO1_HANDOFF)/$$view" >&2; exit 1; }; \
	done
	cp $(addprefix $(ECO1_HANDOFF)/,$(VIEWS_COMMITTED)) views/1.1/

# the run record's picture of the ECO layout, with the cells that the 1.0 layout has not marked
ECO1_PICTURE = $(ECO1)/picture
.PHONY: eco1-picture
eco1-picture:
	@mkdir -p $(ECO1_PICTURE)
	DB=$(FINAL_DB) DEF=$(ECO1_PICTURE)/start.def $(OPENROAD) flow/picture.tcl
	DB=$(ECO1_FINAL_DB) DEF=$(ECO1_PICTURE)/final.def $(OPENROAD) flow/picture.tcl
	$(PYTHON) flow/eco1_marked.py $(ECO1_PICTURE)/start.def $(ECO1_PICTURE)/final.def $(ECO1_PICTURE)/marked.txt
	$(PICTURE_PYTHON) flow/picture.py $(ECO1_PICTURE)/final.def $(BUILD)/platform $(ECO1_PICTURE)/final.png \
	  $(ECO1_PICTURE)/marked.txt

# the worst setup (SS) and hold (FF) paths into the ECO's changed and new registers, for the run record
.PHONY: eco1-paths
eco1-paths:
	@mkdir -p $(ECO1_PICTURE)
	$(PYTHON) -c "import json,sys; d=json.load(open('$(ECO1)/cones.json')); print('\n'.join(d['changed']+d['added']))" \
	  >$(ECO1_PICTURE)/registers.txt
	for corner in slow fast; do \
	  CORNER=$$corner DB=$(ECO1_FINAL_DB) SPEF=$(ECO1_PNR)/final.spef REGISTERS=$(ECO1_PICTURE)/registers.txt \
	    $(OPENROAD) -log $(ECO1_PICTURE)/paths_$$corner.log flow/eco1_paths.tcl >/dev/null || exit 1; \
	done
	@grep -h "slack\|eco1_paths" $(ECO1_PICTURE)/paths_slow.log $(ECO1_PICTURE)/paths_fast.log
