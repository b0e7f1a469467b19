# ============================================================================
# eco_function.tcl    functional ECO on the routed release database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] config_backend.tcl]

set start_db    $::env(ECO_START)
set report_dir  [file join $flow_dir reports]
set final_dir   [file join $flow_dir final]
file mkdir $report_dir $final_dir

set ::clock_tree_built 1
read_db $start_db
read_timing_setup
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The changed registers and their new fan-in cones
source $::env(ECO_CONES)

set db    [ord::get_db]
set block [ord::get_db_block]

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [regsub -all {([][])} $name {\\\1}]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the start database"
    }
    return $inst
}

set start_names {}
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Fill and decap cells out
# ----------------------------------------------------------------------------

# They are put back after routing where no new cell stands, under their own
# names, so that only those under the new cells count as removed.
set fill_pattern {^sg13g2_(fill|decap)_[0-9]+$}
set saved_fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $fill_pattern [$master getName]]} continue
    lappend saved_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
}
puts "eco: [llength $saved_fill] fill and decap cells taken out"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Old logic out
# ----------------------------------------------------------------------------

set touched_nets {}
set removed_cells {}
set sweep {}
foreach entry $eco_registers {
    lassign $entry register pin source
    set iterm [[find_instance $register] findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} { lappend sweep [$net getName] }
}

# A gate whose output nothing reads any more goes, and its inputs are
# looked at in turn. Registers, clock gates, SRAMs and ports stay.
while {[llength $sweep]} {
    set net [$block findNet [lindex $sweep 0]]
    set sweep [lrange $sweep 1 end]
    if {$net eq "NULL"} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        dict set touched_nets [$net getName] 1
        continue
    }
    set removable 1
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match clk* [$inst getName]]} {
            set removable 0
        }
    }
    if {!$removable} {
        dict set touched_nets [$net getName] 1
        continue
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend sweep [[$iterm getNet] getName]
            }
        }
        lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed_cells] cells swept: [join $removed_cells {, }]"

# ----------------------------------------------------------------------------
# New logic in
# ----------------------------------------------------------------------------

# An input port is read behind its port buffer, which stays its only load.
proc source_net {source} {
    lassign $source kind name pin
    switch $kind {
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
            return $net
        }
        pin {
            set net [[[find_instance $name] findITerm $pin] getNet]
            if {$net eq "NULL"} { error "$name/$pin has no net" }
            return $net
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1
                && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
                }
            }
            return $net
        }
        default {
            error "source $source is not handled"
        }
    }
}

set added_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin source} $pins {
        set net [source_net $source]
        [$inst findITerm $pin] connect $net
        dict set touched_nets [$net getName] 1
    }
    lappend added_cells $inst
}
foreach entry $eco_registers {
    lassign $entry register pin source
    set net [source_net $source]
    [[find_instance $register] findITerm $pin] connect $net
    dict set touched_nets [$net getName] 1
}
global_connect

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Every start cell is locked, so that only new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Each new cell starts at the median of the centres of its nets, a few
# rounds over, and is then legalized among the locked cells. A start net's
# centre is that of its start pins. The median
# keeps a cell beside the inputs that it shares a place with, so that one
# long wire leaves it rather than several.
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count % 2} {
        return [expr {int([lindex $values [expr {$count / 2}]])}]
    }
    return [expr {int(([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2)}]
}

proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
foreach inst $added_cells {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
set placed {}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set net_xs {}
            set net_ys {}
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set new_pin [expr {[lsearch -exact $added_cells [$other getInst]] >= 0}]
                if {$new_pin && ($round == 0 || ![string match eco_* [$net getName]])} continue
                lassign [pin_center $other] x y
                lappend net_xs $x
                lappend net_ys $y
            }
            if {[llength $net_xs]} {
                lappend xs [median $net_xs]
                lappend ys [median $net_ys]
            }
        }
        if {[llength $xs]} {
            $inst setLocation [median $xs] [median $ys]
        }
    }
}
foreach inst $added_cells {
    $inst setPlacementStatus PLACED
    puts "eco: [$inst getName] starts at [$inst getLocation]"
}
detailed_placement

# A new load over 100 um from the driver of a start net is fed by a buffer
# beside that driver, so that the start net keeps its length and timing.
set isolation_reach  [expr {100 * [$block getDbUnitsPerMicron]}]
set isolation_buffer sg13g2_buf_2
set isolated 0
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {[string match eco_* [$net getName]]} continue
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} continue
        lassign [pin_center $driver] driver_x driver_y
        lassign [pin_center $iterm] load_x load_y
        if {abs($driver_x - $load_x) + abs($driver_y - $load_y) < $isolation_reach} continue
        incr isolated
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        insert_buffer -buffer_cell $isolation_buffer -load_pins [get_pins $pin] \
            -location [list [expr {double($driver_x) / [$block getDbUnitsPerMicron]}] \
                            [expr {double($driver_y) / [$block getDbUnitsPerMicron]}]] \
            -buffer_name eco_isolation_$isolated -net_name eco_isolated_$isolated
    }
}

# Long new nets get buffers, and those are legalized in turn. The start
# cells and nets are kept out of the repair.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
        unset_dont_touch [get_cells [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [string match eco_* [$net getName]]} {
                unset_dont_touch [get_nets [$net getName]]
            }
        }
    }
}
estimate_parasitics -placement
repair_design
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && [lsearch -exact $added_cells $inst] < 0} {
        lappend added_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set touched_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           [file join $report_dir eco_function_drc.rpt] \
    -verbose              1 \
    {*}$route_tool_options]
detailed_route {*}$route_options

for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas -report_file [file join $report_dir eco_function_antennas.txt]] == 0} break
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route {*}$route_options
}

# ----------------------------------------------------------------------------
# Fill and decap cells back
# ----------------------------------------------------------------------------

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set new_boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} continue
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set restored 0
foreach fill $saved_fill {
    lassign $fill name master_name x y orient
    set master [$db findMaster $master_name]
    set box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    set clear 1
    foreach other $new_boxes {
        if {[boxes_overlap $box $other]} { set clear 0; break }
    }
    if {!$clear} {
        lappend removed_cells [list $name $master_name]
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: $restored fill and decap cells put back"

filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose

# Decaps that break spacing to a routed wire give way to plain fill.
lassign $decap_fallback decap_master plain_master
set plain [$db findMaster $plain_master]
set swapped {}
for {set round 1} {$round <= $decap_fallback_rounds} {incr round} {
    drt::check_drc -output_file [file join $report_dir eco_function_decap_drc.rpt]
    set category [$block findMarkerCategory DRC]
    if {$category eq "NULL" || [$category getMarkerCount] == 0} break
    set hits {}
    foreach marker [$category getAllMarkers] {
        foreach source [$marker getSources] {
            if {[$source getObjectType] ne "dbInstObj"} continue
            if {[[$source getMaster] getName] ne $decap_master} continue
            dict set hits [$source getName] $source
        }
    }
    if {[dict size $hits] == 0} break
    dict for {name inst} $hits {
        $inst swapMaster $plain
        lappend swapped $name
    }
    global_connect
}

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

set drc_report [file join $report_dir eco_function_final_drc.rpt]
drt::check_drc -output_file $drc_report
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
    error "the router's check left no DRC markers, see $drc_report"
}
set markers [$category getMarkerCount]
set antennas [check_antennas -report_file [file join $report_dir eco_function_final_antennas.txt]]

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr open_pins }
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

extract_routed [file join $flow_dir parasitics 8_finish]
check_constrained [file join $report_dir finish_check_setup.txt]

set summary [open [file join $report_dir finish_summary.txt] w]
foreach corner {slow fast} {
    puts $summary [format "%-28s %8.3f" "setup_slack_${corner}_ns" [worst_slack -max -scene $corner]]
    puts $summary [format "%-28s %8.3f" "setup_tns_${corner}_ns" [total_negative_slack -max -scene $corner]]
    puts $summary [format "%-28s %8.3f" "hold_slack_${corner}_ns" [worst_slack -min -scene $corner]]
}
puts $summary [format "%-28s %8d" slew_violations [sta::max_slew_violation_count]]
puts $summary [format "%-28s %8d" capacitance_violations [sta::max_capacitance_violation_count]]
puts $summary [format "%-28s %8d" fanout_violations [sta::max_fanout_violation_count]]
puts $summary [format "%-28s %8d" router_violations $markers]
puts $summary [format "%-28s %8d" antenna_violations $antennas]
puts $summary [format "%-28s %8d" open_supply_pins $open_pins]
close $summary

report_checks -path_delay max -group_path_count 20 -format end -digits 3 \
    > [file join $report_dir finish_setup_ends.txt]
report_checks -path_delay min -group_path_count 20 -format end -digits 3 \
    > [file join $report_dir finish_hold_ends.txt]

# Paths through the new cells
set eco_paths [file join $report_dir eco_function_paths.txt]
close [open $eco_paths w]
foreach cell $eco_cells {
    set name [lindex $cell 0]
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set through [get_pins $name/[[$iterm getMTerm] getName]]
        report_checks -through $through -path_delay max -digits 3 -fields {slew cap fanout} >> $eco_paths
        report_checks -through $through -path_delay min -digits 3 >> $eco_paths
    }
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set changes [open [file join $report_dir eco_function_changes.txt] w]
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} continue
    if {[string match ECO_FILL_* [$inst getName]]} {
        puts $changes "added fill [$inst getName] [[$inst getMaster] getName]"
    } else {
        puts $changes "added cell [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach cell $removed_cells {
    lassign $cell name master_name
    if {[regexp $fill_pattern $master_name]} {
        puts $changes "removed fill $name $master_name"
    } else {
        puts $changes "removed cell $name $master_name"
    }
}
foreach name $swapped {
    puts $changes "plain fill for decap $name"
}
foreach name [lsort [dict keys $touched_nets]] {
    if {[$block findNet $name] ne "NULL"} { puts $changes "rerouted net $name" }
}
close $changes

save_stage 8_finish
write_db  [file join $final_dir pansharp.odb]
write_def [file join $final_dir pansharp.def]

if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
}
