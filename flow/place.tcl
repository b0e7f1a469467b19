# ============================================================================
# place.tcl    global placement, scan stitch, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_pdn

set report_dir [file join $flow_dir reports]
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers

# The revision's tie cells and their nets are held against repair, which
# would fold their constants into the ID read multiplexer.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *u_revision.g_bit* [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
}

# ----------------------------------------------------------------------------
# Start of placement
# ----------------------------------------------------------------------------

# Utilization as the layout tools count it: standard cells and macros over
# the core, before placement adds any buffer.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set start_utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization at the start of placement: %.1f%%" $start_utilization]
set summary [open [file join $report_dir place_start.txt] w]
puts $summary [format "cells        %d" [llength [$block getInsts]]]
puts $summary [format "cell_area    %.0f" $cell_area]
puts $summary [format "core_area    %.0f" $core_area]
puts $summary [format "utilization  %.2f" $start_utilization]
close $summary

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place_density -random_seed $place_seed

source [file join [file dirname [info script]] port_registers.tcl]

# The regions hold every unit to its band for the first pass. Buffers from
# port buffering, repair and the clock tree join no region, so the regions
# are released once the units have settled.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] gate_merge.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Every switching port gets its own buffer. scan_en is held by case analysis,
# which port buffering passes over, so its tree comes from design repair.
buffer_ports

# The reset pins reach only the clears of their synchronizers, and timing
# repair takes such a port buffer out as useless. Each reset pin keeps a
# buffer of its own, held against later repair.
foreach port_name {rst_n presetn} {
    set port_net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set port_buffer {}
    foreach load [$port_net getITerms] {
        if {[string match sg13g2_buf* [[[$load getInst] getMaster] getName]]} {
            set port_buffer [$load getInst]
        }
    }
    if {$port_buffer eq ""} {
        set port_buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [$port_net getName] \
            -buffer_name ${port_name}_buffer -net_name ${port_name}_buffered]
    }
    set_dont_touch [get_cells [$port_buffer getName]]
}
repair_design
repair_timing -setup -setup_margin $setup_margin

# The west channel and the spine take no logic. Hard blockages hold every
# cell out of them while it is legalized, and go again afterwards, so that
# the clock tree can put its trunk buffers there.
set sram_left  [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_left [expr {min($sram_left, [[$inst getBBox] xMin])}]
    }
}
set spine_left  [$core xMax]
set spine_right [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] == $sram_left} {
        set spine_left [$box xMax]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin])}]
    }
}
set channels [list \
    [odb::dbBlockage_create $block [$core xMin] [$core yMin] $sram_left [$core yMax]] \
    [odb::dbBlockage_create $block $spine_left [$core yMin] $spine_right [$core yMax]]]
# Spares stand fixed among the logic before it is legalized.
source [file join [file dirname [info script]] spares.tcl]

detailed_placement
foreach blockage $channels {
    odb::dbBlockage_destroy $blockage
}
foreach inst $fixed_port_registers {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

save_stage 4_place
write_verilog [stage_file 4_place v]

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3 \
    > [file join $report_dir place_setup_ends.txt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > [file join $report_dir place_setup_paths.txt]
report_design_area
report_design_area > [file join $report_dir place_area.txt]

check_constrained [file join $report_dir place_check_setup.txt]
check_power_grid -net VDD
check_power_grid -net VSS
