# TESTBENCH
BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj/lmux_tb
BENCH_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                tb/models/sky130_fd_sc_hd__sdlclkp_1.v
BENCH_FILES := $(sort $(wildcard rtl/*.sv)) tb/lmux_tb.sv tb/bank_check.sv $(BENCH_MODELS)
BENCH_TESTS := registers workload instep hot closes lockout remap phases resets directed allocation tear
BENCH_JOBS ?= 3
BENCH_PERIOD ?= 12.0

.PHONY: bench bench-build bench-run bench-bad

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module lmux_tb --build-jobs $(BENCH_JOBS) --quiet-build -Mdir $(BENCH_DIR)/obj -o lmux_tb $(BENCH_FILES)

# every run from the project root, as sign-off runs them
bench: $(BENCH_BIN)
	@printf '%s\n' $(BENCH_TESTS) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  'start=$$(date +%s.%N); $(BENCH_BIN) +test={} +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/{}.log 2>&1 || \
	   echo "BENCH FAIL {}: the simulation stopped with status $$?" >> $(BENCH_DIR)/{}.log; \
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
BENCH_BAD_BIN ?= $(BENCH_BIN)
bench-bad: $(BENCH_BAD_BIN)
	@mkdir -p $(BENCH_DIR)
	@$(BENCH_BAD_BIN) +test=directed +link0=tests/cases/directed_bad_link0.hex +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/directed_bad.log 2>&1 || true
	@grep "BENCH FAIL" $(BENCH_DIR)/directed_bad.log | head -n 3
	@grep -q "BENCH FAIL" $(BENCH_DIR)/directed_bad.log && echo "bench-bad: the directed run failed on the bad file, as it must"

# LATE FIRST PAYLOAD
# lockout must fail on a framer copy that takes each address word one cycle later, and pass on rtl/
BENCH_LATE_DIR := build/tb-late
BENCH_LATE_BIN := $(BENCH_LATE_DIR)/obj/lmux_tb
BENCH_LATE_FILES := $(filter-out rtl/framer.sv,$(BENCH_FILES)) $(BENCH_LATE_DIR)/framer.sv
BENCH_CLEAN_BIN ?= $(BENCH_BIN)

.PHONY: bench-late

$(BENCH_LATE_DIR)/framer.sv: rtl/framer.sv tb/late_address.diff
	mkdir -p $(BENCH_LATE_DIR)
	cp rtl/framer.sv $@.new
	patch --fuzz=0 --no-backup-if-mismatch --quiet $@.new tb/late_address.diff
	mv $@.new $@

$(BENCH_LATE_BIN): $(BENCH_LATE_FILES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module lmux_tb --build-jobs $(BENCH_JOBS) --quiet-build -Mdir $(BENCH_LATE_DIR)/obj -o lmux_tb $(BENCH_LATE_FILES)

bench-late: $(BENCH_LATE_BIN) $(BENCH_CLEAN_BIN)
	@sh tb/bench_late.sh $(BENCH_CLEAN_BIN) $(BENCH_LATE_BIN) $(BENCH_LATE_DIR) $(BENCH_PERIOD)

# STUCK OCCUPANCY BITS
# hot must fail on a copy of rtl/lmux.sv whose lane 1 occupancy bit 8 to the counter read is stuck at 0
BENCH_STUCK_DIR := build/tb-stuck
BENCH_STUCK_BIN := $(BENCH_STUCK_DIR)/obj/lmux_tb
BENCH_STUCK_FILES := $(filter-out rtl/lmux.sv,$(BENCH_FILES)) $(BENCH_STUCK_DIR)/lmux.sv

.PHONY: bench-stuck

$(BENCH_STUCK_DIR)/lmux.sv: rtl/lmux.sv tb/stuck_occupancy.diff
	mkdir -p $(BENCH_STUCK_DIR)
	cp rtl/lmux.sv $@.new
	patch --fuzz=0 --no-backup-if-mismatch --quiet $@.new tb/stuck_occupancy.diff
	mv $@.new $@

$(BENCH_STUCK_BIN): $(BENCH_STUCK_FILES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module lmux_tb --build-jobs $(BENCH_JOBS) --quiet-build -Mdir $(BENCH_STUCK_DIR)/obj -o lmux_tb $(BENCH_STUCK_FILES)

bench-stuck: $(BENCH_STUCK_BIN)
	@sh tb/bench_stuck.sh $(BENCH_STUCK_BIN) $(BENCH_STUCK_DIR) $(BENCH_PERIOD)

# CHANNEL COUNTS
# allocation at 16 and 20 channels, each on a copy of rtl/lmux.sv with that CHANNELS default and a bench built to match
BENCH_CHANNELS_DIR := build/tb-channels
BENCH_CHANNELS := 16 20
BENCH_CHANNELS_SEEDS := 1 2 3 4 5
BENCH_CHANNELS_BINS := $(foreach count,$(BENCH_CHANNELS),$(BENCH_CHANNELS_DIR)/$(count)/obj/lmux_tb)

.PHONY: bench-channels
.PRECIOUS: $(BENCH_CHANNELS_DIR)/%/lmux.sv

$(BENCH_CHANNELS_DIR)/%/lmux.sv: rtl/lmux.sv
	mkdir -p $(@D)
	sed 's/^  parameter int CHANNELS = [0-9]*,$$/  parameter int CHANNELS = $*,/' rtl/lmux.sv > $@.new
	grep -q '^  parameter int CHANNELS = $*,$$' $@.new
	mv $@.new $@

$(BENCH_CHANNELS_DIR)/%/obj/lmux_tb: $(BENCH_CHANNELS_DIR)/%/lmux.sv $(filter-out rtl/lmux.sv,$(BENCH_FILES))
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module lmux_tb -GCHANNELS=$* --build-jobs $(BENCH_JOBS) --quiet-build -Mdir $(BENCH_CHANNELS_DIR)/$*/obj \
	  -o lmux_tb $(filter-out rtl/lmux.sv,$(BENCH_FILES)) $<

bench-channels: $(BENCH_CHANNELS_BINS)
	@for count in $(BENCH_CHANNELS); do for seed in $(BENCH_CHANNELS_SEEDS); do echo $$count $$seed; done; done | \
	  xargs -P $(BENCH_JOBS) -n 2 sh -c \
	  'log=$(BENCH_CHANNELS_DIR)/$$0/allocation_seed$$1.log; \
	   $(BENCH_CHANNELS_DIR)/$$0/obj/lmux_tb +test=allocation +seed=$$1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || \
	   echo "BENCH FAIL allocation: the simulation stopped with status $$?" >> $$log; \
	   last=$$(grep -v "^- " $$log | tail -n 1); \
	   if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then result=pass; else result=fail; fi; \
	   printf "%2s channels seed %s %s\n" $$0 $$1 $$result' | sort > $(BENCH_CHANNELS_DIR)/summary.txt
	@cat $(BENCH_CHANNELS_DIR)/summary.txt
	@grep -h -m 2 "BENCH FAIL" $(BENCH_CHANNELS_DIR)/*/allocation_seed*.log || true
	@! grep -q " fail$$" $(BENCH_CHANNELS_DIR)/summary.txt
