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

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
