# TESTBENCH
BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj/lmux_tb
BENCH_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                tb/models/sky130_fd_sc_hd__sdlclkp_1.v
BENCH_FILES := $(sort $(wildcard rtl/*.sv)) tb/lmux_tb.sv $(BENCH_MODELS)
BENCH_TESTS := registers workload instep hot closes lockout remap phases resets directed
BENCH_JOBS ?= 3
BENCH_PERIOD ?= 12.0

.PHONY: bench bench-build bench-run bench-bad bench-coverage bench-coverage-bad

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module lmux_tb --build-jobs $(BENCH_JOBS) --quiet-build -Mdir $(BENCH_DIR)/obj -o lmux_tb $(BENCH_FILES)

# every run from the project root, as sign-off runs them
bench: $(BENCH_BIN)
	@printf '%s\n' $(BENCH_TESTS) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  'start=$$(date +%s.%N); $(BENCH_BIN) +test={} +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/{}.log 2>&1; \
	   end=$$(date +%s.%N); last=$$(grep -v "^- " $(BENCH_DIR)/{}.log | tail -n 1); \
	   if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/{}.log; then result=pass; else result=fail; fi; \
	   printf "%-10s %s %6.2f s\n" {} $$result $$(echo "$$end - $$start" | bc)' | sort > $(BENCH_DIR)/summary.txt
	@cat $(BENCH_DIR)/summary.txt
	@grep -h "^FIGURE" $(BENCH_DIR)/*.log || true
	@passed=$$(grep -c " pass " $(BENCH_DIR)/summary.txt); failed=$$(grep -c " fail " $(BENCH_DIR)/summary.txt); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

bench-run: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) $(PLUSARGS) +period_ns=$(BENCH_PERIOD)

# the directed run must fail on the expected file with one flipped payload bit
bench-bad: $(BENCH_BIN)
	@$(BENCH_BIN) +test=directed +link0=tests/cases/directed_bad_link0.hex +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/directed_bad.log 2>&1 || true
	@grep "BENCH FAIL" $(BENCH_DIR)/directed_bad.log | head -n 3
	@grep -q "BENCH FAIL" $(BENCH_DIR)/directed_bad.log && echo "bench-bad: the directed run failed on the bad file, as it must"

# COVERAGE
# Line and branch coverage of rtl/ over every run, with the instances of a module counted once.
COVERAGE_DIR := $(BENCH_DIR)/coverage
COVERAGE_BIN := $(COVERAGE_DIR)/obj/lmux_tb
COVERAGE_BAR ?= 90
COVERAGE_BAD_BAR ?= 100

$(COVERAGE_BIN): $(BENCH_FILES)
	mkdir -p $(COVERAGE_DIR)
	verilator --binary --timing --coverage-line --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module lmux_tb --build-jobs $(BENCH_JOBS) --quiet-build -Mdir $(COVERAGE_DIR)/obj -o lmux_tb $(BENCH_FILES)

# a run that fails leaves no stamp, so the figures are never taken from a broken run
$(COVERAGE_DIR)/runs.done: $(COVERAGE_BIN)
	@rm -f $@ $(COVERAGE_DIR)/*.dat
	@printf '%s\n' $(BENCH_TESTS) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  '$(COVERAGE_BIN) +test={} +period_ns=$(BENCH_PERIOD) +verilator+coverage+file+$(COVERAGE_DIR)/{}.dat \
	     > $(COVERAGE_DIR)/{}.log 2>&1; last=$$(grep -v "^- " $(COVERAGE_DIR)/{}.log | tail -n 1); \
	   if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(COVERAGE_DIR)/{}.log && [ -s $(COVERAGE_DIR)/{}.dat ]; \
	   then echo "coverage run {} passed"; else echo "coverage run {} FAILED"; exit 255; fi'
	@touch $@

bench-coverage: $(COVERAGE_DIR)/runs.done
	python3 tb/coverage.py $(addprefix $(COVERAGE_DIR)/,$(addsuffix .dat,$(BENCH_TESTS))) \
	  --line-bar $(COVERAGE_BAR) --branch-bar $(COVERAGE_BAR) --uncovered $(COVERAGE_DIR)/uncovered.txt

# the same figures must fail against a bar above them
bench-coverage-bad: $(COVERAGE_DIR)/runs.done
	@python3 tb/coverage.py $(addprefix $(COVERAGE_DIR)/,$(addsuffix .dat,$(BENCH_TESTS))) \
	  --line-bar $(COVERAGE_BAD_BAR) --branch-bar $(COVERAGE_BAD_BAR) > $(COVERAGE_DIR)/bad.log 2>&1; \
	  status=$$?; tail -n 1 $(COVERAGE_DIR)/bad.log; \
	  test $$status -eq 1 && grep -q "^coverage FAIL" $(COVERAGE_DIR)/bad.log
	@echo "bench-coverage-bad: the coverage check failed against a bar of $(COVERAGE_BAD_BAR)%, as it must"
