# ============================================================================
# insertion_delay.tcl    clock insertion delay, skew and depth by corner
# ============================================================================

# Reads the finished database with the parasitics of one corner and times
# the clock from each clock port to every register and SRAM clock pin. The
# limit holds at slow, and the fast corner is reported for the top's hold
# balance. The run exits 1 if any pin is later than the limit at slow or a
# pin cannot be timed.

source [file join [file dirname [info script]] .. flow settings.tcl]

set database    $::env(INSERTION_DB)
set parasitics  $::env(INSERTION_SPEF)
set limit       2.7
if {[info exists ::env(INSERTION_LIMIT)]} {
    set limit $::env(INSERTION_LIMIT)
}

set corner      slow
if {[info exists ::env(INSERTION_CORNER)]} {
    set corner $::env(INSERTION_CORNER)
}
if {$corner ni {slow fast}} {
    error "unknown corner $corner"
}

set_thread_count $threads
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

proc is_flop {inst} {
    return [expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# Follows a clock port through buffers, inverters and clock gates.
# Returns {flops {pin ...} macros {pin ...} levels {count ...}} with pin
# names for the timer and the number of buffers, inverters and clock gates
# between the port and each register.
proc clock_sinks {port} {
    set sinks [dict create flops {} macros {} levels {}]
    set pending [list [[$::block findBTerm $port] getNet] 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net level]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[[$inst getMaster] isBlock]} {
                dict lappend sinks macros $pin
            } elseif {[is_flop $inst]} {
                dict lappend sinks flops $pin
                dict lappend sinks levels $level
            } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                lappend pending [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet] [expr {$level + 1}]
            } elseif {[string match sg13g2_slgcp_* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet] [expr {$level + 1}]
            } else {
                error "$port reaches $pin of $master, which is neither a tree cell nor a sink"
            }
        }
    }
    return $sinks
}

# Latest rising-edge arrival of the clock at a pin, in ns.
proc late_arrival {clock pin} {
    with_output_to_variable text {
        report_arrival -scene [lindex [get_scenes] 0] -digits 4 [get_pins $pin]
    }
    if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
        error "$clock has no rising arrival at $pin"
    }
    return $late
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

set failures 0
set reached 0
set report {}
foreach clock {clk pclk} {
    set sinks [clock_sinks $clock]
    set flop_times {}
    foreach pin [dict get $sinks flops] {
        lappend flop_times [late_arrival $clock $pin]
    }
    set macro_times {}
    foreach pin [dict get $sinks macros] {
        lappend macro_times [late_arrival $clock $pin]
    }
    if {![llength $flop_times]} {
        error "$clock reaches no register"
    }
    incr reached [llength $flop_times]

    set all_times [concat $flop_times $macro_times]
    set latest    [tcl::mathfunc::max {*}$all_times]
    set earliest  [tcl::mathfunc::min {*}$flop_times]
    set mean      [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
    set skew      [expr {[tcl::mathfunc::max {*}$flop_times] - $earliest}]

    set levels [dict get $sinks levels]
    puts [format "%-5s corner %s  registers %d  SRAM pins %d" $clock $corner [llength $flop_times] [llength $macro_times]]
    puts [format "%-5s tree_levels         %d to %d" $clock \
        [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
    if {$corner eq "slow"} {
        puts [format "%-5s insertion_delay_ns  %.3f  (limit %.3f)" $clock $latest $limit]
    } else {
        puts [format "%-5s insertion_delay_ns  %.3f" $clock $latest]
    }
    puts [format "%-5s register_mean_ns    %.3f" $clock $mean]
    puts [format "%-5s register_skew_ns    %.3f  (%.3f to %.3f)" $clock $skew $earliest \
        [tcl::mathfunc::max {*}$flop_times]]
    foreach pin [dict get $sinks macros] time $macro_times {
        puts [format "%-5s %-28s %.3f  lead %.3f" $clock $pin $time [expr {$mean - $time}]]
    }

    if {$corner ne "slow"} continue
    set late_pins 0
    foreach pin [concat [dict get $sinks flops] [dict get $sinks macros]] time $all_times {
        if {$time > $limit} { incr late_pins }
    }
    if {$late_pins} {
        incr failures
        puts [format "FAIL  insertion %s: %d clock pins later than %.3f ns, latest %.3f ns" \
            $clock $late_pins $limit $latest]
    } else {
        puts [format "pass  insertion %s: every clock pin within %.3f ns, latest %.3f ns" \
            $clock $limit $latest]
    }
}

# Every register of the block must hang on one of the two clock trees. Spare
# flops have their clock tied low and are counted on their own.
set registers 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr registers
    }
}
if {$registers != $reached} {
    incr failures
    puts "FAIL  insertion coverage: $reached of $registers registers reached from clk and pclk"
} else {
    puts "pass  insertion coverage: all $registers registers reached from clk and pclk, $spare_flops spare flops aside"
}

if {$failures} {
    puts "insertion delay check: $failures failed"
    exit 1
}
puts "insertion delay check: passed"
