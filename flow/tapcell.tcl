source $::env(FLOORPLAN_PARAMS)

# every row piece ends in a tap, so the short rows of the pair channels stay tapped
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $floorplan_halo 0] \
  -halo_width_y [lindex $floorplan_halo 1]
