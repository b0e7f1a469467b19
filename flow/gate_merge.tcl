# ============================================================================
# gate_merge.tcl    clock gates that share an enable, merged by place
# ============================================================================

# Synthesis puts at most eight registers behind each clock gate, because the
# kit's fanout limit binds the gate's output, and the tree builder then adds
# a buffer level behind nearly every gate. Gates with the same enable, test
# enable and clock are merged here into one gate for each cluster of their
# registers, placed at the cluster's centre, and the tree builder buffers
# the cluster behind it. SRAM clock gates stay as they are.

set merge_block [ord::get_db_block]

proc gate_net_name {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "clock gate [$inst getName] has no net on $pin"
    }
    return [$net getName]
}

# Gates by enable
set gate_groups [dict create]
set gates_before 0
foreach inst [$merge_block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_merge_cell} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set to_sram 0
    foreach load [$gated_net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { set to_sram 1 }
    }
    if {$to_sram} continue
    incr gates_before
    set key [list [gate_net_name $inst GATE] [gate_net_name $inst SCE] [gate_net_name $inst CLK]]
    dict lappend gate_groups $key $inst
}

# Registers of a group with their places
proc group_registers {gates} {
    set registers {}
    foreach gate $gates {
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$load getMTerm] getName] ne "CLK" || [$inst findITerm Q] eq "NULL"} {
                error "clock gate [$gate getName] drives [$inst getName]/[[$load getMTerm] getName], which is no register clock"
            }
            lassign [$inst getLocation] x y
            lappend registers [list $load $x $y]
        }
    }
    return $registers
}

# Halves a set of registers across its longer side until each part fits
# behind one gate.
proc split_registers {registers limit} {
    if {[llength $registers] <= $limit} {
        return [list $registers]
    }
    set xs [lmap register $registers { lindex $register 1 }]
    set ys [lmap register $registers { lindex $register 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $registers]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_registers [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_registers [lrange $sorted $half end] $limit]]
}

# Merge
set gates_after 0
set gates_removed {}
set merge_report [open [file join $report_dir gate_merge.txt] w]
puts $merge_report [format "%-40s %6s %6s %9s" enable gates kept registers]
dict for {key gates} $gate_groups {
    set clusters [split_registers [group_registers $gates] $gate_merge_registers]
    if {[llength $clusters] > [llength $gates]} {
        set clusters [list [concat {*}$clusters]]
    }
    set spare [lrange $gates [llength $clusters] end]
    foreach cluster $clusters gate [lrange $gates 0 [expr {[llength $clusters] - 1}]] {
        set gated_net [[$gate findITerm GCLK] getNet]
        set sum_x 0
        set sum_y 0
        foreach register $cluster {
            lassign $register load x y
            if {[$load getNet] ne $gated_net} {
                $load disconnect
                $load connect $gated_net
            }
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $cluster]
        $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $gate setPlacementStatus PLACED
        incr gates_after
    }
    foreach gate $spare {
        set gated_net [[$gate findITerm GCLK] getNet]
        foreach load [$gated_net getITerms] {
            if {[$load getInst] ne $gate} {
                error "merged gate [$gate getName] still drives [[$load getInst] getName]"
            }
        }
        lappend gates_removed [$gate getName]
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $gated_net
    }
    puts $merge_report [format "%-40s %6d %6d %9d" [lindex $key 0] [llength $gates] [llength $clusters] \
        [llength [concat {*}$clusters]]]
}
puts $merge_report [format "clock gates: %d before, %d after, at most %d registers each" \
    $gates_before $gates_after $gate_merge_registers]
close $merge_report
puts [format "gate merge: %d clock gates before, %d after" $gates_before $gates_after]
