# ============================================================================
# eco_metal.mk    metal-only ECO of the finished release 2.1 layout
# ============================================================================

# Release 2.2 is a metal-only change of release 2.1. BASE_DIR holds the
# release 2.1 layout, rebuilt from its RTL to its final DEF, which must equal
# the released one byte for byte. ECO_DIR holds the changed layout with its
# own synthesis of the project's RTL, views and checks; make runs there with
# FLOW_DIR=$(ECO_DIR) ECO_BASE=$(BASE_DIR) (ECO_MODE).
BASE_DIR      := build/flow
ECO_DIR       := build/eco
ECO_MODE      := FLOW_DIR=$(ECO_DIR) ECO_BASE=$(BASE_DIR)
BASE_SUMS     := designs/release_2_1.sha256
KIT_LAYERS    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# The change list's nets are moved on the base's cells, fill cells included,
# and rerouted alone. The stage extracts the result as the finish stage does.
define eco_layout
	mkdir -p $(FLOW_DIR)/logs
	ECO_START=$(abspath $(ECO_BASE))/final/pansharp.odb ECO_CHANGES=$(ECO_CHANGES) \
	    $(LAYOUT) flow/eco_metal.tcl > $(FLOW_DIR)/logs/8_eco_metal.log 2>&1 \
	    || { tail -40 $(FLOW_DIR)/logs/8_eco_metal.log; exit 1; }
	cat $(FLOW_DIR)/reports/eco_metal_moves.txt $(FLOW_DIR)/reports/eco_metal_summary.txt
endef

# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------

.PHONY: base-layout base-check base-rtl-check base-check-fault

# designs/release_2_1.sha256 holds the sha256sum lines of release 2.1's RTL
# files (commit e9b9b6d) and of its final DEF. The RTL must be release
# 2.1's before anything is built from it, and the final DEF release 2.1's
# once built.
base-rtl-check:
	grep -v " $(BASE_DIR)/final/" $(BASE_SUMS) | sha256sum --quiet -c -
	@echo "pass  base RTL equals release 2.1's"

base-check:
	sha256sum --quiet -c $(BASE_SUMS)
	@echo "pass  base RTL and final DEF equal release 2.1's"

base-layout: base-rtl-check
	$(MAKE) FLOW_DIR=$(BASE_DIR) ECO_BASE= gds $(BASE_DIR)/views/pansharp.lef
	$(MAKE) base-check

# The check must fail on a base RTL file with one character changed.
BASE_FAULT_DIR := $(CHECKS_DIR)/eco/base_rtl_fault

base-check-fault:
	rm -rf $(BASE_FAULT_DIR) && mkdir -p $(BASE_FAULT_DIR)/designs
	cp -r designs/release_2_1 $(BASE_FAULT_DIR)/designs/
	cp -r rtl $(BASE_FAULT_DIR)/
	sed -i '0,/LANES = 4/s//LANES = 2/' $(BASE_FAULT_DIR)/designs/release_2_1/pansharp_seq.sv
	if (cd $(BASE_FAULT_DIR) && grep -v " $(BASE_DIR)/final/" $(abspath $(BASE_SUMS)) | sha256sum --quiet -c - \
	        > check.log 2>&1); then echo "FAIL  base fault: a changed base RTL file passed"; exit 1; fi
	grep -q "pansharp_seq.sv: FAILED" $(BASE_FAULT_DIR)/check.log
	@echo "pass  base fault: the check failed on the changed sequencer alone"

ifneq ($(ECO_BASE),)
$(ECO_BASE)/final/pansharp.odb:
	$(MAKE) base-layout
endif

# ----------------------------------------------------------------------------
# Comparisons with the base
# ----------------------------------------------------------------------------

# Every layer below Metal1 and every cell layer must be equal in the two
# GDS files, fill included. BASE_BEFORE and BASE_AFTER can name other files.
ECO_CHECKS  := $(CHECKS_DIR)/eco
BASE_BEFORE ?= $(BASE_DIR)/final/pansharp.gds
BASE_AFTER  ?= $(ECO_DIR)/final/pansharp.gds
BASE_REPORT ?= $(ECO_CHECKS)/base_layers.txt

.PHONY: eco-compare-base eco-compare-base-fault eco-compare-abstract eco-compare-abstract-fault eco-checks

eco-compare-base: scripts/compare_base_layers.py
	mkdir -p $(dir $(BASE_REPORT))
	klayout -zz -r scripts/compare_base_layers.py -rd before=$(BASE_BEFORE) -rd after=$(BASE_AFTER) \
	    -rd top=pansharp -rd layers=$(KIT_LAYERS) -rd report=$(BASE_REPORT) -rd threads=$(FLOW_THREADS) \
	    > $(BASE_REPORT).log 2>&1; \
	    status=$$?; cat $(BASE_REPORT) 2> /dev/null || tail -20 $(BASE_REPORT).log; exit $$status

# The comparison must fail on a copy of the ECO's GDS with one Activ fill
# shape moved by one Metal1 pitch, and name that layer alone.
BASE_FAULT_GDS := $(ECO_CHECKS)/base_fault/activ_fill_moved.gds

eco-compare-base-fault: scripts/move_fill_shape.py scripts/compare_base_layers.py
	mkdir -p $(dir $(BASE_FAULT_GDS))
	klayout -zz -r scripts/move_fill_shape.py -rd source=$(BASE_AFTER) -rd gds=$(BASE_FAULT_GDS) \
	    -rd top=pansharp -rd layer=1 -rd datatype=22 -rd step=0.48 > $(BASE_FAULT_GDS).log 2>&1 \
	    || { tail -20 $(BASE_FAULT_GDS).log; exit 1; }
	cat $(BASE_FAULT_GDS).log
	if $(MAKE) -s eco-compare-base BASE_AFTER=$(BASE_FAULT_GDS) BASE_REPORT=$(dir $(BASE_FAULT_GDS))base_layers.txt; then \
	    echo "FAIL  base fault: the moved Activ fill shape was not seen"; exit 1; fi
	grep -q "^FAIL: 1 of .* differ: Activ.filler 1/22$$" $(dir $(BASE_FAULT_GDS))base_layers.txt
	@echo "pass  base fault: the comparison failed on the moved Activ fill shape alone"

# The abstract must equal release 2.1's byte for byte, and the comparison
# must fail on a copy with one pin shape moved.
ABSTRACT_BEFORE ?= $(BASE_DIR)/views/pansharp.lef
ABSTRACT_AFTER  ?= $(ECO_DIR)/views/pansharp.lef
ABSTRACT_FAULT  := $(ECO_CHECKS)/abstract_fault/pansharp.lef

eco-compare-abstract:
	cmp $(ABSTRACT_BEFORE) $(ABSTRACT_AFTER)
	@echo "pass  abstract: $(ABSTRACT_AFTER) equals $(ABSTRACT_BEFORE)"

eco-compare-abstract-fault:
	mkdir -p $(dir $(ABSTRACT_FAULT))
	awk '/^ *RECT / && !done { $$2 = sprintf("%.3f", $$2 + 0.48); done = 1 } { print }' \
	    $(ABSTRACT_AFTER) > $(ABSTRACT_FAULT)
	if $(MAKE) -s eco-compare-abstract ABSTRACT_AFTER=$(ABSTRACT_FAULT) > $(ABSTRACT_FAULT).log 2>&1; then \
	    echo "FAIL  abstract fault: a moved pin shape was not seen"; exit 1; fi
	@echo "pass  abstract fault: the comparison failed on one pin shape moved by 0.48 um"

eco-checks: eco-compare-base eco-compare-base-fault eco-compare-abstract eco-compare-abstract-fault \
            eco-nets eco-compare-nets-fault eco-fill-changes

# Where the metal fill differs from the base's, in 50 um squares, for the
# run record: the fill is drawn again over the whole GDS, and changes only
# where the rerouted wires are.
FILL_CHANGES := $(ECO_CHECKS)/fill_changes.txt

.PHONY: eco-fill-changes

eco-fill-changes: scripts/fill_changes.py
	mkdir -p $(ECO_CHECKS)
	klayout -zz -r scripts/fill_changes.py -rd before=$(BASE_BEFORE) -rd after=$(BASE_AFTER) -rd top=pansharp \
	    -rd report=$(FILL_CHANGES) -rd threads=$(FLOW_THREADS) > $(FILL_CHANGES).log 2>&1 \
	    || { tail -20 $(FILL_CHANGES).log; exit 1; }
	head -12 $(FILL_CHANGES)

# ----------------------------------------------------------------------------
# Rerouted nets and picture
# ----------------------------------------------------------------------------

# Every net whose wiring or pins differ from the base's, with its length
# before and after, sorted into the change list's nets, the nets that lost
# a pin to a move and the neighbours that the router moved.
ECO_NETS := $(ECO_DIR)/reports/nets_compare.txt

$(ECO_NETS): $(BASE_DIR)/final/pansharp.def $(ECO_DIR)/final/pansharp.def $(ECO_CHANGES) scripts/compare_nets.py
	python3 scripts/compare_nets.py $(BASE_DIR)/final/pansharp.def $(ECO_DIR)/final/pansharp.def \
	    --changes $(ECO_CHANGES) --moves $(ECO_DIR)/reports/eco_metal_moves.txt --report $@
	tail -1 $@

# The comparison must fail on a copy of the ECO's DEF without its NETS
# section.
NETS_FAULT := $(ECO_CHECKS)/nets_fault

.PHONY: eco-nets eco-compare-nets-fault eco-picture

eco-nets: $(ECO_NETS)

eco-compare-nets-fault: scripts/compare_nets.py
	mkdir -p $(NETS_FAULT)
	sed '/^NETS /,/^END NETS/d' $(ECO_DIR)/final/pansharp.def > $(NETS_FAULT)/no_nets.def
	if python3 scripts/compare_nets.py $(BASE_DIR)/final/pansharp.def $(NETS_FAULT)/no_nets.def \
	        --report $(NETS_FAULT)/nets_compare.txt 2> $(NETS_FAULT)/nets_compare.log; then \
	    echo "FAIL  nets fault: a DEF without NETS was accepted"; exit 1; fi
	grep -q "no NETS section" $(NETS_FAULT)/nets_compare.log
	@echo "pass  nets fault: the comparison failed on a DEF without its NETS section"

# The ECO layout with the spares that it uses and its rerouted nets marked
eco-picture: doc/figures/eco_release_2_2.png

doc/figures/eco_release_2_2.png doc/figures/eco_release_2_2_zoom.png &: $(ECO_DIR)/final/pansharp.def $(ECO_NETS) \
        flow/eco_picture.py scripts/compare_nets.py
	mkdir -p $(ECO_DIR)/logs
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/eco_picture.py \
	    -rd design=$(ECO_DIR)/final/pansharp.def -rd lefs="$(PICTURE_LEFS)" -rd nets=$(ECO_NETS) \
	    -rd picture=doc/figures/eco_release_2_2.png -rd zoom=doc/figures/eco_release_2_2_zoom.png \
	    -rd width=$(PICTURE_WIDTH) > $(ECO_DIR)/logs/eco_picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/eco_picture.log; exit 1; }
	tail -2 $(ECO_DIR)/logs/eco_picture.log
