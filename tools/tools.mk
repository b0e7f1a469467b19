# ============================================================================
# tools.mk    synthesis, layout and equivalence tool commands
# ============================================================================

KIT_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTER  := RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS    := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTHESIS    := gatesyn
LAYOUT       := laypnr -exit -no_splash -threads $(FLOW_THREADS)
EQUIVALENCE  := eqcheck
EQUIV_WALL_S ?= 1800

# $(call synthesize,OUT_DIR,LANES): the netlist OUT_DIR/pansharp.v, with the
# RTL defines of RTL_DEFINES (NAME=VALUE words)
RTL_DEFINES ?=

define synthesize
	mkdir -p $(1)
	SYNTH_DIR=$(abspath $(1)) LANES=$(2) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" SDC_FUNC=$(SDC_FUNC) \
	FLOW_THREADS=$(FLOW_THREADS) $(SYNTHESIS) tools/synth.tcl > $(1)/synth.log 2>&1 \
	    || { tail -40 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040" $(1)/synth.log
endef

# $(call layout,SCRIPT,LOG): one flow stage
define layout
	mkdir -p $(FLOW_DIR)/logs
	$(LAYOUT) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The placed netlist is proved equal to the RTL in two steps: the RTL
# against the synthesized netlist, guided by the hints that synthesis wrote,
# then that netlist against the placed one, register by register. One job
# from the RTL to the placed netlist did not finish in 30 minutes, because
# the repaired multipliers no longer match the hints. The placement merges
# clock gates that share an enable, so both steps take a clock gate as the
# enable of its registers; paired by name, the merged gates had no partner.
#
# eqcheck refuses inputs behind a symbolic link or in its own folder, so it
# runs in the real build folder with its inputs one level below. The scan
# outputs leave the reference and copies of both netlists, and scan_en is
# held low, so the proofs cover the functional mode.
#
# EQUIV_NETLIST can name another netlist, such as the final one, with
# EQUIV_NAME as the folder of its proof.
EQUIV_NETLIST ?= $(FLOW_DIR)/4_place.v
EQUIV_NAME    ?= equivalence
EQUIV_DIR      = $(realpath $(FLOW_DIR))/$(EQUIV_NAME)

STRIP_SCAN = perl -0pe 's/(module\s+pansharp\s*\([^;]*?)\s*,?\s*\bscan_out\b/$$1/s;' \
                  -e 's/\boutput\s+\[8:0\]\s+scan_out;/wire [8:0] scan_out;/'
EQUIV_LIBS = "liberty_files: ['$(word 1,$(SLOW_LIBS))', '$(word 2,$(SLOW_LIBS))']"
EQUIV_RUN  = "clock: ['clk', 'pclk']" "control_rule: off" "constants: {scan_en: 0}" \
             "threads: $(FLOW_THREADS)" "budget_wall_s: $(EQUIV_WALL_S)"

$(FLOW_DIR)/$(EQUIV_NAME)/pass: $(EQUIV_NETLIST) $(FLOW_DIR)/synth/pansharp.v $(RTL_FILES)
	rm -rf $(FLOW_DIR)/$(EQUIV_NAME)
	mkdir -p $(FLOW_DIR)/$(EQUIV_NAME)/in
	$(SYNTHESIS) ref --top pansharp -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(STRIP_SCAN) $(FLOW_DIR)/synth/pansharp.v > $(EQUIV_DIR)/in/synth.v
	$(STRIP_SCAN) $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/placed.v
	cp -r $(FLOW_DIR)/synth/hints $(EQUIV_DIR)/in/hints
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/synth.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'pansharp'" \
	    "verilog_design2_top: 'pansharp'" \
	    $(EQUIV_LIBS) \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "reset: {rst_n: 0, presetn: 0}" \
	    "reset_cycles: 2" \
	    "clock_gates: as_enables" \
	    "hints: ['in/hints']" \
	    $(EQUIV_RUN) \
	    "report_json: 'rtl_synth.json'" \
	    "log_file: 'rtl_synth.log'" > $(EQUIV_DIR)/rtl_synth.yaml
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/synth.v']" \
	    "  - ['in/placed.v']" \
	    "verilog_design1_top: 'pansharp'" \
	    "verilog_design2_top: 'pansharp'" \
	    $(EQUIV_LIBS) \
	    "mode: strict" \
	    "clock_gates: as_enables" \
	    $(EQUIV_RUN) \
	    "report_json: 'synth_placed.json'" \
	    "log_file: 'synth_placed.log'" > $(EQUIV_DIR)/synth_placed.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config rtl_synth.yaml > rtl_synth.out 2>&1 \
	    || { tail -20 rtl_synth.out; exit 1; }
	grep -h "Verdict" $(EQUIV_DIR)/rtl_synth.out
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config synth_placed.yaml > synth_placed.out 2>&1 \
	    || { tail -20 synth_placed.out; exit 1; }
	grep -h "Verdict" $(EQUIV_DIR)/synth_placed.out
	touch $@

# ----------------------------------------------------------------------------
# Sequencer against release 2.1
# ----------------------------------------------------------------------------

# Release 2.2 changes the sequencer only inside its LANES = 2 branches, so the
# LANES = 4 build must stay as release 2.1 built it. gatesyn synthesizes the
# sequencer of each release alone, with every register kept under its RTL
# name and polarity, and eqcheck proves the two netlists equal register by
# register (mode strict). The base comes from commit SEQ_PROOF_COMMIT, or
# from the folder SEQ_PROOF_BASE where one is named. SEQ_PROOF_LANES = 2
# compares the changed branches, and that proof must fail.
SEQ_PROOF_COMMIT ?= e9b9b6d
SEQ_PROOF_BASE   ?=
SEQ_PROOF_LANES  ?= 4
SEQ_PROOF_DIR    ?= $(CHECKS_DIR)/seq_equivalence
SEQ_PROOF_FILES  := pansharp_seq.sv pansharp_ring_ctrl.sv
SEQ_PROOF_SYNTH   = $(SYNTHESIS) --top pansharp_seq -G LANES=$(SEQ_PROOF_LANES) --lib $(word 1,$(SLOW_LIBS)) \
                    --registers keep --same-polarity --reset rst_n --period 8000 --threads $(FLOW_THREADS)

.PHONY: seq-equivalence

seq-equivalence: $(addprefix rtl/,$(SEQ_PROOF_FILES))
	rm -rf $(SEQ_PROOF_DIR)
	mkdir -p $(SEQ_PROOF_DIR)/in/base $(SEQ_PROOF_DIR)/in/new
	for name in $(SEQ_PROOF_FILES); do \
	    if [ -n "$(SEQ_PROOF_BASE)" ] && [ -f $(SEQ_PROOF_BASE)/$$name ]; then \
	        cp $(SEQ_PROOF_BASE)/$$name $(SEQ_PROOF_DIR)/in/base/$$name; \
	    else \
	        git show $(SEQ_PROOF_COMMIT):rtl/$$name > $(SEQ_PROOF_DIR)/in/base/$$name \
	            || { echo "no rtl/$$name at commit $(SEQ_PROOF_COMMIT)"; exit 1; }; \
	    fi; \
	done
	cp $(addprefix rtl/,$(SEQ_PROOF_FILES)) $(SEQ_PROOF_DIR)/in/new/
	for side in base new; do \
	    $(SEQ_PROOF_SYNTH) -o $(SEQ_PROOF_DIR)/in/$$side.v $(addprefix $(SEQ_PROOF_DIR)/in/$$side/,$(SEQ_PROOF_FILES)) \
	        > $(SEQ_PROOF_DIR)/synth_$$side.log 2>&1 || { tail -20 $(SEQ_PROOF_DIR)/synth_$$side.log; exit 1; }; \
	    grep -h "FLOW-040" $(SEQ_PROOF_DIR)/synth_$$side.log; \
	done
	cd $$(realpath $(SEQ_PROOF_DIR)) && $(EQUIVALENCE) in/base.v in/new.v --top pansharp_seq \
	    --lib $(word 1,$(SLOW_LIBS)) --paired --clock clk --threads $(FLOW_THREADS) --wall $(EQUIV_WALL_S) \
	    --report proof.json --log proof.log > proof.out 2>&1 || { tail -20 proof.out; exit 1; }
	grep -h -A 2 "EQUIVALENT" $(SEQ_PROOF_DIR)/proof.out

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The kit's SRAM model is taken in its functional form, and a netlist runs
# on the kit's cell models with their specify blocks off.
SIMULATE         = poppy sim --threads $(CHECK_THREADS) -DFUNCTIONAL

# $(call simulate,TOP,LOG,FILES AND PLUSARGS): one four-state run
simulate         = $(SIMULATE) --top $(1) $(3) > $(2) 2>&1
simulate_netlist = $(SIMULATE) -nospecify --top $(1) $(3) > $(2) 2>&1

# $(call simulate_activity,TOP,LOG,SAIF,SCOPE,FILES AND PLUSARGS): a netlist
# run that writes the toggles of every net under the instance SCOPE
# (top.instance) as SAIF. Poppy writes nets alone, never the pins of cells.
simulate_activity = $(SIMULATE) -nospecify --top $(1) --activity $(3) --activity-scope $(4) $(5) > $(2) 2>&1

# laypnr options that OpenROAD's commands lack, sourced by the layout settings
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------

.PHONY: tools-check

tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
