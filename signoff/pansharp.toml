# ============================================================================
# pansharp.toml    sign-off configuration of the pansharp block
# ============================================================================

include = "signoff/pansharp.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/pansharp.v"
def   = "build/flow/final/pansharp.def"
gds   = "build/flow/final/pansharp.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pansharp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pansharp.shift.sdc"]

# The layout is built from the kit's own technology and cell LEF, whose via
# rules the DEF names; the flow platform's copy names them differently.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and their chains are added in the layout; the RTL ties scan_out low"

# Structure
[[allow]]
what   = "unread_input"
names  = ["pprot"]
reason = "APB protection is ignored, as the interface specification states"
