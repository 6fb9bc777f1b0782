include = ["signoff/bellis_gmp.limits.toml", "signoff/bellis_gmp.power.toml", "signoff/bellis_gmp.block.toml"]
design = "design.json"

# the timing audits search from each of the 1,487 ports twice on one thread; the shift audit took
# 3,142 s in run signoff-1.0.1 and ran past the 3,600 s time-out on a second machine of the same kind,
# so every time-out is tripled to leave a factor of two on a slower one
patience = 3

# the flow's last layout; the Makefile passes the physical flow's own paths with -D
[vars]
layout_def = "build/flow/bellis_gmp_place.def"
layout_gds = "build/flow/bellis_gmp.gds"

[files]
synth = "build/synth/bellis_gmp.v"
def = "$layout_def"
gds = "$layout_gds"
