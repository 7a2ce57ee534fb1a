# ----------------------------------------------------------------------
# tcon_pixel_pol_inv.toml  Sign-off configuration of release 1.1
# ----------------------------------------------------------------------

include  = ["signoff/tcon_pixel.limits.toml", "signoff/power_sources.toml",
            "signoff/tcon_pixel_common.toml", "eco/pol_inv/bench.toml"]
name     = "tcon_pixel-pol_inv"
design   = "eco/pol_inv/design.json"
patience = 4

[files]
synth = "build/eco/pol_inv/1_synth.v"
odb   = "build/eco/pol_inv/6_final.odb"
gds   = "build/eco/pol_inv/6_final.gds"

# ----------------------------------------------------------------------
# Frozen against release 1.0
# ----------------------------------------------------------------------

# The release 1.0 database is the start. Only the patch's own cells may
# differ. The except list is exactly what the patch must add to the clock
# tree and remove from the placement, as eco/functional_patch.py and
# eco/apply_patch.tcl report it.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # new registers of POL_INV, each a new sink on the leaf of its neighbour
    "cfg_hold[42]$_DFF_P_",
    "cfg_pol_inv$_SDFF_PP0_",
    "frm_pol_inv$_DFF_P_",
    "u_apb_regs.pol_inv$_SDFFE_PP0P_",
    "u_ring_hub.g_desc[0].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[1].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[2].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[3].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[4].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[5].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[6].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[7].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[8].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[9].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[10].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[11].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[12].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[13].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[14].entry_pol_inv$_DFF_P_",
    "u_ring_hub.g_desc[15].entry_pol_inv$_DFF_P_",
    "u_scan_ctrl.frame_pol_inv$_SDFFE_PP0P_",
    # gates of the old next-state cones of apb_prdata[2] and mark_pol[0], left dead
    "_40089_",
    "_40090_",
    "_40091_",
    "_40176_",
    "_40177_",
    "_40178_",
]
reason = """POL_INV adds 21 registers, each clocked from the leaf of the nearest \
register on its clock, and the functional patch of apb_prdata[2] and \
mark_pol[0] leaves six gates of their old cones without a load"""

# ----------------------------------------------------------------------
# Size of the ECO
# ----------------------------------------------------------------------

# The bounds are the figures of release 1.1 in runs R31 and R32, the
# release run, whose databases are the same. The patch adds 186 gates
# and 21 registers and removes the 6 dead gates of the two old cones,
# and its repair added 6 buffers, so 213 cells are added. The route
# takes the nets whose pins changed, the held nets over new cells and
# those of its spacing rounds, and its repair's route a few more, 619
# nets with a changed wire.
[[goal]]
figure = "cells_added"
max    = 213

[[goal]]
figure = "cells_removed"
max    = 6

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 619
