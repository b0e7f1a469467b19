# ============================================================================
# synth.tcl    gatesyn synthesis of pansharp at the slow corner
# ============================================================================

set out_dir  $::env(SYNTH_DIR)
set pdk      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/$sram.lef

# Scan flops are swapped in after the floorplan, and delay cells are left to
# hold repair. sg13g2_dfrbp_2 is barred as in the kit's own flow.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_antennanp sg13g2_fill* sg13g2_decap*
    sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their RTL names and polarity, and constant or equal ones
# stay, so the register-by-register checks against the RTL pair every flop.
set_reset_inputs {rst_n presetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy is kept only to name the cells by unit for the placement
# regions. Logic is still optimised across the unit borders.
set_keep_hierarchy -all -across

# Every register bank that loads on the advance gets an sg13g2_slgcp_1 at
# its root. Its test enable is tied off here and joins scan_en in layout.
set_clock_gating -cells sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# RTL_DEFINES holds NAME=VALUE words, such as the revision of a metal ECO.
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) { lappend defines -define $define }
}
read_rtl -top pansharp -parameter LANES=$::env(LANES) {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results
report_results     > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate    > $out_dir/estimate.txt
report_memories    > $out_dir/memories.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/pansharp.v
