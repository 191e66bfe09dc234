# ==========================================================================
# spares.tcl
# Spare cell groups spread over the flops
# ==========================================================================

# Spare instances and their tie cells and nets start with this name.
set spare_prefix spare_

# Flops of the design that a spare group must stand near, without the
# spares themselves and the clock gates.
proc spare_flop_points {prefix} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "$prefix*" [$inst getName]]} {
      continue
    }
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL" ||
        [$master findMTerm Q] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $points
}

proc point_distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# A point inside a macro's keep-out is moved to the nearest edge of it.
proc spare_clear_of_macros {point halo} {
  lassign $point x y
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] shift x y
  }
  return [list $x $y]
}

# ==========================================================================
# Insertion
# ==========================================================================

# Groups stand at the centres of a grid laid over the flops, with cells of
# the given pitch, so that every flop lies within half a diagonal of one.
# A centre with no flop within reach gets no group. Every input of a spare
# is tied by a tie cell of the group, each driving up to tie_fanout pins,
# except the clock pins of spare flops, which hang on the clock net so that
# the tree reaches them and they are timed. Gates and ties are kept from
# the repairs by dont_touch. Flops stay free, because the tree builder
# cannot take a dont_touch sink. Returns the group count.
proc insert_spare_groups {prefix cells high_pins clock_port pitch reach halo tie_fanout} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

  set flops [spare_flop_points $prefix]
  if {[llength $flops] == 0} {
    error "no flops to place spares near"
  }
  set xs [lmap point $flops {lindex $point 0}]
  set ys [lmap point $flops {lindex $point 1}]
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]

  set pitch_dbu [expr {$pitch * $dbu}]
  set reach_dbu [expr {$reach * $dbu}]
  set halo_dbu  [expr {$halo * $dbu}]
  set columns [expr {max(1, int(ceil(($x_high - $x_low) / $pitch_dbu)))}]
  set rows    [expr {max(1, int(ceil(($y_high - $y_low) / $pitch_dbu)))}]
  set step_x  [expr {($x_high - $x_low) / $columns}]
  set step_y  [expr {($y_high - $y_low) / $rows}]

  set clock_net [[$block findBTerm $clock_port] getNet]
  set tie_low   [$db findMaster sg13g2_tielo]
  set tie_high  [$db findMaster sg13g2_tiehi]
  set row_step  [[[lindex [$block getRows] 0] getSite] getHeight]
  set span      [expr {30 * $dbu}]

  set group 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set centre [list [expr {$x_low + ($column + 0.5) * $step_x}] [expr {$y_low + ($row + 0.5) * $step_y}]]
      set near 0
      foreach flop $flops {
        if {[point_distance $centre $flop] <= $reach_dbu} {
          set near 1
          break
        }
      }
      if {!$near} {
        continue
      }
      lassign [spare_clear_of_macros $centre $halo_dbu] x y

      # cells in rows of up to 30 um around the centre
      set start_x [expr {int($x - $span / 2)}]
      set cursor_x $start_x
      set cursor_y [expr {int($y)}]
      set ties {low {} high {}}
      set loads {low 0 high 0}
      set index 0

      set instances {}
      foreach {master_name count} $cells {
        for {set k 0} {$k < $count} {incr k} {
          lappend instances $master_name
        }
      }
      foreach master_name $instances {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "no cell $master_name for the spares"
        }
        set name [format "%s%d_%s_%d" $prefix $group [string map {sg13g2_ {}} $master_name] $index]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $cursor_x $cursor_y
        $inst setPlacementStatus PLACED
        incr index
        set cursor_x [expr {$cursor_x + [$master getWidth]}]
        if {$cursor_x - $start_x > $span} {
          set cursor_x $start_x
          set cursor_y [expr {$cursor_y + $row_step}]
        }

        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
            continue
          }
          if {[$iterm getIoType] ne "INPUT"} {
            continue
          }
          set pin [$mterm getName]
          if {$pin eq "CLK"} {
            $iterm connect $clock_net
            continue
          }
          set level [expr {$pin in $high_pins ? "high" : "low"}]
          if {[dict get $loads $level] % $tie_fanout == 0} {
            set tie_name [format "%s%d_tie%s_%d" $prefix $group $level [llength [dict get $ties $level]]]
            set tie [odb::dbInst_create $block [expr {$level eq "low" ? $tie_low : $tie_high}] $tie_name]
            $tie setLocation $cursor_x $cursor_y
            $tie setPlacementStatus PLACED
            set cursor_x [expr {$cursor_x + [[$tie getMaster] getWidth]}]
            set net [odb::dbNet_create $block ${tie_name}_net]
            [$tie findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]] connect $net
            $tie setDoNotTouch 1
            dict lappend ties $level $net
          }
          $iterm connect [lindex [dict get $ties $level] end]
          dict incr loads $level
        }

        if {[$master findMTerm CLK] eq "NULL"} {
          $inst setDoNotTouch 1
        }
      }
      incr group
    }
  }

  global_connect
  return $group
}

# ==========================================================================
# Report
# ==========================================================================

# Area of the spares, tie cells included, against all standard cells
# other than fill and decap.
proc spare_area {prefix} {
  set spares 0.0
  set cells  0.0
  set count  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cells [expr {$cells + $area}]
    if {[string match "$prefix*" [$inst getName]]} {
      set spares [expr {$spares + $area}]
      incr count
    }
  }
  return [list $count $spares $cells]
}

# Groups by centre and the flop farthest from its nearest group.
proc spare_groups {prefix} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^${prefix}(\\d+)_" [$inst getName] match group]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                     [expr {([$box yMin] + [$box yMax]) / 2.0}] [$inst getName] $inst]
  }
  set centres {}
  dict for {group members} $groups {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    dict set centres $group [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  return [list $groups $centres]
}

proc spare_farthest_flop {prefix centres} {
  set worst 0.0
  foreach flop [spare_flop_points $prefix] {
    set nearest 1e18
    dict for {group centre} $centres {
      set nearest [expr {min($nearest, [point_distance $flop $centre])}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return [ord::dbu_to_microns [expr {round($worst)}]]
}

proc report_spares {prefix stage} {
  lassign [spare_area $prefix] count spares cells
  lassign [spare_groups $prefix] groups centres
  set farthest [spare_farthest_flop $prefix $centres]
  puts [format "spares %s: %d groups, %d cells, %.0f um2, %.2f %% of the cell area, farthest flop %.1f um" \
    $stage [dict size $groups] $count $spares [expr {100.0 * $spares / $cells}] $farthest]
  return [list [dict size $groups] [expr {100.0 * $spares / $cells}] $farthest]
}

# One line a spare: group, cell, master and place in microns, under a line
# for each group with its centre.
proc write_spare_map {prefix file} {
  lassign [spare_groups $prefix] groups centres
  set handle [open $file w]
  puts $handle [format "%-6s %-32s %-18s %10s %10s %s" group instance master x_um y_um orient]
  foreach group [lsort -integer [dict keys $groups]] {
    lassign [dict get $centres $group] x y
    puts $handle [format "%-6s %-32s %-18s %10.2f %10.2f %s" $group centre - \
      [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]] -]
    foreach member [lsort -index 2 [dict get $groups $group]] {
      set inst [lindex $member 3]
      lassign [$inst getLocation] x y
      puts $handle [format "%-6s %-32s %-18s %10.2f %10.2f %s" $group [$inst getName] \
        [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
    }
  }
  close $handle
}
