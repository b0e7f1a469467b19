# ============================================================================
# check_floorplan.tcl    placed design against floorplan and scan targets
# ============================================================================

# Reads the design at the start of placement and after it, as DEF, and the
# layout settings. Every failed rule is printed, and the run exits 1 if any
# rule fails or a check cannot run.

source [file join [file dirname [info script]] .. flow settings.tcl]

set start_def   $::env(CHECK_START_DEF)
set placed_def  $::env(CHECK_PLACED_DEF)

set failures 0
set checks   0

proc fail {rule text} {
    incr ::failures
    puts "FAIL  $rule: $text"
}

# A rule passes only if it has failed nothing so far.
proc pass {rule text} {
    if {$::failures == $::failures_before_rule} {
        puts "pass  $rule: $text"
    }
}

proc rule {name script} {
    incr ::checks
    set ::failures_before_rule $::failures
    if {[catch {uplevel 1 $script} message]} {
        fail $name "could not run: $message"
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization   54.0
set utilization_margin   1.0
set target_aspect        1.6
set aspect_margin        0.1
set top_signal_layer     Metal5
set top_supply_layer     TopMetal1
set port_register_reach  100.0
set chain_count          9

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

rule settings {
    set top [lindex [split $signal_layers -] end]
    set top_clock [lindex [split $clock_layers -] end]
    foreach {name layer} [list signal $top clock $top_clock] {
        if {[string index $layer end] > [string index $top_signal_layer end] || ![string match Metal* $layer]} {
            fail settings "$name routing reaches $layer, above $top_signal_layer"
        }
    }
    if {abs($utilization * 100.0 - $target_utilization) > 1e-6} {
        fail settings "flow utilization $utilization differs from $target_utilization%"
    }
    if {$core_chains + 1 != $chain_count || $apb_chain != $core_chains} {
        fail settings "flow builds $core_chains core chains and chain $apb_chain on pclk"
    }
    pass settings "routing to $top, utilization $utilization, $core_chains + 1 chains"
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $placed_def

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

proc placed_utilization {} {
    set used 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {100.0 * $used / $::core_area}]
}

# The design at the start of placement has the same outline, so only its
# components are read, by master name.
proc start_utilization {def} {
    set file [open $def]
    set text [read $file]
    close $file
    set begin [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$begin < 0 || $end < 0} { error "no COMPONENTS section in $def" }
    set used 0.0
    set count 0
    foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $begin $end]] {
        set cell [$::db findMaster $master]
        if {$cell eq "NULL"} { error "unknown master $master in $def" }
        set used [expr {$used + double([$cell getWidth]) * [$cell getHeight]}]
        incr count
    }
    if {!$count} { error "no components in $def" }
    return [expr {100.0 * $used / $::core_area}]
}

rule utilization {
    set start [start_utilization $start_def]
    if {abs($start - $target_utilization) > $utilization_margin} {
        fail utilization [format "%.2f%% at the start of placement, target %.1f%%" $start $target_utilization]
    } else {
        pass utilization [format "%.2f%% at the start of placement, %.2f%% after it" $start [placed_utilization]]
    }
    set aspect [expr {double([$core dx]) / [$core dy]}]
    if {abs($aspect - $target_aspect) > $aspect_margin} {
        fail utilization [format "core aspect %.2f, target %.1f" $aspect $target_aspect]
    } else {
        pass utilization [format "core aspect %.2f" $aspect]
    }
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Four rows of two SRAMs. The bottom row and the upper middle row are
# mirrored (MX), so every pin edge faces a logic band. Back-to-back SRAMs
# keep the gap that the flow sets.
rule macros {
    if {[llength $srams] != 8} {
        fail macros "[llength $srams] SRAMs, expected 8"
    }
    set rows {}
    foreach inst $srams {
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MX}} {
            fail macros "[$inst getName] stands in [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail macros "[$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail macros "[$inst getName] leaves the core"
        }
        dict lappend rows [$box yMin] $inst
    }
    set row_bottoms [lsort -integer [dict keys $rows]]
    set expected_orients {MX R0 MX R0}
    if {[llength $row_bottoms] != 4} {
        fail macros "SRAMs stand in [llength $row_bottoms] rows, expected 4"
    } else {
        foreach bottom $row_bottoms orient $expected_orients {
            set row [dict get $rows $bottom]
            if {[llength $row] != 2} {
                fail macros "row at [microns $bottom] um holds [llength $row] SRAMs"
            }
            foreach inst $row {
                if {[$inst getOrient] ne $orient} {
                    fail macros "[$inst getName] stands in [$inst getOrient]; its pins must face a band ($orient)"
                }
            }
        }
        set lower_top [[lindex [dict get $rows [lindex $row_bottoms 1]] 0] getBBox]
        set gap [microns [expr {[lindex $row_bottoms 2] - [$lower_top yMax]}]]
        if {$gap < $sram_gap - 1e-6} {
            fail macros [format "back-to-back SRAMs %.3f um apart, at least %.3f" $gap $sram_gap]
        }
        pass macros [format "8 SRAMs in R0 and MX, pins facing the bands, gap %.3f um" $gap]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No standard cell may stand in the strip along an SRAM pin edge.
rule keepouts {
    set strips {}
    foreach inst $srams {
        set box [$inst getBBox]
        set depth [expr {round($pin_keepout * $dbu)}]
        if {[$inst getOrient] eq "R0"} {
            lappend strips [list [$inst getName] [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
        } else {
            lappend strips [list [$inst getName] [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
        }
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach strip $strips {
            lassign $strip owner x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                if {$intruders < 10} {
                    fail keepouts "[$inst getName] stands in the pin keep-out of $owner"
                }
                incr intruders
            }
        }
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach strip $strips {
            lassign $strip owner x1 y1 x2 y2
            if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2
                && ![$blockage isSoft]} {
                incr blocked
            }
        }
    }
    if {$blocked < [llength $strips]} {
        fail keepouts "only $blocked of [llength $strips] pin edges carry a placement blockage"
    }
    if {$intruders == 0 && $blocked >= [llength $strips]} {
        pass keepouts "[llength $strips] pin edges blocked and clear"
    }
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The west channel and the spine carry routes, clock trunk buffers and
# repeaters only.
rule channels {
    set west_left {}
    set east_left {}
    set west_right {}
    foreach inst $srams {
        set box [$inst getBBox]
        if {$west_left eq "" || [$box xMin] < $west_left} { set west_left [$box xMin] }
    }
    foreach inst $srams {
        set box [$inst getBBox]
        if {[$box xMin] == $west_left} {
            set west_right [$box xMax]
        } elseif {$east_left eq "" || [$box xMin] < $east_left} {
            set east_left [$box xMin]
        }
    }
    set channels [list west [list [$core xMin] $west_left] spine [list $west_right $east_left]]
    set intruders 0
    set spares 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match sg13g2_buf_* $master]
            || [string match sg13g2_inv_* $master]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach {channel span} $channels {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                # Spare groups stand in the channels too, for the tree and
                # repair cells there.
                if {[string match spare_* [$inst getName]]} {
                    incr spares
                    continue
                }
                if {$intruders < 10} {
                    fail channels "[$inst getName] ($master) stands in the $channel"
                }
                incr intruders
            }
        }
    }
    if {$intruders} {
        fail channels "$intruders cells other than buffers and inverters in the channels"
    }
    pass channels [format "west channel %.1f um and spine %.1f um hold no logic, %d spare cells aside" \
        [microns [expr {$west_left - [$core xMin]}]] [microns [expr {$east_left - $west_right}]] $spares]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_of {bterm} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west  [expr {$x - [$::die xMin]}] east  [expr {[$::die xMax] - $x}] \
        south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    return [list $edge $x $y]
}

# Bands and columns from the SRAMs, for where pins must lie.
proc span_of {insts axis} {
    set low {}
    set high {}
    foreach inst $insts {
        set box [$inst getBBox]
        set a [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]
        set b [expr {$axis eq "x" ? [$box xMax] : [$box yMax]}]
        if {$low eq "" || $a < $low} { set low $a }
        if {$high eq "" || $b > $high} { set high $b }
    }
    return [list $low $high]
}

rule pins {
    set by_x [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
    set by_y [lsort -command {apply {{a b} {
        expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
    lassign [span_of [lrange $by_x 0 3] x] west_low west_high
    lassign [span_of [lrange $by_x 4 7] x] east_low east_high
    set band_b [list [lindex [span_of [lrange $by_y 0 1] y] 1] [lindex [span_of [lrange $by_y 2 3] y] 0]]
    set band_a [list [lindex [span_of [lrange $by_y 4 5] y] 1] [lindex [span_of [lrange $by_y 6 7] y] 0]]

    set rules [list \
        {pan_*}                                           west  y $band_a \
        {ms_*}                                            west  y $band_b \
        {out_*}                                           east  y [list [lindex $band_b 0] [lindex $band_a 1]] \
        {clk rst_n}                                       north x [list $west_high $east_low] \
        {pclk presetn paddr* psel penable pwrite pwdata* pstrb* pprot* prdata* pready pslverr irq} \
                                                          north x [list $east_high [$::die xMax]] \
        {test_mode scan_en scan_in* scan_out*}            south x [list $east_high [$::die xMax]]]

    set misplaced 0
    set placed 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set found 0
        foreach {patterns edge axis span} $rules {
            set match 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set match 1 }
            }
            if {!$match} continue
            set found 1
            lassign [edge_of $bterm] side x y
            set position [expr {$axis eq "x" ? $x : $y}]
            if {$side ne $edge || $position < [lindex $span 0] || $position > [lindex $span 1]} {
                fail pins [format "%s on the %s edge at %.1f um, expected %s edge within %.1f to %.1f um" \
                    $name $side [microns $position] $edge [microns [lindex $span 0]] [microns [lindex $span 1]]]
                incr misplaced
            }
            incr placed
            break
        }
        if {!$found} {
            fail pins "$name has no pin rule"
            incr misplaced
        }
    }
    if {!$misplaced} {
        pass pins "$placed ports on their edges"
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

proc is_flop {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The registers behind a port, through port buffers only.
proc port_registers {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_flop $inst]} {
                if {($pin eq "D" && [$bterm getIoType] eq "INPUT") ||
                    ($pin eq "Q" && [$bterm getIoType] eq "OUTPUT")} {
                    lappend found $inst
                }
            } elseif {[is_buffer $inst]} {
                if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                    lappend nets [[$inst findITerm X] getNet]
                } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                    lappend nets [[$inst findITerm A] getNet]
                }
            }
        }
    }
    return $found
}

rule port_registers {
    set far 0
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match scan_* [$bterm getName]]} continue
        set box [$bterm getBBox]
        foreach inst [port_registers $bterm] {
            set cell [$inst getBBox]
            set dx [expr {max(0, max([$cell xMin] - [$box xMax], [$box xMin] - [$cell xMax]))}]
            set dy [expr {max(0, max([$cell yMin] - [$box yMax], [$box yMin] - [$cell yMax]))}]
            set distance [microns [expr {hypot($dx, $dy)}]]
            incr count
            if {$distance > $port_register_reach} {
                fail port_registers [format "%s is %.1f um from port %s" [$inst getName] $distance [$bterm getName]]
                incr far
            }
        }
    }
    if {!$far} {
        pass port_registers "$count port registers within $port_register_reach um of their pins"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The port that clocks a flop, through buffers, inverters and clock gates.
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return {} }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set iterm [$cell findITerm A]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set iterm [$cell findITerm CLK]
        } else {
            return {}
        }
    }
    return {}
}

# Where a scan connection lands, through buffers and inverters that repair
# may have added: scan inputs of flops and output ports.
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend loads [list flop $inst]
            } elseif {[is_buffer $inst] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $loads
}

proc data_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend loads $iterm }
    }
    return $loads
}

rule chains {
    set scan_flops {}
    set plain_flops {}
    set exempt 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue

        # Spare flops are tied off and stay off the chains.
        if {[string match spare_* [$inst getName]]} {
            if {[$inst findITerm SCD] ne "NULL"} {
                fail chains "[$inst getName] is a scan flop, though spares stay off the chains"
            }
            incr spare_flops
            continue
        }
        set is_exempt 0
        foreach pattern $scan_exempt {
            if {[string match $pattern [$inst getName]]} { set is_exempt 1 }
        }
        if {$is_exempt} {
            if {[$inst findITerm SCD] ne "NULL"} {
                fail chains "[$inst getName] is a scan flop, though it stays off the chains"
            }
            incr exempt
        } elseif {[$inst findITerm SCD] eq "NULL"} {
            lappend plain_flops [$inst getName]
        } else {
            dict set scan_flops $inst [clock_port $inst]
        }
    }
    if {[llength $plain_flops]} {
        fail chains "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
    }

    # First stages: named as the synchronizer's, or shaped as one, reading a
    # flop of the other clock and feeding one flop of its own clock alone.
    set first_stages {}
    dict for {inst domain} $scan_flops {
        set name [$inst getName]
        foreach pattern $sync_first_stages {
            if {[string match $pattern $name] && $inst ni $first_stages} { lappend first_stages $inst }
        }
        set d_net [[$inst findITerm D] getNet]
        set q_net [[$inst findITerm Q] getNet]
        if {$d_net eq "NULL" || $q_net eq "NULL" || $inst in $first_stages} continue
        set data [data_loads $q_net]
        if {[llength $data] != 1 || [[lindex $data 0] getMTerm] eq "NULL"
            || [[[lindex $data 0] getMTerm] getName] ne "D"} continue
        foreach iterm [$d_net getITerms] {
            set source [$iterm getInst]
            if {[$iterm isOutputSignal] && [dict exists $scan_flops $source]
                && [dict get $scan_flops $source] ne $domain} {
                lappend first_stages $inst
                break
            }
        }
    }

    set stitched {}
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL"} {
            fail chains "no port scan_in\[$chain\]"
            continue
        }
        set loads [scan_loads [$bterm getNet]]
        set length 0
        set domain {}
        set ended 0
        while {!$ended} {
            if {[llength $loads] != 1} {
                fail chains "chain $chain forks or breaks after $length flops ([llength $loads] loads)"
                break
            }
            lassign [lindex $loads 0] kind target
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$chain\]"} {
                    fail chains "chain $chain ends at $target"
                }
                set ended 1
                break
            }
            if {[dict exists $stitched $target]} {
                fail chains "[$target getName] sits on chains [dict get $stitched $target] and $chain"
                break
            }
            dict set stitched $target $chain
            incr length
            set flop_domain [dict get $scan_flops $target]
            if {$domain eq ""} { set domain $flop_domain }
            if {$flop_domain ne $domain} {
                fail chains "chain $chain crosses from $domain to $flop_domain at [$target getName]"
            }
            set q_net [[$target findITerm Q] getNet]
            set loads [scan_loads $q_net]
            if {$target in $first_stages} {
                set next [lindex $loads 0 1]
                set data [data_loads $q_net]
                if {[lindex $loads 0 0] ne "flop" || [llength $data] != 1
                    || [[lindex $data 0] getInst] ne $next} {
                    fail chains "synchronizer stage [$target getName] is not followed by its own second stage"
                }
            }
        }
        set expected [expr {$chain == $apb_chain ? "pclk" : "clk"}]
        if {$domain ne $expected} {
            fail chains "chain $chain runs on '$domain', expected $expected"
        }
        lappend lengths $length
    }
    set unstitched [expr {[dict size $scan_flops] - [dict size $stitched]}]
    if {$unstitched} {
        fail chains "$unstitched scan flops are on no chain"
    }
    set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
    if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
        fail chains "clk chains are uneven: $core_lengths"
    }
    pass chains "lengths $lengths, [llength $first_stages] synchronizer first stages, $exempt flops off the chains, $spare_flops spare flops aside"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Supply straps reach TopMetal1 and no further, and the design's pins on
# TopMetal1 are the supply pins.
rule layers {
    set top_level [[[[ord::get_db] getTech] findLayer $top_supply_layer] getRoutingLevel]
    set signal_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
    set over 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set level [[$wire getTechLayer] getRoutingLevel]
                if {$level > $top_level || ($level > $signal_level && ![$net isSpecial])} {
                    incr over
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && ![$net isSpecial]} {
            fail layers "signal net [$net getName] is routed before routing"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {$level != $top_level} {
                        fail layers "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
                    }
                } elseif {$level > $signal_level} {
                    fail layers "signal pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {$over} {
        fail layers "$over supply shapes above $top_supply_layer"
    } else {
        pass layers "signals to $top_signal_layer, supply to $top_supply_layer"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "floorplan check: $failures failures in $checks rules"
    exit 1
}
puts "floorplan check: $checks rules pass"
exit 0
