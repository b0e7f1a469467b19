# ============================================================================
# cts.tcl    clock trees, SRAM clock taps and repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] config_backend.tcl]

load_stage 4_place

set block      [ord::get_db_block]
set report_dir [file join $flow_dir reports]
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffers \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -apply_ndr                    $cts_ndr \
    {*}$cts_tool_options

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrival measurement
# ----------------------------------------------------------------------------

# Rising-edge clock arrival at a pin as {early late}, in ns.
proc clock_arrival {pin_name corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 4 [get_pins $pin_name]
    }
    if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin_name in $corner"
    }
    return [list $early $late]
}

proc midpoint {times} {
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

proc is_tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Tree nets of clk
# ----------------------------------------------------------------------------

# The ungated nets between the clk port and the clock gates and registers,
# each with the cell that drives it. The port net has no driving cell.
# Registers behind clock gates count for the mean arrival, but their nets
# are no taps for an SRAM.
set clock_net   [[$block findBTerm clk] getNet]
set tree_nets   [list $clock_net {}]
set sram_gates  {}
set flops       {}
set pending     [list $clock_net 0]
while {[llength $pending]} {
    set pending [lassign $pending net gated]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            set next [[output_iterm $inst] getNet]
            if {!$gated} { lappend tree_nets $next $inst }
            lappend pending $next $gated
        } elseif {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            set gated_net [[$inst findITerm GCLK] getNet]
            set sram_pin {}
            foreach load [$gated_net getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} {
                    set sram_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
            if {$sram_pin ne ""} {
                lappend sram_gates $inst $sram_pin
            } else {
                lappend pending $gated_net 1
            }
        } elseif {[is_flop $inst]} {
            lappend flops $inst
        }
    }
}
puts [format "clk tree: %d nets, %d registers, %d SRAM clock gates" \
    [expr {[llength $tree_nets] / 2}] [llength $flops] [expr {[llength $sram_gates] / 2}]]

set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
if {[llength $sram_gates] / 2 != $macros} {
    error "found [expr {[llength $sram_gates] / 2}] SRAM clock gates that drive A_CLK directly, for $macros SRAMs"
}

set total 0.0
foreach inst $flops {
    set total [expr {$total + [midpoint [clock_arrival "[$inst getName]/CLK" slow]]}]
}
set register_mean [expr {$total / [llength $flops]}]
puts [format "clk mean register arrival at slow: %.3f ns" $register_mean]

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Each SRAM clock gate is fed by a buffer of its own, which moves to a tree
# net within reach and with a free load, whose arrival puts A_CLK closest to
# the lead ahead of the mean register arrival. The buffer stands at the
# tap's driver, so the long wire to the gate hangs on the buffer and does not
# slow the registers below the tap. Wired straight to the tap, the gates
# made the latest registers 0.1 ns later. The wire to a tap is priced by its
# length. A second pass corrects each gate by the delay that it then shows
# from its tap to A_CLK.
set dbu        [$block getDbUnitsPerMicron]
set sram_aim   [expr {$register_mean - $sram_clock_lead}]
set port_box   [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]

set candidates {}
foreach {net driver} $tree_nets {
    if {$driver eq ""} {
        set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
        set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
        set arrival 0.0
    } else {
        lassign [$driver getLocation] x y
        set arrival [midpoint [clock_arrival "[$driver getName]/[[[output_iterm $driver] getMTerm] getName]" slow]]
    }
    dict set candidates $net [list $x $y $arrival]
}

proc free_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return [expr {$::cts_cluster_size - $loads}]
}

proc tap_distance {gate net} {
    lassign [$gate getLocation] gate_x gate_y
    lassign [dict get $::candidates $net] x y
    return [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($::dbu)}]
}

# Moves a gate's tap buffer to the best free tree net for a delay of offset
# from the tap to A_CLK, and returns that net.
proc move_to_tap {gate offset taken} {
    set best {}
    dict for {net place} $::candidates {
        if {$net in $taken} continue
        set distance [tap_distance $gate $net]
        if {$distance > $::sram_tap_radius} continue
        if {[free_loads $net] < 1} continue
        set arrival [lindex $place 2]
        set miss [expr {abs($arrival + $offset + $distance * $::sram_tap_wire_delay - $::sram_aim)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $net]
        }
    }
    if {$best eq ""} {
        error "no free clk tree net within $::sram_tap_radius um of [$gate getName]"
    }
    set net [lindex $best 1]
    set buffer [dict get $::tap_buffers $gate]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    lassign [dict get $::candidates $net] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

set tap_buffers {}
foreach {gate sram_name} $sram_gates {
    set gate_name [$gate getName]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $sram_tap_buffer -load_pins [get_pins $gate_name/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_tap -net_name sram_tap
    set buffer NULL
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $sram_tap_buffer} {
        error "no tap buffer ahead of $gate_name"
    }
    dict set tap_buffers $gate $buffer
}
estimate_parasitics -placement

set taps {}
foreach {gate sram_name} $sram_gates {
    set buffer [dict get $tap_buffers $gate]
    set offset [expr {[midpoint [clock_arrival $sram_name slow]] -
                      [midpoint [clock_arrival [$buffer getName]/A slow]]}]
    dict set taps $gate [move_to_tap $gate $offset [dict values $taps]]
}
estimate_parasitics -placement

foreach {gate sram_name} $sram_gates {
    set net [dict get $taps $gate]
    set sram_arrival [midpoint [clock_arrival $sram_name slow]]
    if {abs($sram_arrival - $sram_aim) <= $sram_tap_tolerance} continue
    set offset [expr {$sram_arrival - [lindex [dict get $candidates $net] 2] -
                      [tap_distance $gate $net] * $sram_tap_wire_delay}]
    dict unset taps $gate
    dict set taps $gate [move_to_tap $gate $offset [dict values $taps]]
}
estimate_parasitics -placement

set tap_report [open [file join $report_dir cts_sram_taps.txt] w]
puts $tap_report [format "%-28s %-22s %8s %8s %8s" gate tap_net tap_ns A_CLK_ns lead_ns]
foreach {gate sram_name} $sram_gates {
    set net [dict get $taps $gate]
    set sram_arrival [midpoint [clock_arrival $sram_name slow]]
    puts $tap_report [format "%-28s %-22s %8.3f %8.3f %8.3f" [$gate getName] [$net getName] \
        [lindex [dict get $candidates $net] 2] $sram_arrival [expr {$register_mean - $sram_arrival}]]
}
puts $tap_report [format "mean register arrival %.3f ns at slow, lead aimed at %.3f ns" \
    $register_mean $sram_clock_lead]
close $tap_report

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_checked_sdc $sdc_func

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin {*}$repair_tool_options

repair_hold $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constrained [file join $report_dir cts_check_setup.txt]

foreach corner {slow fast} {
    report_clock_latency -clock clk -scene $corner > [file join $report_dir cts_latency_$corner.txt]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3 \
    > [file join $report_dir cts_setup_ends.txt]
report_checks -path_delay min -group_path_count 20 -format end -digits 3 \
    > [file join $report_dir cts_hold_ends.txt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > [file join $report_dir cts_setup_paths.txt]
report_design_area

save_stage 5_cts
