# ============================================================================
# class_paths.tcl    worst setup path of each endpoint class
# ============================================================================

set run       $::env(CLASS_RUN)
set endpoints $::env(CLASS_ENDPOINTS)
set report    $::env(CLASS_REPORT)
set_thread_count $::env(FLOW_THREADS)

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} { set flow_home $::env(FLOW_HOME) }
set sram  RM_IHPSG13_1P_512x64_c2_bm_bist
set libs  [list $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
set spef  [file join $run parasitics slow_1p08V_125C.spef]
set odb   [file join $run layout final.odb]
set script [file join $run timing func slow_1p08V_125C sta.tcl]
if {![file readable $script]} { error "missing file $script" }
set source [open $script]
set text [read $source]
close $source
if {![regexp -line {^set ::so::sdc \[list "([^"]+)"\]$} $text -> sdc]} {
    error "$script names no single constraint file"
}
foreach file [concat $libs [list $spef $odb $sdc $endpoints]] {
    if {![file readable $file]} { error "missing file $file" }
}

# The layout, parasitics and functional constraints of the sign-off run, at
# slow. The constraint file is the one that the run read, so that a run of
# another release is timed at its own clock.
foreach lib $libs { read_liberty $lib }
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_cmd_units -capacitance fF

set out [open $report w]
set source [open $endpoints]
set count 0
while {[gets $source line] >= 0} {
    lassign [split $line \t] class slack end start
    set pin [get_pins -quiet $end]
    if {$pin eq ""} { set pin [get_ports -quiet $end] }
    if {$pin eq ""} { error "class $class: no pin or port $end" }
    puts $out "CLASS $class"
    sta::redirect_string_begin
    report_checks -to $pin -path_delay max -format full_clock_expanded \
        -fields {cap slew fanout} -digits 3
    puts $out [sta::redirect_string_end]
    incr count
}
close $source
close $out
if {$count == 0} { error "$endpoints names no endpoint" }
puts "class paths: $count paths written to $report"
