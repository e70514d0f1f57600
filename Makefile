# =============================================================================
# Makefile  Build, test, flow and sign-off targets of the qru block
# =============================================================================

PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

.PHONY: all cases test-model bench bench-lanes4 swap-sweep function ci signoff views clean

all: function

# -----------------------------------------------------------------------------
# Model and test cases
# -----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# -----------------------------------------------------------------------------
# Bench on the RTL
# -----------------------------------------------------------------------------

bench:
	tb/run_bench.sh --lanes 3

bench-lanes4:
	tb/run_bench.sh --lanes 4

# Tone intervals of all 815 configurations at LANES 3 and 4, least margin by swaps
swap-sweep:
	$(PYTHON) model/swap_sweep.py

function:
	$(SIGNOFF) run signoff/qru.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------

include flow/flow.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: test-model check-short-edge-gaps-selftest function flow-ci

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

include checks/checks.mk

# Six jobs, since each session on the routed database holds several GB
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=

# The checks run after a failed sign-off too, so that one run shows every miss.
# The views come first, since sign-off compares the committed LEF and Liberty
# with the ones just built.
signoff: flow-final views
	$(SIGNOFF) run signoff/qru.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k checks || status=1; exit $$status

clean:
	rm -rf build/flow build/signoff build/bench
