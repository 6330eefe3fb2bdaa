CI_DIR := $(BUILD)/ci
CI_STEPS := bench place early floorplan
CI_PLACED ?= $(BUILD)/hlu/3_place.odb

# Every step runs even when an earlier one fails, and build/ci/steps records
# each outcome for .ci/run to count.
.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then outcome=pass; else outcome=fail; fi; \
	  echo "$$step $$outcome $$(( $$(date +%s) - start ))" >>$(CI_DIR)/steps; \
	  echo "ci: $$step $$outcome"; \
	done
	@! grep -q ' fail ' $(CI_DIR)/steps

.PHONY: ci-bench
ci-bench:
	timeout 900 signoff run signoff/hlu.toml --only lock,design,bench --out $(CI_DIR)/bench

.PHONY: ci-early
ci-early:
	test -f $(CI_PLACED)
	timeout 900 signoff run signoff/hlu.toml --early $(CI_PLACED) --out $(CI_DIR)/early

.PHONY: ci-floorplan
ci-floorplan:
	test -f flow/check_floorplan.tcl
	timeout 300 openroad -threads $(THREADS) -no_init -exit flow/check_floorplan.tcl
