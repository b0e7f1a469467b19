# ============================================================================
# flow.mk    synthesis and layout through placement, with their checks
# ============================================================================

FLOW_DIR      ?= build/flow
FLOW_THREADS  ?= 8
LANES         ?= 4
DESIGN_JSON   ?= design.json
RTL_FILES     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

# The base layers are release 2.1's, so the layout stages build from its
# RTL. With ECO_BASE set to such a finished layout folder, FLOW_DIR instead
# holds a metal-only change of it: no layout stage runs there, its synthesis
# is of the project's RTL, and the placement checks read ECO_BASE.
ECO_BASE      ?=
ECO_CHANGES   ?= eco/release_2_2.txt
BASE_DESIGN   := designs/release_2_1.json
BASE_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BASE_DESIGN)'))['files']))")
LAYOUT_RTL    := $(if $(ECO_BASE),$(RTL_FILES),$(BASE_RTL))
PLACE_DIR     := $(or $(ECO_BASE),$(FLOW_DIR))

SDC_FUNC      := constraints/pansharp.func.sdc
SDC_SHIFT     := constraints/pansharp.shift.sdc
SDC_FILES     := $(SDC_FUNC) $(SDC_SHIFT) constraints/pansharp.common.sdc
FLOW_SCRIPTS  := flow/settings.tcl flow/setup.tcl

include tools/tools.mk

# A stage that fails a check leaves no database for the next one.
.DELETE_ON_ERROR:

export FLOW_DIR FLOW_THREADS SDC_FUNC
export NETLIST = $(FLOW_DIR)/synth/pansharp.v

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW_DIR)/synth/pansharp.v: RTL_FILES := $(LAYOUT_RTL)
$(FLOW_DIR)/synth/pansharp.v: $(LAYOUT_RTL) $(SDC_FILES) tools/synth.tcl
	$(call synthesize,$(FLOW_DIR)/synth,$(LANES))

# The proof of the placed netlist follows the synthesis that it starts from.
$(FLOW_DIR)/$(EQUIV_NAME)/pass: RTL_FILES := $(LAYOUT_RTL)

# The two-lane build is counted only, for the size plan.
$(FLOW_DIR)/synth_lanes2/pansharp.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	$(call synthesize,$(FLOW_DIR)/synth_lanes2,2)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

ifeq ($(ECO_BASE),)

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/synth/pansharp.v flow/floorplan.tcl $(FLOW_SCRIPTS) $(SDC_FILES) \
                              tests/abstract/release_1.2_pins.txt
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/logs/1_floorplan.log)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan_replace.tcl $(FLOW_SCRIPTS)
	$(call layout,flow/scan_replace.tcl,$(FLOW_DIR)/logs/2_scan.log)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_scan.odb flow/pdn.tcl $(FLOW_SCRIPTS)
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/logs/3_pdn.log)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/port_registers.tcl \
                         flow/scan_stitch.tcl flow/gate_merge.tcl flow/spares.tcl $(FLOW_SCRIPTS)
	$(call layout,flow/place.tcl,$(FLOW_DIR)/logs/4_place.log)

$(FLOW_DIR)/3_pdn.def: $(FLOW_DIR)/3_pdn.odb

$(FLOW_DIR)/4_place.v $(FLOW_DIR)/4_place.def: $(FLOW_DIR)/4_place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

$(FLOW_DIR)/check_floorplan.txt: $(FLOW_DIR)/4_place.odb scripts/check_floorplan.tcl
	CHECK_START_DEF=$(FLOW_DIR)/3_pdn.def CHECK_PLACED_DEF=$(FLOW_DIR)/4_place.def \
	    $(LAYOUT) scripts/check_floorplan.tcl > $@.log 2>&1 \
	    || { grep -E "^(pass|FAIL)|^floorplan check|Error" $@.log; exit 1; }
	grep -E "^(pass|FAIL)|^floorplan check" $@.log | tee $@

$(FLOW_DIR)/early.txt: $(FLOW_DIR)/4_place.def $(SDC_FILES)
	signoff run signoff/pansharp.toml --early $(FLOW_DIR)/4_place.def -D synth=$(FLOW_DIR)/synth/pansharp.v > $@.log 2>&1 \
	    || { tail -40 $@.log; exit 1; }
	tail -3 $@.log | tee $@

else

# The placement is the base's, which the frozen check holds, so its checks
# are the base's.
$(FLOW_DIR)/check_floorplan.txt: $(ECO_BASE)/check_floorplan.txt
	mkdir -p $(@D)
	cp $< $@
	cat $@

$(ECO_BASE)/check_floorplan.txt:
	$(MAKE) FLOW_DIR=$(ECO_BASE) ECO_BASE= check-floorplan

endif

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

PICTURE_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PICTURE_LEFS  := $(PICTURE_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                 $(PICTURE_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                 $(PICTURE_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
PICTURE_WIDTH := 1600

# $(call picture,DEF,PNG,VIEW,WIDTH): OpenROAD's picture of a DEF, all or signals
define picture
	mkdir -p $(FLOW_DIR)/logs
	PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_VIEW=$(3) PICTURE_WIDTH=$(4) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/$(notdir $(2)).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/$(notdir $(2)).log; exit 1; }
endef

# $(call unit_picture,DEF,PNG,REPORT): cells coloured by unit, with the table
# of units and zones. KLayout draws text only with its GUI libraries loaded,
# so it runs with -z on the offscreen platform; with -zz it crashed in the
# font lookup.
define unit_picture
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/unit_picture.py \
	    -rd design=$(1) -rd floorplan=$(PLACE_DIR)/3_pdn.def -rd lefs="$(PICTURE_LEFS)" \
	    -rd picture=$(2) -rd report=$(3) -rd width=$(PICTURE_WIDTH) \
	    > $(FLOW_DIR)/logs/$(notdir $(2)).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(notdir $(2)).log; exit 1; }
	tail -1 $(FLOW_DIR)/logs/$(notdir $(2)).log
endef

$(FLOW_DIR)/4_place.png: $(FLOW_DIR)/4_place.def flow/picture.tcl
	$(call picture,$<,$@,signals,$(PICTURE_WIDTH))

$(FLOW_DIR)/4_place_units.png: $(FLOW_DIR)/4_place.def $(FLOW_DIR)/3_pdn.def flow/unit_picture.py
	$(call unit_picture,$<,$@,$(FLOW_DIR)/reports/place_units.txt)

# ----------------------------------------------------------------------------
# Unit sizes
# ----------------------------------------------------------------------------

# The table of the specification's size section. SIZE_NETLIST can name
# another synthesis, such as the two-lane one.
SIZE_NETLIST ?= $(FLOW_DIR)/synth/pansharp.v

unit-sizes: $(SIZE_NETLIST) scripts/unit_sizes.py
	python3 scripts/unit_sizes.py $(SIZE_NETLIST) $(SLOW_LIBS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth synth-lanes2 unit-sizes floorplan scan pdn place picture check-floorplan equivalence early flow-ci

synth:           $(FLOW_DIR)/synth/pansharp.v
synth-lanes2:    $(FLOW_DIR)/synth_lanes2/pansharp.v
floorplan:       $(FLOW_DIR)/1_floorplan.odb
scan:            $(FLOW_DIR)/2_scan.odb
pdn:             $(FLOW_DIR)/3_pdn.odb
place:           $(FLOW_DIR)/4_place.odb
picture:         $(FLOW_DIR)/4_place.png $(FLOW_DIR)/4_place_units.png
check-floorplan: $(FLOW_DIR)/check_floorplan.txt
equivalence:     $(FLOW_DIR)/$(EQUIV_NAME)/pass
early:           $(FLOW_DIR)/early.txt

flow-ci: place check-floorplan early equivalence
