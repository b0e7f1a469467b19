# ============================================================================
# tree_dump.tcl    clk tree nets, cells and sink arrivals at slow
# ============================================================================

# Reads a finished database with its slow parasitics and writes, for the
# clk tree, every tree net with its level, driver and loads, every sink with
# its level, clock gate and arrivals, and the routed length of the tree
# nets by layer, for tree_compare.py.

source [file join [file dirname [info script]] .. flow settings.tcl]

set database  $::env(TREE_DB)
set spef      $::env(TREE_SPEF)
set sdc       $::env(TREE_SDC)
set out       $::env(TREE_OUT)
foreach file [list $database $spef $sdc] {
    if {![file readable $file]} { error "missing file $file" }
}
file mkdir $out

set_thread_count $threads
foreach lib $slow_libs { read_liberty $lib }
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc late_arrival {pin} {
    with_output_to_variable text {
        report_arrival -digits 4 [get_pins $pin]
    }
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "clk has no rising arrival at $pin"
    }
    return $late
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Walk from the clk port
# ----------------------------------------------------------------------------

set nets_file  [open [file join $out tree_nets.txt] w]
set sinks_file [open [file join $out tree_sinks.txt] w]
puts $nets_file  "net\tlevel\tdriver\tcell\tdriver_x\tdriver_y\tarrival\tloads\tsinks"
puts $sinks_file "sink\tkind\tlevel\tgate\tgate_arrival\tarrival\tx\ty"

set tree_nets {}
set pending [list [[$block findBTerm clk] getNet] 0 {} 0.0 "" ""]
while {[llength $pending]} {
    set pending [lassign $pending net level gate gate_arrival driver_name driver_cell]
    lappend tree_nets [$net getName]
    set driver_x ""
    set driver_y ""
    set arrival 0.0
    if {$driver_name ne ""} {
        set driver [$block findInst [lindex [split $driver_name /] 0]]
        lassign [$driver getLocation] driver_x driver_y
        set driver_x [expr {$driver_x / 1000.0}]
        set driver_y [expr {$driver_y / 1000.0}]
        set arrival [late_arrival $driver_name]
    }
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set x [expr {$x / 1000.0}]
        set y [expr {$y / 1000.0}]
        if {[[$inst getMaster] isBlock]} {
            incr sinks
            puts $sinks_file [join [list [pin_name $iterm] sram $level $gate $gate_arrival \
                [late_arrival [pin_name $iterm]] $x $y] \t]
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set output [output_iterm $inst]
            lappend pending [$output getNet] [expr {$level + 1}] $gate $gate_arrival \
                [pin_name $output] $master
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set output [$inst findITerm GCLK]
            lappend pending [$output getNet] [expr {$level + 1}] [$inst getName] \
                [late_arrival [pin_name $iterm]] [pin_name $output] $master
        } elseif {[$inst findITerm Q] ne "NULL"} {
            incr sinks
            puts $sinks_file [join [list [pin_name $iterm] flop $level $gate $gate_arrival \
                [late_arrival [pin_name $iterm]] $x $y] \t]
        } else {
            error "clk reaches [pin_name $iterm] of $master"
        }
    }
    puts $nets_file [join [list [$net getName] $level $driver_name $driver_cell \
        $driver_x $driver_y $arrival $loads $sinks] \t]
}
close $nets_file
close $sinks_file

report_wire_length -net [get_nets $tree_nets] -detailed_route -verbose \
    -file [file join $out tree_lengths.txt] > [file join $out tree_lengths.log]
puts "clk tree: [llength $tree_nets] nets written to $out"
