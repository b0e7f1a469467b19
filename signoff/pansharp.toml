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
