# ============================================================================
# endpoint_kinds.tcl    timing endpoints of a layout by pin kind
# ============================================================================

# OpenROAD counts the endpoints of a finished DEF in one mode at slow, and
# tclsh with "compare OLD.tsv NEW.tsv" sets two of its lists side by side.
# A pin is a setup or hold endpoint where the timer finds that check there
# with a finite slack.

# ----------------------------------------------------------------------------
# Comparison of two lists
# ----------------------------------------------------------------------------

proc read_list {path} {
    set pins {}
    set file [open $path]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name kind setup hold state
        dict set pins $kind $name [list $setup $hold]
    }
    close $file
    return $pins
}

proc checks_of {pins kind} {
    set setup 0
    set hold 0
    if {[dict exists $pins $kind]} {
        dict for {name checks} [dict get $pins $kind] {
            incr setup [lindex $checks 0]
            incr hold  [lindex $checks 1]
        }
    }
    return [list $setup $hold]
}

if {[info exists argv] && [lindex $argv 0] eq "compare"} {
    lassign $argv -> old_path new_path
    set old [read_list $old_path]
    set new [read_list $new_path]
    set kinds [lsort -unique [concat [dict keys $old] [dict keys $new]]]

    set columns {%-34s %9s %9s %9s %9s %9s %9s}
    puts [format $columns kind "setup old" "setup new" change "hold old" "hold new" change]
    set totals {0 0 0 0}
    foreach kind $kinds {
        lassign [checks_of $old $kind] old_setup old_hold
        lassign [checks_of $new $kind] new_setup new_hold
        set row [list $old_setup $new_setup $old_hold $new_hold]
        if {[tcl::mathop::+ {*}$row] == 0} continue
        set totals [lmap total $totals value $row { expr {$total + $value} }]
        puts [format $columns $kind $old_setup $new_setup [format %+d [expr {$new_setup - $old_setup}]] \
                  $old_hold $new_hold [format %+d [expr {$new_hold - $old_hold}]]]
    }
    lassign $totals old_setup new_setup old_hold new_hold
    puts [format $columns total $old_setup $new_setup [format %+d [expr {$new_setup - $old_setup}]] \
              $old_hold $new_hold [format %+d [expr {$new_hold - $old_hold}]]]

    # Pins whose checks differ, by name. Gate pins are left out, because the
    # gate merge renames every gate.
    foreach kind $kinds {
        if {[string match "clock gate*" $kind]} continue
        set names {}
        foreach pins [list $old $new] {
            if {[dict exists $pins $kind]} { lappend names {*}[dict keys [dict get $pins $kind]] }
        }
        foreach name [lsort -unique $names] {
            set before {0 0}
            set after  {0 0}
            if {[dict exists $old $kind $name]} { set before [dict get $old $kind $name] }
            if {[dict exists $new $kind $name]} { set after  [dict get $new $kind $name] }
            if {$before eq $after} continue
            puts [format "differs  %-28s %-44s setup %d to %d, hold %d to %d" $kind $name \
                [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
        }
    }
    exit 0
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_def  $::env(ENDPOINT_DEF)
set mode        $::env(ENDPOINT_MODE)
set report      $::env(ENDPOINT_REPORT)
set list_path   $::env(ENDPOINT_LIST)
set sdc         [file join [file dirname $sdc_func] pansharp.$mode.sdc]

set_thread_count $threads
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_def
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Pins by kind
# ----------------------------------------------------------------------------

set labels {
    D        "register data (D)"
    SCD      "register scan data (SCD)"
    SCE      "register scan enable (SCE)"
    RESET_B  "register clear (RESET_B)"
}

# Data, scan and clear pins of flops, both pins of clock gates, every input
# of the SRAMs but the clock, and the output ports.
set candidates {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match sg13g2_slgcp_* $master]} {
        set family gate
    } elseif {[regexp {^sg13g2_s?dfrbpq?_\d+$} $master]} {
        set family register
    } elseif {[string match RM_IHPSG13_* $master]} {
        set family sram
    } else {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ne "input"} continue
        set port [get_property $pin lib_pin_name]
        if {$port in {CLK A_CLK}} continue
        switch $family {
            gate     { set kind "clock gate [expr {$port eq "GATE" ? "enable (GATE)" : "test enable ($port)"}]" }
            register { set kind [dict get $labels $port] }
            sram     { set kind "SRAM [regsub {\[\d+\]$} $port {}]" }
        }
        dict set candidates [get_full_name $pin] [list $pin $kind]
    }
}
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set kind [expr {[string match scan_out* $name] ? "output port (scan_out)" : "output port"}]
    dict set candidates $name [list [sta::get_port_pin $port] $kind]
}

# Any other endpoint that the timer keeps, such as a pin that drives
# nothing, is listed under its cell and pin.
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[dict exists $candidates $name]} continue
    set master [regsub {_\d+$} [get_property [get_cells -of_objects $pin] ref_name] {}]
    if {[string match RM_IHPSG13_* $master]} { set master SRAM }
    set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    dict set candidates $name [list $pin "other $master/$port"]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

proc timed {slack} {
    return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

set list_file [open $list_path w]
puts $list_file "pin\tkind\tsetup\thold\tstate"
set rows {}
foreach name [lsort [dict keys $candidates]] {
    lassign [dict get $candidates $name] pin kind
    set setup [timed [get_property $pin slack_max]]
    set hold  [timed [get_property $pin slack_min]]
    set value [sta::pin_sim_logic_value $pin]
    if {$setup || $hold} {
        set state timed
    } elseif {$value in {0 1}} {
        set state constant
    } else {
        set state unclocked
    }
    puts $list_file "$name\t$kind\t$setup\t$hold\t$state"
    dict incr rows "$kind\tpins"
    dict incr rows "$kind\tsetup" $setup
    dict incr rows "$kind\thold" $hold
    dict incr rows "$kind\t$state"
}
close $list_file

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc count {rows kind column} {
    if {[dict exists $rows "$kind\t$column"]} {
        return [dict get $rows "$kind\t$column"]
    }
    return 0
}

set kinds [lsort -unique [lmap key [dict keys $rows] { lindex [split $key \t] 0 }]]
set out [open $report w]
puts $out "endpoints of $layout_def, $mode at slow"
puts $out [format "%-34s %7s %7s %7s %9s %9s" kind pins setup hold constant unclocked]
set totals {pins 0 setup 0 hold 0 constant 0 unclocked 0}
foreach kind $kinds {
    set line [format "%-34s" $kind]
    foreach column {pins setup hold constant unclocked} width {7 7 7 9 9} {
        set value [count $rows $kind $column]
        dict incr totals $column $value
        append line [format " %${width}d" $value]
    }
    puts $out $line
}
puts $out [format "%-34s %7d %7d %7d %9d %9d" total {*}[dict values $totals]]
puts $out [format "setup endpoints %d, hold endpoints %d" [dict get $totals setup] [dict get $totals hold]]
close $out
