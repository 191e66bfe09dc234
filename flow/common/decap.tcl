# ==========================================================================
# decap.tcl
# Decap cells in every row gap that holds one
# ==========================================================================

# Free stretches of each row as {row x_low x_high} in database units,
# from the cells that stand in it. Cells are one row high, so a cell
# belongs to the row that shares its origin.
proc row_gaps {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set cursor [$box xMin]
    set spans {}
    if {[dict exists $taken [$box yMin]]} {
      set spans [lsort -integer -index 0 [dict get $taken [$box yMin]]]
    }
    foreach span $spans {
      lassign $span low high
      if {$high <= [$box xMin] || $low >= [$box xMax]} {
        continue
      }
      if {$low > $cursor} {
        lappend gaps [list $row $cursor $low]
      }
      set cursor [expr {max($cursor, $high)}]
    }
    if {$cursor < [$box xMax]} {
      lappend gaps [list $row $cursor [$box xMax]]
    }
  }
  return $gaps
}

# Fills each gap with the widest decap that fits, then narrower ones,
# and leaves what is narrower than the smallest for the filler cells.
# Returns the count and capacitance sites placed.
proc insert_decap {masters prefix} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set cells {}
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no decap cell $name"
    }
    lappend cells [list [$master getWidth] $master]
  }
  set cells [lsort -integer -decreasing -index 0 $cells]

  set count 0
  set sites 0
  foreach gap [row_gaps] {
    lassign $gap row low high
    set site_width [[$row getSite] getWidth]
    set x $low
    foreach cell $cells {
      lassign $cell width master
      while {$x + $width <= $high} {
        set inst [odb::dbInst_create $block $master [format "%s%d" $prefix $count]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        incr count
        incr sites [expr {$width / $site_width}]
        incr x $width
      }
    }
  }
  global_connect
  return [list $count $sites]
}

# Cells and macros over the core as sign-off counts them, without fill
# and decap, beside the share of the row sites that all cells cover.
proc report_cell_utilization {stage} {
  set block [ord::get_db_block]
  set cells    0.0
  set physical 0.0
  set macros   0.0
  set count    0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      set physical [expr {$physical + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  puts [format "area %s: %d cells %.0f um2, macros %.0f um2, utilization %.1f %%, rows %.1f %% covered with fill and decap" \
    $stage $count $cells $macros [expr {100.0 * ($cells + $macros) / $core_area}] \
    [expr {100.0 * ($cells + $physical) / $rows}]]
}

# The router's own antenna repair takes decap out for its diodes and
# fills round them with plain filler, which can leave room for decap.
# That filler is taken out and decap put into every gap that holds one,
# for the router to run over again. Returns the count of decap cells.
proc refill_router_gaps {filler_prefix masters prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$filler_prefix*" [$inst getName]] && [regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  return [lindex [insert_decap $masters $prefix] 0]
}
