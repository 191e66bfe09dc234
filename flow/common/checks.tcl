# ==========================================================================
# checks.tcl
# Stage gates on macros, supplies and constraints
# ==========================================================================

proc flow_fail {what faults} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults] > 20} {
    puts "  and [expr {[llength $faults] - 20}] more"
  }
  error "$what: [llength $faults] faults"
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Side of the instance that its signal pins lie on, from their centroid.
proc macro_pin_side {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list \
    south [expr {$y - [$box yMin]}] \
    north [expr {[$box yMax] - $y}] \
    west  [expr {$x - [$box xMin]}] \
    east  [expr {[$box xMax] - $x}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# A macro is legal when it is fixed inside the core on the manufacturing
# grid, overlaps no other macro and turns its pins towards the core's
# middle, where the logic is.
proc check_macros {} {
  set block  [ord::get_db_block]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set core   [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set faults {}
  set placed {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]

    if {![$inst isFixed]} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid at ($x, $y)"
    }

    set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set side [macro_pin_side $inst]
    set facing [dict get {
      south {$middle_y < $center_y}
      north {$middle_y > $center_y}
      west  {$middle_x < $center_x}
      east  {$middle_x > $center_x}
    } $side]
    if {![expr $facing]} {
      lappend faults "$name ([$inst getOrient]) turns its pins $side, away from the core"
    }

    foreach {other other_box} $placed {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend placed $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  if {[llength $faults] > 0} {
    flow_fail "illegal macros" $faults
  }
  puts "macros: [expr {[llength $placed] / 2}] legal"
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

# Every supply pin of every instance is on a net, and each supply net's
# shapes form one grid. Before placement only the grid is checked.
proc check_supplies {nets {stage placed}} {
  set block  [ord::get_db_block]
  set faults {}

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
  if {[llength $faults] > 0} {
    flow_fail "unconnected supply pins" $faults
  }

  # A macro's supply pin is joined only where a via of the grid lands on
  # it. Pins of different nets lie apart, so a via of the pin's own net
  # inside the pin's outline is enough.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set vias 0
      foreach swire [[$iterm getNet] getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] && [$shape xMin] < [$pin xMax] && [$shape xMax] > [$pin xMin] &&
              [$shape yMin] < [$pin yMax] && [$shape yMax] > [$pin yMin]} {
            incr vias
          }
        }
      }
      if {$vias == 0} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no via to the grid"
      }
    }
  }
  if {[llength $faults] > 0} {
    flow_fail "macro supply pins off the grid" $faults
  }

  foreach net $nets {
    if {$stage eq "floorplan"} {
      set failed [catch {check_power_grid -net $net -floorplanning} message]
    } else {
      set failed [catch {check_power_grid -net $net} message]
    }
    if {$failed} {
      error "supply net $net is not one grid: $message"
    }
  }
  puts "supplies: [join $nets {, }] connected"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

proc check_endpoints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "unconstrained endpoints or unclocked registers"
  }
  puts "endpoints: every one constrained"
}
