ECO1_BENCH_DIR = $(ECO1)/bench
READ_ECO1_DESIGN = $(PYTHON) -c 'import json; design = json.load(open("$(ECO1_SRC)/design.json")); print("\n".join($(1)))'

.PHONY: eco1-bench eco1-bench-model eco1-bench-build

# The file lists come from the patched design.json, which exists only after
# eco1-src, so the build runs in a second make that reads them then.
eco1-bench: eco1-src eco1-bench-model
	@$(MAKE) --no-print-directory eco1-bench-build
	@mkdir -p $(ECO1_BENCH_DIR)/logs
	@$(call READ_ECO1_DESIGN,design["bench"]["plusargs"]) >$(ECO1_BENCH_DIR)/runs
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
	  log=$(ECO1_BENCH_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(ECO1_BENCH_DIR)/obj/hlu_tb $$plusargs +period_ns=$(BENCH_PERIOD_NS) >$$log 2>&1 </dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-4s %-32s %6.2f s  %s\n' $$verdict $$name $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done <$(ECO1_BENCH_DIR)/runs; \
	printf 'total %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	if [ $$failed = 0 ]; then echo "BENCH PASS"; else echo "BENCH FAIL"; exit 1; fi

ECO1_RTL_FILES = $(shell $(call READ_ECO1_DESIGN,design["files"]))
ECO1_BENCH_FILES = $(shell $(call READ_ECO1_DESIGN,design["bench"]["files"]))

eco1-bench-build: $(ECO1_BENCH_DIR)/obj/hlu_tb

$(ECO1_BENCH_DIR)/obj/hlu_tb: $(ECO1_SRC)/manifest.txt $(BENCH_MODELS)
	@mkdir -p $(ECO1_BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module hlu_tb -Mdir $(ECO1_BENCH_DIR)/obj \
	  $(ECO1_RTL_FILES) $(BENCH_MODELS) $(ECO1_BENCH_FILES) -o hlu_tb >$(ECO1_BENCH_DIR)/verilate.log 2>&1 \
	  || { tail -n 40 $(ECO1_BENCH_DIR)/verilate.log; exit 1; }

# patched reference model self-test
eco1-bench-model: eco1-src
	@mkdir -p $(ECO1_BENCH_DIR)/model
	@verilator $(VERILATOR_FLAGS) --top-module hlu_model_test -Mdir $(ECO1_BENCH_DIR)/model/obj \
	  $(ECO1_SRC)/model/hlu_model.sv $(ECO1_SRC)/tb/hlu_model_test.sv -o hlu_model_test \
	  >$(ECO1_BENCH_DIR)/model/verilate.log 2>&1 \
	  || { tail -n 40 $(ECO1_BENCH_DIR)/model/verilate.log; exit 1; }
	@$(ECO1_BENCH_DIR)/model/obj/hlu_model_test | tee $(ECO1_BENCH_DIR)/model/run.log | grep -q '^MODEL PASS' \
	  || { cat $(ECO1_BENCH_DIR)/model/run.log; exit 1; }
	@echo "PASS patched reference model self-test"
