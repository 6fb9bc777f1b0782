# scan chains
# The pins are placed with the floorplan, so the flow skips its placement without pins and the
# cells first get a location in the main global placement. The chains are stitched right after
# it, ahead of the repair that buffers scan_en and the chain wires. The ports that the flow's
# port buffering leaves out get their buffers after the chains, which take the scan inputs.
export SCAN_CHAIN_DIR ?= $(BELLIS_FLOW_DIR)
export POST_GLOBAL_PLACE_TCL = $(BELLIS_ROOT)/flow/post_global_place.tcl
export PORT_BUFFER_CELL ?= BUFx2_ASAP7_75t_L
export PORT_CLOCK_BUFFER_CELL ?= BUFx4f_ASAP7_75t_SL

# scan_en tree built after the chains; a leaf's fan-out stays well inside the scan check's 64
export SCAN_ENABLE_LEAF_CELL ?= BUFx4f_ASAP7_75t_L
export SCAN_ENABLE_BRANCH_CELL ?= BUFx12f_ASAP7_75t_L
export SCAN_ENABLE_LEAF_FANOUT ?= 24
export SCAN_ENABLE_BRANCH_FANOUT ?= 8

# test_mode nets with more loads than this get a buffer of their own
export TEST_MODE_FANOUT ?= 4
export TEST_MODE_BUFFER_CELL ?= BUFx4f_ASAP7_75t_L

# spare clusters of nine gates and a tie cell, about 1% of the cells, placed with the logic
export SPARE_CLUSTERS ?= 90

# unscanned spare flops, spread over the registers of the core and of each PHY
export SPARE_FLOP_CELL ?= DFFHQNx1_ASAP7_75t_L
export SPARE_CORE_FLOPS ?= 64
export SPARE_RECEIVE_FLOPS ?= 8
