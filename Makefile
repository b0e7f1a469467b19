# ============================================================================
# Makefile    pansharp build, checks and sign-off
# ============================================================================

SIGNOFF_CONFIG := signoff/pansharp.toml
SIGNOFF_DIR    := build/signoff

include flow.mk
include backend.mk
include checks.mk
include eco_metal.mk
include spares.mk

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

ci: model-check function base-rtl-check base-check-fault unit-checks flow-ci spare-check-place spare-check-fault \
    scan-shift reset-xcheck utilization

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_JOBS  ?= 14
FINAL_NETLIST := $(FLOW_DIR)/views/pansharp.v

# Release 2.1's layout is rebuilt from an empty folder to its final DEF,
# which must equal the released one; the metal-only change of release 2.2
# is made on it and taken to its hand-off views, and the sign-off command and
# every own check then run on the changed layout. The target fails if any of
# them fails.
signoff:
	rm -rf $(BASE_DIR) $(ECO_DIR) $(CHECKS_DIR) $(SIGNOFF_DIR)/full $(SIGNOFF_DIR)/density
	$(MAKE) base-layout
	$(MAKE) $(ECO_MODE) synth gds views
	$(MAKE) -k $(ECO_MODE) signoff-checks
	$(MAKE) $(ECO_MODE) margins

.PHONY: signoff-checks final-scan-shift final-reset-xcheck signoff-runs signoff-full signoff-density \
        fill-timing-parallel

signoff-checks: insertion-delay check-floorplan utilization reset-xcheck unit-checks \
                final-scan-shift final-reset-xcheck check-abstract compare-lef compare-views bench-line-limit bench-lanes2 \
                fill-timing-parallel density signoff-runs check-handoff-sdc bank-holds survivor-check \
                stripe-done-cases spare-check scan-enable $(if $(ECO_BASE),base-check eco-checks spare-check-used-fault)

# The hand-off SDC is held to the figures of the sign-off run made here.
ifneq ($(filter signoff-checks,$(MAKECMDGOALS)),)
$(HANDOFF_RESULTS): | signoff-runs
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

# The kit's density deck runs on the same GDS in a configuration of its own.
# Its one open rule, TM2.c, is over the top's TopMetal2 and stands in
# signoff/pending.
DENSITY_CONFIG := signoff/pansharp_density.toml

signoff-density:
	signoff run $(DENSITY_CONFIG) --only drc --out $(SIGNOFF_DIR)/density

# The two runs go one after the other: side by side they took 42.2 of the
# machine's 47.2 GiB (run record grade-02). The peak memory of each goes to
# the run record.
signoff-runs:
	mkdir -p $(SIGNOFF_DIR)
	python3 scripts/peak_memory.py $(SIGNOFF_DIR)/signoff_full_memory.txt $(MAKE) signoff-full
	python3 scripts/peak_memory.py $(SIGNOFF_DIR)/signoff_density_memory.txt $(MAKE) signoff-density

# The release bars on the block built by make signoff, in a folder of their
# own; nothing may be open.
.PHONY: signoff-release

signoff-release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/release
