# ==========================================================================
# check_spares.tcl
# Spare cell share, ties and reach in a final level
# ==========================================================================

# The level is quinoa_lane unless CHECK_LEVEL names the top.
set root  [file dirname [file dirname [file normalize [info script]]]]
set level quinoa_lane
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
if {$level ni {quinoa_lane quinoa_mbe}} {
  puts "FAIL  level: no level $level"
  exit 1
}
source $root/flow/$level/setup.tcl
source $root/scripts/check_common.tcl

# --------------------------------------------------------------------------
# Targets of the specification
# --------------------------------------------------------------------------

set share_least   1.0
set reach_most    150.0
set prefix        spare_
set tie_masters   {sg13g2_tielo sg13g2_tiehi}

set def [flow_env CHECK_DEF $results/10_finish.def]
flow_require_file $def "final $level"

read_level_lefs $level
read_def $def
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_physical {master} {
  return [regexp {^sg13g2_(fill|decap)_} [$master getName]]
}

# ==========================================================================
# Spares and their inputs
# ==========================================================================

# A spare is unused while none of its outputs drives a pin. The inputs of
# an unused spare must be driven by a tie cell, except a flop's clock,
# which must be on a driven clock net. A spare that a metal-only change
# has taken into the logic is counted as used, and its inputs are free.
# Tie cells themselves do not count towards the share.
set cell_area  0.0
set spare_area 0.0
set groups     {}
set used       0
set loose      0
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
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} &&
        $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set in_use 1
    }
  }
  if {$in_use} {
    incr used
    continue
  }

  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set net  [$iterm getNet]
    set pin  [[$iterm getMTerm] getName]
    set driver ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set driver [[[$other getInst] getMaster] getName]
        }
      }
    }
    if {$pin eq "CLK" && $driver ne "" && $driver ni $tie_masters} {
      continue
    }
    if {$driver ni $tie_masters} {
      incr loose
      if {$loose <= 5} {
        fault ties "[$inst getName]/$pin is driven by [expr {$driver eq {} ? {nothing} : $driver}], not a tie cell"
      }
    }
  }
  set spare_area [expr {$spare_area + $area}]
  dict lappend groups $group [centre $inst]
}
if {$loose > 5} {
  fault ties "$loose spare inputs in all are not tied"
}
if {$loose == 0} {
  pass ties "every spare input is tied, spare flops clocked by the tree"
}

if {$cell_area == 0.0} {
  fault share "the DEF holds no standard cells"
  set share 0.0
} else {
  set share [expr {100.0 * $spare_area / $cell_area}]
}
if {$share < $share_least} {
  fault share [format "unused spares cover %.2f %% of the cell area, under %.1f %%" $share $share_least]
} else {
  pass share [format "%d groups, unused spares %.0f um2, %.2f %% of %.0f um2 of cells (%d in use)" \
    [dict size $groups] $spare_area $share $cell_area $used]
}

# ==========================================================================
# Reach
# ==========================================================================

# Distance from each flop's centre to the centre of the nearest group
set centres {}
dict for {group points} $groups {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  lappend centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set flops    0
set far      0
set farthest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master] || [string match "$prefix*" [$inst getName]]} {
    continue
  }
  incr flops
  lassign [centre $inst] x y
  set nearest 1e9
  foreach point $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $reach_most} {
    incr far
    if {$far <= 5} {
      fault reach [format "%s lies %.1f um from the nearest spare group" [$inst getName] $nearest]
    }
  }
}
if {$flops == 0} {
  fault reach "the DEF holds no flops"
} elseif {$far > 5} {
  fault reach "$far flops in all lie over $reach_most um from a spare group"
} elseif {$far == 0} {
  pass reach [format "%d flops, the farthest %.1f um from a group, limit %.0f um" $flops $farthest $reach_most]
}

# ==========================================================================
# Verdict
# ==========================================================================

if {[llength $faults] > 0} {
  puts "spare check FAILED: [llength $faults] faults in $def"
  exit 1
}
puts "spare check passed: $def"
