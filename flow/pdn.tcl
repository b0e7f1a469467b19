# ============================================================================
# pdn.tcl    power grid over the core and the SRAMs
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_scan

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro$} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The rails join TopMetal1 through via stacks. The Metal5 straps run in
# parallel with the rails, so they form a second grid that joins TopMetal1
# on its own.
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid rails -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width $topmetal1_width \
    -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid rails -layers {Metal1 TopMetal1}

define_pdn_grid -name straps -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid straps -layer Metal5 -width $metal5_width \
    -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid straps -layer TopMetal1 -width $topmetal1_width \
    -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins stand upright on Metal4, so the Metal5 straps that
# cross each SRAM take them with vias and nothing else is drawn.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# ----------------------------------------------------------------------------
# Supply check
# ----------------------------------------------------------------------------

# Every supply pin of every instance must sit on a supply net.
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    error "unconnected supply pins: [lrange $open_pins 0 19] ([llength $open_pins] in all)"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
