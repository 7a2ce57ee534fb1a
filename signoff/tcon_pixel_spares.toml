# ----------------------------------------------------------------------
# tcon_pixel_spares.toml  Sign-off configuration of release 1.2
# ----------------------------------------------------------------------

include  = ["signoff/tcon_pixel.limits.toml", "signoff/power_sources.toml",
            "signoff/tcon_pixel_common.toml", "eco/pol_inv/bench.toml"]
name     = "tcon_pixel-spares"
design   = "eco/pol_inv/design.json"
patience = 4

# The function is release 1.1's, so the synthesized netlist is its.
[files]
synth = "build/eco/pol_inv/1_synth.v"
odb   = "build/eco/spares/6_final.odb"
gds   = "build/eco/spares/6_final.gds"

# ----------------------------------------------------------------------
# Frozen against release 1.1
# ----------------------------------------------------------------------

# The release 1.1 database is the start. Only the spares and their tie
# cells are new, and no cell of release 1.1 changes. The check takes the
# spare flops as new registers and clock-tree sinks, whose clock pins are
# tied; the tie cells (sparetie_<group>_<n>) are not changes of the kept
# kinds, so the except list names the spares alone (run R27).
[frozen]
start  = "build/eco/pol_inv/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = """the spare cells (spare_<group>_<cell>_<n>) are added on free sites \
beside their tie cells; every spare input is on a tie net and every spare \
output is unconnected"""

# ----------------------------------------------------------------------
# Size of the ECO
# ----------------------------------------------------------------------

# From run R28: 475 spares and 88 tie cells in 39 groups; no cell of
# release 1.1 is removed, resized or moved. The route took the 88 tie
# nets, 46 held nets under spare flops, 14 held nets in a violation of its
# first attempt and the nets of its spacing rounds, 224 in all, which
# bounds the nets whose wires differ (219 in R28).
[[goal]]
figure = "cells_added"
max    = 563

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 224
