# ==========================================================================
# tracks.tcl
# Routing tracks on the cell grid of the kit
# ==========================================================================

# The kit's layer pitches miss the cells' pin grid. Tracks follow the
# sites (0.48 um) across and the rows (9 tracks of 0.42 um) upright, so
# every cell pin sits on a track of each direction.
proc make_cell_grid_tracks {layers} {
  foreach layer $layers {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
}

# The top metals keep the technology's own pitches.
proc make_top_metal_tracks {} {
  make_tracks TopMetal1
  make_tracks TopMetal2
}

# --------------------------------------------------------------------------
# Routing resources
# --------------------------------------------------------------------------

proc set_layer_adjustments {adjustments} {
  foreach {layer share} $adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}
