# ============================================================================
# spares.tcl    spare cell groups and revision tie partners
# ============================================================================

# Sourced by place.tcl after repair and before legalization, with the hard
# blockages of the channels in place. Every cell made here is fixed and
# untouchable, so that legalization places the logic around it and no later
# repair, merge or hold fix can use or move it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "no cell $name in the libraries" }
    return $master
}

# ----------------------------------------------------------------------------
# Free space
# ----------------------------------------------------------------------------

# Rows as {x_low y_low x_high y_high orient site_width}
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [expr {[lindex $row_boxes 0 3] - [lindex $row_boxes 0 1]}]

# Hard blockages and fixed cells, as {x_low y_low x_high y_high}. The
# channels keep logic out only while it is legalized, and take spares.
set obstacles {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || $blockage in $channels} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row spans by row number, for the cells that stand on no row
set y_base [lindex $row_boxes 0 1]
foreach row $row_boxes {
    lassign $row rx1 ry1 rx2 ry2
    dict lappend row_spans [expr {($ry1 - $y_base) / $row_height}] [list $rx1 $rx2]
}

proc on_row {x y} {
    set number [expr {int(floor(double($y - $::y_base) / $::row_height))}]
    if {![dict exists $::row_spans $number]} { return 0 }
    foreach span [dict get $::row_spans $number] {
        if {[lindex $span 0] <= $x && $x < [lindex $span 1]} { return 1 }
    }
    return 0
}

proc overlaps {box others} {
    lassign $box x1 y1 x2 y2
    foreach other $others {
        lassign $other a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} { return 1 }
    }
    return 0
}

# Places cells {master name inst ...} in rows of at most width_dbu, from the
# row nearest y and the site nearest x, and searches outwards from there for
# a free place. A cell whose inst is {} is made; the others are moved.
# Returns the instances, or fails.
proc place_cluster {cells x y width_dbu} {
    set widths {}
    foreach {master name inst} $cells { lappend widths [$master getWidth] }

    # Cells in rows, as {row_index x_offset}
    set slots {}
    set row_index 0
    set offset 0
    foreach width $widths {
        if {$offset > 0 && $offset + $width > $width_dbu} {
            incr row_index
            set offset 0
        }
        lappend slots [list $row_index $offset]
        incr offset $width
    }
    set rows_used [expr {$row_index + 1}]
    set span 0
    foreach slot $slots width $widths {
        set span [expr {max($span, [lindex $slot 1] + $width)}]
    }

    set y_base [lindex $::row_boxes 0 1]
    set step_x [to_dbu 10.0]
    for {set ring 0} {$ring <= 40} {incr ring} {
        for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
            for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
                if {max(abs($dx), abs($dy)) != $ring} continue
                set row0 [expr {round(double($y - $y_base) / $::row_height) - $rows_used / 2 + $dy}]
                set y0 [expr {$y_base + $row0 * $::row_height}]
                set x0 [expr {$x - $span / 2 + $dx * $step_x}]
                set places [try_cluster $slots $widths $rows_used $span $x0 $y0]
                if {![llength $places]} continue
                set result {}
                foreach {master name inst} $cells place $places {
                    lassign $place px py orient
                    if {$inst eq ""} {
                        set inst [odb::dbInst_create $::block $master $name]
                    }
                    $inst setOrient $orient
                    $inst setLocation $px $py
                    $inst setPlacementStatus FIRM
                    set box [$inst getBBox]
                    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    lappend result $inst
                }
                return $result
            }
        }
    }
    error [format "no free place for %s near %.1f %.1f um" [lindex $cells 1] \
        [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc try_cluster {slots widths rows_used span x0 y0} {
    set row_spans {}
    for {set index 0} {$index < $rows_used} {incr index} {
        set y_low [expr {$y0 + $index * $::row_height}]
        set found {}
        foreach row $::row_boxes {
            lassign $row rx1 ry1 rx2 ry2 orient site
            if {$ry1 != $y_low || $x0 < $rx1 - $site || $x0 > $rx2} continue
            set x_snap [expr {$rx1 + max(0, ($x0 - $rx1 + $site - 1) / $site) * $site}]
            if {$x_snap + $span > $rx2} continue
            set found [list $x_snap $y_low $orient]
            break
        }
        if {![llength $found]} { return {} }
        lassign $found x_snap
        if {[overlaps [list $x_snap $y_low [expr {$x_snap + $span}] [expr {$y_low + $::row_height}]] $::obstacles]} {
            return {}
        }
        lappend row_spans $found
    }
    # Rows of one cluster start at the same x.
    set x_first [lindex $row_spans 0 0]
    foreach span_row $row_spans {
        if {[lindex $span_row 0] != $x_first} { return {} }
    }
    set places {}
    foreach slot $slots width $widths {
        lassign $slot index offset
        lassign [lindex $row_spans $index] x_snap y_low orient
        lappend places [list [expr {$x_snap + $offset}] $y_low $orient]
    }
    return $places
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[[$inst getMaster] getName] has no pin $pin" }
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Revision tie partners
# ----------------------------------------------------------------------------

# Each revision bit's tie cell is fixed next to where the placer put it, with
# a tie cell of the other value beside it, so that a metal change moves the
# bit's net from one output to the other.
set revision_ties {}
foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.u_tie\.g_(high|low)\.u_cell$} [$inst getName] -> bit level]} {
        lappend revision_ties $bit $level $inst
    }
}
if {[llength $revision_ties] != 48} {
    error "found [expr {[llength $revision_ties] / 3}] revision tie cells, not 16"
}
foreach {bit level inst} $revision_ties {
    set partner [expr {$level eq "high" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set partner_name [format "spare_revision_b%02d_%s" $bit [string range $partner 7 end]]
    set tie_net [[$inst findITerm [expr {$level eq "high" ? "L_HI" : "L_LO"}]] getNet]
    $tie_net setDoNotTouch 1
    lassign [$inst getLocation] x y
    set cells [list [$inst getMaster] [$inst getName] $inst [master_of $partner] $partner_name {}]
    foreach placed [place_cluster $cells $x $y [to_dbu 20.0]] {
        $placed setDoNotTouch 1
    }
}
puts "spares: 16 revision bits, each with a tie cell of the other value beside it"

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------

# Logic cells as {x y aim}, in dbu. Cells of the dense units aim at a closer
# group. Cells that the placer left in a hard blockage or off the rows move
# when they are legalized, so they take no site.
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[overlaps [list $centre_x $centre_y [expr {$centre_x + 1}] [expr {$centre_y + 1}]] $obstacles]} continue
    if {![on_row $centre_x $centre_y]} continue
    set aim $spare_aim
    foreach pattern $spare_dense_units {
        if {[string match $pattern [$inst getName]]} { set aim $spare_aim_dense }
    }
    lappend logic $centre_x $centre_y [to_dbu $aim]
}

# Points along the rows stand for cells that the tree and repair add later,
# in the channels and wherever else the placement leaves no logic yet.
set sample_pitch [to_dbu $spare_sample_pitch]
foreach row $row_boxes {
    lassign $row rx1 ry1 rx2 ry2
    if {(($ry1 - $y_base) / $row_height) % $spare_sample_rows == 0} {
        for {set x [expr {$rx1 + $sample_pitch / 2}]} {$x < $rx2} {incr x $sample_pitch} {
            lappend logic $x [expr {($ry1 + $ry2) / 2}] [to_dbu $spare_aim]
        }
    }
}

# Sites start on a hexagonal grid whose cells lie within the aim of their
# centres. A grid point off the rows moves to the logic cell nearest to it. Sites that leave
# logic cells beyond their aims (along the SRAMs and in the dense units)
# are added farthest first. The aims shrink until the groups hold the least
# count of spare cells.
set cells_per_group 0
foreach {master count} $spare_group_cells { incr cells_per_group $count }
set core [$block getCoreArea]

proc nearest_distances {sites} {
    set distances {}
    foreach {x y aim} $::logic {
        set best 1e12
        foreach {gx gy} $sites {
            set best [expr {min($best, hypot($x - $gx, $y - $gy))}]
        }
        lappend distances $best
    }
    return $distances
}

set scale 1.0
while 1 {
    set radius [expr {[to_dbu $spare_aim] * $scale}]
    set pitch_x [expr {sqrt(3.0) * $radius}]
    set pitch_y [expr {1.5 * $radius}]
    set sites {}
    set grid_row 0
    for {set gy [expr {[$core yMin] + $pitch_y / 2}]} {$gy < [$core yMax]} {set gy [expr {$gy + $pitch_y}]} {
        set shift [expr {($grid_row % 2) * $pitch_x / 2}]
        for {set gx [expr {[$core xMin] + $shift + $pitch_x / 4}]} {$gx < [$core xMax]} {set gx [expr {$gx + $pitch_x}]} {
            if {[on_row [expr {round($gx)}] [expr {round($gy)}]]
                && ![overlaps [list [expr {round($gx)}] [expr {round($gy)}] [expr {round($gx) + 1}] [expr {round($gy) + 1}]] $obstacles]} {
                lappend sites [expr {round($gx)}] [expr {round($gy)}]
                continue
            }
            set best 1e12
            set best_x {}
            foreach {x y aim} $logic {
                set distance [expr {hypot($x - $gx, $y - $gy)}]
                if {$distance < $best} {
                    set best $distance
                    set best_x $x
                    set best_y $y
                }
            }
            if {$best <= $radius} { lappend sites $best_x $best_y }
        }
        incr grid_row
    }

    set grid_sites [expr {[llength $sites] / 2}]
    set nearest [nearest_distances $sites]
    while 1 {
        set worst -1
        set worst_ratio 0.0
        set index 0
        foreach {x y aim} $logic distance $nearest {
            set ratio [expr {$distance / ($aim * $scale)}]
            if {$ratio > $worst_ratio} {
                set worst_ratio $ratio
                set worst $index
            }
            incr index
        }
        if {$worst_ratio <= 1.0} break
        set gx [lindex $logic [expr {3 * $worst}]]
        set gy [lindex $logic [expr {3 * $worst + 1}]]
        lappend sites $gx $gy
        set updated {}
        foreach {x y aim} $logic distance $nearest {
            lappend updated [expr {min($distance, hypot($x - $gx, $y - $gy))}]
        }
        set nearest $updated
    }

    # A site goes again if every cell within its aim is within the aim of
    # another site.
    set covers {}
    foreach {x y aim} $logic {
        set count 0
        foreach {gx gy} $sites {
            if {hypot($x - $gx, $y - $gy) <= $aim * $scale} { incr count }
        }
        lappend covers $count
    }
    set kept {}
    foreach {gx gy} $sites {
        set needed 0
        foreach {x y aim} $logic count $covers {
            if {$count < 2 && hypot($x - $gx, $y - $gy) <= $aim * $scale} {
                set needed 1
                break
            }
        }
        if {$needed} {
            lappend kept $gx $gy
            continue
        }
        set index 0
        foreach {x y aim} $logic {
            if {hypot($x - $gx, $y - $gy) <= $aim * $scale} {
                lset covers $index [expr {[lindex $covers $index] - 1}]
            }
            incr index
        }
    }
    set pruned [expr {([llength $sites] - [llength $kept]) / 2}]
    set sites $kept
    set groups [expr {[llength $sites] / 2}]
    if {$groups * $cells_per_group >= $spare_least_cells} break
    set scale [expr {$scale * 0.95}]
}
puts [format "spares: %d group sites at %.2f of the aims, from %d on the grid, %d added and %d pruned" \
    $groups $scale $grid_sites [expr {$groups + $pruned - $grid_sites}] $pruned]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each input of a group takes a tie cell of the group, at most
# spare_tie_fanout inputs on one, and every output stays open. The flops'
# clock and reset pins are tied low, so they stay cleared and never toggle.
set group_index 0
set spare_count 0
set tie_count 0
foreach {gx gy} $sites {
    set prefix [format "spare_g%02d" $group_index]
    set cells {}
    foreach {master_name count} $spare_group_cells {
        set function [regsub {^sg13g2_(.*)_\d+$} $master_name {\1}]
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [master_of $master_name] ${prefix}_${function}_$copy {}
        }
    }
    set inputs 0
    foreach {master name inst} $cells {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        }
    }
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set copy 0} {$copy < $ties} {incr copy} {
        lappend cells [master_of $spare_tie_cell] ${prefix}_tielo_$copy {}
    }
    set placed [place_cluster $cells $gx $gy [to_dbu $spare_row_width]]

    set tie_nets {}
    foreach inst $placed {
        if {[[$inst getMaster] getName] eq $spare_tie_cell} {
            set net [odb::dbNet_create $block [$inst getName]_net]
            connect $inst L_LO $net
            lappend tie_nets $net
        }
    }
    set pin_index 0
    foreach inst $placed {
        if {[[$inst getMaster] getName] eq $spare_tie_cell} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            $iterm connect [lindex $tie_nets [expr {$pin_index / $spare_tie_fanout}]]
            incr pin_index
        }
        incr spare_count
    }
    foreach inst $placed {
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    incr tie_count $ties
    incr group_index
}
global_connect
puts "spares: $group_index groups, $spare_count spare cells, $tie_count tie cells"
