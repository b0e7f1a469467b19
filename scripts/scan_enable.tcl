# ============================================================================
# scan_enable.tcl    scan enable and capture timing in shift
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set design  $::env(SCAN_ENABLE_DEF)
set spef    $::env(SCAN_ENABLE_SPEF)
set sdc     $::env(SCAN_ENABLE_SDC)
set corner  $::env(SCAN_ENABLE_CORNER)
set report  $::env(SCAN_ENABLE_REPORT)
if {$corner ni {slow fast}} {
    error "unknown corner $corner"
}
foreach file [list $design $spef $sdc] {
    if {![file readable $file]} { error "missing $file" }
}
file delete $report

# ----------------------------------------------------------------------------
# Finished block at one corner
# ----------------------------------------------------------------------------

set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_def $design
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set port  [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on port scan_en"
}

# ----------------------------------------------------------------------------
# Enable tree
# ----------------------------------------------------------------------------

# Buffers and inverters from the port are the tree, every other input on it
# is a load. Loads are scan flops (SCE), clock gates (SCE) or the logic
# that disables the SRAMs.
set tree_nets {}
set loads [dict create flop {} gate {} logic {}]
set pending [list [$port getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net in $tree_nets} continue
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
            set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        } elseif {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCE"} {
            dict lappend loads flop $pin
        } elseif {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "SCE"} {
            dict lappend loads gate $pin
        } else {
            dict lappend loads logic $pin
        }
    }
}
set tree_cells [expr {[llength $tree_nets] - 1}]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set lines {}
set failures 0
proc line {text} {
    lappend ::lines $text
}
proc verdict {ok text} {
    if {$ok} {
        line "pass  $text"
    } else {
        line "FAIL  $text"
        incr ::failures
    }
}

# A figure that the timer leaves unset reads as about 1e30, so an
# unconstrained pin is told apart from a slack.
proc pin_figure {pin property} {
    set value [get_property [get_pins $pin] $property]
    if {$value in {INF -INF}} {
        return [string map {INF 1e30} $value]
    }
    if {![string is double -strict $value]} {
        error "$property of $pin is $value"
    }
    return $value
}
# Database names escape brackets, which the report leaves out
proc plain {name} {
    return [string map {\\ ""} $name]
}
proc timed {value} {
    return [expr {abs($value) < 1e20}]
}

# Worst setup and hold slack over a set of pins, with the pins that each
# check leaves untimed
proc worst_slack {pins} {
    set result [dict create setup {1e30 none} hold {1e30 none} untimed_setup {} untimed_hold {}]
    foreach pin $pins {
        foreach {check property} {setup slack_max hold slack_min} {
            set slack [pin_figure $pin $property]
            if {![timed $slack]} {
                dict lappend result untimed_$check $pin
                continue
            }
            if {$slack < [lindex [dict get $result $check] 0]} {
                dict set result $check [list $slack [plain $pin]]
            }
        }
    }
    return $result
}

line "# scan_en in mode shift at $corner, $sdc"
line [format "tree: %d buffers and inverters, %d flop SE pins, %d clock gate TE pins, %d other loads" \
    $tree_cells [llength [dict get $loads flop]] [llength [dict get $loads gate]] [llength [dict get $loads logic]]]

# Setup and hold at the loads
foreach {kind label} {flop "flop SE" gate "clock gate TE" logic "SRAM disable logic"} {
    set pins [dict get $loads $kind]
    if {![llength $pins]} {
        if {$kind eq "logic"} continue
        verdict 0 "scan_en $label: no load of this kind"
        continue
    }
    set worst [worst_slack $pins]
    foreach check {setup hold} {
        lassign [dict get $worst $check] slack pin
        if {![timed $slack]} {
            verdict 0 "scan_en $label $check: no pin is timed"
            continue
        }
        verdict [expr {$slack >= 0}] [format "scan_en %-18s %-5s slack %8.3f ns at %s" $label $check $slack $pin]
    }
    set untimed [concat [dict get $worst untimed_setup] [dict get $worst untimed_hold]]
    if {[llength $untimed]} {
        verdict 0 "scan_en $label: [llength $untimed] checks untimed, first [plain [lindex $untimed 0]]"
    }
}

# A figure that cannot be read fails the check, and the others still run.
proc figures {name script} {
    if {[catch {uplevel #0 $script} message]} {
        verdict 0 "$name: $message"
    }
}

# Slew against the timer's limit, on every net of the tree and at the
# farthest load
proc net_slew_check {net} {
    sta::redirect_string_begin
    report_check_types -max_slew -verbose -digits 4 -net [get_nets [$net getName]]
    set text [sta::redirect_string_end]
    if {![regexp {Pin (\S+) [\^v]\s+max slew\s+(-?[\d.]+)\s+slew\s+(-?[\d.]+)\s+-+\s+Slack\s+(-?[\d.]+)} \
            $text -> pin limit slew slack]} {
        error "no slew check on net [$net getName]:\n$text"
    }
    return [list $slack $slew $limit $pin]
}

figures "scan_en insertion and slew" {
    # Insertion delay, late to the farthest load and early to the nearest. Both
    # clocks launch the port alike, so the port's own arrival is taken off each.
    set all_loads [concat {*}[dict values $loads]]
    sta::redirect_string_begin
    report_arrival -digits 6 [get_ports scan_en]
    set text [sta::redirect_string_end]
    set port_late  -1e30
    set port_early 1e30
    foreach {-> rise_early rise_late fall_early fall_late} \
            [regexp -all -inline {\(\w+ \^\) r (-?[\d.]+):(-?[\d.]+) f (-?[\d.]+):(-?[\d.]+)} $text] {
        set port_late  [expr {max($port_late, $rise_late, $fall_late)}]
        set port_early [expr {min($port_early, $rise_early, $fall_early)}]
    }
    set farthest {-1e30 none}
    set nearest  {1e30 none}
    foreach pin $all_loads {
        set late  [expr {max([pin_figure $pin arrival_max_rise], [pin_figure $pin arrival_max_fall])}]
        set early [expr {min([pin_figure $pin arrival_min_rise], [pin_figure $pin arrival_min_fall])}]
        if {![timed $late] || ![timed $early]} {
            error "no arrival of scan_en at $pin"
        }
        if {$late - $port_late > [lindex $farthest 0]} {
            set farthest [list [expr {$late - $port_late}] $pin]
        }
        if {$early - $port_early < [lindex $nearest 0]} {
            set nearest [list [expr {$early - $port_early}] $pin]
        }
    }
    if {![timed $port_late] || ![timed $port_early] || [lindex $farthest 1] eq "none"} {
        error "no arrival of scan_en at the port or its loads"
    }
    line [format "scan_en insertion, farthest load  %8.3f ns (late) at %s" [lindex $farthest 0] [plain [lindex $farthest 1]]]
    line [format "scan_en insertion, nearest load   %8.3f ns (early) at %s" [lindex $nearest 0] [plain [lindex $nearest 1]]]


    # Slew at the farthest load against its own net's limit
    set farthest_net [get_full_name [get_nets -of_objects [get_pins [lindex $farthest 1]]]]
    set worst_slew {1e30}
    foreach net $tree_nets {
        set check [net_slew_check $net]
        if {[lindex $check 0] < [lindex $worst_slew 0]} {
            set worst_slew $check
        }
        if {[$net getName] eq $farthest_net} {
            set farthest_limit [lindex $check 2]
        }
    }
    if {![info exists farthest_limit]} {
        error "the farthest load [lindex $farthest 1] is on no net of the tree"
    }
    lassign $worst_slew slack slew limit pin
    verdict [expr {$slack >= 0}] [format "scan_en slew, worst on the tree    %6.3f ns, limit %6.3f ns at %s" $slew $limit $pin]
    set farthest_slew [expr {max([pin_figure [lindex $farthest 1] slew_max_rise], [pin_figure [lindex $farthest 1] slew_max_fall])}]
    verdict [expr {$farthest_slew <= $farthest_limit}] [format "scan_en slew, farthest load        %6.3f ns, limit %6.3f ns at %s" \
        $farthest_slew $farthest_limit [plain [lindex $farthest 1]]]
}

# ----------------------------------------------------------------------------
# Capture paths
# ----------------------------------------------------------------------------

# A flop whose D has no setup check in shift is held out of capture, unless
# a tie cell drives its D. Hold may be left out by the bounds of the
# functional inputs and the clock crossings, which carry no hold check.
proc tied {pin} {
    set data [[[ord::get_db_block] findInst [file dirname $pin]] findITerm [file tail $pin]]
    foreach iterm [[$data getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

figures "capture" {
    # Functional data pins of every flop, the functional enables of the clock
    # gates and the SRAM inputs, all timed in shift now that scan_en is free
    set capture [dict create flop {} gate {} sram {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    dict lappend capture sram "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        } elseif {[string match sg13g2_slgcp_* [$master getName]]} {
            dict lappend capture gate "[$inst getName]/GATE"
        } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
            dict lappend capture flop "[$inst getName]/D"
        }
    }
    foreach {kind label} {flop "flop D" gate "clock gate enable" sram "SRAM input"} {
        set pins [dict get $capture $kind]
        if {![llength $pins]} {
            verdict 0 "capture $label: no pin of this kind"
            continue
        }
        set worst [worst_slack $pins]
        foreach check {setup hold} {
            lassign [dict get $worst $check] slack pin
            if {![timed $slack]} {
                verdict 0 "capture $label $check: no pin is timed"
                continue
            }
            verdict [expr {$slack >= 0}] [format "capture %-18s %-5s slack %8.3f ns at %s" $label $check $slack $pin]
        }
        line [format "capture %-18s %d pins, %d without setup, %d without hold" $label [llength $pins] \
            [llength [dict get $worst untimed_setup]] [llength [dict get $worst untimed_hold]]]
        set untimed_$kind [dict get $worst untimed_setup]
    }


    # Only tied D pins may lack a setup check
    if {[info exists untimed_flop]} {
        set held {}
        foreach pin $untimed_flop {
            if {![tied $pin]} { lappend held [plain $pin] }
        }
        verdict [expr {![llength $held]}] [format "capture flop D: %d pins without setup, %d of them not tied%s" \
            [llength $untimed_flop] [llength $held] [expr {[llength $held] ? ", first [lindex $held 0]" : ""}]]
    }
}

if {$failures} {
    line "scan enable check $corner: FAIL, $failures failed"
} else {
    line "scan enable check $corner: pass"
}
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
