# ============================================================================
# check_handoff_sdc.tcl    hand-off SDC against sign-off slack
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set mode       $::env(HANDOFF_MODE)
set corner     $::env(HANDOFF_CORNER)
set sdc        $::env(HANDOFF_SDC)
set run        $::env(HANDOFF_RUN)
set results    $::env(HANDOFF_RESULTS)
set tolerance  0.001

set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set netlist     [file join $run layout final.v]
set spef        [file join $run parasitics $corner_name.spef]
set signoff_tsv [file join $run timing $mode $corner_name sta.tsv]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Each set of ports that the SDC gives one budget or bound, with the checks
# that it must have, and the ports by name or bus. Paths between registers
# form one more group, and a port path outside every group fails.
set port_groups {
    func {
        pan_in          {setup hold}  {pan_valid pan_data pan_eol pan_eos}
        pan_out         {setup hold}  {pan_ready}
        ms_in           {setup hold}  {ms_valid ms_data}
        ms_out          {setup hold}  {ms_ready}
        output_in       {setup hold}  {out_ready}
        output_out      {setup hold}  {out_valid out_data out_eol out_eos}
        apb_in          {setup hold}  {paddr psel penable pwrite pwdata pstrb pprot}
        apb_out         {setup hold}  {prdata pready pslverr irq}
        reset_in        {setup}       {rst_n presetn}
        scan_in         {setup}       {scan_in}
        scan_out        {setup}       {scan_out}
    }
    shift {
        scan_in_clk     {setup hold}  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                       scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
        scan_in_pclk    {setup hold}  {scan_in[8]}
        scan_out_clk    {setup hold}  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                       scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
        scan_out_pclk   {setup hold}  {scan_out[8]}
        scan_enable     {setup hold}  {scan_en}
        functional_in   {setup}       {pan_valid pan_data pan_eol pan_eos ms_valid ms_data
                                       out_ready paddr psel penable pwrite pwdata pstrb pprot}
        functional_out  {setup}       {pan_ready ms_ready out_valid out_data out_eol out_eos
                                       prdata pready pslverr irq}
    }
}
set groups {}
foreach {group checks names} [dict get $port_groups $mode] {
    dict set groups $group [list $checks $names]
}
dict set groups reg_to_reg [list {setup hold} {}]

proc port_group {port} {
    set bus [regsub {\[\d+\]$} $port ""]
    dict for {group entry} $::groups {
        set names [lindex $entry 1]
        if {$port in $names || $bus in $names} {
            return $group
        }
    }
    return "outside:$port"
}

# An output port ends its path, and an input port starts it. Instance names
# hold no slash, so a name without one is a port.
proc path_group {endpoint startpoint} {
    if {![string match */* $endpoint]} {
        return [port_group $endpoint]
    }
    if {![string match */* $startpoint]} {
        return [port_group $startpoint]
    }
    return reg_to_reg
}

# ----------------------------------------------------------------------------
# Stand-alone read
# ----------------------------------------------------------------------------

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design pansharp

# The file is first run where only SDC commands exist, so a variable, an
# expression, a procedure or a sourced file stops it. The reference pins are
# collected on the way.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_propagated_clock set_timing_derate
    set_max_fanout set_max_transition set_max_capacitance set_load set_driving_cell
    set_input_transition set_case_analysis set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_operating_conditions
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    all_clocks all_inputs all_outputs all_registers current_design
}
set reference_pins {}
proc sdc_word {command args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
        dict set ::reference_pins [lindex $args $at+1] 1
    }
    if {$command eq "get_pins"} {
        return [lindex $args end]
    }
    return $command
}

# A file written for the other corner names that corner in its reference
# comments, and its pins would be off this corner's mean.
set other_name [dict get {slow fast_1p32V_m40C fast slow_1p08V_125C} $corner]
set file [open $sdc]
set text [read $file]
close $file
if {[string first $corner_name $text] < 0 || [string first $other_name $text] >= 0} {
    error "$sdc is not written for $corner_name alone"
}

set bare [interp create -safe]
foreach command [$bare eval {info commands}] {
    $bare hide $command
}
foreach command $sdc_commands {
    $bare alias $command sdc_word $command
}
if {[catch {$bare eval $text} message]} {
    error "$sdc does not stand alone: $message"
}
interp delete $bare
if {![dict size $reference_pins]} {
    error "$sdc gives no budget a reference pin"
}

sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
if {$read_failed} {
    error "read_sdc $sdc: $message\n$report"
}
if {[regexp -line {^.*(Warning|Error).*$} $report line]} {
    error "read_sdc $sdc: $line"
}

foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands ::$command] ne ""} {
        error "$command exists in this session, so the sign-off helper was read"
    }
}
if {[namespace exists ::clock_arrival]} {
    error "the sign-off helper's namespace exists in this session"
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}
dict for {name _} $reference_pins {
    if {[llength [get_pins -quiet $name]] != 1 || ![dict exists $register_clock_pins $name]} {
        error "reference pin $name is not the clock pin of one register"
    }
}

read_spef $spef
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Worst slack by group
# ----------------------------------------------------------------------------

# {group check} -> worst slack in ns and endpoint count, from rows of
# {side endpoint startpoint slack}, one row for each endpoint's worst path.
proc group_worst {rows} {
    set worst {}
    foreach row $rows {
        lassign $row side endpoint startpoint slack
        set key [list [path_group $endpoint $startpoint] [dict get {max setup min hold} $side]]
        set ends 1
        if {[dict exists $worst $key]} {
            lassign [dict get $worst $key] least ends
            incr ends
            set slack [expr {min($slack, $least)}]
        }
        dict set worst $key [list $slack $ends]
    }
    return $worst
}

set here_rows {}
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
        lappend here_rows [list $side [get_full_name [$end pin]] \
            [get_full_name [get_property $end startpoint]] [expr {[$end slack] * 1e9}]]
    }
}

set signoff_rows {}
set file [open $signoff_tsv]
set complete 0
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "end"} {
        set complete 1
    } elseif {[lindex $fields 0] eq "slack"} {
        lassign $fields -> side role is_port slack endpoint startpoint
        if {![string is double -strict $slack] || $endpoint eq ""} {
            error "$signoff_tsv: unread slack row: $line"
        }
        lappend signoff_rows [list $side $endpoint $startpoint $slack]
    }
}
close $file
if {!$complete || ![llength $signoff_rows]} {
    error "$signoff_tsv is incomplete or holds no slack"
}

set here [group_worst $here_rows]
set signoff [group_worst $signoff_rows]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set keys {}
dict for {group entry} $groups {
    foreach check {setup hold} {
        if {$check in [lindex $entry 0] || [dict exists $here [list $group $check]]
                || [dict exists $signoff [list $group $check]]} {
            lappend keys [list $group $check]
        }
    }
}
foreach key [lsort -unique [concat [dict keys $here] [dict keys $signoff]]] {
    if {$key ni $keys} {
        lappend keys $key
    }
}

set lines [list "# $mode $corner_name" \
    [format "%-16s %-6s %9s %9s %12s %12s %10s  %s" \
        Group Check Ends Ends "Sign-off" "Hand-off" "Diff (ps)" Verdict] \
    [format "%-16s %-6s %9s %9s %12s %12s %10s" "" "" sign-off hand-off (ns) (ns) ""]]
set failures 0
foreach key $keys {
    lassign $key group check
    set figures {}
    foreach source {signoff here} {
        set table [set $source]
        if {[dict exists $table $key]} {
            lappend figures {*}[dict get $table $key]
        } else {
            lappend figures - 0
        }
    }
    lassign $figures signoff_slack signoff_ends here_slack here_ends
    if {$signoff_slack eq "-" || $here_slack eq "-"} {
        set diff -
        set verdict "FAIL no path"
    } else {
        set diff [format %+.2f [expr {($here_slack - $signoff_slack) * 1000.0}]]
        set verdict [expr {abs($here_slack - $signoff_slack) <= $tolerance + 1e-9 ? "pass" : "FAIL over 1 ps"}]
        set signoff_slack [format %.4f $signoff_slack]
        set here_slack [format %.4f $here_slack]
    }
    if {[string match outside:* $group]} {
        set verdict "FAIL port in no group"
    }
    if {$verdict ne "pass"} {
        incr failures
    }
    lappend lines [format "%-16s %-6s %9s %9s %12s %12s %10s  %s" \
        $group $check $signoff_ends $here_ends $signoff_slack $here_slack $diff $verdict]
}

# Largest difference at one endpoint, for the record. An endpoint that two
# path groups reach (scan_en's SE pins, under their own clock and the
# crossing bound) is taken at its worst on both sides.
proc endpoint_worst {rows} {
    set worst {}
    foreach row $rows {
        lassign $row side endpoint startpoint slack
        set key [list $side $endpoint]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
    }
    return $worst
}
set endpoint_slack [endpoint_worst $signoff_rows]
set largest 0.0
set largest_at none
dict for {key slack} [endpoint_worst $here_rows] {
    lassign $key side endpoint
    if {[dict exists $endpoint_slack $key]} {
        set diff [expr {$slack - [dict get $endpoint_slack $key]}]
        if {abs($diff) > abs($largest)} {
            set largest $diff
            set largest_at "$endpoint ([dict get {max setup min hold} $side])"
        }
    }
}
lappend lines [format "largest endpoint difference %+.2f ps at %s" [expr {$largest * 1000.0}] $largest_at]
lappend lines [format "endpoints %d sign-off, %d hand-off" [llength $signoff_rows] [llength $here_rows]]
if {$failures} {
    lappend lines "handoff sdc $mode $corner_name: FAIL, $failures of [llength $keys] group checks"
} else {
    lappend lines "handoff sdc $mode $corner_name: pass, [llength $keys] group checks within 1 ps"
}

set file [open $results w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
