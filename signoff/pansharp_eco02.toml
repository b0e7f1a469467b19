# ============================================================================
# pansharp_eco02.toml    sign-off of the metal-only revision 0x0002 trial
# ============================================================================

include = "signoff/pansharp.limits.toml"
name    = "pansharp-eco02"
design  = "designs/pansharp_eco02.json"

# The release layout that the change starts from, and the ECO folder of
# make eco-trial; -D release=... -D eco=... point a run elsewhere.
[vars]
release = "build/flow"
eco     = "build/eco02"

[files]
synth = "$eco/synth/pansharp.v"
def   = "$eco/final/pansharp.def"
gds   = "$eco/final/pansharp.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Only wires and vias may change. Every cell of the release, fill cells
# included, keeps its master, place and connections, and the base layers
# stay as they are, but for the cells on the nets of revision bits 0 and 1:
# the four tie cells, and the two gates of the ID read multiplexer that the
# nets feed. The gates' names are those of the release layout's netlist.
[frozen]
start  = "$release/final/pansharp.def"
keep   = ["netlist", "base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_regs.u_revision.g_bit[0].u_tie.g_high.u_cell", "spare_revision_b00_tielo",
          "u_regs.u_revision.g_bit[1].u_tie.g_low.u_cell", "spare_revision_b01_tiehi",
          "_2633_", "_2666_"]
reason = "reconnected by the change from revision 0x0001 to 0x0002: the nets of bits 0 and 1 leave their RTL tie cells, whose outputs are left open, for the spare tie cells of the other value beside them, so the read multiplexer gates _2633_ (A2) and _2666_ (B1) that they feed are driven by the spares"

# Goals of the trial: no cell resized or moved, and the two revision nets
# rerouted with at most eight neighbours that the router moves aside. The
# frozen check counts two cells added and two removed for the two moves,
# while every instance of the release keeps its master and place in the
# DEF, so those goals allow the two.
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
max    = 10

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

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its two-stage reset synchronizer"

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
