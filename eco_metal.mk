# ============================================================================
# eco_metal.mk    metal-only ECO on a finished release layout
# ============================================================================

# The release layout is read from its build folder and never written: it is
# named by its absolute path, which no rule of the flow builds. The ECO
# writes its database, GDS, views and checks into a folder of its own.
ECO_RELEASE   ?= $(FLOW_DIR)
ECO_DIR       ?= build/eco02
ECO_CHANGES   ?= eco/revision_0002.txt
ECO_DEFINES   ?= PANSHARP_REVISION=16'h0002
ECO_CONFIG    ?= signoff/pansharp_eco02.toml

ECO_START     := $(abspath $(ECO_RELEASE))/final
ECO_FINAL     := $(ECO_DIR)/final
ECO_VIEWS     := $(ECO_DIR)/views
ECO_LOGS      := $(ECO_DIR)/logs
ECO_CHECKS    := $(ECO_DIR)/checks
KIT_LAYERS    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# $(call eco_step,COMMAND,LOG): one step with its log in the ECO folder
define eco_step
	mkdir -p $(ECO_LOGS)
	$(1) > $(ECO_LOGS)/$(2) 2>&1 || { tail -40 $(ECO_LOGS)/$(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Trial synthesis
# ----------------------------------------------------------------------------

# The project's RTL with the ECO's defines, for the proofs of the ECO layout.
$(ECO_DIR)/synth/pansharp.v: RTL_DEFINES := $(ECO_DEFINES)
$(ECO_DIR)/synth/pansharp.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	$(call synthesize,$(ECO_DIR)/synth,$(LANES))

# ----------------------------------------------------------------------------
# Reconnection and routing
# ----------------------------------------------------------------------------

# Only the nets of the change list are rerouted, on the release's cells,
# fill cells included. FLOW_DIR points the layout settings at the ECO folder.
$(ECO_FINAL)/pansharp.odb $(ECO_FINAL)/pansharp.def &: $(ECO_START)/pansharp.odb $(ECO_CHANGES) \
        flow/eco_metal.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)
	$(call eco_step,FLOW_DIR=$(ECO_DIR) ECO_START=$(ECO_START)/pansharp.odb ECO_CHANGES=$(ECO_CHANGES) \
	    $(LAYOUT) flow/eco_metal.tcl,eco_metal.log)
	cat $(ECO_DIR)/reports/eco_metal_moves.txt $(ECO_DIR)/reports/eco_metal_summary.txt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The fill is drawn again from the new wires. Activ and GatPoly fill follow
# the cell outlines alone, so they come out as in the release.
$(ECO_FINAL)/pansharp_unfilled.gds: $(ECO_FINAL)/pansharp.def flow/gds.py
	$(call eco_step,klayout -zz -r flow/gds.py \
	    -rd design=$< -rd gds=$@ -rd top=pansharp \
	    -rd tech=$(KLAYOUT_TECH) -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)",gds.log)
	tail -1 $(ECO_LOGS)/gds.log

$(ECO_FINAL)/pansharp.gds $(ECO_FINAL)/pansharp_fill.txt &: $(ECO_FINAL)/pansharp_unfilled.gds flow/fill.py
	$(call eco_step,klayout -zz -r flow/fill.py \
	    -rd source=$< -rd gds=$(ECO_FINAL)/pansharp.gds -rd top=pansharp \
	    -rd shapes=$(ECO_FINAL)/pansharp_fill.txt,fill.log)
	cat $(ECO_LOGS)/fill.log

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# A metal change alters the netlist, DEF and GDS. The abstract is written
# again only to be compared with the release's.
$(ECO_VIEWS)/pansharp.lef $(ECO_VIEWS)/pansharp.v $(ECO_VIEWS)/pansharp.gds &: \
        $(ECO_FINAL)/pansharp.odb $(ECO_FINAL)/pansharp.gds flow/views.tcl $(BACKEND_SCRIPTS)
	$(call eco_step,FLOW_DIR=$(ECO_DIR) VIEW_PART=layout $(LAYOUT) flow/views.tcl,views_layout.log)
	cp $(ECO_FINAL)/pansharp.def $(ECO_VIEWS)/pansharp.def

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The checks read the files as they are and build nothing, so that a check
# never starts the layout stage again.
# Every layer below Metal1 and every cell layer must be equal in the two
# GDS files, fill included. BASE_BEFORE and BASE_AFTER can name other files.
BASE_BEFORE ?= $(ECO_START)/pansharp.gds
BASE_AFTER  ?= $(ECO_FINAL)/pansharp.gds
BASE_REPORT ?= $(ECO_CHECKS)/base_layers.txt

.PHONY: eco-compare-base eco-compare-abstract

eco-compare-base: scripts/compare_base_layers.py
	mkdir -p $(dir $(BASE_REPORT)) $(ECO_LOGS)
	klayout -zz -r scripts/compare_base_layers.py -rd before=$(BASE_BEFORE) -rd after=$(BASE_AFTER) \
	    -rd top=pansharp -rd layers=$(KIT_LAYERS) -rd report=$(BASE_REPORT) -rd threads=$(FLOW_THREADS) \
	    > $(ECO_LOGS)/base_layers.log 2>&1; \
	    status=$$?; cat $(BASE_REPORT) 2> /dev/null || tail -20 $(ECO_LOGS)/base_layers.log; exit $$status

# The comparison must fail on a copy of the ECO's GDS with one Activ fill
# shape moved by one Metal1 pitch, and name that layer alone.
BASE_FAULT_GDS := $(ECO_CHECKS)/base_fault/activ_fill_moved.gds

.PHONY: eco-compare-base-fault

eco-compare-base-fault: scripts/move_fill_shape.py scripts/compare_base_layers.py
	mkdir -p $(dir $(BASE_FAULT_GDS)) $(ECO_LOGS)
	$(call eco_step,klayout -zz -r scripts/move_fill_shape.py -rd source=$(ECO_FINAL)/pansharp.gds -rd gds=$(BASE_FAULT_GDS) \
	    -rd top=pansharp -rd layer=1 -rd datatype=22 -rd step=0.48,base_fault_move.log)
	cat $(ECO_LOGS)/base_fault_move.log
	if $(MAKE) -s eco-compare-base BASE_AFTER=$(BASE_FAULT_GDS) BASE_REPORT=$(dir $(BASE_FAULT_GDS))base_layers.txt; then \
	    echo "base fault: FAIL, the moved Activ fill shape was not seen"; exit 1; fi
	grep -q "^FAIL: 1 of .* differ: Activ.filler 1/22$$" $(dir $(BASE_FAULT_GDS))base_layers.txt
	@echo "base fault: pass, the comparison failed on the moved Activ fill shape alone"

# The abstract must equal the release's byte for byte.
ABSTRACT_BEFORE ?= $(ECO_RELEASE)/views/pansharp.lef
ABSTRACT_AFTER  ?= $(ECO_VIEWS)/pansharp.lef

eco-compare-abstract:
	cmp $(ABSTRACT_BEFORE) $(ABSTRACT_AFTER)
	@echo "abstract: pass, $(ABSTRACT_AFTER) equals $(ABSTRACT_BEFORE)"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The groups that judge a metal change: frozen base layers, DRC, LVS, both
# proofs and timing. The configuration reads the release and ECO folders
# from its variables.
ECO_SIGNOFF_CHECKS ?= frozen,drc,lvs,rtl,equiv,timing
ECO_SIGNOFF_JOBS   ?= 4

.PHONY: eco-trial-signoff

eco-trial-signoff:
	signoff run $(ECO_CONFIG) --only $(ECO_SIGNOFF_CHECKS) -j $(ECO_SIGNOFF_JOBS) \
	    -D release=$(ECO_RELEASE) -D eco=$(ECO_DIR) --out $(ECO_DIR)/signoff

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: eco-trial eco-trial-synth eco-trial-layout eco-trial-gds eco-trial-views

eco-trial-synth:  $(ECO_DIR)/synth/pansharp.v
eco-trial-layout: $(ECO_FINAL)/pansharp.odb
eco-trial-gds:    $(ECO_FINAL)/pansharp.gds
eco-trial-views:  $(ECO_VIEWS)/pansharp.lef

eco-trial: eco-trial-synth eco-trial-views
	$(MAKE) eco-compare-base eco-compare-abstract
