CI_DIR := $(BUILD)/ci
CI_PLACED := $(BUILD)/hlu/3_1_global.odb
CI_STEP_SECONDS := 2400

# Every step runs even when an earlier one fails, and build/ci/steps records
# each outcome for .ci/run to count. A step past its time is a failure. The
# bench and its mutants read only the RTL, so they run beside the flow to keep
# CI near 20 minutes, and their log is printed once both are done.
.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps $(CI_DIR)/*.outcome
	@$(MAKE) --no-print-directory ci-step STEP=bench >$(CI_DIR)/bench.log 2>&1 & \
	{ $(MAKE) --no-print-directory ci-step STEP=eco-bench; \
	  $(MAKE) --no-print-directory ci-step STEP=eco-early; } >$(CI_DIR)/eco.log 2>&1 & \
	for step in place early floorplan polarity; do \
	  $(MAKE) --no-print-directory ci-step STEP=$$step; \
	done; \
	wait; \
	cat $(CI_DIR)/bench.log $(CI_DIR)/eco.log
	@cat $(CI_DIR)/bench.outcome $(CI_DIR)/place.outcome $(CI_DIR)/early.outcome \
	  $(CI_DIR)/floorplan.outcome $(CI_DIR)/polarity.outcome $(CI_DIR)/eco-bench.outcome \
	  $(CI_DIR)/eco-early.outcome >$(CI_DIR)/steps
	@! grep -q ' fail ' $(CI_DIR)/steps

.PHONY: ci-step
ci-step:
	@start=$$(date +%s); \
	if timeout -k 30 $(CI_STEP_SECONDS) $(MAKE) --no-print-directory ci-$(STEP); then outcome=pass; else outcome=fail; fi; \
	echo "$(STEP) $$outcome $$(( $$(date +%s) - start ))" >$(CI_DIR)/$(STEP).outcome; \
	echo "ci: $(STEP) $$outcome"

.PHONY: ci-bench ci-early ci-floorplan ci-polarity ci-eco-bench ci-eco-early
ci-bench:
	signoff run signoff/hlu.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/bench

ci-early:
	test -f $(CI_PLACED)
	signoff run signoff/hlu.toml --early $(CI_PLACED) --out $(CI_DIR)/early

ci-floorplan:
	test -f $(CI_PLACED)
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(CI_PLACED)
	$(MAKE) --no-print-directory platform-check-fails platform-sums-fails
	$(MAKE) --no-print-directory check-floorplan-fails

ci-polarity:
	$(MAKE) --no-print-directory flop-polarity

# ECO 2: its patches applied to a copy, the patched bench, and the patched synthesis
# judged early
ci-eco-bench:
	$(MAKE) --no-print-directory feco-src ECO=eco/2
	signoff run signoff/hlu_eco2.toml --only lock,design,bench --out $(CI_DIR)/eco_bench

ci-eco-early:
	$(MAKE) --no-print-directory feco-synth ECO=eco/2
	signoff run signoff/hlu_eco2.toml --early $(BUILD)/feco/2/synth/hlu/1_synth.v --out $(CI_DIR)/eco_early
