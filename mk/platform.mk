STAMP = $(PYTHON) flow/stamp.py
PLATFORM_OUT = $(BUILD)/platform

PLATFORM_KIT_FILES = \
  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  $(PLATFORM_DIR)/setRC.tcl \
  $(PLATFORM_DIR)/rcx_patterns.rules \
  $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(PLATFORM_DIR)/KLayout/asap7.lyp

PLATFORM_FILES = \
  $(PLATFORM_OUT)/lef/asap7_tech_7m.lef \
  $(PLATFORM_OUT)/make_tracks.tcl \
  $(PLATFORM_OUT)/setRC.tcl \
  $(PLATFORM_OUT)/rcx_patterns.rules \
  $(PLATFORM_OUT)/KLayout/asap7_7m.lyt

CHECK_PLATFORM = $(PYTHON) flow/platform/check_platform.py

.PHONY: platform platform-check-fails platform-sums platform-sums-fails platform-sums-write
platform:
	@$(STAMP) $(BUILD)/stamps/platform --in flow/platform/derive.py $(PLATFORM_KIT_FILES) \
	  --out $(PLATFORM_FILES) -- \
	  $(PYTHON) flow/platform/derive.py --kit $(PLATFORM_DIR) --out $(PLATFORM_OUT) --def-dir $(BUILD)/hlu
	@$(CHECK_PLATFORM) --tech $(PLATFORM_OUT)/lef/asap7_tech_7m.lef \
	  --tracks $(PLATFORM_OUT)/make_tracks.tcl --rc $(PLATFORM_OUT)/setRC.tcl \
	  --rules $(PLATFORM_OUT)/rcx_patterns.rules \
	  --lyt $(PLATFORM_OUT)/KLayout/asap7_7m.lyt --def-dir $(BUILD)/hlu
	@$(MAKE) --no-print-directory platform-sums

# the check must reject a stack that still has M8
platform-check-fails:
	@if $(CHECK_PLATFORM) --tech tests/cases/platform_bad_tech.lef \
	  --rules tests/cases/platform_bad.rules; then \
	  echo "check_platform passed a stack with M8"; exit 1; \
	else echo "check_platform rejected the bad stack, as it must"; fi

# The derived files must equal the committed checksums, so that the chip derives
# the same seven-layer set-up from the installed kit.
PLATFORM_SUMS = views/platform.sha256

platform-sums:
	@cd $(PLATFORM_OUT) && sha256sum --check --strict $(CURDIR)/$(PLATFORM_SUMS) \
	  || { echo "platform: derived files differ from $(PLATFORM_SUMS)"; exit 1; }

# regenerate the committed list after a deliberate change to derive.py
platform-sums-write:
	cd $(PLATFORM_OUT) && sha256sum $(patsubst $(PLATFORM_OUT)/%,%,$(PLATFORM_FILES)) >$(CURDIR)/$(PLATFORM_SUMS)

# the comparison must fail on a list with one altered checksum
platform-sums-fails:
	@if cd $(PLATFORM_OUT) && sha256sum --check --strict $(CURDIR)/tests/cases/platform_bad.sha256 \
	  >$(abspath $(BUILD))/platform_sums_bad.log 2>&1; then \
	  echo "platform-sums passed an altered checksum"; exit 1; fi
	@grep 'setRC.tcl: FAILED' $(BUILD)/platform_sums_bad.log
	@echo "platform-sums rejected the altered checksum, as it must"
