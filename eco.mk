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
# Layout
# ----------------------------------------------------------------------------

# The release database is rebuilt by the main flow. The ECO build reads it
# and the patched RTL's netlist, and writes its own final database.
ECO_START_DB   := build/flow/final/pansharp.odb
ECO_START_DEF  := build/flow/final/pansharp.def
ECO_REGISTERS  := eco/registers.txt
ECO_LEFS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

ifdef ECO_BUILD

$(FLOW_DIR)/cones.tcl: $(FLOW_DIR)/synth/pansharp.v $(ECO_REGISTERS) flow/eco_cones.py
	python3 flow/eco_cones.py $< $(ECO_REGISTERS) $@ $(ECO_LEFS)

$(FLOW_DIR)/8_finish.odb $(FINAL_DIR)/pansharp.odb $(FINAL_DIR)/pansharp.def &: export ECO_START := $(ECO_START_DB)
$(FLOW_DIR)/8_finish.odb $(FINAL_DIR)/pansharp.odb $(FINAL_DIR)/pansharp.def &: export ECO_CONES := $(FLOW_DIR)/cones.tcl
$(FLOW_DIR)/8_finish.odb $(FINAL_DIR)/pansharp.odb $(FINAL_DIR)/pansharp.def &: \
        $(ECO_START_DB) $(FLOW_DIR)/cones.tcl flow/eco_function.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)
	$(call layout,flow/eco_function.tcl,$(FLOW_DIR)/logs/8_eco_function.log)
	cat $(FLOW_DIR)/reports/finish_summary.txt

endif

.PHONY: eco-synth eco-layout

eco-synth: $(ECO_SOURCES)
	$(ECO_MAKE) $(ECO_DIR)/synth/pansharp.v

eco-layout: $(ECO_SOURCES)
	$(MAKE) $(ECO_START_DB)
	$(ECO_MAKE) $(ECO_DIR)/final/pansharp.odb

# ----------------------------------------------------------------------------
# Views and checks
# ----------------------------------------------------------------------------

# The chains are those of the release, because the ECO adds no flop, so
# the scan shift check takes their lengths from the release's stitch report.
ECO_CHECK_VARS := SCAN_REPORT=build/flow/logs/4_place.log SIGNOFF_DIR=$(ECO_DIR)/signoff
ECO_NETLIST    := $(ECO_DIR)/views/pansharp.v

.PHONY: eco-gds eco-views eco-equivalence eco-equivalence-old-logic eco-signoff-checks

eco-gds: eco-layout
	$(ECO_MAKE) gds

eco-views: eco-gds
	$(ECO_MAKE) views

# The ECO's final netlist is proved equal to the patched RTL. Its unchanged
# part comes from the release's synthesis, so its registers are matched by
# behaviour from reset rather than by name.
eco-equivalence: $(ECO_SOURCES)
	$(ECO_MAKE) equivalence EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_NAME=equivalence_final EQUIV_FINAL_MODE=replace

# The same proof must fail on the final netlist of release 1.1, whose
# STRIPE_DONE and BUSY logic is the old one, and name both changed registers.
ECO_OLD_LOGIC_LOG := $(ECO_DIR)/equivalence_old_logic.log

eco-equivalence-old-logic: $(ECO_SOURCES)
	$(MAKE) views
	if $(ECO_MAKE) equivalence EQUIV_NETLIST=$(FLOW_DIR)/views/pansharp.v EQUIV_NAME=equivalence_old_logic \
	       EQUIV_FINAL_MODE=replace > $(ECO_OLD_LOGIC_LOG) 2>&1; then \
	    echo "old logic: FAIL, the release 1.1 netlist was proved equal to the patched RTL"; exit 1; \
	fi
	$(call equivalence_difference,$(ECO_DIR)/equivalence_old_logic,$$(cat $(ECO_REGISTERS)))
	echo "old logic: pass, the release 1.1 netlist differs from the patched RTL at the changed registers"

# The abstract must keep the outline and every pin of release 1.1.
# LEF_BEFORE and LEF_AFTER can name other abstracts.
LEF_BEFORE ?= $(FLOW_DIR)/views/pansharp.lef
LEF_AFTER  ?= $(ECO_DIR)/views/pansharp.lef

.PHONY: eco-compare-lef

eco-compare-lef: scripts/compare_lef.py
	$(MAKE) $(LEF_BEFORE)
	mkdir -p $(ECO_DIR)/checks
	python3 scripts/compare_lef.py $(LEF_BEFORE) $(LEF_AFTER) > $(ECO_DIR)/checks/lef_comparison.txt; \
	    status=$$?; cat $(ECO_DIR)/checks/lef_comparison.txt; exit $$status

# Every own check of the release runs on the ECO, the two of the floorplan
# on the release database, and the two-lane runs, the proof against the
# patched RTL and the abstract comparison beside them. The proof that must
# fail on the old logic (eco-equivalence-old-logic) is run apart.
eco-signoff-checks: $(ECO_SOURCES)
	status=0; \
	$(MAKE) -k check-floorplan utilization || status=1; \
	$(ECO_MAKE) $(ECO_CHECK_VARS) -k signoff-checks bench-lanes2 || status=1; \
	$(MAKE) eco-equivalence eco-compare-lef || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: eco-reset-xcheck

eco-reset-xcheck: $(ECO_SOURCES)
	$(ECO_MAKE) reset-xcheck

ci: eco-function eco-unit-checks eco-bench-lanes2 eco-reset-xcheck

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The README's pictures of the block are drawn from the ECO's DEF, with a
# map of the cells that it added and removed, and an enlarged picture of the
# output corner, where the new STRIPE_DONE gates stand.
ECO_AREA := 2566 966 2592 996

doc/figures/eco_cells.png: $(ECO_DIR)/final/pansharp.def $(ECO_START_DEF) $(ECO_REGISTERS) flow/eco_picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/eco_picture.py \
	    -rd design=$< -rd start=$(ECO_START_DEF) -rd lefs="$(ECO_LEFS)" \
	    -rd registers="$$(cat $(ECO_REGISTERS))" -rd picture=$@ -rd width=1600 \
	    > $(ECO_DIR)/logs/eco_cells.png.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_cells.png.log; exit 1; }
	tail -1 $(ECO_DIR)/logs/eco_cells.png.log

doc/figures/eco_area.png: $(ECO_DIR)/final/pansharp.def $(ECO_START_DEF) $(ECO_REGISTERS) flow/eco_picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/eco_picture.py \
	    -rd design=$< -rd start=$(ECO_START_DEF) -rd lefs="$(ECO_LEFS)" \
	    -rd registers="$$(cat $(ECO_REGISTERS))" -rd picture=$@ -rd width=1100 -rd area="$(ECO_AREA)" \
	    > $(ECO_DIR)/logs/eco_area.png.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_area.png.log; exit 1; }
	tail -1 $(ECO_DIR)/logs/eco_area.png.log

.PHONY: eco-pictures

eco-pictures: $(ECO_SOURCES)
	$(ECO_MAKE) doc/figures/layout_small.png doc/figures/layout.png doc/figures/eco_cells.png doc/figures/eco_area.png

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
