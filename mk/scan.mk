SCAN_DIR := $(BUILD)/scan-shift
SCAN_DB ?= $(PNR_DIR)/3_place.odb
SCAN_REPORT ?= $(PNR_DIR)/reports/scan_chains.txt

.PHONY: scan-shift scan-shift-fails

# shift through every chain of the placed netlist at 100 MHz
scan-shift: place
	@mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_DIR)/hlu_scan.v \
	  $(OPENROAD) -log $(SCAN_DIR)/netlist.log tests/scan/write_netlist.tcl >/dev/null
	sh tests/scan/run.sh $(SCAN_DIR)/stitched $(SCAN_DIR)/hlu_scan.v $(SCAN_REPORT)

# The same run must fail on chain 0 alone once one of its flops is cut out.
scan-shift-fails: place
	@mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_DIR)/hlu_broken.v \
	  $(OPENROAD) -log $(SCAN_DIR)/broken.log tests/cases/scan_broken_link.tcl >/dev/null
	@if sh tests/scan/run.sh $(SCAN_DIR)/broken $(SCAN_DIR)/hlu_broken.v $(SCAN_REPORT); then \
	  echo "scan-shift passed a broken chain"; exit 1; fi
	@grep -q '^SCAN FAIL chain 0 ' $(SCAN_DIR)/broken/run.log
	@grep -qx 'SCAN FAIL 1 of 8 chains' $(SCAN_DIR)/broken/run.log
	@echo "scan-shift rejected the broken chain, as it must"
