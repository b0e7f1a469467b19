# ============================================================================
# Makefile    pansharp build, checks and sign-off
# ============================================================================

SIGNOFF_CONFIG := signoff/pansharp.toml
SIGNOFF_DIR    := build/signoff

include flow.mk
include backend.mk
include checks.mk

.PHONY: all ci function model-check signoff

all: place

# ----------------------------------------------------------------------------
# Function: model, cases, testbench
# ----------------------------------------------------------------------------

model-check:
	python3 model/test_model.py
	python3 tests/cases/generate_cases.py --check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 \
	    --out $(SIGNOFF_DIR)/function

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-check function flow-ci scan-shift reset-xcheck utilization
