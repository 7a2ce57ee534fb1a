# ----------------------------------------------------------------------
# bench.toml          Polarity-sense bench of release 1.1
# ----------------------------------------------------------------------

# The release 1.0 runs fill the twelve of design.json, so the runs of the
# polarity sense go here, on the same patched bench.
[[extra_bench]]
top      = "tcon_pixel_tb"
files    = ["build/eco/pol_inv/src/tb/tcon_pixel_tb.sv"]
plusargs = ["+test=polarity +seed=13", "+test=pol_meet +seed=14", "+test=pol_reset +seed=15"]
