# ============================================================================
# backend.mk    clock tree, routing, ECO, finish, GDS and views
# ============================================================================

KIT_LIBS         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KLAYOUT_TECH     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
STREAM_LEFS      := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                    $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                    $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
STREAM_CELLS     := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                    $(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

BACKEND_SCRIPTS  := $(FLOW_SCRIPTS) flow/config_backend.tcl flow/extract.tcl
FINAL_DIR        := $(FLOW_DIR)/final
VIEWS_DIR        := $(FLOW_DIR)/views
FINISH_SPEF      := $(FLOW_DIR)/parasitics/8_finish

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

ifeq ($(ECO_BASE),)

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/cts.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/logs/5_cts.log)

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_cts.odb flow/route.tcl $(BACKEND_SCRIPTS)
	$(call layout,flow/route.tcl,$(FLOW_DIR)/logs/6_route.log)

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/6_route.odb flow/eco.tcl $(BACKEND_SCRIPTS)
	$(call layout,flow/eco.tcl,$(FLOW_DIR)/logs/7_eco.log)

$(FLOW_DIR)/8_finish.odb $(FINAL_DIR)/pansharp.odb $(FINAL_DIR)/pansharp.def &: \
        $(FLOW_DIR)/7_eco.odb flow/finish.tcl $(BACKEND_SCRIPTS)
	$(call layout,flow/finish.tcl,$(FLOW_DIR)/logs/8_finish.log)
	cat $(FLOW_DIR)/reports/finish_summary.txt

else

# A metal-only change of the finished layout in ECO_BASE (eco_metal.mk)
$(FINAL_DIR)/pansharp.odb $(FINAL_DIR)/pansharp.def $(FINISH_SPEF)/slow.spef $(FINISH_SPEF)/fast.spef &: \
        $(ECO_BASE)/final/pansharp.odb $(ECO_CHANGES) flow/eco_metal.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)
	$(call eco_layout)

endif

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(FINAL_DIR)/pansharp_unfilled.gds: $(FINAL_DIR)/pansharp.def flow/gds.py
	klayout -zz -r flow/gds.py \
	    -rd design=$(FINAL_DIR)/pansharp.def -rd gds=$@ -rd top=pansharp \
	    -rd tech=$(KLAYOUT_TECH) -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" \
	    > $(FLOW_DIR)/logs/9_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/9_gds.log; exit 1; }
	tail -1 $(FLOW_DIR)/logs/9_gds.log

# Fill goes into the GDS alone. Its metal shapes are listed for the timing
# check with fill.
$(FINAL_DIR)/pansharp.gds $(FINAL_DIR)/pansharp_fill.txt &: $(FINAL_DIR)/pansharp_unfilled.gds flow/fill.py
	klayout -zz -r flow/fill.py \
	    -rd source=$(FINAL_DIR)/pansharp_unfilled.gds -rd gds=$(FINAL_DIR)/pansharp.gds -rd top=pansharp \
	    -rd shapes=$(FINAL_DIR)/pansharp_fill.txt \
	    > $(FLOW_DIR)/logs/9_fill.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/9_fill.log; exit 1; }
	cat $(FLOW_DIR)/logs/9_fill.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The routed block is extracted again with the metal fill of the GDS as
# grounded shapes, since sign-off's extraction skips fill. The hand-off SPEF
# and every Liberty model rest on that extraction.
FILL_SPEF_DIR := $(FLOW_DIR)/parasitics/fill
FILL_NOMINAL  := $(FILL_SPEF_DIR)/nominal.spef
VIEW_SPEF     := $(VIEWS_DIR)/pansharp_slow.spef $(VIEWS_DIR)/pansharp_fast.spef

$(FILL_NOMINAL): $(FINAL_DIR)/pansharp.def $(FINAL_DIR)/pansharp_fill.txt scripts/fill_timing.tcl
	mkdir -p $(FILL_SPEF_DIR) $(FLOW_DIR)/logs
	FILL_PART=extract FILL_DEF=$(FINAL_DIR)/pansharp.def FILL_SHAPES=$(FINAL_DIR)/pansharp_fill.txt FILL_SPEF=$@ \
	    openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/fill_timing.tcl \
	    > $(FLOW_DIR)/logs/10_views_fill_extract.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/10_views_fill_extract.log; exit 1; }
	grep "fill shapes added" $(FLOW_DIR)/logs/10_views_fill_extract.log

$(VIEW_SPEF) &: export VIEW_PART := parasitics
$(VIEW_SPEF) &: export VIEW_FILL_SPEF := $(FILL_NOMINAL)
$(VIEW_SPEF) &: $(FILL_NOMINAL) flow/views.tcl $(BACKEND_SCRIPTS)
	$(call layout,flow/views.tcl,$(FLOW_DIR)/logs/10_views_parasitics.log)

# Each Liberty model is written in a session of its own mode, corner and
# cell library. The models read by sign-off's cell library keep their
# names, and those of the kit's revision 0.1.4 carry it in theirs.
VIEW_MODES    := func shift
VIEW_CORNERS  := slow_1p08V_125C fast_1p32V_m40C
VIEW_MODELS   := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
                     $(VIEWS_DIR)/pansharp_$(mode)_$(corner).lib \
                     $(VIEWS_DIR)/pansharp_$(mode)_$(corner)_cells0p1p4.lib))

# $(call view_model,MODE,CORNER,CORNER_NAME,CELLS,SUFFIX)
define view_model
$(VIEWS_DIR)/pansharp_$(1)_$(3)$(5).lib: export VIEW_PART   := model
$(VIEWS_DIR)/pansharp_$(1)_$(3)$(5).lib: export VIEW_MODE   := $(1)
$(VIEWS_DIR)/pansharp_$(1)_$(3)$(5).lib: export VIEW_CORNER := $(2)
$(VIEWS_DIR)/pansharp_$(1)_$(3)$(5).lib: export VIEW_CELLS  := $(4)
$(VIEWS_DIR)/pansharp_$(1)_$(3)$(5).lib: $(FINAL_DIR)/pansharp.odb $(VIEWS_DIR)/pansharp_$(2).spef \
        flow/views.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)
	$$(call layout,flow/views.tcl,$(FLOW_DIR)/logs/10_views_$(1)_$(3)$(5).log)
endef

$(foreach mode,$(VIEW_MODES), \
    $(eval $(call view_model,$(mode),slow,slow_1p08V_125C,platform,)) \
    $(eval $(call view_model,$(mode),fast,fast_1p32V_m40C,platform,)) \
    $(eval $(call view_model,$(mode),slow,slow_1p08V_125C,kit,_cells0p1p4)) \
    $(eval $(call view_model,$(mode),fast,fast_1p32V_m40C,kit,_cells0p1p4)))

# The constraints of each mode and corner, with every value that the
# sign-off helper gives written out, so that the top reads them without it.
# OpenROAD runs them, because sign-off times the block in OpenROAD with the
# same helper. Each corner has a file of its own, because no single pclk
# register lies within 1 ps of the mean arrival at both corners.
VIEW_SDC      := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
                     $(VIEWS_DIR)/pansharp_$(mode)_$(corner).sdc))

$(VIEWS_DIR)/pansharp_func_%.sdc:             export VIEW_MODE   := func
$(VIEWS_DIR)/pansharp_shift_%.sdc:            export VIEW_MODE   := shift
$(VIEWS_DIR)/pansharp_%_slow_1p08V_125C.sdc:  export VIEW_CORNER := slow
$(VIEWS_DIR)/pansharp_%_fast_1p32V_m40C.sdc:  export VIEW_CORNER := fast
$(VIEWS_DIR)/pansharp_%.sdc: $(FINAL_DIR)/pansharp.def flow/handoff_sdc.tcl flow/settings.tcl $(SDC_FILES)
	mkdir -p $(FLOW_DIR)/logs
	openroad -exit -no_splash -threads $(FLOW_THREADS) flow/handoff_sdc.tcl \
	    > $(FLOW_DIR)/logs/10_views_sdc_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/10_views_sdc_$*.log; exit 1; }
	tail -1 $(FLOW_DIR)/logs/10_views_sdc_$*.log

$(VIEWS_DIR)/pansharp.lef $(VIEWS_DIR)/pansharp.v $(VIEWS_DIR)/pansharp.gds &: export VIEW_PART := layout
$(VIEWS_DIR)/pansharp.lef $(VIEWS_DIR)/pansharp.v $(VIEWS_DIR)/pansharp.gds &: \
        $(FINAL_DIR)/pansharp.odb $(FINAL_DIR)/pansharp.gds flow/views.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)
	$(call layout,flow/views.tcl,$(FLOW_DIR)/logs/10_views_layout.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The limit holds at slow. The fast corner is timed in a session of its own
# and reported for the top's hold balance. Both corners are timed again with
# the hand-off SPEF, which carries the fill, and the limit holds there too.
INSERTION_RUN = INSERTION_DB=$(FINAL_DIR)/pansharp.odb INSERTION_SPEF=$(1) INSERTION_CORNER=$(2) \
    $(LAYOUT) scripts/insertion_delay.tcl > $(3) 2>&1 || { grep -E "^(pass|FAIL)|Error" $(3); exit 1; }
INSERTION_LINES := ^(pass|FAIL)|corner|_ns|levels|lead

$(FLOW_DIR)/insertion_delay.txt: $(FINAL_DIR)/pansharp.odb $(VIEW_SPEF) scripts/insertion_delay.tcl
	$(call INSERTION_RUN,$(FINISH_SPEF)/slow.spef,slow,$@.log)
	$(call INSERTION_RUN,$(FINISH_SPEF)/fast.spef,fast,$@.fast.log)
	$(call INSERTION_RUN,$(VIEWS_DIR)/pansharp_slow.spef,slow,$@.fill.log)
	$(call INSERTION_RUN,$(VIEWS_DIR)/pansharp_fast.spef,fast,$@.fill_fast.log)
	grep -hE "$(INSERTION_LINES)" $@.log $@.fast.log > $@
	grep -hE "$(INSERTION_LINES)" $@.fill.log $@.fill_fast.log | sed 's/^/fill  /' >> $@
	cat $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Pictures of the finished block, committed with the documents: the small
# one for the README with every layer, the large one without the supply nets
# and fill, and the cells coloured by unit.
doc/figures/layout_small.png: $(FINAL_DIR)/pansharp.def flow/picture.tcl
	$(call picture,$<,$@,all,690)

doc/figures/layout.png: $(FINAL_DIR)/pansharp.def flow/picture.tcl
	$(call picture,$<,$@,signals,$(PICTURE_WIDTH))

doc/figures/units.png: $(FINAL_DIR)/pansharp.def $(PLACE_DIR)/3_pdn.def flow/unit_picture.py
	$(call unit_picture,$<,$@,$(FLOW_DIR)/reports/final_units.txt)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: cts route eco finish gds views insertion-delay layout-picture

layout-picture:  doc/figures/layout_small.png doc/figures/layout.png doc/figures/units.png

cts:             $(FLOW_DIR)/5_cts.odb
route:           $(FLOW_DIR)/6_route.odb
eco:             $(FLOW_DIR)/7_eco.odb
finish:          $(FLOW_DIR)/8_finish.odb
gds:             $(FINAL_DIR)/pansharp.gds
views:           $(VIEWS_DIR)/pansharp.lef $(VIEW_SPEF) $(VIEW_MODELS) $(VIEW_SDC)
insertion-delay: $(FLOW_DIR)/insertion_delay.txt

# Constraint files of earlier forms (copies of the project's constraints,
# one file per mode) are removed, so that the top cannot take them for
# current ones.
VIEW_SDC_STALE = $(filter-out $(VIEW_SDC),$(wildcard $(VIEWS_DIR)/pansharp*.sdc))

views:
	$(if $(VIEW_SDC_STALE),rm -f $(VIEW_SDC_STALE))
