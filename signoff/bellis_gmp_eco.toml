include = ["signoff/bellis_gmp.limits.toml", "signoff/bellis_gmp.power.toml", "signoff/bellis_gmp.block.toml"]
name = "bellis_gmp"

# release 2.1: the patches of eco/ on the RTL of release 2.0, wired on spare cells of its routed layout
design = "build/eco/design.json"

# as in the release configuration: the single-thread timing audits need up to 3,142 s
patience = 3

[files]
synth = "build/eco/synth/bellis_gmp.v"
def = "build/eco/flow/bellis_gmp_final.def"
gds = "build/eco/flow/bellis_gmp.gds"

# a metal-only change: the cells, fill and clock tree of release 2.0 stay as placed
[frozen]
start = "build/flow/bellis_gmp_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

# hold at FF with room for the chip's flat timing, which reads a block's hold 4 to 6 ps worse
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.008

# setup at SS planned with margin, not left to what the routing gives
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015
