# ============================================================================
# eco_metal.tcl    metal-only change on a finished database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] config_backend.tcl]

set start_db   $::env(ECO_START)
set changes    $::env(ECO_CHANGES)
set report_dir [file join $flow_dir reports]
set final_dir  [file join $flow_dir final]
file mkdir $report_dir $final_dir

set ::clock_tree_built 1
read_db $start_db
read_timing_setup
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The database keeps the brackets of flat hierarchical names escaped, so a
# name from the change list is looked up as written and then escaped.
proc find_instance {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    return NULL
}

proc find_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    error "no net $name in the database"
}

proc find_pin {name} {
    set split [string last / $name]
    if {$split < 1} { error "$name is not INSTANCE/PIN" }
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set inst [find_instance $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name in the database" }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "no pin $name in the database" }
    return $iterm
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} { lappend pins $iterm }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Revision bits
# ----------------------------------------------------------------------------

# Each bit has its RTL tie cell and a spare of the other value beside it. The
# cell whose output net has loads drives the bit, and a bit that differs
# from the value asked for moves its net to the other cell's output.
proc revision_value {text} {
    if {[regexp {^(?:[0-9]+')?[hH]([0-9a-fA-F]+)$} $text -> digits]
        || [regexp {^0[xX]([0-9a-fA-F]+)$} $text -> digits]} {
        return [expr {"0x$digits" + 0}]
    }
    if {[string is digit -strict $text]} { return [expr {$text + 0}] }
    error "revision value $text is neither hexadecimal nor decimal"
}

proc revision_moves {text} {
    set value [revision_value $text]
    if {$value < 0 || $value > 0xffff} { error "revision $text does not fit in 16 bits" }
    set moves {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set cell "u_regs.u_revision.g_bit\[$bit\].u_tie"
        set high [list [find_instance $cell.g_high.u_cell] [find_instance [format spare_revision_b%02d_tiehi $bit]]]
        set low  [list [find_instance $cell.g_low.u_cell]  [find_instance [format spare_revision_b%02d_tielo $bit]]]
        set high [lsearch -all -inline -not -exact $high NULL]
        set low  [lsearch -all -inline -not -exact $low NULL]
        if {[llength $high] != 1 || [llength $low] != 1} {
            error "revision bit $bit needs one tie-high and one tie-low cell, found [llength $high] and [llength $low]"
        }
        set high_pin [[lindex $high 0] findITerm L_HI]
        set low_pin  [[lindex $low 0] findITerm L_LO]

        set drivers {}
        foreach pin [list $high_pin $low_pin] {
            set net [$pin getNet]
            if {$net ne "NULL" && [llength [signal_pins $net]] + [llength [$net getBTerms]] > 1} {
                lappend drivers $pin
            }
        }
        if {[llength $drivers] != 1} {
            error "revision bit $bit is driven by [llength $drivers] of its two tie cells"
        }
        set driver [lindex $drivers 0]
        set present [expr {$driver eq $high_pin}]
        set wanted  [expr {($value >> $bit) & 1}]
        puts [format "revision bit %2d: %d, wanted %d, driven by %s" $bit $present $wanted [pin_name $driver]]
        if {$present == $wanted} continue
        set target [expr {$wanted ? $high_pin : $low_pin}]
        lappend moves [list [$driver getNet] $target]
    }
    return $moves
}

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# One change a line: "net NET INSTANCE/PIN" moves NET to the pin,
# "create NET" makes a new net for the moves below it, and "revision VALUE"
# gives the moves that reach that ID revision.
set moves {}
set created {}
set source [open $changes]
foreach line [split [read $source] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        net {
            if {[llength $words] != 3} { error "change list line '$line' is not: net NET INSTANCE/PIN" }
            lappend moves [list [find_net [lindex $words 1]] [find_pin [lindex $words 2]]]
        }
        create {
            if {[llength $words] != 2} { error "change list line '$line' is not: create NET" }
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} { error "net $name of '$line' is already in the database" }
            lappend created [odb::dbNet_create $block $name]
        }
        revision {
            if {[llength $words] != 2} { error "change list line '$line' is not: revision VALUE" }
            lappend moves {*}[revision_moves [lindex $words 1]]
        }
        default { error "change list line '$line' is neither net, create nor revision" }
    }
}
close $source
if {![llength $moves]} {
    error "$changes asks for no change"
}

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------

proc timing_figures {} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures setup_slack_${corner}_ns [format %.3f [worst_slack -max -scene $corner]]
        dict set figures setup_tns_${corner}_ns   [format %.3f [total_negative_slack -max -scene $corner]]
        dict set figures hold_slack_${corner}_ns  [format %.3f [worst_slack -min -scene $corner]]
    }
    dict set figures slew_violations        [sta::max_slew_violation_count]
    dict set figures capacitance_violations [sta::max_capacitance_violation_count]
    dict set figures fanout_violations      [sta::max_fanout_violation_count]
    return $figures
}

extract_routed [file join $flow_dir parasitics start]
set start_timing [timing_figures]

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------

# A net moved to an output pin leaves its old driver open. A net moved to an
# input pin takes the pin from its old net. Every net that gains or loses a
# pin is rerouted.
#
# The revision nets and the spare cells are held against repair, and the
# database refuses to connect a held object, so each is released for its
# move and held again after it.
proc release_held {objects} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    return $held
}

set touched {}
set log [open [file join $report_dir eco_metal_moves.txt] w]
puts $log [format "%-40s %-8s %-60s %s" net pin_kind from to]

global_route -start_incremental

foreach move $moves {
    lassign $move net iterm
    set kind [$iterm getIoType]
    if {$kind ni {INPUT OUTPUT}} {
        error "[pin_name $iterm] is $kind, neither INPUT nor OUTPUT"
    }
    set old_net [$iterm getNet]
    set drivers {}
    if {$kind eq "OUTPUT"} {
        foreach pin [signal_pins $net] {
            if {[$pin getIoType] eq "OUTPUT"} { lappend drivers $pin }
        }
    }
    set objects [list $net $old_net [$iterm getInst]]
    foreach pin $drivers { lappend objects [$pin getInst] }
    set held [release_held $objects]

    set old_pins {}
    foreach pin $drivers {
        lappend old_pins [pin_name $pin]
        $pin disconnect
    }
    if {$old_net ne "NULL" && $old_net ne $net} {
        if {$kind eq "INPUT"} { lappend old_pins "[$old_net getName]:[pin_name $iterm]" }
        $iterm disconnect
        dict set touched [$old_net getName] $old_net
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    foreach object $held { $object setDoNotTouch 1 }
    puts $log [format "%-40s %-8s %-60s %s" [$net getName] $kind [join $old_pins ,] [pin_name $iterm]]
}
close $log

foreach net $created {
    if {[llength [signal_pins $net]] < 2} {
        error "created net [$net getName] has [llength [signal_pins $net]] pins, not a driver and a load"
    }
}

# A net left with no pin at all goes, so that no empty net reaches the DEF.
dict for {name net} $touched {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $moves] moves, [dict size $touched] nets to reroute: [dict keys $touched]"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           [file join $report_dir eco_metal_route_drc.rpt] \
    -verbose              1 \
    {*}$route_tool_options

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

# An antenna diode would be a new cell, so an antenna fault stops the stage
# instead of being repaired.
set drc_report [file join $report_dir eco_metal_drc.rpt]
drt::check_drc -output_file $drc_report
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
    error "the router's check left no DRC markers, see $drc_report"
}
set markers [$category getMarkerCount]
set antennas [check_antennas -report_file [file join $report_dir eco_metal_antennas.txt]]

set unrouted {}
dict for {name net} $touched {
    if {[$net getWire] eq "NULL" && [llength [signal_pins $net]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------

extract_routed [file join $flow_dir parasitics 8_finish]
set eco_timing [timing_figures]

set summary [open [file join $report_dir eco_metal_summary.txt] w]
puts $summary [format "%-28s %10s %10s" figure start eco]
dict for {name value} $start_timing {
    puts $summary [format "%-28s %10s %10s" $name $value [dict get $eco_timing $name]]
}
puts $summary [format "%-28s %10s %10d" router_violations - $markers]
puts $summary [format "%-28s %10s %10d" antenna_violations - $antennas]
puts $summary [format "%-28s %10s %10d" nets_reconnected - [dict size $touched]]
close $summary

report_checks -path_delay max -group_path_count 20 -format end -digits 3 \
    > [file join $report_dir eco_metal_setup_ends.txt]
report_checks -path_delay min -group_path_count 20 -format end -digits 3 \
    > [file join $report_dir eco_metal_hold_ends.txt]
foreach net [dict values $touched] {
    report_net -digits 3 [$net getName]
}

# The worst paths through each new net
set paths [file join $report_dir eco_metal_new_paths.txt]
close [open $paths w]
foreach net $created {
    foreach delay {max min} {
        report_checks -through [get_nets [$net getName]] -path_delay $delay \
            -format full_clock_expanded -digits 3 >> $paths
    }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

write_db  [file join $final_dir pansharp.odb]
write_def [file join $final_dir pansharp.def]

if {[llength $unrouted]} {
    error "nets left without wires: $unrouted"
}
if {$markers > 0 || $antennas > 0} {
    error "$markers router violations and $antennas antenna violations after the change"
}
