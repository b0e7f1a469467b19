# ============================================================================
# settings.tcl    layout settings by flow stage
# ============================================================================

set flow_dir      $::env(FLOW_DIR)
set netlist       $::env(NETLIST)
set sdc_func      $::env(SDC_FUNC)
set threads       $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master   RM_IHPSG13_1P_512x64_c2_bm_bist

set tech_lef      $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef      $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef      $kit/sg13g2_sram/lef/$sram_master.lef

# Cells are timed with the revision of the kit's cell library that sign-off
# reads, the copy in the flow platform (0.1.3). The kit's own revision 0.1.4
# gives pin capacitance as ranges, and timed with it the worst path of run
# route-03 lost 0.38 ns, so the layout repaired paths that sign-off passes.
# The SRAM views come from the kit, because the platform's copy gives a
# capacitance limit with a unit error.
set flow_home     /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
set cell_lib_dir  $flow_home/platforms/ihp-sg13g2/lib

set slow_libs [list \
    $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
foreach lib [concat $slow_libs $fast_libs] {
    if {![file readable $lib]} { error "missing Liberty file $lib" }
}

set site          CoreSite

# Delay cells are left to hold repair, and the kit's own flow bars dfrbp_2.
set dont_use {
    sg13g2_dlygate* sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_antennanp sg13g2_fill* sg13g2_decap*
    sg13g2_dfrbp_2
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Resistance (kohm/um) and capacitance (pF/um) of each layer. The
# capacitance is the kit's own fit to extraction, and Metal1 carries a token
# value because the fit gives a negative one. The resistance is that of the
# extraction rules that sign-off uses: the fit's values read 1.6 to 1.8
# times the routed extraction at every net length (run record trace-01).
set layer_rc {
    Metal1  6.875e-04    1e-10
    Metal2  4.4e-04      1.69121e-04
    Metal3  4.4e-04      1.82832e-04
    Metal4  4.4e-04      1.66454e-04
    Metal5  4.4e-04      8.57431e-05
}
# Wire capacitance of each corner against the nominal fit, as the routed
# design is extracted: maximum at slow and minimum at fast.
set rc_spread {
    slow  1.12
    fast  0.88
}

# The GDS metal fill, which no extraction of the flow sees, adds 9.15% to
# the wire capacitance of the routed block (run record grade-01). Estimates
# and the repair extractions carry it at slow, so that setup is repaired
# against the filled block; hold at fast keeps the unfilled minimum.
set fill_capacitance   1.09

set signal_wire_layer  Metal3
set clock_wire_layer   Metal4

# Signals never rise above Metal5, and TopMetal2 is kept for the top.
set signal_layers      Metal2-Metal5
set clock_layers       Metal4-Metal5

# Track pitches in x and y that match the cell grid on Metal1 to Metal5.
set track_pitch_x      0.48
set track_pitch_y      0.42

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization        0.54
set aspect_ratio       1.6

# Core margins on the site and row grids
set core_margin_x      10.08
set core_margin_y      11.34

set west_channel       50.0
set spine_width        60.0
set sram_gap           2.0
set pin_keepout        10.0
# Cells are kept 4 um from the ends of every SRAM. With 1 um, the wells of the
# cells at its ends broke the kit's NWell and nBuLay spacing rules (NW.b1,
# NBL.c, NBL.d), which ask for up to 3.2 um.
set sram_halo          4.0
set band_extension     250.0

# Core outline fixed at RTL freeze, width and height in um
set frozen_core        {2574.72 1610.28}

# Scan flops are larger than the flops that synthesis maps, and the outline
# is sized for the scan netlist.
set scan_twins {
    sg13g2_dfrbp_1    sg13g2_sdfrbp_1
    sg13g2_dfrbp_2    sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}

# Cells by unit name, in the band whose SRAMs they use. An SRAM wrapper goes
# to the band that its pins face. A cell goes to the first region that names
# it, so the MS part of u_in comes ahead of the rest of that unit, and the
# top level falls to band A west with the sequencer.
set unit_regions {
    band_b       {u_in.ms* u_pyr2.* u_regr.* u_hist.* u_win.* u_exp2.* u_csum.*}
    band_a_east  {u_expn.* u_exp0.* u_exp1.*}
    east_column  {u_gain.* u_inj.* u_regs.*}
    band_a_west  {u_in.* u_seq.* u_pyr1.* u_ring0.* u_ring1.* *}
}

# Pins stand at least this far apart, which spreads each interface along
# its stretch of edge and its port registers with it.
set pin_spacing        8.0
set pin_layer_h        Metal3
set pin_layer_v        Metal2

# From release 1.3 on, every signal pin stands where release 1.2's abstract
# has it, so that the chip top does not change: the floorplan places each
# pin on the layer and rectangle of this pin table, over the pins that the
# constraints above placed. The placer alone moved 20 of them when the
# netlist changed. A port that the table does not name stops the floorplan.
set pin_table          [file normalize [file join [file dirname [info script]] .. tests abstract release_1.2_pins.txt]]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Straps come in pairs, one VDD and one VSS in each pitch. The Metal5 pitch
# (eight rows) is short enough that a VDD strap crosses the 38.8 um
# periphery supply of every SRAM as well as its array supply. Metal5 straps
# are centred between two rails, clear of the rail-to-TopMetal1 via stacks.
set rail_width         0.44
set metal5_width       2.0
set metal5_pitch       30.24
set metal5_offset      1.89
set topmetal1_width    4.0
set topmetal1_pitch    60.0
set topmetal1_offset   15.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set core_chains        8
set apb_chain          8
set scan_strip_width   60.0

# First stages of the synchronizers
set sync_first_stages  {*.stage1$*}

# The reset synchronizers stay off the chains, because the reset pins are
# held high through scan test.
set scan_exempt        {u_core_reset.* u_apb_reset.*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.62
set place_seed         1
set setup_margin       0.0

# Every port register stands within this distance of its pin.
set port_register_reach 100.0

# Clock gates that share an enable are merged into one gate for each
# cluster of at most this many registers. The tree builder then puts one
# level of eight leaf buffers behind a full gate, as deep as behind the
# eight-register gates of synthesis, so the gates' enable timing is kept.
set gate_merge_cell      sg13g2_slgcp_1
set gate_merge_registers 64

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Each group holds the functions that late fixes of this design took most
# often in synthesis's cell usage: the two-input gates and inverters, the
# AND-OR and OR-AND forms that make up most of the logic, an exclusive NOR
# for the arithmetic, a medium buffer for a long net, and two reset flops of
# the type that synthesis maps. The library's mux is left out, because
# synthesis never chose it.
set spare_group_cells {
    sg13g2_nand2_1   1
    sg13g2_nor2_1    1
    sg13g2_inv_1     1
    sg13g2_a22oi_1   1
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_xnor2_1   1
    sg13g2_buf_4     1
    sg13g2_dfrbpq_1  2
}
set spare_tie_cell     sg13g2_tielo
set spare_tie_fanout   8
set spare_row_width    30.0

# Every logic cell must lie within spare_reach of a spare of each function.
# Groups are placed to aims below it, for the spread of a group and the
# moves of legalization, and closer in the units where fixes are likeliest.
set spare_reach        200.0
set spare_aim          170.0
set spare_aim_dense    120.0
set spare_dense_units  {u_regs.* u_seq.* u_core_reset.* u_apb_reset.*}
set spare_least_cells  500

# Points on every so many rows, at this pitch, stand for the cells that come
# after placement.
set spare_sample_pitch 20.0
set spare_sample_rows  8
