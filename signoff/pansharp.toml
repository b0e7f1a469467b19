# ============================================================================
# pansharp.toml    sign-off configuration of the pansharp block
# ============================================================================

include = "signoff/pansharp.limits.toml"
design  = "design.json"

# The layout under judgement; -D layout=... points a working run at an
# earlier stage.
[vars]
layout = "build/flow/final/pansharp"

[files]
synth = "build/flow/synth/pansharp.v"
def   = "$layout.def"
gds   = "$layout.gds"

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

# The kit's density deck is left out. Its rules are global minimums of the
# whole chip, and one of them (TM2.c) is over TopMetal2, which the
# specification gives to the top, so the block alone can never meet it.
# signoff/pansharp_density.toml runs the deck on the same filled GDS.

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

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its two-stage reset synchronizer"

# With scan_en free in shift, capture cycles take the functional inputs,
# which that mode bounds by a maximum delay alone.
[[crossing]]
scheme = "static"
from   = ["pan_valid", "pan_data", "pan_eol", "pan_eos", "ms_valid", "ms_data", "out_ready",
          "paddr", "psel", "penable", "pwrite", "pwdata", "pstrb"]
modes  = ["shift"]
reason = "in scan test the tester sets the functional inputs with each pattern and holds them through the capture cycle; their paths are bounded to 10 ns in shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.snapshot_cross_request", "u_regs.event_cross_request", "u_regs.reset_cross_request"]
reason = "level requests of four-phase handshakes from the core to the APB side, each held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.busy_level"]
reason = "slow status level for STATUS.BUSY, registered once in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage2"]
reason = "synchronized core reset sampled as a level for STATUS.CORE_IN_RESET"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.snapshot_cross_acknowledge", "u_regs.event_cross_acknowledge"]
reason = "level acknowledges of four-phase handshakes from the APB side to the core"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.committed_gain_limit", "u_regs.committed_var_floor", "u_regs.committed_default_gain"]
reason = "committed set held stable from the snapshot request until its acknowledge falls, captured on the synchronized acknowledge"

# Goals of release 2.0
# Power of the workload run at typical and 125 MHz: release 1.4's energy per
# output pixel (0.4505 nJ, 51.81 mW at 115 Mpixel/s) plus 5%.
[[goal]]
figure = "power_mw"
max    = 59.1
