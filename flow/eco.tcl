# ============================================================================
# eco.tcl    timing ECO rounds on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] config_backend.tcl]

set ::clock_tree_built 1
load_stage 6_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir [file join $flow_dir reports]
set spef_dir   [file join $flow_dir parasitics 7_eco]
file mkdir $report_dir

lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           [file join $report_dir eco_drc.rpt] \
    -verbose              1 \
    {*}$route_tool_options]

proc misses {} {
    return [list \
        [worst_slack -max] \
        [total_negative_slack -max] \
        [worst_slack -min] \
        [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

# The stage database holds the best round so far, so a round that loses
# slack on wires that it rerouted is not kept.
proc keep_round {} {
    save_stage 7_eco
    report_checks -path_delay max -group_path_count 20 -format end -digits 3 \
        > [file join $::report_dir eco_setup_ends.txt]
    report_checks -path_delay min -group_path_count 20 -format end -digits 3 \
        > [file join $::report_dir eco_hold_ends.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
        > [file join $::report_dir eco_limits.txt]
}

# A round wins on negative slack first, then on slew, capacitance and fanout
# violations, then on total negative slack.
proc better_round {score best} {
    lassign $score slack limits tns
    lassign $best best_slack best_limits best_tns
    if {$slack > $best_slack + 0.001} { return 1 }
    if {$slack < $best_slack - 0.001} { return 0 }
    if {$limits != $best_limits} { return [expr {$limits > $best_limits}] }
    return [expr {$tns > $best_tns}]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round repairs on extracted wires, legalizes, reroutes the nets that
# changed and extracts again. The stage ends early once nothing is missed.
set summary [open [file join $report_dir eco_rounds.txt] w]
puts $summary [format "%-6s %8s %9s %8s %6s %6s %6s" round setup tns hold slew cap fanout]

set best_round {}
for {set round 0} {1} {incr round} {
    extract_routed $spef_dir 1
    lassign [misses] setup tns hold slews caps fanouts
    puts $summary [format "%-6d %8.3f %9.3f %8.3f %6d %6d %6d" $round $setup $tns $hold $slews $caps $fanouts]
    flush $summary

    set score [list [expr {min($setup, 0.0) + min($hold, 0.0)}] [expr {-($slews + $caps + $fanouts)}] $tns]
    if {$best_round eq "" || [better_round $score $best_score]} {
        set best_round $round
        set best_score $score
        keep_round
    }
    if {$round >= $eco_rounds} break
    if {$setup >= 0 && $hold >= 0 && $slews + $caps + $fanouts == 0} break

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_tool_options
    repair_hold $eco_hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental

    detailed_route {*}$route_options
    if {[check_antennas] > 0} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route {*}$route_options
    }
}
puts $summary "kept round $best_round"
close $summary
