# scan chains
# The pins are placed with the floorplan, so the flow skips its placement without pins and the
# cells first get a location in the main global placement. The chains are stitched right after
# it, ahead of the repair that buffers scan_en and the chain wires.
export SCAN_CHAIN_DIR ?= $(BELLIS_FLOW_DIR)
export POST_GLOBAL_PLACE_TCL = $(BELLIS_ROOT)/flow/scan_stitch.tcl
