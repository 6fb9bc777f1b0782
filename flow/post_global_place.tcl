source $::env(BELLIS_ROOT)/flow/scan_stitch.tcl
source $::env(BELLIS_ROOT)/flow/port_buffers.tcl
source $::env(BELLIS_ROOT)/flow/scan_enable_tree.tcl
source $::env(BELLIS_ROOT)/flow/test_mode_drive.tcl
source $::env(BELLIS_ROOT)/flow/spare_cells.tcl
source $::env(BELLIS_ROOT)/flow/spare_flops.tcl
