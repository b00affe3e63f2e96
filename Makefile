# LMUX build entry points

CHANNELS ?= 12
NUM_THREADS ?= 8

export CHANNELS NUM_THREADS

.PHONY: all test ci test-signoff test-model test-flow test-cases test-bench-bad test-bench-late test-bench-stuck test-bench-channels FORCE
all: flow

# TEST
# The README names 'make test'; CI runs it on a clean clone. The steps run side by side in one make,
# which keeps at most NUM_THREADS recipes going. A step that passes leaves a stamp, so a step without
# one failed, also when it never started because something that it needs failed.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
TEST_DIR := build/test
TEST_STEPS := test-model test-flow test-signoff test-cases

test:
	@rm -rf $(TEST_DIR) && mkdir -p $(TEST_DIR) && date +%s > $(TEST_DIR)/start
	@$(MAKE) --no-print-directory -k -O -j $(NUM_THREADS) $(TEST_STEPS:%=$(TEST_DIR)/%.pass) || true
	@pass=0; fail=0; \
	for step in $(TEST_STEPS); do \
	  if [ -f $(TEST_DIR)/$$step.pass ]; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "test: $$step FAILED"; fi; \
	done; \
	echo "test: $$pass passed, $$fail failed in $$(( $$(date +%s) - $$(cat $(TEST_DIR)/start) )) s"; \
	[ $$fail -eq 0 ]

$(TEST_STEPS:%=$(TEST_DIR)/%.pass): $(TEST_DIR)/%.pass: %
	@echo "test: $* passed at $$(( $$(date +%s) - $$(cat $(TEST_DIR)/start) )) s"
	@touch $@

test-model:
	python3 model/test_model.py

test-flow: flow-ci

# The verdict is judged apart from the run, so that the bad bench case still gets its bench.
$(TEST_DIR)/signoff.status: FORCE
	@mkdir -p $(TEST_DIR)
	signoff run signoff/lmux.toml --only $(SIGNOFF_CI_CHECKS) -j $(NUM_THREADS) --out build/signoff-ci; echo $$? > $@

test-signoff: $(TEST_DIR)/signoff.status
	@test "$$(cat $<)" = 0

test-cases: flow-check-cases test-bench-bad test-bench-late test-bench-stuck test-bench-channels

# The bad directed case runs on the bench that sign-off has just built, so the bench is built once.
test-bench-bad: $(TEST_DIR)/signoff.status
	$(MAKE) --no-print-directory bench-bad BENCH_BAD_BIN=build/signoff-ci/bench/obj/bench

# The late framer and the stuck occupancy bit need benches of their own, built from patched copies.
test-bench-late: $(TEST_DIR)/signoff.status
	$(MAKE) --no-print-directory bench-late BENCH_CLEAN_BIN=build/signoff-ci/bench/obj/bench

test-bench-stuck:
	$(MAKE) --no-print-directory bench-stuck

# The write queue bound at 16 and 20 channels, on benches built from copies of lmux.sv.
test-bench-channels:
	$(MAKE) --no-print-directory bench-channels

-include flow/flow.mk
-include tb/bench.mk
-include checks/checks.mk
-include handoff/handoff.mk

# SIGN-OFF
# The flow from RTL to GDS, the whole sign-off on its result, then the checks that sign-off does not make.
# Both parts run even if the first fails. SIGNOFF_FLAGS passes options such as --record or -j to sign-off.
.PHONY: signoff
signoff: flow-gds
	@status=0; \
	signoff run signoff/lmux.toml -D flow=$(FLOW_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk checks || status=1; \
	exit $$status

# HAND-OFF
# Every view from the final database, and the lane report as a document that names RUN. Given
# SIGNOFF_OUT, sign-off's out folder, the lane report reads the parasitics that sign-off extracted.
.PHONY: views lane-report
views: handoff
lane-report:
	$(MAKE) --no-print-directory -f checks/checks.mk checks-lanes LANE_DOCUMENT=doc/lane_report.rst
