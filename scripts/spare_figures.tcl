# ==========================================================================
# spare_figures.tcl
# Spare cell share, ties and reach of a level
# ==========================================================================

# These need um, box_area and is_flop from check_common.tcl.

# --------------------------------------------------------------------------
# Targets of the specification
# --------------------------------------------------------------------------

set spare_share_least  1.0
set spare_reach_most   150.0
set spare_prefix       spare_
set spare_tie_masters  {sg13g2_tielo sg13g2_tiehi}

# --------------------------------------------------------------------------
# Cells and pins
# --------------------------------------------------------------------------

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_physical {master} {
  return [regexp {^sg13g2_(fill|decap)_} [$master getName]]
}

# Master of the cell that drives a pin's net, or nothing
proc input_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      set driver [[[$other getInst] getMaster] getName]
    }
  }
  return $driver
}

# --------------------------------------------------------------------------
# Share and ties
# --------------------------------------------------------------------------

# A spare is unused while none of its outputs drives a pin. Its inputs
# must be driven by a tie cell, except a flop's clock, which must be on a
# driven clock net. A spare that a metal-only change has taken into the
# logic is counted as used, and its inputs are free. Tie cells themselves
# do not count towards the share.
# Gives the cell and unused spare areas in um2, the count of spares in
# use, the centres of the unused spares by group, and every loose input
# as instance, pin and driver.
proc spare_census {block prefix tie_masters} {
  set cell_area  0.0
  set spare_area 0.0
  set groups     {}
  set used       0
  set loose      {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    set area [box_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp "^${prefix}(\\d+)_" [$inst getName] match group]} {
      continue
    }
    if {[$master getName] in $tie_masters} {
      continue
    }

    set in_use 0
    set open   {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set in_use 1
        }
        continue
      }
      set driver [input_driver $iterm]
      if {$pin eq "CLK" && $driver ne "" && $driver ni $tie_masters} {
        continue
      }
      if {$driver ni $tie_masters} {
        lappend open [list [$inst getName] $pin $driver]
      }
    }
    if {$in_use} {
      incr used
      continue
    }
    lappend loose {*}$open
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group [inst_centre $inst]
  }
  return [dict create cell_area $cell_area spare_area $spare_area used $used groups $groups loose $loose]
}

# Mean of the unused spares' centres, by group
proc spare_group_centres {groups} {
  set centres {}
  dict for {group points} $groups {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set centres $group [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  return $centres
}

# --------------------------------------------------------------------------
# Reach
# --------------------------------------------------------------------------

# Distance from each flop's centre to the centre of the nearest group.
# Gives the flop count, the farthest flop with its distance and group, and
# every flop's name and distance in the block's order.
proc spare_reach {block prefix centres} {
  set flops     0
  set farthest  0.0
  set far_flop  ""
  set far_group ""
  set distances {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [string match "$prefix*" [$inst getName]]} {
      continue
    }
    incr flops
    lassign [inst_centre $inst] x y
    set nearest 1e9
    set group   ""
    dict for {name point} $centres {
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set group   $name
      }
    }
    lappend distances [list [$inst getName] $nearest]
    if {$far_flop eq "" || $nearest > $farthest} {
      set farthest  $nearest
      set far_flop  [$inst getName]
      set far_group $group
    }
  }
  return [dict create flops $flops farthest $farthest flop $far_flop group $far_group distances $distances]
}
