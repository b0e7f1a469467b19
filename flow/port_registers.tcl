# ============================================================================
# port_registers.tcl    port registers fixed next to their pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# Registers that a port reaches through buffers alone: the capture register
# of an input and the launch register of an output.
proc registers_of_port {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    set seen {}
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_register $inst]} {
                if {($input && $pin eq "D") || (!$input && $pin eq "Q")} { lappend found $inst }
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                if {$input && [$iterm isInputSignal]} {
                    lappend nets [[$inst findITerm X] getNet]
                } elseif {!$input && [$iterm isOutputSignal]} {
                    lappend nets [[$inst findITerm A] getNet]
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# A register that serves several pins aims at their mean.
set targets [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[string match scan_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    foreach inst [registers_of_port $bterm] {
        dict lappend targets $inst [list [$box xCenter] [$box yCenter]]
    }
}

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

proc snap_to_site {length} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    set site [expr {[[$row getSite] getWidth] / double($::dbu)}]
    return [expr {ceil($length / $site - 1e-9) * $site}]
}

# The west channel stays free of logic, so registers stand east of it.
set lowest_x [expr {[$core xMin] + round([snap_to_site $west_channel] * $dbu)}]

set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend keepouts [$blockage getBBox] }
}

proc overlaps_keepout {x1 y1 x2 y2} {
    foreach box $::keepouts {
        if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
            return 1
        }
    }
    return 0
}

# The nearest free sites of a row to a point, on either side of it.
proc free_slot {row width x} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set low [expr {max([$box xMin], $::lowest_x)}]
    set high [expr {[$box xMax] - $width}]
    if {$high < $low} { return {} }
    set start [expr {[$box xMin] + (max($low, min($high, $x)) - [$box xMin]) / $site * $site}]
    for {set step 0} {$step < 400} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$candidate < $low || $candidate > $high} continue
            set taken 0
            foreach span [dict get $::occupied $row] {
                if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
                    set taken 1
                    break
                }
            }
            if {!$taken && ![overlaps_keepout $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax]]} {
                return $candidate
            }
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each register takes the free slot nearest its pin, in the order of the
# pins along their edges, and stays fixed through legalization, so the
# other cells make room for it.
set rows [$block getRows]
set occupied [dict create]
foreach row $rows { dict set occupied $row {} }

set reach [expr {round(2 * $port_register_reach * $dbu)}]
set fixed_port_registers {}
set ordered {}
dict for {inst points} $targets {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
    lappend ordered [list $inst $x $y]
}
foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $ordered]] {
    lassign $entry inst x y
    set master [$inst getMaster]
    set width [$master getWidth]
    set best {}
    foreach row $rows {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($row_y - $y) > $reach} continue
        set slot [free_slot $row $width [expr {$x - $width / 2}]]
        if {$slot eq ""} continue
        set distance [expr {hypot($slot + $width / 2 - $x, $row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row $slot]
        }
    }
    if {$best eq ""} {
        error "no free site for port register [$inst getName]"
    }
    lassign $best distance row slot
    $inst setOrient [$row getOrient]
    $inst setLocation $slot [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict lappend occupied $row [list $slot [expr {$slot + $width}]]
    lappend fixed_port_registers $inst
}
puts "port registers: [llength $fixed_port_registers] fixed next to their pins"
