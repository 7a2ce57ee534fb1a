# ----------------------------------------------------------------------
# tcon_pixel.toml          Sign-off configuration of the block
# ----------------------------------------------------------------------

include  = ["signoff/tcon_pixel.limits.toml", "signoff/power_sources.toml",
            "signoff/tcon_pixel_common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

