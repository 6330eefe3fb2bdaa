CI_DIR := $(BUILD)/ci
CI_STEPS := bench place early floorplan
CI_PLACED := $(BUILD)/hlu/3_1_global.odb
CI_STEP_SECONDS := 2400

# Every step runs even when an earlier one fails, and build/ci/steps records
# each outcome for .ci/run to count. A step past its time is a failure.
.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if timeout -k 30 $(CI_STEP_SECONDS) $(MAKE) --no-print-directory ci-$$step; then outcome=pass; else outcome=fail; fi; \
	  echo "$$step $$outcome $$(( $$(date +%s) - start ))" >>$(CI_DIR)/steps; \
	  echo "ci: $$step $$outcome"; \
	done
	@! grep -q ' fail ' $(CI_DIR)/steps

.PHONY: ci-bench ci-early ci-floorplan
ci-bench:
	signoff run signoff/hlu.toml --only lock,design,bench,mutants --out $(CI_DIR)/bench

ci-early:
	test -f $(CI_PLACED)
	signoff run signoff/hlu.toml --early $(CI_PLACED) --out $(CI_DIR)/early

ci-floorplan:
	test -f $(CI_PLACED)
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(CI_PLACED)
