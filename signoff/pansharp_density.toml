# ============================================================================
# pansharp_density.toml    density rules on the block's filled GDS
# ============================================================================

include = "signoff/pansharp.limits.toml"
design  = "design.json"

# Run with --only drc on the layout that signoff/pansharp.toml judges. The
# main rules run again here, and the extra rules are left out because the
# block's own configuration runs them on the same GDS.
[vars]
layout = "build/eco/final/pansharp"
synth  = "build/eco/synth/pansharp.v"

[files]
synth = "$synth"
def   = "$layout.def"
gds   = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/pansharp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pansharp.shift.sdc"]

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[decks]
density     = true
extra_rules = false
