# ============================================================================
# power_estimate.tcl    typical power of a stage at workload activity
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set stage     $::env(POWER_STAGE)
set part      $::env(POWER_PART)
set power_dir $::env(POWER_DIR)
set database  [file join $flow_dir $stage.odb]

set estimated_stages {4_place 5_cts}
set extracted_stages {6_route 8_finish}
if {$stage ni [concat $estimated_stages $extracted_stages]} {
    error "no power estimate for stage $stage, only for [concat $estimated_stages $extracted_stages]"
}
if {![file readable $database]} {
    error "missing stage database $database"
}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Cells without signal pins (fill and decaps) are left out, since they give
# the simulator nothing to do.
if {$part eq "netlist"} {
    read_db $database

    set empty_masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
            }
            if {$signal_pins == 0} { lappend empty_masters [$master getName] }
        }
    }
    write_verilog -remove_cells $empty_masters $::env(POWER_NETLIST)
    exit 0
}

if {$part ne "report"} {
    error "unknown part $part, netlist or report"
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# The typical corner of sign-off's power check, with the cell library
# revision that the layout times with.
set typical_libs [list \
    $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
foreach lib $typical_libs {
    if {![file readable $lib]} { error "missing Liberty file $lib" }
    read_liberty $lib
}

# OpenROAD reads no database of the layout tool, so it takes the stage's
# DEF. The layout tool reads the database, whose clock nets keep their
# routing rule and layers for the placement estimate.
if {$::env(POWER_TIMER) eq "layout"} {
    read_db $database
} else {
    set design [file join $flow_dir $stage.def]
    if {![file readable $design] || [file mtime $design] < [file mtime $database]} {
        error "missing or stale stage DEF $design"
    }
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $design
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The routed stages take the flow's own extraction. Its slow SPEF is the
# nominal extraction with the capacitance unit scaled, so the unit is set
# back to 1 pF for the typical corner.
if {$stage in $estimated_stages} {
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -layer $signal_wire_layer
    set_wire_rc -clock  -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "placement estimate (estimate_parasitics -placement)"
} else {
    set slow_spef [file join $flow_dir parasitics $stage slow.spef]
    if {![file readable $slow_spef]} { error "missing extracted parasitics $slow_spef" }
    set file [open $slow_spef]
    set text [read $file]
    close $file
    if {![regsub {\*C_UNIT [0-9.]+ PF} $text {*C_UNIT 1 PF} text]} {
        error "$slow_spef has no capacitance unit in pF"
    }
    set nominal_spef [file join $power_dir nominal.spef]
    set file [open $nominal_spef w]
    puts -nonewline $file $text
    close $file
    unset text
    read_spef $nominal_spef
    set parasitics "extracted, nominal ([file join parasitics $stage slow.spef] at 1 pF)"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# The functional mode gives the port loads, the case analysis and the
# clocks, which stay ideal until the tree is built. A cell with a clock on an
# output is a clock cell ahead of the registers, and the SRAMs are macros.
read_sdc $sdc_func
if {$stage ne "4_place"} {
    set_propagated_clock [all_clocks]
}

set class_of {}
foreach inst [get_cells -quiet -filter "ref_name == $sram_master" *] {
    dict set class_of [get_full_name $inst] [list macro $inst]
}
foreach pin [get_pins * -filter {direction == output}] {
    if {![llength [get_property $pin clocks]]} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {![dict exists $class_of $name]} { dict set class_of $name [list clock $inst] }
}
foreach inst [all_registers -cells] {
    set name [get_full_name $inst]
    if {![dict exists $class_of $name]} { dict set class_of $name [list sequential $inst] }
}
set members {macro {} clock {} sequential {}}
dict for {name entry} $class_of { dict lappend members {*}$entry }

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

set saif   $::env(POWER_SAIF)
set scope  $::env(POWER_SCOPE)
if {![file readable $saif] || [file size $saif] == 0} {
    error "missing activity file $saif"
}

# Ports come from the reader. The simulator writes nets alone, which the
# reader matches to ports only, so each net's toggles are given to every pin
# on it here.
read_saif -scope $scope $saif

set units {s 1e9 ms 1e6 us 1e3 ns 1 ps 1e-3 fs 1e-6}
set duration_ns 0
set path {}
set activity {}
set file [open $saif]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> count unit]} {
        set timescale_ns [expr {$count * [dict get $units $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> count]} {
        set duration_ns [expr {$count * $timescale_ns}]
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend path $name
    } elseif {$line eq "(NET"} {
        lappend path NET
    } elseif {$line eq ")"} {
        set path [lrange $path 0 end-1]
    } elseif {[join $path /] eq "$scope/NET"} {
        if {![regexp {^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)} \
                  $line -> name t0 t1 tx toggles]} {
            error "unparsed line in $saif: $line"
        }
        dict set activity [string map {\\ {}} $name] [list $t0 $t1 $toggles]
    }
}
close $file
if {$duration_ns <= 0 || [dict size $activity] == 0} {
    error "no nets or no duration under $scope in $saif"
}

set annotated_nets 0
set missing_nets {}
set unannotated {}
set pin_count 0
set annotated {}
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins]} continue
    incr pin_count [llength $pins]
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $name]} {
        lappend missing_nets $name
        foreach pin $pins { lappend unannotated [get_full_name $pin] }
        continue
    }
    lassign [dict get $activity $name] t0 t1 toggles
    set duty 0.5
    if {$t0 + $t1 > 0} { set duty [expr {double($t1) / ($t0 + $t1)}] }
    set density [expr {$toggles / $duration_ns}]
    set_power_activity -pins $pins -density $density -duty $duty
    lappend annotated $pins $density
    incr annotated_nets
}

# The share is read back from the activity that the power is computed with.
# The timer keeps the clock's own rate on the nets of a clock source, which
# counts only where it agrees with the simulation within 1%.
foreach {pins density} $annotated {
    foreach pin $pins {
        lassign [get_property $pin activity] used_density - origin
        if {$origin in {user saif}} continue
        if {$origin eq "clock" && abs($used_density * 1e-9 - $density) <= 0.01 * $density} continue
        lappend unannotated [get_full_name $pin]
    }
}
set unannotated_share [expr {100.0 * [llength $unannotated] / max($pin_count, 1)}]

set prefix [file join $power_dir $::env(POWER_TIMER)]
set listing [open ${prefix}_unannotated.txt w]
puts $listing [join $unannotated "\n"]
close $listing

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

proc sum_power {json} {
    set sums {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
    foreach {- key value} [regexp -all -inline {"(internal|switching|leakage|total)": ([-0-9.e+]+)} $json] {
        dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
    return $sums
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set groups_file ${prefix}_groups.txt
set json_file   ${prefix}_power.json
report_power -digits 4 > $groups_file
report_power -format json -digits 8 > $json_file
if {![regexp {"Total": \{([^\}]*)\}} [read_text $json_file] -> total_text]} {
    error "no design total in $json_file"
}
set total [sum_power $total_text]

set rows {}
foreach class {clock sequential macro} {
    set cells [dict get $members $class]
    dict set rows $class {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
    if {![llength $cells]} continue
    set class_file ${prefix}_$class.json
    report_power -instances $cells -format json -digits 8 > $class_file
    dict set rows $class [sum_power [read_text $class_file]]
}

# Combinational is the rest.
set rest {}
foreach key {internal switching leakage total} {
    set value [dict get $total $key]
    foreach class {clock sequential macro} { set value [expr {$value - [dict get $rows $class $key]}] }
    dict set rest $key $value
}
dict set rows combinational $rest
dict set rows total $total

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set limit $::env(POWER_UNANNOTATED_LIMIT)
set report [open $::env(POWER_REPORT) w]
puts $report "power estimate    $stage, typical corner typ_1p20V_25C, timed by [dict get {layout {the layout tool} openroad OpenROAD} $::env(POWER_TIMER)]"
puts $report ""
puts $report [format "%-18s %s" design      [file join [file tail $flow_dir] $stage.[dict get {layout odb openroad def} $::env(POWER_TIMER)]]]
puts $report [format "%-18s %s" parasitics  $parasitics]
puts $report [format "%-18s %s" activity    "[file tail $saif], $::env(POWER_RUN), [format %.1f [expr {$duration_ns / 1000.0}]] us"]
puts $report [format "%-18s %d of %d in the simulation" nets $annotated_nets [expr {$annotated_nets + [llength $missing_nets]}]]
puts $report [format "%-18s %.2f %% of %d pins (limit %s %%)" unannotated $unannotated_share $pin_count $limit]
puts $report ""
puts $report "Power by class (mW): clock cells drive a clock net, then registers, SRAM macros and the rest."
puts $report ""
puts $report [format "%-15s %10s %10s %10s %10s" class internal switching leakage total]
foreach class {clock sequential combinational macro total} {
    set row [dict get $rows $class]
    puts $report [format "%-15s %10.3f %10.3f %10.4f %10.3f" $class \
        [expr {1e3 * [dict get $row internal]}] [expr {1e3 * [dict get $row switching]}] \
        [expr {1e3 * [dict get $row leakage]}] [expr {1e3 * [dict get $row total]}]]
}
puts $report ""
puts $report "Power by the timer's cell groups (W)."
puts $report ""
puts $report [string trim [read_text $groups_file]]
close $report

puts "power estimate $stage: [format %.3f [expr {1e3 * [dict get $total total]}]] mW, unannotated [format %.2f $unannotated_share] %"
if {$unannotated_share > $limit} {
    puts "FAIL unannotated pins [format %.2f $unannotated_share] % above $limit %, first of them:"
    puts [join [lrange $unannotated 0 9] "\n"]
    exit 1
}
