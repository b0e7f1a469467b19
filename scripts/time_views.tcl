# ============================================================================
# time_views.tcl    port slack of the flat block or its model
# ============================================================================

# Times one mode at one corner, either the routed block with its parasitics
# (flat) or the Liberty model and abstract read back as one instance (model),
# and writes the figures of every port group to a results file. The model is
# timed under the same mode constraints as the flat block.

source [file join [file dirname [info script]] .. flow settings.tcl]

set role     $::env(VIEWS_ROLE)
set mode     $::env(VIEWS_MODE)
set corner   $::env(VIEWS_CORNER)
set results  $::env(VIEWS_RESULTS)
set sdc      [file join [file dirname $sdc_func] pansharp.$mode.sdc]
set common   [file join [file dirname $sdc_func] pansharp.common.sdc]

set_thread_count $threads

# The kit's own revision of the cell library stands in for sign-off's when
# the models of that revision are compared.
set cells $::env(VIEWS_CELLS)
if {$cells eq "kit"} {
    foreach side {slow fast} {
        set cell_lib [file join $kit sg13g2_stdcell lib [file tail [lindex [set ${side}_libs] 0]]]
        if {![file readable $cell_lib]} { error "missing Liberty file $cell_lib" }
        set ${side}_libs [lreplace [set ${side}_libs] 0 0 $cell_lib]
    }
} elseif {$cells ne "platform"} {
    error "VIEWS_CELLS is $cells, not platform or kit"
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Name, direction and ports of each group. A group that has no timed path in
# a mode is recorded as none.
set port_groups {
    pan_in          in   {pan_valid pan_data[*] pan_eol pan_eos}
    pan_ready       out  {pan_ready}
    ms_in           in   {ms_valid ms_data[*]}
    ms_ready        out  {ms_ready}
    out_ready       in   {out_ready}
    out_out         out  {out_valid out_data[*] out_eol out_eos}
    apb_in          in   {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}
    apb_out         out  {prdata[*] pready pslverr irq}
    rst_n           in   {rst_n}
    presetn         in   {presetn}
    scan_in_clk     in   {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    scan_in_pclk    in   {scan_in[8]}
    scan_out_clk    out  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    scan_out_pclk   out  {scan_out[8]}
}
set clocks {clk pclk}

# scan_en has a budget on each clock in shift. Each group holds the paths
# that one clock launches at the port and captures in the block. The paths
# into the other clock's registers lie under the crossing bound, which
# ignores clock latency, so a model's arcs cannot carry them.
set enable_groups {
    scan_en_clk     clk
    scan_en_pclk    pclk
}
set capture_prefix ""

set figures {}
proc record {key value} {
    lappend ::figures [list $key $value]
}

# Worst slack in a report of endpoints, or none.
proc worst_slack {text what} {
    set worst none
    foreach {line slack} [regexp -all -inline -line {^\S.*\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq "none" && ![regexp {No paths found} $text]} {
        error "report_checks $what gave neither a slack nor 'No paths found'"
    }
    return $worst
}

# Worst slack of the paths from or to a group, or none.
proc group_slack {direction ports delay} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    with_output_to_variable text {
        report_checks $side [get_ports $ports] -path_delay $delay -format end -digits 4
    }
    return [worst_slack $text "$side $ports ($delay)"]
}

# Worst slack of the paths from scan_en that the clock launches and
# captures, or none. The model's registers hang on the block clocks.
proc enable_slack {clock delay} {
    with_output_to_variable text {
        report_checks -from [get_clocks $clock] -through [get_ports scan_en] \
            -to [get_clocks $::capture_prefix$clock] -path_delay $delay -format end -digits 4
    }
    return [worst_slack $text "from $clock through scan_en ($delay)"]
}

proc record_groups {prefix} {
    foreach {group direction ports} $::port_groups {
        record "$prefix setup $group" [group_slack $direction $ports max]
        record "$prefix hold $group" [group_slack $direction $ports min]
    }
    foreach {group clock} $::enable_groups {
        record "$prefix setup $group" [enable_slack $clock max]
        record "$prefix hold $group" [enable_slack $clock min]
    }
}

# Earliest early and latest late clock latency of the clock, rising edge.
proc clock_latency {clock args} {
    with_output_to_variable text {
        report_clock_latency -clock $clock -digits 4 {*}$args
    }
    if {![regexp {rise -> rise.*?\n\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) latency} $text -> early late]} {
        error "no rising latency of $clock in:\n$text"
    }
    return [list $early $late]
}

# Early and late delay of the driver at the clock port, read off the
# expanded clock paths of a path launched and captured by the clock. The
# launch clock is late and the capture clock early.
proc port_drive {clock} {
    with_output_to_variable text {
        report_checks -from [get_clocks $clock] -to [get_clocks $clock] -path_delay max \
            -format full_clock_expanded -digits 4
    }
    set delays [regexp -all -inline -line "^\\s+(-?\\d+\\.\\d+)\\s+-?\\d+\\.\\d+ \\^ $clock \\(in\\)\$" $text]
    if {[llength $delays] < 4} {
        error "no launch and capture delay at the $clock port in:\n$text"
    }
    return [list [lindex $delays 3] [lindex $delays 1]]
}

# Early and late arrival of the clock at the block's clock pin
proc pin_arrival {clock pin} {
    with_output_to_variable text {
        report_arrival -digits 4 $pin
    }
    if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
        error "$clock has no rising arrival at $pin:\n$text"
    }
    return [list $early $late]
}

# Largest total capacitance on the net
proc net_load {net} {
    with_output_to_variable text {
        report_net -digits 4 $net
    }
    if {![regexp -line {^\s*Total capacitance: (?:[\d.]+-)?([\d.]+)$} $text -> load]} {
        error "no total capacitance of $net in:\n$text"
    }
    return $load
}

proc remove_derates {} {
    foreach side {-early -late} {
        set_timing_derate $side 1.0 -cell_delay
        set_timing_derate $side 1.0 -net_delay
    }
}

# ----------------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------------

if {$role eq "flat"} {
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_db $::env(VIEWS_DB)
    read_spef $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Port delays count from the register nearest the mean arrival. Its early
    # and late arrivals are what the model's neighbours are clocked at.
    foreach clock $clocks {
        lassign [at_mean_arrival $clock] -> name -> pin
        with_output_to_variable text {
            report_arrival -digits 4 $pin
        }
        if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
            error "$clock has no rising arrival at its reference register:\n$text"
        }
        record "reference $clock early" $early
        record "reference $clock late" $late
        record "reference $clock mean" [format %.4f [mean_clock_arrival $clock]]
        lassign [clock_latency $clock] early late
        record "latency $clock min" $early
        record "latency $clock max" $late
        lassign [port_drive $clock] early late
        record "drive $clock early" $early
        record "drive $clock late" $late
        record "load $clock" [net_load $clock]
    }
    record_groups flat

    # Without common path credit, as a model at the top is timed.
    set ::sta_crpr_enabled 0
    record_groups flat_no_crpr

    remove_derates
    foreach clock $clocks {
        lassign [clock_latency $clock] early late
        record "latency_underated $clock min" $early
        record "latency_underated $clock max" $late
        lassign [port_drive $clock] early late
        record "drive_underated $clock early" $early
        record "drive_underated $clock late" $late
    }

# ----------------------------------------------------------------------------
# Model as one instance
# ----------------------------------------------------------------------------

} elseif {$role eq "model"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $::env(VIEWS_LEF)
    read_liberty [lindex [set ${corner}_libs] 0]
    read_liberty $::env(VIEWS_LIB)

    # The top carries every port of the block. clk and pclk clock only the
    # neighbours, so that the port delays can count from their own arrival,
    # and the block's clock pins hang on ports of their own.
    set master [[ord::get_db] findMaster pansharp]
    if {$master eq "NULL"} { error "$::env(VIEWS_LEF) holds no macro pansharp" }
    set buses {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> base index]} {
            dict lappend buses $base [list $direction $index]
        } else {
            dict lappend buses [$mterm getName] [list $direction {}]
        }
    }
    set top_ports {}
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set direction [lindex $bits 0 0]
        set indices [lmap bit $bits { lindex $bit 1 }]
        set range [expr {[lindex $indices 0] eq "" ? "" :
            "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "}]
        set net $base
        if {$base in $clocks} {
            set net block_$base
            lappend top_ports $net
            lappend declarations "  input $net;"
        }
        lappend top_ports $base
        lappend declarations "  $direction $range$base;"
        lappend connections ".$base\($net\)"
    }
    set wrapper [file rootname $results].v
    set file [open $wrapper w]
    puts $file "module pansharp_top ([join $top_ports {, }]);"
    puts $file [join $declarations \n]
    puts $file "  pansharp u_pansharp ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design pansharp_top

    set ::clock_tree_built 1
    read_sdc $sdc

    # Block clocks with the periods of the mode. The margins, derates and
    # port drivers of the common constraints are read again to cover them.
    foreach clock $clocks {
        set period [get_property [get_clocks $clock] period]
        create_clock -name block_$clock -period $period [get_ports block_$clock]
    }
    read_sdc $common
    set_propagated_clock [all_clocks]

    # The neighbours are clocked at the flat block's reference register.
    set reference_file [open $::env(VIEWS_REFERENCE)]
    set reference {}
    foreach line [split [read $reference_file] \n] {
        if {[regexp {^reference (\S+) (early|late) (\S+)$} $line -> clock side value]} {
            dict set reference $clock $side $value
        }
    }
    close $reference_file
    foreach clock $clocks {
        if {![dict exists $reference $clock late]} {
            error "$::env(VIEWS_REFERENCE) gives no reference arrival of $clock"
        }
        set_clock_latency -source -early [dict get $reference $clock early] [get_clocks $clock]
        set_clock_latency -source -late [dict get $reference $clock late] [get_clocks $clock]
    }
    set capture_prefix block_
    foreach clock $clocks {
        lassign [clock_latency block_$clock -include_internal_latency] early late
        record "latency $clock min" $early
        record "latency $clock max" $late
        lassign [pin_arrival block_$clock u_pansharp/$clock] early late
        record "drive $clock early" $early
        record "drive $clock late" $late
        record "load $clock" [net_load block_$clock]
    }
    record_groups model

    remove_derates
    foreach clock $clocks {
        lassign [clock_latency block_$clock -include_internal_latency] early late
        record "latency_underated $clock min" $early
        record "latency_underated $clock max" $late
        lassign [pin_arrival block_$clock u_pansharp/$clock] early late
        record "drive_underated $clock early" $early
        record "drive_underated $clock late" $late
    }

} else {
    error "VIEWS_ROLE is $role, not flat or model"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set file [open $results w]
set label [expr {$cells eq "kit" ? "$corner-0.1.4" : $corner}]
puts $file "# $role $mode $label"
foreach figure $figures {
    puts $file [join $figure " "]
}
close $file
puts "wrote $results, [llength $figures] figures"
