# ============================================================================
# route.tcl    global route, repair, antennas and detailed route
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] config_backend.tcl]

# Port budgets count from the mean register arrival of the built tree.
set ::clock_tree_built 1
load_stage 5_cts
set_propagated_clock [all_clocks]

set report_dir [file join $flow_dir reports]
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route \
    -congestion_iterations  $route_overflow_iterations \
    -congestion_report_file [file join $report_dir route_congestion.rpt] \
    -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin {*}$repair_tool_options
repair_hold $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           [file join $report_dir route_drc.rpt] \
    -verbose              1 \
    {*}$route_tool_options]
detailed_route {*}$route_options

# Long nets rerouted in detail can break antenna rules again.
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas -report_file [file join $report_dir route_antennas.txt]] == 0} break
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route {*}$route_options
}

save_stage 6_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_routed [file join $flow_dir parasitics 6_route] 1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3 \
    > [file join $report_dir route_setup_ends.txt]
report_checks -path_delay min -group_path_count 20 -format end -digits 3 \
    > [file join $report_dir route_hold_ends.txt]
report_wire_length -summary
report_design_area
