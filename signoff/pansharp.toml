# ============================================================================
# pansharp.toml    sign-off configuration of the pansharp block
# ============================================================================

include = "signoff/pansharp.limits.toml"
design  = "design.json"

# The layout under judgement is release 2.2's, the metal-only change of
# release 2.1's layout (eco/release_2_2.txt); -D layout=... points a working
# run at another one, and -D base=... at another start.
[vars]
layout = "build/eco/final/pansharp"
synth  = "build/eco/synth/pansharp.v"
base   = "build/flow/final/pansharp"

[files]
synth = "$synth"
def   = "$layout.def"
gds   = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Only wires and vias may change from the release 2.1 layout, whose cells,
# fill cells included, keep their masters and places. The netlist is kept
# too, but for the cells that the change list reconnects.
[frozen]
start  = "$base.def"
keep   = ["netlist", "base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_g73_xnor2_0", "spare_g73_nor2_0", "spare_g73_o21ai_0", "spare_g73_inv_0", "spare_g73_nand2_0",
          "spare_g72_buf_0", "spare_g61_buf_0",
          "u_regs.u_revision.g_bit[0].u_tie.g_high.u_cell", "spare_revision_b00_tielo",
          "u_regs.u_revision.g_bit[1].u_tie.g_low.u_cell", "spare_revision_b01_tiehi",
          "_2633_", "_2666_",
          "u_regs.pslverr$_DFFE_PN0P_", "u_seq.fe_col[0]$_DFF_PN0_", "u_expn.g_lane[1].u_cov.next[19]$_DFFE_PP_"]
reason = "cells of the change list: the spare gates of group g73 that form the error response to a write to a read-only register, the spare buffers of groups g72 and g61 put ahead of two scan inputs for hold, and the revision tie cells of bits 0 and 1 with their partners; and the existing cells whose inputs change: the pslverr register (D from the new gate), the two scan registers (SCD from the buffers) and the ID read multiplexer gates _2633_ and _2666_ that the revision nets feed"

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

# Goals of release 2.2, written from the change list before the layout was
# judged. The frozen check counts a revision move as one cell added and one
# removed (run record eco-02), and the two moves of revision 0x0002 give two
# of each; the spare gates and buffers already had tied inputs, so none is
# counted added. The change list reconnects 22 nets, and the router may move
# up to eight neighbours aside, as in the revision trial.
[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_removed"
max    = 2

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 30
