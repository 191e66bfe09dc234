# ==========================================================================
# picture.tcl
# Placement picture of a level for the documents
# ==========================================================================

# Cells and macros only, since the supply straps would hide the placement.
proc save_layout_picture {png width} {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $png
  flow_require_file $png "picture"
  puts "wrote $png"
}
