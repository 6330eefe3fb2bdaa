BENCH_DIR := $(BUILD)/bench
BENCH_PERIOD_NS := 1.111
READ_DESIGN = $(PYTHON) -c 'import json; design = json.load(open("design.json")); print("\n".join($(1)))'

RTL_FILES = $(shell $(call READ_DESIGN,design["files"]))
BENCH_MODELS = tb/models/fakeram7_256x256.v tb/models/ICGx1_ASAP7_75t_L.v
BENCH_FILES = model/hlu_model.sv tb/hlu_tb.sv
VERILATOR_FLAGS = --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique

# a run passes when BENCH PASS is its last line, the simulator's own lines aside
define bench_verdict
grep -v '^- ' $(1) | grep -v '^\[' | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)
endef

.PHONY: bench bench-model bench-depth fourstate fourstate-fails

$(BENCH_DIR)/obj/hlu_tb: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) design.json
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module hlu_tb -Mdir $(BENCH_DIR)/obj \
	  $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) -o hlu_tb >$(BENCH_DIR)/verilate.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/verilate.log; exit 1; }

bench: $(BENCH_DIR)/obj/hlu_tb bench-model
	@mkdir -p $(BENCH_DIR)/logs
	@$(call READ_DESIGN,design["bench"]["plusargs"]) >$(BENCH_DIR)/runs
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_DIR)/obj/hlu_tb $$plusargs +period_ns=$(BENCH_PERIOD_NS) >$$log 2>&1 </dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-4s %-32s %6.2f s  %s\n' $$verdict $$name $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done <$(BENCH_DIR)/runs; \
	printf 'total %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# reference model self-test
bench-model:
	@mkdir -p $(BENCH_DIR)/model
	@verilator $(VERILATOR_FLAGS) --top-module hlu_model_test -Mdir $(BENCH_DIR)/model/obj \
	  model/hlu_model.sv tb/hlu_model_test.sv -o hlu_model_test >$(BENCH_DIR)/model/verilate.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/model/verilate.log; exit 1; }
	@$(BENCH_DIR)/model/obj/hlu_model_test | tee $(BENCH_DIR)/model/run.log | grep -q '^MODEL PASS' \
	  || { cat $(BENCH_DIR)/model/run.log; exit 1; }
	@echo "PASS reference model self-test"

# The sign-off bench may not set parameters, so the conflict and workload runs at
# the smallest and largest window depths use a copy of the bench whose dut
# instance sets WINDOW_DEPTH.
BENCH_DEPTHS := 8 16

$(BENCH_DIR)/depth%/obj/hlu_tb: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) design.json
	@mkdir -p $(BENCH_DIR)/depth$*
	sed 's/^  hlu dut (/  hlu #(.WINDOW_DEPTH($*)) dut (/' tb/hlu_tb.sv >$(BENCH_DIR)/depth$*/hlu_tb.sv
	grep -q 'WINDOW_DEPTH($*)' $(BENCH_DIR)/depth$*/hlu_tb.sv
	verilator $(VERILATOR_FLAGS) --top-module hlu_tb -Mdir $(BENCH_DIR)/depth$*/obj \
	  $(RTL_FILES) $(BENCH_MODELS) model/hlu_model.sv $(BENCH_DIR)/depth$*/hlu_tb.sv -o hlu_tb \
	  >$(BENCH_DIR)/depth$*/verilate.log 2>&1 || { tail -n 40 $(BENCH_DIR)/depth$*/verilate.log; exit 1; }

bench-depth: $(foreach depth,$(BENCH_DEPTHS),$(BENCH_DIR)/depth$(depth)/obj/hlu_tb)
	@failed=0; \
	for depth in $(BENCH_DEPTHS); do \
	  for test in conflict workload; do \
	    log=$(BENCH_DIR)/depth$$depth/$$test.log; \
	    timeout 120 $(BENCH_DIR)/depth$$depth/obj/hlu_tb +test=$$test +seed=$$depth +window_depth=$$depth \
	      +period_ns=$(BENCH_PERIOD_NS) >$$log 2>&1 </dev/null; \
	    if $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	    printf '%-4s WINDOW_DEPTH %-2s %-9s %s\n' $$verdict $$depth $$test "$$(grep -h '^FIGURE keys' $$log)"; \
	  done; \
	done; \
	exit $$failed

# four-state simulation: no control output unknown after both resets
FOURSTATE_DIR := $(BENCH_DIR)/fourstate

fourstate:
	@sh tests/fourstate/run.sh $(FOURSTATE_DIR)/rtl $(RTL_FILES)

# the same check on a top whose lookup readies come from an unreset flop must fail
fourstate-fails:
	@if sh tests/fourstate/run.sh $(FOURSTATE_DIR)/bad tests/cases/fourstate_unreset_ready.sv; then \
	  echo "fourstate passed a top with an unknown ready"; exit 1; \
	else echo "fourstate rejected the top with an unknown ready, as it must"; fi

# The PARITY counter's top bits are reached only after about 16.8 million cycles, which
# is far beyond the bench's time, so this run stands apart (about 15 minutes).
.PHONY: bench-counter-top
bench-counter-top: $(BENCH_DIR)/obj/hlu_tb
	@mkdir -p $(BENCH_DIR)/logs
	timeout 3600 $(BENCH_DIR)/obj/hlu_tb +test=counter_top +seed=10 +time_limit_us=25000 \
	  +period_ns=$(BENCH_PERIOD_NS) >$(BENCH_DIR)/logs/counter_top.log 2>&1 </dev/null || true
	@tail -n 3 $(BENCH_DIR)/logs/counter_top.log
	@$(call bench_verdict,$(BENCH_DIR)/logs/counter_top.log)
