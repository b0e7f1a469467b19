# ============================================================================
# utilization.tcl    project and sign-off utilization of one DEF
# ============================================================================

package require json

proc read_file {path} {
    if {![file readable $path]} { error "cannot read $path" }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc compare {floorplan_log report_json tolerance def} {
    if {![string is double -strict $tolerance] || $tolerance < 0} {
        error "tolerance '$tolerance' is not a number of percentage points"
    }

    # Project figure
    set log [read_file $floorplan_log]
    if {![regexp -line {^pass\s+utilization: .*, ([0-9.]+)% after it$} $log -> project]} {
        set failures [regexp -all -inline -line {^FAIL.*$} $log]
        error [join [list "no placed utilization in $floorplan_log" {*}$failures] "\n"]
    }

    # Sign-off figure
    set report [json::json2dict [read_file $report_json]]
    set inputs [lmap input [dict keys [dict get $report inputs]] { file normalize $input }]
    if {[file normalize $def] ni $inputs} {
        error "$report_json was not made from $def (inputs: [dict keys [dict get $report inputs]])"
    }
    if {![dict exists $report figures utilisation_pct]} {
        error "$report_json has no figure utilisation_pct"
    }
    set signoff [dict get $report figures utilisation_pct]

    set difference [expr {abs($project - $signoff)}]
    puts [format "utilization of %s: project %.2f%%, sign-off %.3f%%, difference %.3f points, tolerance %s" \
              $def $project $signoff $difference $tolerance]
    return [expr {$difference <= $tolerance}]
}

if {$argc != 4} {
    puts stderr "usage: utilization.tcl FLOORPLAN_LOG REPORT_JSON TOLERANCE DEF"
    exit 2
}
if {[catch {compare {*}$argv} agreed]} {
    puts "FAIL  utilization: $agreed"
    exit 1
}
if {!$agreed} {
    puts "FAIL  utilization: the two figures differ by more than the tolerance"
    exit 1
}
puts "pass  utilization: the two figures agree"
