include = ["signoff/bellis_gmp.limits.toml", "signoff/bellis_gmp.power.toml", "signoff/bellis_gmp.block.toml",
  "signoff/bellis_gmp_eco.frozen.toml"]
name = "bellis_gmp"

# release 1.1: the patches of eco/ on the RTL of release 1.0, carried into its routed layout
design = "build/eco/design.json"

# as in the configuration of release 1.0.1: the single-thread timing audits need up to 3,142 s
patience = 3

[files]
synth = "build/eco/synth/bellis_gmp.v"
def = "build/eco/flow/bellis_gmp_final.def"
gds = "build/eco/flow/bellis_gmp.gds"

# hold at FF with room for the chip's flat timing, which reads a block's hold 4 to 6 ps worse
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.008
