# ============================================================================
# scan_stitch.tcl    scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return {}
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that feeds it. Returns the port name and the number of inversions.
proc clock_source {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list {} 0] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list {} 0] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_buf_* $master]} {
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            return [list {} 0]
        }
    }
    return [list {} 0]
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName].scan_q"]
        $q connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Removes the cells that tie an output port low in the RTL, back to the tie
# cell, once nothing else reads them.
proc free_output_port {name} {
    set net [port_net $name]
    set driver [driver_of $net]
    while {$driver ne ""} {
        set inst [$driver getInst]
        $driver disconnect
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set busy 1 }
        }
        if {$busy} break
        set upstream {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upstream [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        if {$upstream eq "" || [llength [$upstream getITerms]] > 1 || [llength [$upstream getBTerms]]} break
        set driver [driver_of $upstream]
    }
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set domains [dict create clk {} pclk {}]
set first_stages {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [clock_source [$inst findITerm CLK]] port inversions
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] has no clock from clk or pclk"
    }
    if {$inversions % 2} {
        error "scan flop [$inst getName] takes the falling edge, which needs a lockup latch"
    }
    dict lappend domains $port $inst
    foreach pattern $sync_first_stages {
        if {[string match $pattern [$inst getName]]} { lappend first_stages $inst }
    }
}

# A synchronizer's first stage may feed its second stage and nothing else,
# so the second stage follows it in the chain.
set follower [dict create]
foreach inst $first_stages {
    set loads {}
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"
        || [[$loads getInst] findITerm SCD] eq "NULL"} {
        error "synchronizer stage [$inst getName] does not feed exactly one scan flop"
    }
    dict set follower $inst [$loads getInst]
}
set followers [dict values $follower]

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

# Flops are taken in vertical strips from west to east, up one strip and
# down the next, so consecutive flops stand close together.
proc serpentine {insts strip} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $strip)}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc order_with_followers {insts} {
    set ordered {}
    foreach inst $insts {
        if {$inst in $::followers} continue
        lappend ordered $inst
        if {[dict exists $::follower $inst]} { lappend ordered [dict get $::follower $inst] }
    }
    return $ordered
}

set strip [expr {round($scan_strip_width * $dbu)}]
set core_order [order_with_followers [serpentine [dict get $domains clk] $strip]]
set apb_order  [order_with_followers [serpentine [dict get $domains pclk] $strip]]

# Eight chains on clk share its flops evenly, one after another along the
# serpentine. A chain never ends between a first stage and its follower.
set chains {}
set total [llength $core_order]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set stop [expr {($chain + 1) * $total / $core_chains}]
    if {$stop < $total && [dict exists $follower [lindex $core_order [expr {$stop - 1}]]]} {
        incr stop
    }
    lappend chains $chain [lrange $core_order $start [expr {$stop - 1}]]
    set start $stop
}
lappend chains $apb_chain $apb_order

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set scan_enable [port_net scan_en]
foreach {chain members} $chains {
    if {![llength $members]} { error "scan chain $chain is empty" }
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $previous
        set sce [$inst findITerm SCE]
        if {[$sce getNet] eq "NULL"} { $sce connect $scan_enable }
        set previous [output_net $inst]
    }
    # The port leaves the tie cell of the RTL and takes the last flop's
    # output directly. Port buffering follows in placement.
    set out_name "scan_out\[$chain\]"
    free_output_port $out_name
    set out_port [$block findBTerm $out_name]
    set out_net [$out_port getNet]
    if {$out_net ne "NULL"} {
        $out_port disconnect
        if {![llength [$out_net getITerms]]} { odb::dbNet_destroy $out_net }
    }
    $out_port connect $previous
}

foreach {chain members} $chains {
    puts "scan chain $chain: [llength $members] flops, from [[lindex $members 0] getName]"
}
