# ============================================================================
# estimate_trace.tcl    global-route estimate against routed extraction
# ============================================================================

# Reads a routed stage database with the global routes that it keeps, times
# its worst setup paths on the global-route estimate, and times exactly the
# same pins again on the stage's own extraction. TRACE_VARIANT can name a
# Tcl file that changes the estimate's settings before it is made, and
# TRACE_SWAP a list of SPEF files of some nets that replace their estimate
# at slow.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow config_backend.tcl]

set stage   6_route
if {[info exists ::env(TRACE_STAGE)]} { set stage $::env(TRACE_STAGE) }
set out     $::env(TRACE_OUT)
set count   60
if {[info exists ::env(TRACE_PATHS)]} { set count $::env(TRACE_PATHS) }
set spef_dir [file join $flow_dir parasitics $stage]
foreach corner {slow fast} {
    if {![file readable [file join $spef_dir $corner.spef]]} {
        error "missing file [file join $spef_dir $corner.spef]"
    }
}
file mkdir $out

set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_cmd_units -capacitance fF

if {[info exists ::env(TRACE_VARIANT)] && $::env(TRACE_VARIANT) ne ""} {
    source $::env(TRACE_VARIANT)
}

# ----------------------------------------------------------------------------
# Paths and reports
# ----------------------------------------------------------------------------

# Data pins of the worst setup path of each of the worst endpoints, from
# the launch register's clock pin or the input port to the endpoint. The
# timer lists a path's pins from the end back to the clock source.
proc worst_paths {count} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                          -endpoint_path_count 1 -sort_by_slack] {
        set pins {}
        foreach pin [[$path_end path] pins] {
            set pins [linsert $pins 0 [get_full_name $pin]]
        }
        set start [lsearch -exact $pins [get_full_name [$path_end startpoint]]]
        if {$start > 0} { incr start -1 }
        lappend paths [lrange $pins $start end]
    }
    return $paths
}

proc pin_or_port {name} {
    set found [get_pins -quiet $name]
    if {![llength $found]} { set found [get_ports $name] }
    return $found
}

proc report_paths {paths file} {
    set report [open $file w]
    foreach pins $paths {
        set through {}
        foreach pin [lrange $pins 1 end-1] {
            lappend through -through [pin_or_port $pin]
        }
        sta::redirect_string_begin
        report_checks -path_delay max -from [pin_or_port [lindex $pins 0]] {*}$through \
            -to [pin_or_port [lindex $pins end]] -format full_clock_expanded \
            -fields {input_pin cap slew fanout} -digits 3
        puts $report [sta::redirect_string_end]
    }
    close $report
}

proc report_endpoints {file} {
    set report [open $file w]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 \
                          -endpoint_path_count 1 -sort_by_slack] {
        puts $report [format "%s\t%.4f" [get_full_name [$path_end pin]] \
            [expr {[$path_end slack] * 1e9}]]
    }
    close $report
}

proc summary {label} {
    puts [format "%-10s setup %8.3f  tns %9.3f  failing %d" $label \
        [worst_slack -max] [total_negative_slack -max] \
        [llength [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0]]]
}

# ----------------------------------------------------------------------------
# Global-route estimate
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing -spef_file [file join $out estimate.spef]
set trial 0
foreach name {TRACE_VARIANT TRACE_SWAP} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { set trial 1 }
}
if {[info exists ::env(TRACE_SWAP)]} {
    foreach file $::env(TRACE_SWAP) { read_spef -corner slow $file }
}
summary estimate
set estimate_paths [worst_paths $count]
report_paths $estimate_paths [file join $out estimate_paths.txt]
report_endpoints [file join $out estimate_ends.txt]
if {!$trial} {
    set names [open [file join $out clock_nets.txt] w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} { puts $names [$net getName] }
    }
    close $names
    report_wire_length -net [get_nets *] -global_route -detailed_route -verbose \
        -file [file join $out lengths.txt] > [file join $out lengths.log]
}

# ----------------------------------------------------------------------------
# Routed extraction
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
    read_spef -corner $corner [file join $spef_dir $corner.spef]
}
summary routed
set routed_paths [worst_paths $count]
report_paths $estimate_paths [file join $out routed_on_estimate_paths.txt]
report_paths $routed_paths [file join $out routed_paths.txt]
report_endpoints [file join $out routed_ends.txt]

# The routed worst paths on the estimate
estimate_parasitics -global_routing
if {[info exists ::env(TRACE_SWAP)]} {
    foreach file $::env(TRACE_SWAP) { read_spef -corner slow $file }
}
report_paths $routed_paths [file join $out estimate_on_routed_paths.txt]
