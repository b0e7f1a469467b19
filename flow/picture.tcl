# ============================================================================
# picture.tcl    layout picture of a stage DEF
# ============================================================================

# OpenROAD draws the picture from the DEF that every stage writes, with no
# display (QT_QPA_PLATFORM=offscreen).

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# The signal view leaves out the supply nets and the fill cells, which
# would otherwise cover every standard cell and empty row.
set view_options {}
if {$::env(PICTURE_VIEW) eq "signals"} {
    foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
        lappend view_options -display_option [list $control false]
    }
} elseif {$::env(PICTURE_VIEW) ne "all"} {
    error "unknown picture view $::env(PICTURE_VIEW), expected all or signals"
}

save_image -width $::env(PICTURE_WIDTH) {*}$view_options $::env(PICTURE_FILE)
