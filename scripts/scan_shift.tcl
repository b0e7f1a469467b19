# ============================================================================
# scan_shift.tcl    chain lengths and broken copies for scan shift
# ============================================================================

set chain_count 9

proc read_file {path} {
    if {![file readable $path]} { error "cannot read $path" }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Scan flops of a netlist, in file order, with the line that holds each
# one's SCD connection. One port connection stands on each line.
proc scan_flops {lines} {
    set flops {}
    set name {}
    set index 0
    foreach line $lines {
        if {[regexp {^\s*(sg13g2_sdf\S+)\s+(\S+)} $line -> master instance]} {
            if {$name ne ""} { error "scan flop $name has no SCD connection" }
            set name $instance
        }
        if {$name ne "" && [regexp {\.SCD\s*\(} $line]} {
            lappend flops $name $index
            set name {}
        }
        incr index
    }
    if {$name ne ""} { error "scan flop $name has no SCD connection" }
    return $flops
}

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# The stitch step prints one line for each chain. The netlist must hold
# exactly the flops that those lines count.
proc write_lengths {report netlist args_file} {
    set lengths [dict create]
    foreach line [split [read_file $report] "\n"] {
        if {![regexp {^scan chain (\d+): (\d+) flops} $line -> chain length]} continue
        if {[dict exists $lengths $chain]} { error "chain $chain is reported twice in $report" }
        dict set lengths $chain $length
    }
    set total 0
    set plusargs {}
    for {set chain 0} {$chain < $::chain_count} {incr chain} {
        if {![dict exists $lengths $chain]} { error "no length for chain $chain in $report" }
        set length [dict get $lengths $chain]
        incr total $length
        lappend plusargs "+chain_length_$chain=$length"
    }
    if {[dict size $lengths] != $::chain_count} {
        error "$report reports [dict size $lengths] chains, expected $::chain_count"
    }

    set flops [expr {[llength [scan_flops [split [read_file $netlist] "\n"]]] / 2}]
    if {$flops != $total} {
        error "$netlist holds $flops scan flops, and the chains in $report hold $total"
    }

    set file [open $args_file w]
    puts $file [join $plusargs "\n"]
    close $file
    puts "scan chains: [dict values $lengths] ($total flops)"
}

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

proc scan_input {line} {
    if {![regexp {\.SCD\s*\(([^()]*)\)} $line -> net]} { error "no SCD connection in: $line" }
    return [string trim $net]
}

proc connect_scan_input {line net} {
    regexp -indices {\.SCD\s*\(([^()]*)\)} $line -> range
    return [string replace $line {*}$range "$net "]
}

# swap exchanges the scan inputs of the first scan flop and the one halfway
# down the netlist, cut ties the scan input of the one a third of the way
# down low. Either must fail the shift.
proc write_broken {kind netlist broken} {
    set lines [split [read_file $netlist] "\n"]
    set flops [scan_flops $lines]
    set count [expr {[llength $flops] / 2}]
    if {$count < 3} { error "$netlist holds only $count scan flops" }

    switch -- $kind {
        swap {
            lassign [lrange $flops 0 1] first_name first_line
            lassign [lrange $flops [expr {2 * ($count / 2)}] end] second_name second_line
            set first_net [scan_input [lindex $lines $first_line]]
            set second_net [scan_input [lindex $lines $second_line]]
            lset lines $first_line [connect_scan_input [lindex $lines $first_line] $second_net]
            lset lines $second_line [connect_scan_input [lindex $lines $second_line] $first_net]
            puts "swapped the scan inputs of $first_name ($first_net) and $second_name ($second_net)"
        }
        cut {
            lassign [lrange $flops [expr {2 * ($count / 3)}] end] name line
            set net [scan_input [lindex $lines $line]]
            lset lines $line [connect_scan_input [lindex $lines $line] "1'b0"]
            puts "cut the scan input of $name from $net and tied it low"
        }
        default {
            error "unknown break $kind, expected swap or cut"
        }
    }

    file mkdir [file dirname $broken]
    set file [open $broken w]
    puts -nonewline $file [join $lines "\n"]
    close $file
}

# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------

set command [lindex $argv 0]
if {$command eq "lengths" && $argc == 4} {
    set failed [catch {write_lengths {*}[lrange $argv 1 end]} message]
} elseif {$command in {swap cut} && $argc == 3} {
    set failed [catch {write_broken {*}$argv} message]
} else {
    puts stderr "usage: scan_shift.tcl lengths REPORT NETLIST ARGS_FILE | swap|cut NETLIST BROKEN_NETLIST"
    exit 2
}
if {$failed} {
    puts stderr "scan shift: $message"
    exit 1
}
