# ============================================================================
# Makefile    pansharp build, checks and sign-off
# ============================================================================

SIGNOFF_CONFIG := signoff/pansharp.toml
SIGNOFF_DIR    := build/signoff

include flow.mk
include backend.mk
include checks.mk
include eco.mk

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

ci: model-check function unit-checks flow-ci scan-shift reset-xcheck utilization

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_JOBS  ?= 14
FINAL_NETLIST := $(FLOW_DIR)/views/pansharp.v

# Release 1.2 is the ECO of release 1.1. The release 1.1 block is rebuilt
# from an empty folder, the ECO is made on its routed database, and the
# ECO's hand-off views are built. The sign-off command on the ECO's
# configuration and the project's own checks then all run, and the target
# fails if any of them fails.
signoff:
	rm -rf $(FLOW_DIR) $(CHECKS_DIR) $(SIGNOFF_DIR)/full $(ECO_DIR)
	$(MAKE) gds views
	$(MAKE) eco-views
	$(MAKE) -k eco-signoff-checks
	$(ECO_MAKE) $(ECO_CHECK_VARS) margins

# Release 1.1 alone, on its own configuration
signoff-frozen:
	rm -rf $(FLOW_DIR) $(CHECKS_DIR) $(SIGNOFF_DIR)/full
	$(MAKE) gds views
	$(MAKE) -k signoff-checks
	$(MAKE) margins

.PHONY: signoff-frozen signoff-checks final-scan-shift final-reset-xcheck signoff-full fill-timing-parallel

# The ECO keeps the floorplan and every start cell's place, which its
# sign-off holds, so the floorplan and utilization checks run on the
# release database.
FLOORPLAN_CHECKS := check-floorplan utilization
ifdef ECO_BUILD
FLOORPLAN_CHECKS :=
endif

signoff-checks: insertion-delay $(FLOORPLAN_CHECKS) reset-xcheck unit-checks \
                final-scan-shift final-reset-xcheck check-abstract compare-views bench-line-limit \
                fill-timing-parallel density signoff-full check-handoff-sdc

# The hand-off SDC is held to the figures of the sign-off run made here.
ifneq ($(filter signoff-checks,$(MAKECMDGOALS)),)
$(HANDOFF_RESULTS): | signoff-full
endif

final-scan-shift:
	$(MAKE) scan-shift NETLIST=$(FINAL_NETLIST)

# The sixteen timing sessions with and without fill are small, so four run
# side by side on two threads each.
fill-timing-parallel:
	$(MAKE) -j 4 fill-timing FLOW_THREADS=2

final-reset-xcheck:
	$(MAKE) reset-xcheck NETLIST=$(FINAL_NETLIST)

# SIGNOFF_ARGS can add --record, which renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/full
