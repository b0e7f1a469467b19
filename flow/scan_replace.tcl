# ============================================================================
# scan_replace.tcl    swap every flop for its scan twin
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

set db     [ord::get_db]
set block  [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net on port scan_en"
}

# The database swaps only masters with the same pins, so each flop is
# rebuilt under its own name with the twin's master, and its scan enable
# joins scan_en. The scan inputs stay open until the chains are stitched.
proc is_exempt {inst} {
    foreach pattern $::scan_exempt {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $scan_twins $name] || [is_exempt $inst]} continue

    set twin [$db findMaster [dict get $scan_twins $name]]
    set cell_name [$inst getName]
    set group [$inst getGroup]
    $inst rename "$cell_name.replaced"

    set scan_cell [odb::dbInst_create $block $twin $cell_name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan_cell findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_cell findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_cell
    }
    odb::dbInst_destroy $inst
    dict incr swapped $name
}

dict for {name count} $swapped {
    puts "scan replace: $count $name"
}

# Synthesis ties the test enable of the clock gates that it infers. Each
# joins scan_en, so that shift opens every gate, and a tie cell that then
# drives nothing goes.
set opened 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set sce [$inst findITerm SCE]
    set net [$sce getNet]
    if {$net eq $scan_enable} continue
    $sce disconnect
    $sce connect $scan_enable
    incr opened
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "scan replace: $opened clock gates opened by scan_en"

# Every flop but the exempt ones must now be a scan flop.
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]] && ![is_exempt $inst]} {
        error "flop [$inst getName] was not replaced"
    }
}

save_stage 2_scan
