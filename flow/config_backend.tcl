# ============================================================================
# config_backend.tcl    clock tree, routing and finish settings
# ============================================================================

set kit_tech  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_root_buffer       sg13g2_buf_16
set cts_buffers           {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
# The kit's fanout limit of 8 binds the clock nets as well.
set cts_cluster_size      8
set cts_cluster_diameter  60
set cts_ndr               half
# Clock slew aimed at the registers at slow, in ns. With the libraries' own
# aim of 92.5 ps, every clock gate drove a buffer level and the tree was 13
# levels deep. Sign-off holds the clock pins to 150 ps at typical, where the
# slew is about 0.7 of that at slow.
set cts_max_slew          0.15

# SRAM clock gates are moved to earlier tree nets so that A_CLK leads the
# mean register arrival. This widens the SRAM read path and the address
# hold. Taps are sought within the radius (um), the wire to a tap is priced
# in ns per um, and a gate within the tolerance (ns) of its aim stays.
set sram_clock_lead       0.4
set sram_tap_radius       1200.0
set sram_tap_wire_delay   0.00015
set sram_tap_tolerance    0.08
set sram_tap_buffer       sg13g2_buf_8

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

set cts_setup_margin      0.1
set hold_margin           0.03
# Hold uncertainty on the SRAM clock pins during hold repair: the SDC's
# 0.05 ns and 0.1 ns more, which routing and extraction take from the short
# paths into the SRAM inputs.
set sram_hold_uncertainty 0.15
set hold_buffer           sg13g2_dlygate4sd3_1

# Hold repair with the SRAM margin and the delay cell freed for it.
proc repair_hold {margin} {
    set sram_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend sram_pins "[$inst getName]/A_CLK" }
    }
    set sram_pins [get_pins $sram_pins]
    set_clock_uncertainty -hold $::sram_hold_uncertainty $sram_pins
    unset_dont_use $::hold_buffer
    repair_timing -hold -hold_margin $margin {*}$::hold_tool_options
    set_dont_use $::hold_buffer
    unset_clock_uncertainty -hold $sram_pins
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity kept back from the global router on each layer. The SRAM rows
# leave only the spine, the west channel and the east column for vertical
# routes, and their mouths fill first, so little is kept back.
set route_adjustments {
    Metal2  0.0
    Metal3  0.0
    Metal4  0.0
    Metal5  0.0
}
set route_overflow_iterations  100
# Estimates carry the fill's capacitance at slow, and repair at global route
# keeps a margin for what the estimate still misses of the extraction.
set route_setup_margin         0.4

set antenna_diode         sg13g2_antennanp
set antenna_margin        10
set antenna_rounds        3

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules for OpenROAD give nominal wires. Its max and
# min rules from Magic read three times their capacitance, far from what
# sign-off extracts.
set rcx_rules             $kit_tech/librelane/openrcx/IHP_rcx_patterns.rules
set extract_script        [file join [file dirname [info script]] extract.tcl]

# Extracts the routed design, writes CORNER.spef for each corner into the
# folder, scaled by the spread, and annotates the timer with them. With fill
# set, the slow corner also carries the fill's capacitance. OpenROAD's
# extractor runs on a DEF of the design, because the layout tool's own read
# a median 4.6% more capacitance per net than sign-off's on run route-03 and
# left the flow's slack 0.12 ns short of sign-off's.
proc extract_routed {folder {fill 0}} {
    file mkdir $folder
    set def     [file join $folder routed.def]
    set nominal [file join $folder nominal.spef]
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$nominal EXTRACT_RULES=$::rcx_rules \
        openroad -exit -no_splash -threads $::threads \
        $::extract_script > [file join $folder extract.log] 2>@1
    file delete $def
    set source [open $nominal]
    set text [read $source]
    close $source
    dict for {corner scale} $::rc_spread {
        if {$fill && $corner eq "slow"} {
            set scale [format %.4f [expr {$scale * $::fill_capacitance}]]
        }
        set spef [file join $folder $corner.spef]
        set scaled [open $spef w]
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text]} {
            error "$nominal has no capacitance unit of 1 PF to scale"
        }
        puts -nonewline $scaled $corner_text
        close $scaled
        read_spef -corner $corner $spef
    }
    file delete $nominal
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

set eco_rounds            2
set eco_setup_margin      0.1
set eco_hold_margin       0.02

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Decap cells fill the rows first. Plain fill cells carry too little Activ
# and Metal1 for the kit's global density minimums. A decap that breaks
# spacing to a routed wire (rule M1.b) gives way to plain fill of its width.
set fill_cells            {sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_fallback        {sg13g2_decap_4 sg13g2_fill_4}
set decap_fallback_rounds 3

# ----------------------------------------------------------------------------
# Tool options
# ----------------------------------------------------------------------------

# Options that only the layout tool in use takes come from its own hook
# file, so these scripts keep to OpenROAD commands.
set cts_tool_options      {}
set repair_tool_options   {}
set hold_tool_options     {}
set route_tool_options    {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
