# M2 and M3 spacing at every edge, over the whole die (flow/spacing.drc). Sign-off's drc
# check runs the same deck through [decks] own; this target runs it alone, on the final
# layout by default, with flow/drc_markers.py reading its report.
SPACING_DECK = flow/spacing.drc
SPACING_RULES = 2
SPACING_GDS ?= $(PNR_DIR)/final.gds
SPACING_DIR ?= $(BUILD)/spacing/hlu
SPACING_MARKERS = $(PYTHON) flow/drc_markers.py --top hlu --rules $(SPACING_RULES) --name spacing

.PHONY: check-spacing check-spacing-fails
check-spacing:
	@test -s $(SPACING_GDS) || { echo "spacing: FAIL no layout $(SPACING_GDS)"; exit 1; }
	@mkdir -p $(SPACING_DIR)
	@rm -f $(SPACING_DIR)/spacing.lyrdb
	@klayout -b -r $(SPACING_DECK) -rd input=$(abspath $(SPACING_GDS)) -rd top_cell=hlu \
	  -rd report=$(abspath $(SPACING_DIR))/spacing.lyrdb -rd thr=$(THREADS) >$(SPACING_DIR)/spacing.log 2>&1 || \
	  { tail -n 5 $(SPACING_DIR)/spacing.log; echo "spacing: FAIL klayout stopped, see $(SPACING_DIR)/spacing.log"; exit 1; }
	@grep -q '^spacing: deck finished' $(SPACING_DIR)/spacing.log || \
	  { echo "spacing: FAIL the deck did not finish, see $(SPACING_DIR)/spacing.log"; exit 1; }
	$(SPACING_MARKERS) $(SPACING_DIR)/spacing.lyrdb

# The check must find the two bad M2 gaps and the bad M3 gap of a small layout, and
# none of its 18 nm gaps; the report reader must fail on a missing report.
SPACING_BAD = $(BUILD)/tests/spacing
check-spacing-fails:
	@mkdir -p $(SPACING_BAD)
	@$(GDS_PYTHON) tests/cases/spacing_short_edges.py $(SPACING_BAD)/short_edges.gds
	@if $(MAKE) --no-print-directory check-spacing SPACING_GDS=$(SPACING_BAD)/short_edges.gds SPACING_DIR=$(SPACING_BAD) \
	  THREADS=1 >$(SPACING_BAD)/check.log 2>&1; then \
	  cat $(SPACING_BAD)/check.log; echo "check-spacing passed gaps of 10 and 12 nm"; exit 1; fi
	@grep '^spacing: FAIL' $(SPACING_BAD)/check.log
	@grep -qxF 'spacing: FAIL M2.S.1 2 markers, at (0.515, 0.024); (3.505, 0.009) um' $(SPACING_BAD)/check.log
	@grep -qxF 'spacing: FAIL M3.S.1 1 markers, at (5.024, 0.515) um' $(SPACING_BAD)/check.log
	@grep -qxF 'spacing: FAIL 3 markers in 2 of 2 rules' $(SPACING_BAD)/check.log
	@if $(SPACING_MARKERS) $(SPACING_BAD)/missing.lyrdb >$(SPACING_BAD)/missing.log 2>&1; then \
	  cat $(SPACING_BAD)/missing.log; echo "drc_markers passed a missing report"; exit 1; fi
	@grep -q '^spacing: FAIL no readable report' $(SPACING_BAD)/missing.log
	@echo "check-spacing found the three bad gaps and none of the 18 nm ones, and a missing report fails, as it must"
