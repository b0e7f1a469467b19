# ============================================================================
# eco.mk    functional ECO of release 1.2 on the release 1.1 layout
# ============================================================================

# The frozen RTL and testbench stay as they are. The ECO's patches are
# applied to copies under build/eco, and every ECO target reads only those.
ECO_DIR        := build/eco
ECO_CONFIG     := signoff/pansharp_eco.toml
ECO_DESIGN     := eco/design.json
ECO_SOURCES    := $(ECO_DIR)/sources.txt

# Every target of the ECO build runs in a make of its own, on the ECO's
# folders, design and configuration.
ECO_MAKE        = $(MAKE) FLOW_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_DIR)/checks DESIGN_JSON=$(ECO_DESIGN) \
                          TB_DIR=$(ECO_DIR)/tb SIGNOFF_CONFIG=$(ECO_CONFIG) ECO_BUILD=1

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(ECO_SOURCES): eco/rtl.patch eco/tb.patch $(wildcard rtl/*.sv) $(wildcard tb/*)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	patch -p1 -s -d $(ECO_DIR) < eco/rtl.patch
	patch -p1 -s -d $(ECO_DIR) < eco/tb.patch
	cd $(ECO_DIR) && find rtl tb -type f | sort | xargs sha256sum > $(notdir $@)

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

.PHONY: eco-sources eco-function eco-unit-checks eco-bench-lanes2 eco-bench-line-limit

eco-sources: $(ECO_SOURCES)

eco-function: $(ECO_SOURCES)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 8 \
	    --out $(SIGNOFF_DIR)/eco-function

eco-unit-checks: $(ECO_SOURCES)
	$(ECO_MAKE) unit-checks

eco-bench-lanes2: $(ECO_SOURCES)
	$(ECO_MAKE) bench-lanes2

eco-bench-line-limit: $(ECO_SOURCES)
	$(ECO_MAKE) bench-line-limit

# ----------------------------------------------------------------------------
# ECO bench on the frozen RTL and on mutated copies
# ----------------------------------------------------------------------------

# The STRIPE_DONE run of the ECO bench on the RTL of release 1.1, which
# records the event while the last outputs still wait for out_ready. The
# target passes only if the run fails.
ECO_FROZEN_LOG := $(ECO_DIR)/checks/frozen/done_reset.log

.PHONY: eco-bench-frozen

eco-bench-frozen: $(ECO_SOURCES)
	$(require_simulator)
	mkdir -p $(dir $(ECO_FROZEN_LOG))
	-$(call simulate,pansharp_tb,$(ECO_FROZEN_LOG),$(SIM_MODELS) $(RTL_FILES) \
	    $(ECO_DIR)/tb/pansharp_tb.sv +test=done_reset +case=short_stripe +max_failures=12)
	grep -E "BENCH FAIL|BENCH PASS" $(ECO_FROZEN_LOG)
	grep -q "BENCH FAIL" $(ECO_FROZEN_LOG) && ! grep -q "^BENCH PASS" $(ECO_FROZEN_LOG)

# Each mutant drops one term of the stripe done condition in a copy of the
# ECO's RTL, and the named runs must fail on it. The unit checks repeat the
# sign-off bench list, and only the two-lane runs reach last_pass. The sed
# edits escape the ampersands of their replacement.
ECO_MUTANT_DIR := $(ECO_DIR)/mutants
ECO_DONE_TERM  := out_valid && out_ready && out_eos && last_pass

ECO_MUTANT_EDIT_drop_ready     := s/$(ECO_DONE_TERM)/out_valid \&\& out_eos \&\& last_pass/
ECO_MUTANT_EDIT_drop_eos       := s/$(ECO_DONE_TERM)/out_valid \&\& out_ready \&\& last_pass/
ECO_MUTANT_EDIT_drop_last_pass := s/$(ECO_DONE_TERM)/out_valid \&\& out_ready \&\& out_eos/
ECO_MUTANT_RUNS_drop_ready     := unit-checks
ECO_MUTANT_RUNS_drop_eos       := unit-checks
ECO_MUTANT_RUNS_drop_last_pass := bench-lanes2
ECO_MUTANTS                    := drop_ready drop_eos drop_last_pass

.PHONY: eco-mutants $(addprefix eco-mutant-,$(ECO_MUTANTS))

eco-mutants: $(addprefix eco-mutant-,$(ECO_MUTANTS))

$(addprefix eco-mutant-,$(ECO_MUTANTS)): eco-mutant-%: $(ECO_SOURCES)
	rm -rf $(ECO_MUTANT_DIR)/$*
	mkdir -p $(ECO_MUTANT_DIR)/$*
	cp -r $(ECO_DIR)/rtl $(ECO_MUTANT_DIR)/$*/rtl
	sed -i '$(ECO_MUTANT_EDIT_$*)' $(ECO_MUTANT_DIR)/$*/rtl/pansharp_seq.sv
	! cmp -s $(ECO_DIR)/rtl/pansharp_seq.sv $(ECO_MUTANT_DIR)/$*/rtl/pansharp_seq.sv
	! $(ECO_MAKE) $(ECO_MUTANT_RUNS_$*) CHECKS_DIR=$(ECO_MUTANT_DIR)/$*/checks \
	    UNIT_RTL_FILES="$(addprefix $(ECO_MUTANT_DIR)/$*/rtl/,$(notdir $(RTL_FILES)))" \
	    BENCH_RTL_FILES="$(addprefix $(ECO_MUTANT_DIR)/$*/rtl/,$(notdir $(RTL_FILES)))"
	@echo "mutant $* caught by $(ECO_MUTANT_RUNS_$*)"
