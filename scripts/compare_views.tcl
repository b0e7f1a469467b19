# ============================================================================
# compare_views.tcl    model against flat block, port slack and latency
# ============================================================================

# tclsh scripts/compare_views.tcl TOLERANCE_NS FLAT MODEL [FLAT MODEL ...]
#
# Reads the results of scripts/time_views.tcl in pairs, one pair for each
# mode and corner, prints the comparison and exits 1 if a figure lies
# outside its tolerance or a results file is missing or incomplete.

lassign $argv tolerance
set pairs [lrange $argv 1 end]
if {![string is double -strict $tolerance] || [llength $pairs] == 0 || [llength $pairs] % 2} {
    puts "usage: tclsh compare_views.tcl TOLERANCE_NS FLAT MODEL \[FLAT MODEL ...\]"
    exit 2
}

proc load {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    set header [lindex $lines 0]
    if {![regexp {^# (flat|model) (\S+) (\S+)$} $header -> role mode corner]} {
        error "$path does not begin with a results header"
    }
    set figures {}
    foreach line [lrange $lines 1 end] {
        set words [split $line]
        dict set figures [join [lrange $words 0 end-1]] [lindex $words end]
    }
    return [list $role $mode $corner $figures]
}

proc figure {figures key path} {
    if {![dict exists $figures $key]} { error "$path has no figure '$key'" }
    return [dict get $figures $key]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Clock and direction of each group
set group_clocks {
    pan_in         {clk   in}
    pan_ready      {clk   out}
    ms_in          {clk   in}
    ms_ready       {clk   out}
    out_ready      {clk   in}
    out_out        {clk   out}
    apb_in         {pclk  in}
    apb_out        {pclk  out}
    rst_n          {clk   in}
    presetn        {pclk  in}
    scan_en_clk    {clk   in}
    scan_en_pclk   {pclk  in}
    scan_in_clk    {clk   in}
    scan_in_pclk   {pclk  in}
    scan_out_clk   {clk   out}
    scan_out_pclk  {pclk  out}
}

# Groups under a bound that ignores clock latency in the block. The model's
# arcs count from the block's clock pin, so its slack differs from the flat
# one by the latency of the register at the port from that pin, which must
# lie within the clock's range less the port driver: more slack on inputs
# and less on outputs.
set latency_bound {
    func {
        rst_n          {clk   in}
        presetn        {pclk  in}
        scan_in_clk    {clk   in}
        scan_in_pclk   {pclk  in}
        scan_out_clk   {clk   out}
        scan_out_pclk  {pclk  out}
    }
}

set groups [dict keys $group_clocks]

# Capacitance that the clock pin of the model may differ by from the clock
# net of the flat block, in pF
set load_tolerance 0.001

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set failures 0
set compared 0

proc verdict {pass} {
    if {!$pass} { incr ::failures }
    incr ::compared
    return [expr {$pass ? "pass" : "FAIL"}]
}

proc ps {value} {
    return [format %+.1f [expr {$value * 1000.0}]]
}

set row "%-6s %-10s %-7s %-14s %9s %9s %9s %9s %9s  %s"
puts [format $row mode corner check item flat no_crpr model diff_ps drive_ps rule]

foreach {flat_path model_path} $pairs {
    if {[catch {
        lassign [load $flat_path] flat_role mode corner flat
        lassign [load $model_path] model_role model_mode model_corner model
        if {$flat_role ne "flat" || $model_role ne "model" || $mode ne $model_mode || $corner ne $model_corner} {
            error "$flat_path and $model_path are not the flat and model results of one mode and corner"
        }

        # Clock port load and driver. The top's driver sees the model's
        # clock pin as one lumped capacitance, where the flat block's net
        # resistance shields part of it, so the driver delay at the pin is
        # longer in the model by the drive difference.
        set drive {}
        foreach clock {clk pclk} {
            set flat_load [figure $flat "load $clock" $flat_path]
            set model_load [figure $model "load $clock" $model_path]
            set difference [expr {$model_load - $flat_load}]
            puts [format $row $mode $corner load $clock $flat_load - $model_load - - \
                "[verdict [expr {abs($difference) <= $load_tolerance}]] within $load_tolerance pF"]
            foreach side {early late} {
                set flat_value [figure $flat "drive $clock $side" $flat_path]
                set model_value [figure $model "drive $clock $side" $model_path]
                dict set drive $clock $side [expr {$model_value - $flat_value}]
                puts [format $row $mode $corner drive "$clock $side" $flat_value - $model_value - \
                    [ps [dict get $drive $clock $side]] "lumped pin load"]
            }
        }

        # Clock insertion delay from the clock pin. The model's clock tree
        # delay at the top carries no derate, so it is held to the flat
        # figure without derates, each less its driver delay.
        foreach clock {clk pclk} {
            foreach side {min max} drive_side {early late} {
                set flat_value [expr {[figure $flat "latency_underated $clock $side" $flat_path]
                    - [figure $flat "drive_underated $clock $drive_side" $flat_path]}]
                set model_value [expr {[figure $model "latency_underated $clock $side" $model_path]
                    - [figure $model "drive_underated $clock $drive_side" $model_path]}]
                set difference [expr {$model_value - $flat_value}]
                puts [format $row $mode $corner latency "$clock $side" \
                    [figure $flat "latency $clock $side" $flat_path] [format %.4f $flat_value] \
                    [format %.4f $model_value] [ps $difference] - \
                    "[verdict [expr {abs($difference) <= $tolerance}]] from the pin, underated, within $tolerance"]
            }
        }

        # Port groups against the flat block without common path credit
        foreach check {setup hold} {
            foreach group $groups {
                set flat_value [figure $flat "flat $check $group" $flat_path]
                set plain_value [figure $flat "flat_no_crpr $check $group" $flat_path]
                set model_value [figure $model "model $check $group" $model_path]
                if {$plain_value eq "none" || $model_value eq "none"} {
                    if {$plain_value ne $model_value} {
                        puts [format $row $mode $corner $check $group \
                            $flat_value $plain_value $model_value - - "[verdict 0] timed in one view only"]
                    }
                    continue
                }
                set difference [expr {$model_value - $plain_value}]
                lassign [dict get $group_clocks $group] clock direction
                if {[dict exists $latency_bound $mode $group]} {
                    set low [expr {[figure $flat "latency $clock min" $flat_path]
                        - [figure $flat "drive $clock early" $flat_path]}]
                    set high [expr {[figure $flat "latency $clock max" $flat_path]
                        - [figure $flat "drive $clock late" $flat_path]}]
                    set shift [expr {$direction eq "in" ? $difference : -$difference}]
                    set pass [expr {$shift >= $low - $tolerance && $shift <= $high + $tolerance}]
                    set rule "[verdict $pass] $clock latency from the pin [format %.3f $low] to [format %.3f $high]"
                    set correction -
                } else {
                    # A later clock at the model's pin gives inputs more setup
                    # and less hold slack, and outputs the reverse.
                    set correction [switch -- $direction,$check {
                        in,setup  { dict get $drive $clock early }
                        in,hold   { expr {-[dict get $drive $clock late]} }
                        out,setup { expr {-[dict get $drive $clock late]} }
                        out,hold  { dict get $drive $clock early }
                    }]
                    set pass [expr {abs($difference - $correction) <= $tolerance}]
                    set rule "[verdict $pass] less drive within $tolerance"
                    set correction [ps $correction]
                }
                puts [format $row $mode $corner $check $group \
                    $flat_value $plain_value $model_value [ps $difference] $correction $rule]
            }
        }
    } message]} {
        incr failures
        puts "FAIL  $message"
    }
}

if {$failures || !$compared} {
    puts "view comparison: $failures of $compared figures outside tolerance or not compared"
    exit 1
}
puts "view comparison: $compared figures within tolerance"
