TABLES_DIR = $(BUILD)/tables
TABLES_DB ?= $(BUILD)/hlu/final.odb
TABLES_SPEF ?= $(BUILD)/hlu/final.spef
TABLES_LEF ?= $(BUILD)/handoff/hlu.lef
TABLES_OUT = doc/generated
TABLES_CORNERS = SS=slow TT=typical FF=fast
TABLES_CLOCK_LOGS = $(foreach corner,$(TABLES_CORNERS),$(TABLES_DIR)/clock_$(word 2,$(subst =, ,$(corner))).log)

.PHONY: integration-tables integration-tables-fails

ifneq ($(filter integration-tables,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error integration-tables: give RUN, the name of the run that built $(BUILD))
endif
endif

# The tables are read from files that a finished run left in build/, and none of the
# stage targets is named here, so a missing file stops make rather than starting a flow.
integration-tables: integration-tables-fails $(TABLES_LEF) $(TABLES_DIR)/measure.log $(TABLES_CLOCK_LOGS)
	@mkdir -p $(TABLES_OUT)
	$(PYTHON) flow/pin_map.py $(TABLES_LEF) $(TABLES_OUT)/pin_map.rst --run $(RUN)
	$(PYTHON) flow/clock_table.py --run $(RUN) \
	  $(foreach corner,$(TABLES_CORNERS),--log $(word 1,$(subst =, ,$(corner)))=$(TABLES_DIR)/clock_$(word 2,$(subst =, ,$(corner))).log) \
	  $(TABLES_OUT)/clocks.rst
	$(PYTHON) flow/vt_mix.py $(TABLES_DIR)/measure.log $(TABLES_OUT)/vt_mix.rst --run $(RUN)

# one corner a session, on the final layout's parasitics
$(TABLES_CLOCK_LOGS): $(TABLES_DIR)/clock_%.log: $(TABLES_DB) $(TABLES_SPEF) flow/clock_report.tcl flow/config.tcl
	@mkdir -p $(TABLES_DIR)
	CORNER=$* DB=$(TABLES_DB) SPEF=$(TABLES_SPEF) $(OPENROAD) -log $@.part flow/clock_report.tcl
	@mv $@.part $@

$(TABLES_DIR)/measure.log: $(TABLES_DB) flow/measure.tcl flow/vt_count.tcl
	@mkdir -p $(TABLES_DIR)
	DB=$(TABLES_DB) $(OPENROAD) -log $@.part flow/vt_count.tcl
	@mv $@.part $@

# each generator must reject its bad inputs
integration-tables-fails:
	@mkdir -p $(BUILD)/tests
	@rm -f $(BUILD)/tests/no_abstract.lef
	@for lef in tests/cases/pin_map_off_edge.lef tests/cases/pin_map_unparsed.lef $(BUILD)/tests/no_abstract.lef; do \
	  log=$(BUILD)/tests/$$(basename $$lef .lef).log; \
	  if $(PYTHON) flow/pin_map.py $$lef $(BUILD)/tests/pin_map.rst --run test >$$log 2>&1; then \
	    cat $$log; echo "pin_map passed $$lef"; exit 1; fi; \
	  cat $$log; \
	done
	@grep -q 'FAIL res0_hit M4 200.000 100.000 200.084 100.024 lies on no single edge' $(BUILD)/tests/pin_map_off_edge.log
	@grep -q "cannot parse 'RECT  0 87.36 0.084 ;' in PIN lk0_key\[0\]" $(BUILD)/tests/pin_map_unparsed.log
	@grep -q 'FAIL cannot read $(BUILD)/tests/no_abstract.lef' $(BUILD)/tests/no_abstract.log
	@if $(PYTHON) flow/clock_table.py --run test --log SS=tests/cases/clock_report_slow.log \
	  --log FF=tests/cases/clock_report_fast.log $(BUILD)/tests/clocks_no_typical.rst \
	  >$(BUILD)/tests/clocks_no_typical.log 2>&1; then \
	  cat $(BUILD)/tests/clocks_no_typical.log; echo "clock_table passed two corners"; exit 1; fi
	@cat $(BUILD)/tests/clocks_no_typical.log
	@grep -q 'FAIL no log for corner TT' $(BUILD)/tests/clocks_no_typical.log
	@if $(PYTHON) flow/clock_table.py --run test --log SS=tests/cases/clock_report_slow.log \
	  --log TT=tests/cases/clock_report_typical_short.log --log FF=tests/cases/clock_report_fast.log \
	  $(BUILD)/tests/clocks_short.rst >$(BUILD)/tests/clocks_short.log 2>&1; then \
	  cat $(BUILD)/tests/clocks_short.log; echo "clock_table passed a log without the reg_clk insertion"; exit 1; fi
	@cat $(BUILD)/tests/clocks_short.log
	@grep -q 'has no insertion line for reg_clk at typical' $(BUILD)/tests/clocks_short.log
	@if $(PYTHON) flow/vt_mix.py tests/cases/vt_mix_unknown_flavour.log $(BUILD)/tests/vt_mix.rst --run test \
	  >$(BUILD)/tests/vt_mix.log 2>&1; then \
	  cat $(BUILD)/tests/vt_mix.log; echo "vt_mix passed cells of no known flavour"; exit 1; fi
	@cat $(BUILD)/tests/vt_mix.log
	@grep -q 'counts cells of no known flavour: other 12' $(BUILD)/tests/vt_mix.log
	@echo "the table generators rejected every bad input, as they must"
