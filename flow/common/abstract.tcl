# ==========================================================================
# abstract.tcl
# Block abstract with closed layers and strap pins
# ==========================================================================

# The closed layers are blocked over the whole die. The supply pin layer
# is blocked under the supply straps, which are also the supply pins, so
# that the parent's wires can cross the block between them. With an
# open_edge, it is blocked as well over the whole width between two bands
# of that many um along the north and south edges, so that the parent's
# wires cross in those bands and the block can fill the middle.
proc write_block_abstract {lef closed_layers supply_pin_layer supply_nets {open_edge 0}} {
  write_abstract_lef -bloat_occupied_layers $lef.part

  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set whole [format "%.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

  set obstructions "  OBS\n"
  foreach layer $closed_layers {
    append obstructions "    LAYER $layer ;\n      RECT $whole ;\n"
  }
  append obstructions "    LAYER $supply_pin_layer ;\n"
  if {$open_edge > 0} {
    set middle_low  [expr {[ord::dbu_to_microns [$die yMin]] + $open_edge}]
    set middle_high [expr {[ord::dbu_to_microns [$die yMax]] - $open_edge}]
    if {$middle_high <= $middle_low} {
      error "open bands of $open_edge um leave no middle to close"
    }
    append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
      [ord::dbu_to_microns [$die xMin]] $middle_low [ord::dbu_to_microns [$die xMax]] $middle_high]
  }
  set straps 0
  foreach net $supply_nets {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          continue
        }
        append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        incr straps
      }
    }
  }
  append obstructions "  END\n"
  if {$straps == 0} {
    error "no $supply_pin_layer supply straps to write"
  }

  set handle [open $lef.part]
  set text [read $handle]
  close $handle
  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    error "the written abstract holds no obstruction section"
  }

  # Copies of the block may stand mirrored about the y axis.
  if {![regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "the written abstract has no CLASS BLOCK line"
  }

  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  file delete $lef.part
  puts "abstract: $lef, $straps supply straps on $supply_pin_layer, open bands of $open_edge um"
}
