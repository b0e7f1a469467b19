# ============================================================================
# check_abstract.tcl    abstract LEF against the finished layout
# ============================================================================

# Reads the finished DEF and the abstract LEF. Every failed rule is printed,
# and the run exits 1 if any rule fails or a check cannot run.

source [file join [file dirname [info script]] .. flow settings.tcl]

set abstract_lef  $::env(ABSTRACT_LEF)
set final_def     $::env(ABSTRACT_DEF)

set failures 0
set checks   0

proc fail {rule text} {
    incr ::failures
    puts "FAIL  $rule: $text"
}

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
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_text {box} {
    return "([microns [$box xMin]] [microns [$box yMin]]) ([microns [$box xMax]] [microns [$box yMax]])"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set top_signal_layer  Metal5
set top_supply_layer  TopMetal1

# Edge of each port group. Pins stand on the edges that the floorplan
# check holds in the placed design.
set pin_edges {
    {pan_* ms_*}                                                      west
    {out_*}                                                           east
    {clk rst_n pclk presetn paddr* psel penable pwrite pwdata* pstrb* pprot*
     prdata* pready pslverr irq}                                      north
    {test_mode scan_en scan_in* scan_out*}                            south
}
set edge_layers [list west $pin_layer_h east $pin_layer_h north $pin_layer_v south $pin_layer_v]

# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $final_def
read_lef $abstract_lef

set tech   [[ord::get_db] getTech]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set master [[ord::get_db] findMaster pansharp]
if {$master eq "NULL"} {
    puts "FAIL  abstract: $abstract_lef holds no macro pansharp"
    exit 1
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The abstract's origin is the die's lower left corner.
rule outline {
    if {[$master getType] ne "BLOCK"} {
        fail outline "macro class is [$master getType], not BLOCK"
    }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fail outline "size [microns [$master getWidth]] x [microns [$master getHeight]] um, die [microns [$die dx]] x [microns [$die dy]] um"
    }
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        fail outline "die starts at [box_text $die], not at the origin"
    }
    pass outline "[microns [$master getWidth]] x [microns [$master getHeight]] um, equal to the die"
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

proc edge_of {name} {
    foreach {patterns edge} $::pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $edge }
        }
    }
    return {}
}

# Edges that a box touches, from the die outline.
proc touched_edges {box} {
    set edges {}
    if {[$box xMin] == [$::die xMin]} { lappend edges west }
    if {[$box xMax] == [$::die xMax]} { lappend edges east }
    if {[$box yMin] == [$::die yMin]} { lappend edges south }
    if {[$box yMax] == [$::die yMax]} { lappend edges north }
    return $edges
}

proc shapes_of_mterm {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

proc shapes_of_bterm {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

rule pins {
    set signal_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
    set count 0
    set bad 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            fail pins "$name of the layout has no pin in the abstract"
            incr bad
            continue
        }
        if {[$mterm getIoType] ne [$bterm getIoType]} {
            fail pins "$name is [$mterm getIoType] in the abstract, [$bterm getIoType] in the layout"
            incr bad
        }
        set edge [edge_of $name]
        if {$edge eq ""} {
            fail pins "$name has no edge rule"
            incr bad
            continue
        }
        set shapes [shapes_of_mterm $mterm]
        if {![llength $shapes]} {
            fail pins "$name has no shape in the abstract"
            incr bad
            continue
        }
        if {$shapes ne [shapes_of_bterm $bterm]} {
            fail pins "$name has shapes [lmap shape $shapes {lindex $shape 0}] in the abstract unlike those of the layout"
            incr bad
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                if {$edge ni [touched_edges $box]} {
                    fail pins "$name shape [box_text $box] does not reach the $edge edge"
                    incr bad
                }
                if {[$layer getName] ne [dict get $edge_layers $edge]} {
                    fail pins "$name on [$layer getName], expected [dict get $edge_layers $edge] on the $edge edge"
                    incr bad
                }
                if {[$layer getRoutingLevel] > $signal_level} {
                    fail pins "$name on [$layer getName], above $top_signal_layer"
                    incr bad
                }
            }
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$block findBTerm [$mterm getName]] eq "NULL"} {
            fail pins "[$mterm getName] of the abstract is no port of the layout"
            incr bad
        }
    }
    if {!$count} {
        fail pins "the layout has no signal ports"
    }
    if {!$bad} {
        pass pins "$count signal pins equal to the layout's, each on its edge and layer"
    }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Each supply pin is the set of the net's straps on the top supply layer.
rule supply {
    foreach {net type} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $net]
        if {$mterm eq "NULL"} {
            fail supply "no pin $net"
            continue
        }
        if {[$mterm getSigType] ne $type} {
            fail supply "$net is [$mterm getSigType], not $type"
        }
        set shapes [shapes_of_mterm $mterm]
        set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
        if {$layers ne [list $top_supply_layer]} {
            fail supply "$net has shapes on $layers, expected $top_supply_layer alone"
        }
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $top_supply_layer} {
                    lappend straps [list $top_supply_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }
        if {![llength $straps]} {
            fail supply "the layout has no $net straps on $top_supply_layer"
        } elseif {$shapes ne [lsort $straps]} {
            fail supply "$net shapes differ from the layout's [llength $straps] straps on $top_supply_layer"
        }
        lappend counts "$net [llength $shapes]"
    }
    pass supply "[join $counts {, }] straps on $top_supply_layer"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Every routing layer up to the top supply layer is blocked over the whole
# die, and nothing of the block lies above it.
rule obstructions {
    set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
    set covered {}
    set above {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set level [$layer getRoutingLevel]
        if {$level > $supply_level} {
            lappend above [$layer getName]
        } elseif {$level > 0 && [$box xMin] <= 0 && [$box yMin] <= 0
                  && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            lappend covered [$layer getName]
        }
    }
    foreach mterm [$master getMTerms] {
        foreach shape [shapes_of_mterm $mterm] {
            if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $supply_level} {
                lappend above [lindex $shape 0]
            }
        }
    }
    set blocked {}
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < 1 || $level > $supply_level} continue
        if {[$layer getName] ni $covered} {
            fail obstructions "[$layer getName] is not blocked over the whole die"
        } else {
            lappend blocked [$layer getName]
        }
    }
    if {[llength $above]} {
        fail obstructions "shapes above $top_supply_layer on [lsort -unique $above]"
    }
    pass obstructions "[join $blocked {, }] blocked over the die; nothing above $top_supply_layer"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "abstract check: $failures failures in $checks rules"
    exit 1
}
puts "abstract check: $checks rules pass"
exit 0
