# ----------------------------------------------------------------------------
# setup.tcl
# Routing tracks, signal layers and layer adjustments
# ----------------------------------------------------------------------------

# Tracks on the cell grid
# The kit's own tracks miss the 0.48 um site and 0.42 um pin grid, which
# slows detailed routing about threefold. The flow sources this file for its
# tracks and again for its routing layers, so tracks are made only once.
if {[llength [[ord::get_db_block] getTrackGrids]] == 0} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

# Signal layers
# TopMetal1 carries the grid and TopMetal2 belongs to the chip top
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Layer adjustments
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
