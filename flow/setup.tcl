# ============================================================================
# setup.tcl    libraries, corners and stage database handling
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc stage_file {stage suffix} {
    return [file join $::flow_dir $stage.$suffix]
}

# Every stage leaves a database for the next one and a DEF for tools that
# cannot read it.
proc save_stage {stage} {
    write_db  [stage_file $stage odb]
    write_def [stage_file $stage def]
}

proc load_netlist {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    read_verilog $::netlist
    link_design pansharp
    read_timing_setup
}

proc load_stage {stage} {
    read_db [stage_file $stage odb]
    read_timing_setup
}

proc read_timing_setup {} {
    dict for {corner scale} $::rc_spread {
        if {$corner eq "slow"} { set scale [expr {$scale * $::fill_capacitance}] }
        foreach {layer resistance capacitance} $::layer_rc {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        set_wire_rc -corner $corner -signal -layer $::signal_wire_layer
        set_wire_rc -corner $corner -clock  -layer $::clock_wire_layer
    }
    set_dont_use $::dont_use
    read_checked_sdc $::sdc_func
}

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

# The timer only warns about a name that matches nothing, so the queries are
# wrapped while the SDC is read and every pattern that finds nothing stops
# the flow.
proc read_checked_sdc {sdc} {
    set ::unmatched_names {}
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename $query sdc_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [sdc_QUERY {*}$args]
            if {"-quiet" in $args} { return $found }
            set flags {}
            set patterns {}
            set whole 0
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-of_objects -filter}} {
                    lappend flags $word [lindex $args [incr i]]
                    set whole 1
                } elseif {[string match -* $word]} {
                    lappend flags $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {$whole || ![llength $patterns]} {
                if {![llength $found]} { lappend ::unmatched_names "QUERY $args" }
                return $found
            }
            foreach pattern $patterns {
                if {[catch {sdc_QUERY -quiet {*}$flags $pattern} one] || ![llength $one]} {
                    lappend ::unmatched_names "QUERY $pattern"
                }
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename $query {}
        rename sdc_$query $query
    }
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    if {[llength $::unmatched_names]} {
        error "constraints that match nothing in $sdc: [join $::unmatched_names {; }]"
    }
}

# Every timing endpoint must be constrained and every register clocked. The
# timer lists an endpoint whose only bound is a set_max_delay from an
# unclocked port, so such an endpoint counts once a bounded path reaches it.
# Spare flops are tied off and clocked by nothing, and their pins are passed
# over.
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
    set file [open $report]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set open_ends {}
    set kind {}
    foreach line $lines {
        if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
            set kind endpoint
        } elseif {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?} $line]} {
            set kind unclocked
        } elseif {[regexp {^Warning} $line]} {
            set kind other
            lappend open_ends $line
        } elseif {[string match spare_* [string trim $line]]} {
            continue
        } elseif {$kind eq "endpoint" && [string trim $line] ne ""} {
            set name [string trim $line]
            set objects [get_pins -quiet $name]
            if {![llength $objects]} { set objects [get_ports -quiet $name] }

            # An input that drives nothing (pprot) has no path to constrain.
            set port [[ord::get_db_block] findBTerm $name]
            if {$port ne "NULL" && [$port getIoType] eq "INPUT"
                && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
                continue
            }
            if {![llength $objects] || ![llength [find_timing_paths -to $objects -path_delay max]]} {
                lappend open_ends $name
            }
        } elseif {[string trim $line] ne ""} {
            lappend open_ends $line
        }
    }
    if {[llength $open_ends]} {
        error "unconstrained endpoints or unclocked registers: [lrange $open_ends 0 9], see $report"
    }
}
