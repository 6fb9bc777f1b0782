# clock tree
# The macro clock pins are taken off before the tree is built and hung on early taps after it,
# and the port budgets are re-read against the built tree before any repair.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BELLIS_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(BELLIS_ROOT)/flow/post_cts.tcl
export CTS_MAX_SKEW ?= 40
# SLVT tree cells keep the insertion delay of the far receive bands under 380 ps at SS
export CTS_BUFFERS ?= $(foreach size,4f 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -max_skew $(CTS_MAX_SKEW) \
	-buf_list "$(CTS_BUFFERS)"

# skew schedule
# A branch that comes in more than OFFSET + TOLERANCE ps ahead of its domain gets delay cells.
export MACRO_CLOCK_OFFSET ?= 70
export MACRO_CLOCK_TOLERANCE ?= 12
export MACRO_CLOCK_BUFFER ?= BUFx12f_ASAP7_75t_SL
export MACRO_CLOCK_DELAY ?= BUFx2_ASAP7_75t_L
export MACRO_CLOCK_CTS_ARGS = -max_slew 60 -apply_ndr none -buf_list "$(CTS_BUFFERS)"

# timing repair, setup at the slow corner and hold at the fast one
# The tree stage reads hold on wires estimated from the placement, which came out 15 to 24 ps worse
# than the routed wires at the same ends (input registers repaired to 0 ps there had a median of
# 19 ps once routed). It therefore mends only misses beyond 15 ps, and the post-route repair on
# extracted wires takes every end to its margin.
export HOLD_SLACK_MARGIN ?= -15
# Sign-off reads some shift-mode ends up to 4.5 ps below the repair's own timing (runs/eco.rst),
# and the block keeps 8 ps at FF for the chip's flat timing, so the post-route repair takes every
# end to 14 ps.
export ROUTE_HOLD_SLACK_MARGIN ?= 14
# Routing read the tree stage's setup slack 36 ps worse at SS, and sign-off keeps 15 ps at SS, so
# the tree stage repairs setup to 25 ps and the post-route repair to 20 ps.
export SETUP_SLACK_MARGIN ?= 25
export ROUTE_SETUP_SLACK_MARGIN ?= 20

# global route
# no repair on global routes: it saw the functional mode alone and padded hold on estimates, and the
# post-route repair does both modes on extracted wires
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION ?= 64

# north input registers on a branch of their own, 70 ps ahead of the register mean at SS
# Their inputs count from the mean arrival with a minimum delay of 0, and at FF the pin and its
# buffer are faster than the clock tree's spread and hold time, so a branch at the mean would need
# hold buffers that cost the setup of the 350 ps north budget about twice what they gain at FF.
export PORT_CLOCK_INPUTS ?= cfg_in_data* cfg_in_valid cfg_in_last cfg_out_ready
export PORT_CLOCK_OFFSET ?= 70
export PORT_CLOCK_TOLERANCE ?= 10
