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

# The bounds are the figures of release 1.2 in runs R31 and R32, the
# release run, whose databases are the same. The spares are 1.5% of the
# placed logic cells of release 1.1, ten a group of the later rounds,
# and with their tie cells 501 cells are added; no cell of release 1.1
# is removed, resized or moved. The route takes the tie nets, the held
# nets under spare flops and those of its spacing rounds, 184 nets with
# a changed wire.
[[goal]]
figure = "cells_added"
max    = 501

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
max    = 184
