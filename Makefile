# LMUX build entry points

CHANNELS ?= 12
NUM_THREADS ?= 8

export CHANNELS NUM_THREADS

.PHONY: all test ci test-signoff test-model test-flow test-cases test-coverage
all: flow

# TEST
# The README names 'make test'; CI runs it on a clean clone.
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants

test:
	@pass=0; fail=0; \
	for step in test-model test-flow test-signoff test-cases test-coverage; do \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); echo "test: $$step passed"; \
	  else fail=$$((fail + 1)); echo "test: $$step FAILED"; fi; \
	done; \
	echo "test: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

test-signoff:
	signoff run signoff/lmux.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff-ci

test-model:
	python3 model/test_model.py

test-flow: flow-ci

test-cases: flow-check-cases flow-stream-case bench-bad

test-coverage: bench-coverage bench-coverage-bad

-include flow/flow.mk
-include tb/bench.mk
-include checks/checks.mk
-include handoff/handoff.mk

# SIGN-OFF
# The flow from RTL to GDS, the whole sign-off on its result, then the checks that sign-off does not make.
# Both parts run even if the first fails.
.PHONY: signoff
signoff: flow-gds
	@status=0; \
	signoff run signoff/lmux.toml -D flow=$(FLOW_DIR) || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk checks || status=1; \
	exit $$status
