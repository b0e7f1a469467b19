# ============================================================================
# floorplan.tcl    outline, SRAM placement, keep-outs, pins and regions
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_netlist

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc microns {dbu_value} {
    return [expr {double($dbu_value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Outline from the scan netlist
# ----------------------------------------------------------------------------

# Utilization counts standard cells and macros over the core, as the layout
# tools report it. Flops count at the size of their scan twins.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set sram [$db findMaster $sram_master]
set sram_width  [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set site_width  [microns [[$db findMaster sg13g2_inv_1] getWidth]]
set row_height  [microns [[$db findMaster sg13g2_inv_1] getHeight]]

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [snap_up [expr {sqrt($core_area * $aspect_ratio)}] $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]

# The outline has been fixed since RTL freeze. A netlist that would derive
# another one is reported, and the frozen outline is kept.
lassign $frozen_core frozen_width frozen_height
if {abs($core_width - $frozen_width) > 0.005 || abs($core_height - $frozen_height) > 0.005} {
    puts [format "outline: the netlist gives a core of %.2f x %.2f um, the frozen core %.2f x %.2f um is kept" \
        $core_width $core_height $frozen_width $frozen_height]
}
set core_width  $frozen_width
set core_height $frozen_height

# Four rows of SRAMs leave two logic bands of equal height, band B above the
# bottom row and band A below the top row.
set band_height [expr {($core_height - 4 * $sram_height - $sram_gap) / 2.0}]

# Columns from west to east: channel, west SRAMs, spine, east SRAMs and the
# east column for the gain path and registers.
set west_x      [snap_up $west_channel $site_width]
set east_x      [snap_up [expr {$west_x + $sram_width + $spine_width}] $site_width]
set column_x    [expr {$east_x + $sram_width}]

set row0_y      0.0
set middle_y    [expr {round(($sram_height + $band_height) / $row_height) * $row_height}]
set upper_y     [expr {$middle_y + $sram_height + $sram_gap}]
set top_y       [expr {$core_height - $sram_height}]

set band_b      [list [expr {$row0_y + $sram_height}] $middle_y]
set band_a      [list [expr {$upper_y + $sram_height}] $top_y]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]
puts [format "outline: band A %.2f um, band B %.2f um, east column %.2f um" \
    [expr {[lindex $band_a 1] - [lindex $band_a 0]}] \
    [expr {[lindex $band_b 1] - [lindex $band_b 0]}] \
    [expr {$core_width - $column_x}]]

set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Pins lie on the bottom edge in R0. Each row faces its pins to the nearer
# logic band, so the bottom and upper-middle rows are mirrored (MX).
set sram_places {
    u_ring0  west  top     R0
    u_ring1  west  upper   MX
    u_hist   west  middle  R0
    u_win    west  row0    MX
    u_exp0   east  top     R0
    u_exp1   east  upper   MX
    u_exp2   east  middle  R0
    u_csum   east  row0    MX
}

set sram_boxes {}
foreach {wrapper column row orientation} $sram_places {
    set macro {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [string match $wrapper.* [$inst getName]]} {
            lappend macro $inst
        }
    }
    if {[llength $macro] != 1} {
        error "expected one $sram_master inside $wrapper, found [llength $macro]"
    }
    set x [expr {$core_margin_x + [set ${column}_x]}]
    set y [expr {$core_margin_y + [set ${row}_y]}]
    place_macro -macro_name [[lindex $macro 0] getName] -location [list $x $y] \
        -orientation $orientation -exact
    [lindex $macro 0] setPlacementStatus FIRM
    lappend sram_boxes [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}] $orientation]
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cell stands in the strip along a pin edge, so every SRAM pin has room
# for its escape.
foreach box $sram_boxes {
    lassign $box x1 y1 x2 y2 orientation
    if {$orientation eq "R0"} {
        create_blockage -region [list $x1 [expr {$y1 - $pin_keepout}] $x2 $y1]
    } else {
        create_blockage -region [list $x1 $y2 $x2 [expr {$y2 + $pin_keepout}]]
    }
}

# The spine is kept for routes, clock trunk buffers and repeaters, and a
# soft blockage keeps the placer's logic out of it. The west channel stays
# open: the pan and MS port buffers and port registers stand there, next to
# their pins, because the MS FIFO's four registers for every pin do not fit
# along the band's edge within reach of the pins. The regions keep every
# unit out of the channel.
set core_bottom $core_margin_y
set core_top    [expr {$core_margin_y + $core_height}]
create_blockage -soft -region [list [expr {$core_margin_x + $west_x + $sram_width + $sram_halo}] $core_bottom \
    [expr {$core_margin_x + $east_x - $sram_halo}] $core_top]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc die_range_x {low high} {
    return [format "%.2f-%.2f" [expr {$::core_margin_x + $low}] [expr {$::core_margin_x + $high}]]
}

proc die_range_y {low high} {
    return [format "%.2f-%.2f" [expr {$::core_margin_y + $low}] [expr {$::core_margin_y + $high}]]
}

set pan_pins   [get_ports {pan_valid pan_ready pan_data[*] pan_eol pan_eos}]
set ms_pins    [get_ports {ms_valid ms_ready ms_data[*]}]
set out_pins   [get_ports {out_valid out_ready out_data[*] out_eol out_eos}]
set core_pins  [get_ports {clk rst_n}]
set apb_pins   [get_ports {pclk presetn paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]
                           prdata[*] pready pslverr irq}]
set test_pins  [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]

set_io_pin_constraint -pin_names $pan_pins  -region left:[die_range_y {*}$band_a]
set_io_pin_constraint -pin_names $ms_pins   -region left:[die_range_y {*}$band_b]
set_io_pin_constraint -pin_names $out_pins  -region right:[die_range_y [lindex $band_b 0] [lindex $band_a 1]]
set_io_pin_constraint -pin_names $core_pins -region top:[die_range_x [expr {$west_x + $sram_width}] $east_x]
set_io_pin_constraint -pin_names $apb_pins  -region top:[die_range_x $column_x $core_width]
set_io_pin_constraint -pin_names $test_pins -region bottom:[die_range_x $column_x $core_width]

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v \
    -min_distance $pin_spacing

# Frozen pins: layer and rectangle of each signal pin from the pin table.
proc read_pin_table {path} {
    set pins [dict create]
    set name ""
    set handle [open $path r]
    while {[gets $handle line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            PIN   { set name [lindex $fields 1]; set layer ""; set use "" }
            USE   { set use [lindex $fields 1] }
            LAYER { set layer [lindex $fields 1] }
            RECT  {
                if {$use eq "SIGNAL"} {
                    if {[dict exists $pins $name]} {
                        error "pin table $path: pin $name has more than one rectangle"
                    }
                    dict set pins $name [list $layer {*}[lrange $fields 1 4]]
                }
            }
        }
    }
    close $handle
    return $pins
}

set frozen_pins [read_pin_table $pin_table]
set placed_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {![dict exists $frozen_pins $name]} {
        error "port $name is not in the pin table $pin_table"
    }
    lassign [dict get $frozen_pins $name] layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed_pins
}
if {$placed_pins != [dict size $frozen_pins]} {
    error "$placed_pins ports placed, but the pin table $pin_table names [dict size $frozen_pins] signal pins"
}
puts "frozen pins: $placed_pins signal pins placed from [file tail $pin_table]"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each unit is held to the band that its SRAMs face. The keep-outs and the
# SRAM rows bound every band.
set band_a_low  [expr {$core_margin_y + [lindex $band_a 0] + $pin_keepout}]
set band_a_high [expr {$core_margin_y + [lindex $band_a 1] - $pin_keepout}]
set band_b_low  [expr {$core_margin_y + [lindex $band_b 0] + $pin_keepout}]
set band_b_high [expr {$core_margin_y + [lindex $band_b 1] - $pin_keepout}]
set west_low    [expr {$core_margin_x + $west_x}]
set west_high   [expr {$west_low + $sram_width}]
set east_low    [expr {$core_margin_x + $east_x}]
set east_high   [expr {$east_low + $sram_width}]
set column_low  [expr {$core_margin_x + $column_x + $sram_halo}]
set column_high [expr {$core_margin_x + $core_width}]

# East of the SRAM columns the bands have no wall, so band A east and band B
# reach into the east column by band_extension. The east column region keeps
# the rest of it.
set reach_low   $column_low
set reach_high  [expr {$column_low + $band_extension}]
set region_boxes [dict create \
    band_a_west  [list [list $west_low $band_a_low $west_high $band_a_high]] \
    band_a_east  [list [list $east_low $band_a_low $east_high $band_a_high] \
                       [list $reach_low $band_a_low $reach_high $band_a_high]] \
    band_b       [list [list $west_low $band_b_low $west_high $band_b_high] \
                       [list $east_low $band_b_low $east_high $band_b_high] \
                       [list $reach_low $band_b_low $reach_high $band_b_high]] \
    east_column  [list [list $reach_high $core_bottom $column_high $core_top] \
                       [list $reach_low $core_bottom $reach_high $band_b_low] \
                       [list $reach_low $band_b_high $reach_high $band_a_low] \
                       [list $reach_low $band_a_high $reach_high $core_top]]]

# A cell joins the first region whose patterns match its name.
set groups {}
foreach {region patterns} $unit_regions {
    set db_region [odb::dbRegion_create $block $region]
    $db_region setRegionType INCLUSIVE
    foreach box [dict get $region_boxes $region] {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $db_region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
    dict set groups $region [odb::dbGroup_create $db_region $region]
}

set members [dict map {region group} $groups { expr 0 }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set found {}
    foreach {region patterns} $unit_regions {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found $region
                break
            }
        }
        if {$found ne ""} break
    }
    if {$found ne ""} {
        [dict get $groups $found] addInst $inst
        dict incr members $found
    }
}
dict for {region count} $members {
    puts "region $region: $count cells"
}

# ----------------------------------------------------------------------------
# Macro check
# ----------------------------------------------------------------------------

# A macro must be placed and fixed, lie inside the core on the manufacturing
# grid, stand in R0 or MX, and overlap no other macro.
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "macro $name stands in [$inst getOrient], not R0 or MX"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "macro $name at $x $y is off the manufacturing grid"
    }
    if {[lindex $bounds 0] < [$core xMin] || [lindex $bounds 1] < [$core yMin] ||
        [lindex $bounds 2] > [$core xMax] || [lindex $bounds 3] > [$core yMax]} {
        error "macro $name leaves the core"
    }
    foreach {other other_bounds} $placed {
        lassign $other_bounds ox1 oy1 ox2 oy2
        if {[lindex $bounds 0] < $ox2 && $ox1 < [lindex $bounds 2] &&
            [lindex $bounds 1] < $oy2 && $oy1 < [lindex $bounds 3]} {
            error "macros $name and $other overlap"
        }
    }
    lappend placed $name $bounds
}
if {[llength $placed] / 2 != 8} {
    error "expected 8 macros, found [expr {[llength $placed] / 2}]"
}

save_stage 1_floorplan
