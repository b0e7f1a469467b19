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
