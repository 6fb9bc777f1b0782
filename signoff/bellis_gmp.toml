include = ["signoff/bellis_gmp.limits.toml", "signoff/bellis_gmp.power.toml", "signoff/bellis_gmp.block.toml"]
design = "design.json"

# the timing audits search from each of the 1,487 ports twice on one thread; the shift audit took
# 3,142 s in run signoff-1.0.1 and ran past the 3,600 s time-out on a second machine of the same kind,
# so every time-out is tripled to leave a factor of two on a slower one
patience = 3

# the flow's routed layout; the Makefile passes the same paths with -D
[vars]
layout_def = "build/flow/bellis_gmp_final.def"
layout_gds = "build/flow/bellis_gmp.gds"

[files]
synth = "build/synth/bellis_gmp.v"
def = "$layout_def"
gds = "$layout_gds"

# releases 2.0 and 3.0 are new syntheses, placements, clock trees and routings inside the footprint of
# the released layout: release 1.0's routed layout, which releases 1.1 to 2.1 kept, rebuilt from its
# commit by make base. Macro places and the power grid are compared by make footprint-check
[frozen]
start = "build/base/build/flow/bellis_gmp_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# hold at FF with room for the chip's flat timing, which reads a block's hold 4 to 6 ps worse
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.008

# setup at SS planned with margin in the flow, not left to what the repair gives
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015
