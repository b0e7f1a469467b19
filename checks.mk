# ============================================================================
# checks.mk    scan shift, reset X check, utilization and bench runs
# ============================================================================

CHECKS_DIR     ?= build/checks
TB_DIR         ?= tb
CHECK_THREADS  ?= 4
SIGNOFF_CONFIG ?= signoff/pansharp.toml

SIM_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_MASTER).v

# flow.mk exports NETLIST as the synthesized netlist for the layout stages,
# so only a NETLIST given on the command line selects the netlist checked
# here. Such a netlist is never a prerequisite, to keep make from rebuilding
# the layout from it.
ifeq ($(origin NETLIST),command line)
CHECK_NETLIST  := $(NETLIST)
NETLIST_DEPS   :=
else
CHECK_NETLIST  := $(PLACE_DIR)/4_place.v
NETLIST_DEPS   := $(CHECK_NETLIST)
endif

define require_simulator
$(if $(value simulate_netlist),,$(error no simulator command: tools/tools.mk defines no simulate_netlist))
endef

.PHONY: scan-shift reset-xcheck utilization

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Chain lengths come from the stitch report of the placement stage, which
# also covers the netlists of the later stages.
SCAN_REPORT ?= $(PLACE_DIR)/logs/4_place.log
SCAN_DIR    := $(CHECKS_DIR)/scan_shift

scan-shift: $(NETLIST_DEPS) $(TB_DIR)/scan_shift_tb.sv scripts/scan_shift.tcl
	$(require_simulator)
	mkdir -p $(SCAN_DIR)
	tclsh scripts/scan_shift.tcl lengths $(SCAN_REPORT) $(CHECK_NETLIST) $(SCAN_DIR)/lengths.args
	$(call simulate_netlist,pansharp_scan_shift_tb,$(SCAN_DIR)/shift.log, \
	    $(SIM_MODELS) $(CHECK_NETLIST) $(TB_DIR)/scan_shift_tb.sv $$(cat $(SCAN_DIR)/lengths.args)) \
	    || { grep -E "^chain|SCAN FAIL" $(SCAN_DIR)/shift.log; \
	         grep -i -m 10 error $(SCAN_DIR)/shift.log | grep -v "SCAN FAIL"; exit 1; }
	grep -E "^chain [0-9]+: [0-9]+ flops|^SCAN" $(SCAN_DIR)/shift.log
	grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log || { echo "no SCAN PASS in $(SCAN_DIR)/shift.log"; exit 1; }

# ----------------------------------------------------------------------------
# Reset X check
# ----------------------------------------------------------------------------

# The RTL is checked unless NETLIST is given. XCHECK_ARGS takes plusargs,
# such as +x_input=rst_n, which must fail.
XCHECK_ARGS ?=
XCHECK_DIR  := $(CHECKS_DIR)/reset_xcheck

ifeq ($(origin NETLIST),command line)
XCHECK_RUN   := simulate_netlist
XCHECK_FILES  = $(CHECK_NETLIST)
XCHECK_LOG   := $(XCHECK_DIR)/netlist.log
else
XCHECK_RUN   := simulate
XCHECK_FILES  = $(RTL_FILES)
XCHECK_LOG   := $(XCHECK_DIR)/rtl.log
endif

reset-xcheck: $(TB_DIR)/reset_xcheck.sv
	$(require_simulator)
	mkdir -p $(XCHECK_DIR)
	$(call $(XCHECK_RUN),pansharp_reset_xcheck,$(XCHECK_LOG), \
	    $(SIM_MODELS) $(XCHECK_FILES) $(TB_DIR)/reset_xcheck.sv $(XCHECK_ARGS)) \
	    || { grep -E "^unknown|XCHECK FAIL" $(XCHECK_LOG); \
	         grep -i -m 10 error $(XCHECK_LOG) | grep -v "XCHECK FAIL"; exit 1; }
	grep -E "^unknown|^XCHECK" $(XCHECK_LOG)
	grep -q "^XCHECK PASS" $(XCHECK_LOG) || { echo "no XCHECK PASS in $(XCHECK_LOG)"; exit 1; }

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Only the utilization line of the floorplan check is used here, so a
# failure of its other rules, which check-floorplan judges, is ignored.
# The figures agree only before filler and decap cells are inserted,
# because the sign-off figure leaves them out.
PLACED_DEF            ?= $(PLACE_DIR)/4_place.def
START_DEF             ?= $(PLACE_DIR)/3_pdn.def
UTILIZATION_TOLERANCE ?= 0.1
UTILIZATION_DIR       := $(CHECKS_DIR)/utilization

utilization: $(PLACED_DEF) $(START_DEF) scripts/check_floorplan.tcl scripts/utilization.tcl
	mkdir -p $(UTILIZATION_DIR)
	-CHECK_START_DEF=$(START_DEF) CHECK_PLACED_DEF=$(PLACED_DEF) \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(UTILIZATION_DIR)/floorplan.log 2>&1
	signoff run $(SIGNOFF_CONFIG) --only placement -D layout=$(basename $(PLACED_DEF)) \
	    --out $(CHECKS_DIR)/placement > $(UTILIZATION_DIR)/signoff.log 2>&1 \
	    || { tail -20 $(UTILIZATION_DIR)/signoff.log; exit 1; }
	tclsh scripts/utilization.tcl $(UTILIZATION_DIR)/floorplan.log \
	    $(CHECKS_DIR)/placement/report.json $(UTILIZATION_TOLERANCE) $(PLACED_DEF)

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# The worst setup and hold endpoints of the last whole sign-off run, by class.
MARGINS_RUN ?= $(SIGNOFF_DIR)/full

.PHONY: margins

margins: scripts/margins.py
	mkdir -p $(CHECKS_DIR)
	python3 scripts/margins.py $(MARGINS_RUN) $(CHECKS_DIR)/class_endpoints.tsv > $(CHECKS_DIR)/margins.rst
	cat $(CHECKS_DIR)/margins.rst

# The worst setup path of each class in the same run, with its stages, the
# launch's clock-to-output, the delay on heavy nets and the clock skew.
.PHONY: class-paths

class-paths: margins scripts/class_paths.tcl scripts/class_paths.py
	CLASS_RUN=$(MARGINS_RUN) CLASS_ENDPOINTS=$(CHECKS_DIR)/class_endpoints.tsv \
	    CLASS_REPORT=$(CHECKS_DIR)/class_paths.txt FLOW_THREADS=$(FLOW_THREADS) \
	    openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/class_paths.tcl \
	    > $(CHECKS_DIR)/class_paths.log 2>&1 || { tail -20 $(CHECKS_DIR)/class_paths.log; exit 1; }
	python3 scripts/class_paths.py $(CHECKS_DIR)/class_paths.txt $(CHECKS_DIR)/class_endpoints.tsv \
	    > $(CHECKS_DIR)/class_paths.rst || { cat $(CHECKS_DIR)/class_paths.rst; exit 1; }
	cat $(CHECKS_DIR)/class_paths.rst

# ----------------------------------------------------------------------------
# Unit checks
# ----------------------------------------------------------------------------

# Every bench run is repeated with checks bound into u_pyr1 and the SRAM
# wrappers. The sign-off bench may not reach inside the design, so these
# checks run here. UNIT_RTL_FILES can point at a changed copy of the RTL.
UNIT_DIR       := $(CHECKS_DIR)/unit_checks
UNIT_RTL_FILES ?= $(RTL_FILES)
BENCH_RUNS     := $(shell python3 -c "import json; print(' '.join(run.replace(' ', '@') for run in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")

.PHONY: unit-checks

unit-checks: $(TB_DIR)/pansharp_tb.sv $(TB_DIR)/pansharp_bind.sv $(DESIGN_JSON)
	$(require_simulator)
	mkdir -p $(UNIT_DIR)
	@status=0; index=0; \
	for run in $(BENCH_RUNS); do \
	    index=$$((index + 1)); \
	    log=$(UNIT_DIR)/run$$index.log; \
	    if $(call simulate,pansharp_tb,$$log,$(SIM_MODELS) $(UNIT_RTL_FILES) \
	           $(TB_DIR)/pansharp_tb.sv $(TB_DIR)/pansharp_bind.sv $$(echo $$run | tr @ ' ')) \
	       && grep -q "^BENCH PASS" $$log; then \
	        echo "pass  run $$index: $$run" | tr @ ' '; \
	    else \
	        echo "FAIL  run $$index: $$run" | tr @ ' '; \
	        grep -m 2 -E "ERROR|BENCH FAIL" $$log; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off survivor
# ----------------------------------------------------------------------------

# The mutant that the sign-off mutant check keeps alive, bit 1 of u_pyr1's
# window_valid stuck at 1 from the first edge after reset, in a copy of the
# RTL. It adds a level-1 sample on every line after one without taps and
# shifts the window there, so the unit checks and the bank hold check must
# both fail on it.
SURVIVOR_DIR  := $(CHECKS_DIR)/survivor
SURVIVOR_RTL   = $(addprefix $(SURVIVOR_DIR)/rtl/,$(notdir $(RTL_FILES)))
SURVIVOR_EDIT := s/    else if \(advance\) begin\n      vertical_valid <= column_taps_valid;\n      window_valid   <= \{window_valid\[1:0\], vertical_valid\};\n    end\n/    else begin\n      if (advance) begin\n        vertical_valid <= column_taps_valid;\n        window_valid   <= {window_valid[1:0], vertical_valid};\n      end\n      window_valid[1] <= 1\x27b1;\n    end\n/

.PHONY: survivor-check

survivor-check:
	@rm -rf $(SURVIVOR_DIR); mkdir -p $(SURVIVOR_DIR)/rtl
	@cp $(RTL_FILES) $(SURVIVOR_DIR)/rtl/
	@perl -0pi -e '$(SURVIVOR_EDIT)' $(SURVIVOR_DIR)/rtl/pansharp_pyr1.sv
	@if cmp -s rtl/pansharp_pyr1.sv $(SURVIVOR_DIR)/rtl/pansharp_pyr1.sv; then \
	    echo "survivor: the edit changed nothing"; exit 1; \
	fi
	@for check in unit-checks bank-holds; do \
	    result=$(SURVIVOR_DIR)/$$check.txt; \
	    if $(MAKE) -s $$check CHECKS_DIR=$(SURVIVOR_DIR) HOLD_DIR=$(SURVIVOR_DIR)/holds \
	           UNIT_RTL_FILES="$(SURVIVOR_RTL)" HOLD_RTL_FILES="$(SURVIVOR_RTL)" > $$result 2>&1; then \
	        echo "survivor, $$check: FAIL, the check passed"; exit 1; \
	    fi; \
	    if ! grep -q "ERROR: tb/" $$result; then \
	        echo "survivor, $$check: FAIL, no check failed"; head -5 $$result; exit 1; \
	    fi; \
	    echo "survivor, $$check: caught in $$(grep -c '^FAIL' $$result) of $$(grep -c -E '^(pass|FAIL) ' $$result) runs"; \
	    grep -h -m 1 "ERROR: tb/" $$result; \
	done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The abstract is held to the finished layout. ABSTRACT_LEF can point at
# another abstract.
ABSTRACT_LEF ?= $(VIEWS_DIR)/pansharp.lef

.PHONY: check-abstract compare-views

check-abstract: $(ABSTRACT_LEF) $(FINAL_DIR)/pansharp.def scripts/check_abstract.tcl
	mkdir -p $(CHECKS_DIR)
	ABSTRACT_LEF=$(ABSTRACT_LEF) ABSTRACT_DEF=$(FINAL_DIR)/pansharp.def \
	    $(LAYOUT) scripts/check_abstract.tcl > $(CHECKS_DIR)/abstract.log 2>&1 \
	    || { grep -E "^(pass|FAIL)|^abstract check|Error" $(CHECKS_DIR)/abstract.log; exit 1; }
	grep -E "^(pass|FAIL)|^abstract check" $(CHECKS_DIR)/abstract.log

# The abstract keeps the outline, pins and pin order of release 1.2, so
# that the chip top does not change.
PIN_TABLE ?= tests/abstract/release_1.2_pins.txt

.PHONY: compare-lef

compare-lef: $(ABSTRACT_LEF) $(PIN_TABLE) scripts/compare_lef.py
	mkdir -p $(CHECKS_DIR)
	python3 scripts/compare_lef.py compare $(PIN_TABLE) $(ABSTRACT_LEF) > $(CHECKS_DIR)/lef_comparison.txt; \
	    status=$$?; cat $(CHECKS_DIR)/lef_comparison.txt; exit $$status

# Each Liberty model and the abstract are read back in a session of their
# own and timed as one instance under the mode's constraints, against the
# routed block with the hand-off parasitics, which carry the fill, and the
# same cell library. MODELS_DIR can point at other models, with
# VIEWS_CHECK_DIR apart so that the results of the two don't mix.
MODELS_DIR       ?= $(VIEWS_DIR)
VIEWS_CHECK_DIR  ?= $(CHECKS_DIR)/views
VIEWS_TOLERANCE  ?= 0.010
VIEWS_PAIRS      :=

# $(call view_timing,MODE,CORNER,CORNER_NAME,CELLS,SUFFIX)
define view_timing
$(VIEWS_CHECK_DIR)/flat_$(1)_$(2)$(5).txt: $(FINAL_DIR)/pansharp.odb $(VIEWS_DIR)/pansharp_$(2).spef \
        scripts/time_views.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	mkdir -p $(VIEWS_CHECK_DIR)
	VIEWS_ROLE=flat VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_CELLS=$(4) VIEWS_RESULTS=$$@ \
	    VIEWS_DB=$(FINAL_DIR)/pansharp.odb VIEWS_SPEF=$(VIEWS_DIR)/pansharp_$(2).spef \
	    $(LAYOUT) scripts/time_views.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(VIEWS_CHECK_DIR)/model_$(1)_$(2)$(5).txt: $(VIEWS_CHECK_DIR)/flat_$(1)_$(2)$(5).txt \
        $(MODELS_DIR)/pansharp_$(1)_$(3)$(5).lib $(ABSTRACT_LEF) scripts/time_views.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	VIEWS_ROLE=model VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_CELLS=$(4) VIEWS_RESULTS=$$@ \
	    VIEWS_LIB=$(MODELS_DIR)/pansharp_$(1)_$(3)$(5).lib VIEWS_LEF=$(ABSTRACT_LEF) \
	    VIEWS_REFERENCE=$(VIEWS_CHECK_DIR)/flat_$(1)_$(2)$(5).txt \
	    $(LAYOUT) scripts/time_views.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

VIEWS_PAIRS += $(VIEWS_CHECK_DIR)/flat_$(1)_$(2)$(5).txt $(VIEWS_CHECK_DIR)/model_$(1)_$(2)$(5).txt
endef

$(foreach mode,func shift, \
    $(eval $(call view_timing,$(mode),slow,slow_1p08V_125C,platform,)) \
    $(eval $(call view_timing,$(mode),fast,fast_1p32V_m40C,platform,)) \
    $(eval $(call view_timing,$(mode),slow,slow_1p08V_125C,kit,_cells0p1p4)) \
    $(eval $(call view_timing,$(mode),fast,fast_1p32V_m40C,kit,_cells0p1p4)))

compare-views: $(VIEWS_PAIRS) scripts/compare_views.tcl
	tclsh scripts/compare_views.tcl $(VIEWS_TOLERANCE) $(VIEWS_PAIRS) > $(VIEWS_CHECK_DIR)/comparison.txt; \
	    status=$$?; cat $(VIEWS_CHECK_DIR)/comparison.txt; exit $$status

# The hand-off SDC of each mode and corner is read in OpenSTA alone, which
# has no sign-off helper, on the netlist and that corner's parasitics of a
# sign-off run. Its worst slack by port group must lie within 1 ps of that
# run's. HANDOFF_RUN can point at another sign-off run, and HANDOFF_SDC_DIR
# at other constraints, with HANDOFF_CHECK_DIR apart.
HANDOFF_RUN        ?= $(SIGNOFF_DIR)/full
HANDOFF_SDC_DIR    ?= $(VIEWS_DIR)
HANDOFF_CHECK_DIR  ?= $(CHECKS_DIR)/handoff_sdc
HANDOFF_RESULTS    :=

# The sessions run every time, because the sign-off run that they compare
# with is made outside make's view.
.PHONY: handoff-sdc-always

# $(call handoff_timing,MODE,CORNER,CORNER_NAME)
define handoff_timing
$(HANDOFF_CHECK_DIR)/$(1)_$(2).txt: $(HANDOFF_SDC_DIR)/pansharp_$(1)_$(3).sdc scripts/check_handoff_sdc.tcl \
        handoff-sdc-always
	mkdir -p $(HANDOFF_CHECK_DIR)
	rm -f $$@
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_SDC_DIR)/pansharp_$(1)_$(3).sdc \
	    HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_RESULTS=$$@ \
	    sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_handoff_sdc.tcl > $$@.log 2>&1 \
	    || { tail -20 $$@.log; exit 1; }
	test -s $$@ || { echo "no results in $$@"; exit 1; }

HANDOFF_RESULTS += $(HANDOFF_CHECK_DIR)/$(1)_$(2).txt
endef

$(foreach mode,func shift, \
    $(eval $(call handoff_timing,$(mode),slow,slow_1p08V_125C)) \
    $(eval $(call handoff_timing,$(mode),fast,fast_1p32V_m40C)))

.PHONY: check-handoff-sdc

check-handoff-sdc: $(HANDOFF_RESULTS)
	@cat $(HANDOFF_RESULTS)
	@passed=$$(cat $(HANDOFF_RESULTS) | grep -c "^handoff sdc .*: pass,"); \
	if [ "$$passed" -ne $(words $(HANDOFF_RESULTS)) ]; then \
	    echo "handoff sdc check: FAIL, $$passed of $(words $(HANDOFF_RESULTS)) sessions pass"; exit 1; \
	fi; \
	echo "handoff sdc check: pass, $$passed sessions"

# ----------------------------------------------------------------------------
# Timing with fill
# ----------------------------------------------------------------------------

# The extractor that sign-off runs skips fill, so the metal fill of the GDS
# is added to a copy of the final database as grounded shapes and extracted
# apart. The block is timed with and without it at slow and fast, with the
# cell library that sign-off reads and with the kit's own revision, and
# must meet setup and hold with the fill at both.
FILL_TIMING_DIR := $(CHECKS_DIR)/fill_timing
FILL_EXTRACT     = FILL_PART=extract FILL_DEF=$(FINAL_DIR)/pansharp.def \
                   openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/fill_timing.tcl
FILL_RUNS       :=

.PHONY: fill-timing

$(FILL_TIMING_DIR)/nofill.spef: $(FINAL_DIR)/pansharp.def scripts/fill_timing.tcl
	mkdir -p $(FILL_TIMING_DIR)
	FILL_SHAPES= FILL_SPEF=$@ $(FILL_EXTRACT) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# The extraction with fill is the one that the hand-off views rest on.
$(FILL_TIMING_DIR)/fill.spef: $(FILL_NOMINAL)
	mkdir -p $(FILL_TIMING_DIR)
	ln -sfn $(abspath $<) $@

# $(call fill_timing,FILL,LIBRARY,MODE,CORNER)
define fill_timing
$(FILL_TIMING_DIR)/$(1)_$(2)_$(3)_$(4).txt: $(FILL_TIMING_DIR)/$(1).spef scripts/fill_timing.tcl $(SDC_FILES)
	FILL_PART=time FILL_DB=$(FINAL_DIR)/pansharp.odb FILL_SPEF=$$< FILL_CORNER=$(4) FILL_LIBRARY=$(2) \
	    FILL_SDC=constraints/pansharp.$(3).sdc FILL_REPORT=$$@ \
	    $(LAYOUT) scripts/fill_timing.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

FILL_RUNS += $(FILL_TIMING_DIR)/$(1)_$(2)_$(3)_$(4).txt
endef

$(foreach fill,nofill fill,$(foreach library,platform kit,$(foreach mode,func shift,$(foreach corner,slow fast, \
    $(eval $(call fill_timing,$(fill),$(library),$(mode),$(corner)))))))

fill-timing: $(FILL_RUNS) scripts/fill_timing.py
	python3 scripts/fill_timing.py $(FILL_TIMING_DIR) > $(FILL_TIMING_DIR)/summary.txt; \
	    status=$$?; cat $(FILL_TIMING_DIR)/summary.txt; exit $$status

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en at its flop and clock gate loads, its slew and insertion delay,
# and the capture paths, in mode shift on the finished layout with the
# finish stage's parasitics, which sign-off's equal. Each corner is timed
# in a session of its own. The layout is no prerequisite, so that make never
# rebuilds it here, and a missing file stops the session. SCAN_ENABLE_SDC
# and SCAN_ENABLE_SPEF can point at other constraints and parasitics, with
# SCAN_ENABLE_DIR apart.
SCAN_ENABLE_SDC  ?= $(SDC_SHIFT)
SCAN_ENABLE_SPEF ?= $(FINISH_SPEF)
SCAN_ENABLE_DIR  ?= $(CHECKS_DIR)/scan_enable

.PHONY: scan-enable

scan-enable: scripts/scan_enable.tcl
	mkdir -p $(SCAN_ENABLE_DIR)
	@status=0; \
	for corner in slow fast; do \
	    result=$(SCAN_ENABLE_DIR)/$$corner.txt; \
	    rm -f $$result; \
	    SCAN_ENABLE_DEF=$(FINAL_DIR)/pansharp.def SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF)/$$corner.spef \
	        SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_REPORT=$$result \
	        openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/scan_enable.tcl \
	        > $(SCAN_ENABLE_DIR)/$$corner.log 2>&1; \
	    if [ -s $$result ]; then cat $$result; else tail -5 $(SCAN_ENABLE_DIR)/$$corner.log; fi; \
	    grep -qx "scan enable check $$corner: pass" $$result 2>/dev/null || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "scan enable check: FAIL"; exit 1; fi; \
	echo "scan enable check: pass, slow and fast"

# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------

# Density of each layer in the final GDS, for the run records; the kit's
# density rules are judged by sign-off.
density: $(FINAL_DIR)/pansharp.gds scripts/density.py
	mkdir -p $(CHECKS_DIR)
	klayout -zz -r scripts/density.py -rd gds=$(FINAL_DIR)/pansharp.gds -rd top=pansharp \
	    -rd report=$(CHECKS_DIR)/density.txt > $(CHECKS_DIR)/density.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/density.log; exit 1; }
	cat $(CHECKS_DIR)/density.txt

.PHONY: density

# ----------------------------------------------------------------------------
# Bench runs outside the sign-off list
# ----------------------------------------------------------------------------

# The sign-off bench keeps the design's default parameters and a short run
# time. Two band lanes are set by a second top, tb/pansharp_lanes2.sv. The
# line-limit run simulates 146 ms and the count-wrap run about 4.9 s, so
# they take minutes and an hour. BENCH_ARGS adds plusargs to every run, such
# as +case_root=DIR for a folder of broken cases, which must fail.
BENCH_DIR       := $(CHECKS_DIR)/bench
BENCH_RTL_FILES ?= $(RTL_FILES)
BENCH_ARGS      ?=
LANES2_TOP      := $(TB_DIR)/pansharp_lanes2.sv --top pansharp_lanes2

# $(call bench_run,NAME,FILES AND PLUSARGS): one run, passed on BENCH PASS
define bench_run
	mkdir -p $(BENCH_DIR)
	$(call simulate,pansharp_tb,$(BENCH_DIR)/$(1).log,$(SIM_MODELS) $(BENCH_RTL_FILES) \
	    $(TB_DIR)/pansharp_tb.sv $(2) $(BENCH_ARGS)) \
	    || { grep -m 3 -E "BENCH FAIL|rror" $(BENCH_DIR)/$(1).log; exit 1; }
	grep -E "^simulated|^BENCH" $(BENCH_DIR)/$(1).log
	grep -q "^BENCH PASS" $(BENCH_DIR)/$(1).log || { echo "no BENCH PASS in $(BENCH_DIR)/$(1).log"; exit 1; }
endef

.PHONY: bench-lanes2 bench-line-limit bench-count-wrap bench-long

bench-lanes2: $(TB_DIR)/pansharp_tb.sv $(TB_DIR)/pansharp_lanes2.sv
	$(require_simulator)
	$(call bench_run,lanes2_workload,$(LANES2_TOP) +test=workload +case=workload)
	$(call bench_run,lanes2_stalls,$(LANES2_TOP) +test=stalls +case=mixed_heights +seed=2)
	$(call bench_run,lanes2_pass_reset,$(LANES2_TOP) +test=pass_reset +case=short_stripe)

bench-line-limit: $(TB_DIR)/pansharp_tb.sv
	$(require_simulator)
	$(call bench_run,line_limit,+test=line_limit +case=line_limit +timeout_us=200000)

bench-count-wrap: $(TB_DIR)/pansharp_tb.sv
	$(require_simulator)
	$(call bench_run,count_wrap,+test=count_wrap +case=short_stripe +timeout_us=6000000)

bench-long: bench-line-limit bench-count-wrap

# The two-lane runs, the bank hold check with its mutants, the survivor and
# the stripe done cases take seconds to a minute, so CI runs them.
ci: bench-lanes2 bank-holds power-mutants survivor-check stripe-done-cases

# ----------------------------------------------------------------------------
# Stripe done cases
# ----------------------------------------------------------------------------

# Eight cases at the end of a stripe that the sign-off bench does not place,
# each a run of tb/stripe_done_cases.sv that must end with its pass line:
# rst_n just after a held last output is taken, presetn while it waits,
# alone and with the next stripe's first pixels taken, rst_n or presetn
# while the last output of the first or the second pass waits with two
# lanes, a commit during the first pass with two lanes, and the pclk cycle
# in which STATUS.BUSY falls. STRIPE_DONE_RTL_FILES
# and STRIPE_DONE_DIR can point at other RTL and another folder, and
# STRIPE_DONE_RUNS can name some of the cases.
#
# A case with a row stripe-done-cases/NAME in signoff/pending is a listed
# miss. It still runs, and passes the target only while its first failure
# line is the one that the row quotes. Any other failure fails the target,
# and so does a pass, because the row must then go.
STRIPE_DONE_DIR       ?= $(CHECKS_DIR)/stripe_done
STRIPE_DONE_RTL_FILES ?= $(RTL_FILES)
STRIPE_DONE_RUNS      ?= taken_reset held_apb_reset first_pass_reset busy_fall \
                         queued_apb_reset second_pass_reset pass_apb_reset pass_commit
STRIPE_DONE_BENCH     := $(TB_DIR)/stripe_done_cases.sv
STRIPE_DONE_LANES2    := $(TB_DIR)/stripe_done_lanes2.sv --top stripe_done_lanes2
STRIPE_DONE_TWO_LANES := first_pass_reset second_pass_reset pass_apb_reset pass_commit
STRIPE_DONE_PENDING   := signoff/pending

.PHONY: stripe-done-cases stripe-done-mutants

stripe-done-cases: $(STRIPE_DONE_BENCH) $(TB_DIR)/stripe_done_lanes2.sv
	$(require_simulator)
	mkdir -p $(STRIPE_DONE_DIR)
	@status=0; \
	for run in $(STRIPE_DONE_RUNS); do \
	    log=$(STRIPE_DONE_DIR)/$$run.log; \
	    top=; \
	    case " $(STRIPE_DONE_TWO_LANES) " in (*" $$run "*) top="$(STRIPE_DONE_LANES2)";; esac; \
	    listed=$$(grep "^stripe-done-cases/$$run " $(STRIPE_DONE_PENDING)); \
	    if $(call simulate,pansharp_stripe_done_tb,$$log,$(SIM_MODELS) $(STRIPE_DONE_RTL_FILES) \
	           $(STRIPE_DONE_BENCH) $$top +test=$$run) && grep -qx "CASE PASS $$run" $$log; then \
	        if [ -n "$$listed" ]; then \
	            echo "FAIL  $$run passed, so its row in $(STRIPE_DONE_PENDING) must go"; \
	            status=1; \
	        else \
	            echo "pass  $$run, $$(grep -h '^simulated' $$log)"; \
	        fi; \
	    elif first=$$(grep -m 1 "CASE FAIL" $$log) && [ -n "$$listed" ] \
	            && printf '%s\n' "$$listed" | grep -qF -- "$$first"; then \
	        echo "miss  $$run, listed in $(STRIPE_DONE_PENDING)"; \
	        echo "$$first"; \
	    else \
	        echo "FAIL  $$run"; \
	        grep -m 2 -E "CASE FAIL|rror" $$log; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# Faults, each in a copy of the RTL, and the cases that must fail on each.
# release_1_1 is the RTL of release 1.1, which recorded STRIPE_DONE one cycle
# after the last advance and dropped BUSY there. The others are one-line
# edits of the current RTL.
STRIPE_DONE_FAULT_DIR := $(STRIPE_DONE_DIR)/faults
STRIPE_DONE_FAULTS    := release_1_1 request_kept core_on_presetn request_sync_on_presetn \
                         band_pass_kept busy_unregistered busy_until_request busy_without_output \
                         final_at_capture capture_kept done_without_ready last_pass_inverted \
                         pass_on_presetn captured_on_presetn second_pass_request
RELEASE_1_1_COMMIT    := 0377321

FAULT_CASES_release_1_1             := taken_reset held_apb_reset first_pass_reset busy_fall \
                                       queued_apb_reset second_pass_reset pass_apb_reset pass_commit
FAULT_FILE_request_kept             := pansharp_regs.sv
FAULT_EDIT_request_kept             := s/event_cross_request <= 2.b00;/event_cross_request <= event_cross_request;/
FAULT_CASES_request_kept            := taken_reset
FAULT_FILE_core_on_presetn          := pansharp.sv
FAULT_EDIT_core_on_presetn          := s/\.reset_n      (rst_n),/.reset_n      (rst_n \&\& presetn),/
FAULT_CASES_core_on_presetn         := held_apb_reset
FAULT_FILE_request_sync_on_presetn  := pansharp_regs.sv
FAULT_EDIT_request_sync_on_presetn  := /u_stripe_request_sync (/,/rst_n/ s/\.rst_n (1.b1)/.rst_n (presetn_sync)/
FAULT_CASES_request_sync_on_presetn := held_apb_reset
FAULT_FILE_band_pass_kept           := pansharp_seq.sv
FAULT_EDIT_band_pass_kept           := s/band_pass <= 1.b0;/band_pass <= band_pass;/
FAULT_CASES_band_pass_kept          := first_pass_reset
FAULT_FILE_busy_unregistered        := pansharp_regs.sv
FAULT_EDIT_busy_unregistered        := /u_busy_sync (/,/\.d/ s/\.d     (busy_level)/.d     (core_busy)/
FAULT_CASES_busy_unregistered       := busy_fall
FAULT_FILE_busy_until_request       := pansharp_regs.sv
FAULT_EDIT_busy_until_request       := /u_busy_sync (/,/\.d/ s/\.d     (busy_level)/.d     (busy_level || event_cross_request[STRIPE_DONE])/
FAULT_CASES_busy_until_request      := busy_fall
FAULT_FILE_busy_without_output      := pansharp_seq.sv
FAULT_EDIT_busy_without_output      := s/(state != IDLE) || out_valid/(state != IDLE)/
FAULT_CASES_busy_without_output     := busy_fall
FAULT_FILE_final_at_capture         := pansharp_regs.sv
FAULT_EDIT_final_at_capture         := s/ && (hold_cycles == 2.d2);/;/
FAULT_CASES_final_at_capture        := queued_apb_reset
FAULT_FILE_capture_kept             := pansharp_regs.sv
FAULT_EDIT_capture_kept             := /else if (!snapshot_acknowledge_seen)/,/end/ s/snapshot_captured <= 1.b0;/snapshot_captured <= snapshot_captured;/
FAULT_CASES_capture_kept            := queued_apb_reset
FAULT_FILE_done_without_ready       := pansharp_seq.sv
FAULT_EDIT_done_without_ready       := s/out_valid && out_ready && out_eos/out_valid \&\& out_eos/
FAULT_CASES_done_without_ready      := second_pass_reset
FAULT_FILE_last_pass_inverted       := pansharp_seq.sv
FAULT_EDIT_last_pass_inverted       := s/assign last_pass = !band_pass;/assign last_pass = band_pass;/
FAULT_CASES_last_pass_inverted      := second_pass_reset
# pass_on_presetn names the APB reset by its hierarchical path, because the
# sequencer has no port for it.
FAULT_FILE_pass_on_presetn          := pansharp_seq.sv
FAULT_EDIT_pass_on_presetn          := /band_pass <= 1.b0;/,/band_pass <= !band_pass;/ s/end else if (last_advance) begin/end else if (!pansharp.apb_rst_n) begin band_pass <= 0; end else if (last_advance) begin/
FAULT_CASES_pass_on_presetn         := pass_apb_reset
FAULT_FILE_captured_on_presetn      := pansharp_regs.sv
FAULT_EDIT_captured_on_presetn      := /\/\/ captured set/,/end else if/ s/if (!rst_n) begin/if (!rst_n || !presetn_sync) begin/
FAULT_CASES_captured_on_presetn     := pass_apb_reset
FAULT_FILE_second_pass_request      := pansharp_seq.sv
FAULT_EDIT_second_pass_request      := s/(state == SNAPSHOT) \&\& !band_pass;/(state == SNAPSHOT);/
FAULT_CASES_second_pass_request     := pass_apb_reset pass_commit

# Each case arm is written as (pattern), so that its parentheses balance
# inside the foreach.
STRIPE_DONE_FAULT_ARMS = $(foreach fault,$(filter-out release_1_1,$(STRIPE_DONE_FAULTS)), \
    ($(fault)) file=$(FAULT_FILE_$(fault)); edit='$(FAULT_EDIT_$(fault))'; cases="$(FAULT_CASES_$(fault))";;)

# Release 1.1's RTL is taken with the file list of its own design.json,
# which has no revision module.
RELEASE_1_1_FILES = $(shell git show $(RELEASE_1_1_COMMIT):design.json \
                        | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))")

stripe-done-mutants: $(STRIPE_DONE_BENCH) $(TB_DIR)/stripe_done_lanes2.sv
	@status=0; \
	for fault in $(STRIPE_DONE_FAULTS); do \
	    dir=$(STRIPE_DONE_FAULT_DIR)/$$fault; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; \
	    file=; \
	    names="$(notdir $(RTL_FILES))"; \
	    case $$fault in \
	        (release_1_1) cases="$(FAULT_CASES_release_1_1)";; \
	        $(STRIPE_DONE_FAULT_ARMS) \
	        (*) echo "fault $$fault: not defined"; exit 1;; \
	    esac; \
	    if [ -z "$$file" ]; then \
	        names="$(notdir $(RELEASE_1_1_FILES))"; \
	        [ -n "$$names" ] || { echo "fault $$fault: no file list at commit $(RELEASE_1_1_COMMIT)"; exit 1; }; \
	        for name in $$names; do \
	            git show $(RELEASE_1_1_COMMIT):rtl/$$name > $$dir/rtl/$$name \
	                || { echo "fault $$fault: no rtl/$$name at commit $(RELEASE_1_1_COMMIT)"; exit 1; }; \
	        done; \
	    else \
	        cp $(RTL_FILES) $$dir/rtl/; \
	        sed -i "$$edit" $$dir/rtl/$$file; \
	        if cmp -s rtl/$$file $$dir/rtl/$$file; then \
	            echo "fault $$fault: the edit changed nothing"; exit 1; \
	        fi; \
	    fi; \
	    $(MAKE) -s stripe-done-cases STRIPE_DONE_DIR=$$dir STRIPE_DONE_RUNS="$$cases" \
	        STRIPE_DONE_RTL_FILES="$$(for name in $$names; do printf '%s ' $$dir/rtl/$$name; done)" \
	        > $$dir/result.txt 2>&1; \
	    for run in $$cases; do \
	        if grep -q "^FAIL  $$run" $$dir/result.txt && grep -q "CASE FAIL" $$dir/$$run.log; then \
	            echo "fault $$fault: caught by $$run"; \
	            grep -h -m 1 "CASE FAIL" $$dir/$$run.log; \
	        else \
	            echo "fault $$fault: FAIL, $$run did not catch it"; \
	            grep -h -m 2 -E "^(pass|FAIL)|rror" $$dir/result.txt; \
	            status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Power analysis
# ----------------------------------------------------------------------------

# The tables read the power and activity files of a sign-off run, with the
# netlist of its layout and the typical Liberty that its power step read
# (the flow platform's cell library, revision 0.1.3).
POWER_RUN      ?= $(SIGNOFF_DIR)/full
POWER_NETLIST  ?= $(FINAL_NETLIST)
POWER_DIR      := $(CHECKS_DIR)/power
TYPICAL_LIBS   ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
POWER_TOTAL     = $$(python3 -c "import json; print(json.load(open('$(POWER_RUN)/report.json'))['figures']['power_mw'])")

.PHONY: power-breakdown sram-accesses sram-power advance-use bank-loads

power-breakdown: scripts/power_breakdown.py
	mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv \
	    --activity $(POWER_RUN)/activity/activity.tcl --netlist $(POWER_NETLIST) \
	    $(addprefix --liberty ,$(TYPICAL_LIBS)) --total-mw $(POWER_TOTAL) > $(POWER_DIR)/breakdown.txt; \
	    status=$$?; cat $(POWER_DIR)/breakdown.txt; exit $$status

# The workload run of the sign-off bench, at its activity period, with the
# access probe bound into every SRAM wrapper.
POWER_BENCH_ARGS := +test=workload +case=workload +period_ns=8.0

sram-accesses: $(TB_DIR)/pansharp_tb.sv tb/power/sram_access_probe.sv
	$(require_simulator)
	mkdir -p $(POWER_DIR)
	$(call simulate,pansharp_tb,$(POWER_DIR)/sram_accesses.log,$(SIM_MODELS) $(RTL_FILES) \
	    $(TB_DIR)/pansharp_tb.sv tb/power/sram_access_probe.sv $(POWER_BENCH_ARGS)) \
	    || { grep -m 3 -E "BENCH FAIL|rror" $(POWER_DIR)/sram_accesses.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_DIR)/sram_accesses.log || { echo "no BENCH PASS in $(POWER_DIR)/sram_accesses.log"; exit 1; }
	grep "^SRAM " $(POWER_DIR)/sram_accesses.log > $(POWER_DIR)/sram_accesses.txt
	test $$(wc -l < $(POWER_DIR)/sram_accesses.txt) -eq 8 || { echo "expected 8 SRAM count lines"; exit 1; }
	cat $(POWER_DIR)/sram_accesses.txt

# The counts are priced at the SRAM's typical A_CLK energies and set beside
# the power tool's own formula, read back from the activity file.
sram-power: sram-accesses scripts/sram_power.py scripts/power_breakdown.py
	python3 scripts/sram_power.py --counts $(POWER_DIR)/sram_accesses.txt \
	    --activity $(POWER_RUN)/activity/activity.tcl --instances $(POWER_RUN)/power/instances.tsv \
	    --liberty $(word 2,$(TYPICAL_LIBS)) > $(POWER_DIR)/sram_power.txt; \
	    status=$$?; cat $(POWER_DIR)/sram_power.txt; exit $$status

# Advances against the positions whose values reach a later stage or an
# output, on the same workload run.
advance-use: $(TB_DIR)/pansharp_tb.sv tb/power/advance_use_probe.sv
	$(require_simulator)
	mkdir -p $(POWER_DIR)
	$(call simulate,pansharp_tb,$(POWER_DIR)/advance_use.log,$(SIM_MODELS) $(RTL_FILES) \
	    $(TB_DIR)/pansharp_tb.sv tb/power/advance_use_probe.sv $(POWER_BENCH_ARGS)) \
	    || { grep -m 3 -E "BENCH FAIL|rror" $(POWER_DIR)/advance_use.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_DIR)/advance_use.log || { echo "no BENCH PASS in $(POWER_DIR)/advance_use.log"; exit 1; }
	grep "^ADVANCES " $(POWER_DIR)/advance_use.log || { echo "no ADVANCES line"; exit 1; }

# Loads of the banks whose enables follow the tap lines and the back-end
# window, on the same workload run. BANK_RTL_FILES can point at other RTL,
# which must carry the same enable names.
BANK_RTL_FILES ?= $(RTL_FILES)

bank-loads: $(TB_DIR)/pansharp_tb.sv tb/power/bank_load_probe.sv
	$(require_simulator)
	mkdir -p $(POWER_DIR)
	$(call simulate,pansharp_tb,$(POWER_DIR)/bank_loads.log,$(SIM_MODELS) $(BANK_RTL_FILES) \
	    $(TB_DIR)/pansharp_tb.sv tb/power/bank_load_probe.sv $(POWER_BENCH_ARGS)) \
	    || { grep -m 3 -E "BENCH FAIL|rror" $(POWER_DIR)/bank_loads.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_DIR)/bank_loads.log || { echo "no BENCH PASS in $(POWER_DIR)/bank_loads.log"; exit 1; }
	grep "^LOADS " $(POWER_DIR)/bank_loads.log > $(POWER_DIR)/bank_loads.txt
	test $$(wc -l < $(POWER_DIR)/bank_loads.txt) -eq 11 || { echo "expected 11 LOADS lines"; exit 1; }
	cat $(POWER_DIR)/bank_loads.txt

# The narrowed banks must hold in every cycle outside their loads, with the
# load rebuilt from the stripe position and the advance. The stall run gives
# the gaps in which the level-1 sample and the vertical pairs wait for their
# advance. HOLD_RTL_FILES and HOLD_DIR can point at other RTL and another
# folder.
HOLD_RTL_FILES ?= $(RTL_FILES)
HOLD_DIR       ?= $(POWER_DIR)/holds
HOLD_RUNS      := +test=workload@+case=workload +test=stalls@+case=edges,mixed_heights@+seed=1

.PHONY: bank-holds power-mutants

bank-holds: $(TB_DIR)/pansharp_tb.sv tb/power/bank_hold_check.sv
	$(require_simulator)
	mkdir -p $(HOLD_DIR)
	@status=0; index=0; \
	for run in $(HOLD_RUNS); do \
	    index=$$((index + 1)); \
	    log=$(HOLD_DIR)/run$$index.log; \
	    if $(call simulate,pansharp_tb,$$log,$(SIM_MODELS) $(HOLD_RTL_FILES) \
	           $(TB_DIR)/pansharp_tb.sv tb/power/bank_hold_check.sv $$(echo $$run | tr @ ' ')) \
	       && grep -q "^BENCH PASS" $$log && grep -q "^HOLDS " $$log; then \
	        echo "pass  run $$index: $$run, $$(grep -h '^HOLDS ' $$log)" | tr @ ' '; \
	    else \
	        echo "FAIL  run $$index: $$run" | tr @ ' '; \
	        grep -m 2 -E "changed outside|BENCH FAIL|rror" $$log; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# Enable faults, each in a copy of the RTL: the hold check must fail on
# every one with a bank that changed. back_end (u_inj) and level1 are the
# two that the sign-off mutant check left alive. The others load their
# banks in every advance, as release 1.2 did, but for vertical: its pairs
# would then reload the held taps unchanged, so that mutant loads them in
# every cycle.
POWER_MUTANT_DIR := $(POWER_DIR)/mutants
POWER_MUTANTS    := back_end level1 gain expansion interpolators delayed_pan live_pixel column_taps \
                    vertical window horizontal

POWER_MUTANT_FILE_back_end      := pansharp_inj.sv
POWER_MUTANT_EDIT_back_end      := s/assign back_end_load = advance \&\& back_end_active;/assign back_end_load = advance;/
POWER_MUTANT_FILE_level1        := pansharp_pyr1.sv
POWER_MUTANT_EDIT_level1        := s/if (advance \&\& horizontal_valid)/if (1)/
POWER_MUTANT_FILE_gain          := pansharp_gain.sv
POWER_MUTANT_EDIT_gain          := $(POWER_MUTANT_EDIT_back_end)
POWER_MUTANT_FILE_expansion     := pansharp_expn.sv
POWER_MUTANT_EDIT_expansion     := $(POWER_MUTANT_EDIT_back_end)
POWER_MUTANT_FILE_interpolators := pansharp_expn_interp.sv
POWER_MUTANT_EDIT_interpolators := $(POWER_MUTANT_EDIT_back_end)
POWER_MUTANT_FILE_delayed_pan   := pansharp_ring_ctrl.sv
POWER_MUTANT_EDIT_delayed_pan   := s/assign delayed_pan_load = advance \&\& back_end_active;/assign delayed_pan_load = advance;/
POWER_MUTANT_FILE_live_pixel    := pansharp_ring_ctrl.sv
POWER_MUTANT_EDIT_live_pixel    := s/assign live_load = advance \&\& current_tap_line;/assign live_load = advance;/
POWER_MUTANT_FILE_column_taps   := pansharp_ring_ctrl.sv
POWER_MUTANT_EDIT_column_taps   := s/assign taps_load = advance \&\& output_tap_line;/assign taps_load = advance;/
POWER_MUTANT_FILE_vertical      := pansharp_pyr1.sv
POWER_MUTANT_EDIT_vertical      := s/assign vertical_load = advance \&\& column_taps_valid;/assign vertical_load = 1;/
POWER_MUTANT_FILE_window        := pansharp_pyr1.sv
POWER_MUTANT_EDIT_window        := s/assign window_load = advance \&\& (vertical_valid || window_valid\[0\] || window_valid\[1\]);/assign window_load = advance;/
POWER_MUTANT_FILE_horizontal    := pansharp_pyr1.sv
POWER_MUTANT_EDIT_horizontal    := s/assign horizontal_load = advance \&\& output_due;/assign horizontal_load = advance;/

power-mutants:
	@for mutant in $(POWER_MUTANTS); do \
	    rm -rf $(POWER_MUTANT_DIR)/$$mutant; mkdir -p $(POWER_MUTANT_DIR)/$$mutant/rtl; \
	    cp $(RTL_FILES) $(POWER_MUTANT_DIR)/$$mutant/rtl/; \
	    case $$mutant in \
	        $(foreach mutant,$(POWER_MUTANTS),($(mutant)) file=$(POWER_MUTANT_FILE_$(mutant)); edit='$(POWER_MUTANT_EDIT_$(mutant))';;) \
	    esac; \
	    sed -i "$$edit" $(POWER_MUTANT_DIR)/$$mutant/rtl/$$file; \
	    if cmp -s rtl/$$file $(POWER_MUTANT_DIR)/$$mutant/rtl/$$file; then \
	        echo "mutant $$mutant: the edit changed nothing"; exit 1; \
	    fi; \
	    if $(MAKE) -s bank-holds HOLD_DIR=$(POWER_MUTANT_DIR)/$$mutant/holds \
	           HOLD_RTL_FILES="$(addprefix $(POWER_MUTANT_DIR)/$$mutant/rtl/,$(notdir $(RTL_FILES)))" \
	           > $(POWER_MUTANT_DIR)/$$mutant/result.txt 2>&1; then \
	        echo "mutant $$mutant: FAIL, the hold check passed"; exit 1; \
	    fi; \
	    if ! grep -q "changed outside" $(POWER_MUTANT_DIR)/$$mutant/result.txt; then \
	        echo "mutant $$mutant: FAIL, no bank changed"; head -5 $(POWER_MUTANT_DIR)/$$mutant/result.txt; exit 1; \
	    fi; \
	    echo "mutant $$mutant: caught"; grep -h "^FAIL\|changed outside" $(POWER_MUTANT_DIR)/$$mutant/result.txt | head -3; \
	done

# Power estimate
# ----------------------------------------------------------------------------

# Typical power of one layout stage at the activity of sign-off's power run:
# the stage's netlist runs the workload in the sign-off bench, and every
# net's toggles go to the pins on it. STAGE is 4_place, 5_cts, 6_route or
# 8_finish. The estimate fails where more than POWER_UNANNOTATED_LIMIT
# percent of the pins lack a simulated activity.
STAGE                   ?= 8_finish
POWER_STAGES            := 4_place 5_cts 6_route 8_finish
# POWER_PERIOD runs the workload at another clock period, such as 8.7 for a
# top that runs the block at 115 MHz; its files carry the period in their
# names.
POWER_PERIOD            ?= 8.0
POWER_ESTIMATE_RUN      := +test=workload +case=workload +period_ns=$(POWER_PERIOD)
POWER_SCOPE             := pansharp_tb/dut
POWER_TAG               := $(if $(filter-out 8.0,$(POWER_PERIOD)),_$(POWER_PERIOD)ns)
POWER_UNANNOTATED_LIMIT ?= 2
POWER_SCRIPT            := scripts/power_estimate.tcl

# POWER_TIMER=openroad runs the report in OpenROAD, the timer of sign-off's
# power check. It gives the clock pins of registers twice the internal power
# that the layout tool gives them, and leaves the SRAM read data nets
# without activity (0.5% of the pins).
POWER_TIMER             ?= layout
POWER_COMMAND_layout    := $(LAYOUT)
POWER_COMMAND_openroad  := openroad -exit -no_splash -threads $(FLOW_THREADS)
POWER_SUFFIX            := $(if $(filter openroad,$(POWER_TIMER)),_openroad)$(POWER_TAG)

ifneq ($(filter power-estimate,$(MAKECMDGOALS)),)
ifeq ($(filter $(STAGE),$(POWER_STAGES)),)
$(error STAGE=$(STAGE) is none of $(POWER_STAGES))
endif
ifeq ($(filter $(POWER_TIMER),layout openroad),)
$(error POWER_TIMER=$(POWER_TIMER) is neither layout nor openroad)
endif
endif

.PHONY: power-estimate

power-estimate: $(FLOW_DIR)/reports/power_$(STAGE)$(POWER_SUFFIX).txt

# $(call power_estimate,STAGE): netlist, workload activity and report. The
# SAIF of the whole run is about 5 MB, where a VCD would hold some 450
# million changes.
define power_estimate
$(FLOW_DIR)/power/$(1)$(POWER_TAG)/pansharp.v: $(FLOW_DIR)/$(1).odb $(POWER_SCRIPT)
	mkdir -p $$(@D)
	POWER_PART=netlist POWER_STAGE=$(1) POWER_DIR=$$(@D) POWER_NETLIST=$$@ \
	    $$(LAYOUT) $(POWER_SCRIPT) > $$(@D)/netlist.log 2>&1 || { tail -20 $$(@D)/netlist.log; exit 1; }

$(FLOW_DIR)/power/$(1)$(POWER_TAG)/activity.saif: $(FLOW_DIR)/power/$(1)$(POWER_TAG)/pansharp.v $(TB_DIR)/pansharp_tb.sv
	$$(require_simulator)
	rm -f $$@
	$$(call simulate_activity,pansharp_tb,$$(@D)/bench.log,$$@,$(subst /,.,$(POWER_SCOPE)), \
	    $$(SIM_MODELS) $$< $(TB_DIR)/pansharp_tb.sv $(POWER_ESTIMATE_RUN)) \
	    || { grep -m 3 -E "BENCH FAIL|rror" $$(@D)/bench.log; rm -f $$@; exit 1; }
	grep -E "^simulated|^BENCH" $$(@D)/bench.log
	grep -q "^BENCH PASS" $$(@D)/bench.log || { echo "no BENCH PASS in $$(@D)/bench.log"; exit 1; }
	test -s $$@ || { echo "no activity written to $$@"; exit 1; }

$(FLOW_DIR)/reports/power_$(1)$(POWER_SUFFIX).txt: $(FLOW_DIR)/power/$(1)$(POWER_TAG)/activity.saif $(POWER_SCRIPT) $(SDC_FILES)
	mkdir -p $$(@D)
	rm -f $$@
	POWER_PART=report POWER_STAGE=$(1) POWER_DIR=$(FLOW_DIR)/power/$(1)$(POWER_TAG) POWER_SAIF=$$< \
	    POWER_SCOPE=$(POWER_SCOPE) POWER_RUN="$(POWER_ESTIMATE_RUN)" POWER_REPORT=$$@ \
	    POWER_UNANNOTATED_LIMIT=$(POWER_UNANNOTATED_LIMIT) POWER_TIMER=$(POWER_TIMER) \
	    $$(POWER_COMMAND_$(POWER_TIMER)) $(POWER_SCRIPT) > $(FLOW_DIR)/power/$(1)$(POWER_TAG)/report$(POWER_SUFFIX).log 2>&1 \
	    || { grep -E -A 10 "^FAIL|Error" $(FLOW_DIR)/power/$(1)$(POWER_TAG)/report$(POWER_SUFFIX).log; exit 1; }
	cat $$@
endef

$(foreach stage,$(POWER_STAGES),$(eval $(call power_estimate,$(stage))))

# ----------------------------------------------------------------------------
# Endpoints by kind
# ----------------------------------------------------------------------------

# Timing endpoints of a finished layout by pin kind, in each mode at slow.
# The setup endpoints of both modes add up to sign-off's timed_endpoints.
# ENDPOINT_DEF can point at another layout, with ENDPOINT_DIR apart, and
# ENDPOINT_REFERENCE at the folder of an earlier count, which each mode is
# then compared with, kind by kind and pin by pin.
ENDPOINT_DEF       ?= $(FINAL_DIR)/pansharp.def
ENDPOINT_DIR       ?= $(CHECKS_DIR)/endpoints
ENDPOINT_REFERENCE ?=

.PHONY: endpoint-kinds

endpoint-kinds: $(ENDPOINT_DEF) scripts/endpoint_kinds.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	mkdir -p $(ENDPOINT_DIR)
	@for mode in func shift; do \
	    ENDPOINT_DEF=$(ENDPOINT_DEF) ENDPOINT_MODE=$$mode ENDPOINT_REPORT=$(ENDPOINT_DIR)/$$mode.txt \
	        ENDPOINT_LIST=$(ENDPOINT_DIR)/$$mode.tsv \
	        openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/endpoint_kinds.tcl \
	        > $(ENDPOINT_DIR)/$$mode.log 2>&1 || { tail -20 $(ENDPOINT_DIR)/$$mode.log; exit 1; }; \
	    cat $(ENDPOINT_DIR)/$$mode.txt; \
	    if [ -n "$(ENDPOINT_REFERENCE)" ]; then \
	        tclsh scripts/endpoint_kinds.tcl compare $(ENDPOINT_REFERENCE)/$$mode.tsv $(ENDPOINT_DIR)/$$mode.tsv \
	            > $(ENDPOINT_DIR)/$$mode.comparison.txt || exit 1; \
	        cat $(ENDPOINT_DIR)/$$mode.comparison.txt; \
	    fi; \
	done
	@awk '/^setup endpoints/ { sum += $$3 } END { print "setup endpoints of func and shift:", sum }' \
	    $(ENDPOINT_DIR)/func.txt $(ENDPOINT_DIR)/shift.txt
