# ==========================================================================
# buffer_tree.tcl
# Planned buffer trees for reset and scan enable
# ==========================================================================

# Inputs of a net, each with the count of inverters passed on the way,
# behind the buffers and inverters that placement put on it. Returns the
# loads as {iterm inversions} pairs, the tree's cells and its inner nets.
proc tree_loads {net} {
  set loads {}
  set cells {}
  set nets  {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inversions
    set queue [lrange $queue 1 end]
    if {[llength [$current getBTerms]] > 0 && $current ne $net} {
      error "net [$current getName] of the tree of [$net getName] reaches a port"
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [tree_output $inst]
      if {[regexp {^sg13g2_(buf|inv)_} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend cells $inst
        lappend nets [$output getNet]
        set step [regexp {^sg13g2_inv_} $master]
        lappend queue [list [$output getNet] [expr {$inversions + $step}]]
      } else {
        lappend loads [list $iterm $inversions]
      }
    }
  }
  return [list $loads $cells $nets]
}

# Point of an instance pin in database units
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Splits {x y item} points into compact groups of at most fanout, by
# halving along the longer side with the group counts kept even. A group
# whose width and height add up to more than span (in database units, 0
# for no bound) is halved again, so that sparse loads get short nets.
proc tree_groups {points fanout span} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $fanout && ($span == 0 || $width + $height <= $span))} {
    return [list $points]
  }
  set groups      [expr {max(2, ($count + $fanout - 1) / $fanout)}]
  set left_groups [expr {$groups / 2}]
  set left_count  [expr {max(1, ($count * $left_groups + $groups / 2) / $groups)}]
  set axis        [expr {$width >= $height ? 0 : 1}]

  set sorted [lsort -integer -index $axis $points]
  return [concat \
    [tree_groups [lrange $sorted 0 [expr {$left_count - 1}]] $fanout $span] \
    [tree_groups [lrange $sorted $left_count end] $fanout $span]]
}

# Leaf groups: a pin of a macro gets a buffer of its own, so that the
# parent's antenna diode beside it stays within the fanout limit, and the
# other loads are grouped by place.
proc leaf_groups {points fanout span} {
  set macro_pins {}
  set cell_pins  {}
  foreach point $points {
    if {[[[[lindex $point 2] getInst] getMaster] isBlock]} {
      lappend macro_pins [list $point]
    } else {
      lappend cell_pins $point
    }
  }
  if {[llength $cell_pins] == 0} {
    return $macro_pins
  }
  return [concat [tree_groups $cell_pins $fanout $span] $macro_pins]
}

# A point moved out of every macro and its halo, to the nearest side.
proc point_off_macros {x y halo} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x_low  [expr {[$box xMin] - $halo}]
    set x_high [expr {[$box xMax] + $halo}]
    set y_low  [expr {[$box yMin] - $halo}]
    set y_high [expr {[$box yMax] + $halo}]
    if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
      continue
    }
    set sides [list \
      [list [expr {$x - $x_low}]  $x_low  $y] \
      [list [expr {$x_high - $x}] $x_high $y] \
      [list [expr {$y - $y_low}]  $x      $y_low] \
      [list [expr {$y_high - $y}] $x      $y_high]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

# True where the centre of the points lies farther than reach (um, 0 for
# no limit) from the source, in x and y together
proc group_apart {points source reach} {
  if {$reach <= 0} {
    return 0
  }
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count)}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]
  lassign $source source_x source_y
  return [expr {abs($x - $source_x) + abs($y - $source_y) > [ord::microns_to_dbu $reach]}]
}

proc place_tree_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Replaces what placement put on a net by a planned tree: the loads are
# grouped by place into groups of at most fanout, each group gets a buffer
# at its centre, and the buffers are grouped again until one buffer beside
# the source drives the rest. Level n takes the nth master and span of the
# lists (spans in um), the last for every level above. Where reach (um) is
# given and the last group's centre lies farther than that from the source,
# that group's buffer stands at its centre and one more buffer beside the
# source drives it, so that no net of the tree crosses the die alone. The
# tree's nets are kept from later repair. Returns the buffer count at each
# level, the root first.
proc plan_buffer_tree {net_name prefix fanout masters spans halo {reach 0}} {
  set block [ord::get_db_block]
  set net   [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name for a planned tree"
  }
  set halo  [ord::microns_to_dbu $halo]
  lassign [tree_loads $net] loads cells inner_nets

  set inverted [lmap load $loads {
    if {[lindex $load 1] % 2 == 0} continue
    set iterm [lindex $load 0]
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  if {[llength $inverted] > 0} {
    error "[llength $inverted] loads of $net_name lie behind an odd count of inverters: [lrange $inverted 0 4]"
  }
  if {[llength $loads] == 0} {
    error "net $net_name has no loads"
  }

  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  set points {}
  foreach load $loads {
    set iterm [lindex $load 0]
    lassign [pin_point $iterm] x y
    lappend points [list $x $y $iterm]
    $iterm disconnect
  }
  foreach inner $inner_nets {
    odb::dbNet_destroy $inner
  }

  # Source point: the input port's pin or the driving cell's output
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set source [list [$box xCenter] [$box yCenter]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set source [pin_point $iterm]
    }
  }
  if {$source eq ""} {
    error "net $net_name has no driver"
  }

  set level     0
  set counts    {}
  set index     0
  set tree_nets [list $net]
  while {1} {
    set master_name [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set span [ord::microns_to_dbu [lindex $spans [expr {min($level, [llength $spans] - 1)}]]]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no buffer cell $master_name"
    }
    set apart 0
    if {[llength $points] <= $fanout && $level > 0} {
      set groups [list $points]
      lassign $source x y
      if {[llength $points] > 1} {
        set apart [group_apart $points $source $reach]
      }
    } elseif {$level == 0} {
      set groups [leaf_groups $points $fanout $span]
      if {[llength $groups] == 1} {
        lassign $source x y
      }
    } else {
      set groups [tree_groups $points $fanout $span]
    }
    set next {}
    foreach group $groups {
      if {[llength $groups] > 1 || $apart} {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
      }
      lassign [point_off_macros $x $y $halo] x y
      set buffer [place_tree_buffer $block $master [format "%s%d" $prefix $index] $x $y]
      odb::dbStringProperty_create $buffer planned_master $master_name
      set output [odb::dbNet_create $block [format "%snet%d" $prefix $index]]
      lappend tree_nets $output
      incr index
      [$buffer findITerm X] connect $output
      foreach point $group {
        [lindex $point 2] connect $output
      }
      lappend next [list $x $y [$buffer findITerm A]]
    }
    lappend counts [llength $groups]
    set points $next
    incr level
    if {[llength $groups] == 1 && !$apart} {
      break
    }
  }
  foreach point $points {
    [lindex $point 2] connect $net
  }
  foreach tree_net $tree_nets {
    $tree_net setDoNotTouch 1
  }
  global_connect
  return [lreverse $counts]
}

proc report_buffer_tree {label net_name counts} {
  puts [format "%-15s %s: %d buffers, levels %s from the root" $label $net_name \
    [tcl::mathop::+ {*}$counts] [join $counts " "]]
}

# Replaces each tie cell with one tie cell for every group of at most
# fanout loads, grouped by place, of the value that the group's loads
# take. Global placement buffers the kit's one tie cell a value for its
# own estimate, and the slews of those chains end at reset and SRAM pins.
# A tie net that reaches a port is left as it is. Returns the count of tie
# cells before and after.
proc plan_tie_cells {prefix fanout span halo} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set masters [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]
  set pins    {1 L_HI 0 L_LO}
  set span    [ord::microns_to_dbu $span]
  set halo    [ord::microns_to_dbu $halo]

  set ties {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "sg13g2_tiehi"} {
      lappend ties [list $inst 1]
    } elseif {$name eq "sg13g2_tielo"} {
      lappend ties [list $inst 0]
    }
  }

  set before [llength $ties]
  set after  0
  set index  0
  foreach tie $ties {
    lassign $tie inst value
    set net [[$inst findITerm [dict get $pins $value]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [catch {tree_loads $net} found]} {
      incr after
      continue
    }
    lassign $found loads cells inner_nets

    set points {0 {} 1 {}}
    foreach load $loads {
      lassign $load iterm inversions
      lassign [pin_point $iterm] x y
      dict lappend points [expr {$value ^ ($inversions % 2)}] [list $x $y $iterm]
      $iterm disconnect
    }
    foreach cell $cells {
      odb::dbInst_destroy $cell
    }
    foreach inner $inner_nets {
      odb::dbNet_destroy $inner
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net

    dict for {level group_points} $points {
      if {[llength $group_points] == 0} {
        continue
      }
      foreach group [tree_groups $group_points $fanout $span] {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        lassign [point_off_macros $x $y $halo] x y
        set cell   [place_tree_buffer $block [dict get $masters $level] [format "%s%d" $prefix $index] $x $y]
        set output [odb::dbNet_create $block [format "%snet%d" $prefix $index]]
        incr index
        incr after
        [$cell findITerm [dict get $pins $level]] connect $output
        foreach point $group {
          [lindex $point 2] connect $output
        }
      }
    }
  }
  global_connect
  return [list $before $after]
}

# Tree buffers that later repairs sized away from the planned cell, by
# tree prefix
proc report_tree_sizes {stage prefixes} {
  set block [ord::get_db_block]
  foreach prefix $prefixes {
    set count   0
    set resized 0
    foreach inst [$block getInsts] {
      if {![regexp "^${prefix}\\d+\$" [$inst getName]]} {
        continue
      }
      set planned [odb::dbStringProperty_find $inst planned_master]
      if {$planned eq "NULL"} {
        continue
      }
      incr count
      if {[$planned getValue] ne [[$inst getMaster] getName]} {
        incr resized
      }
    }
    puts [format "tree %s: %d buffers named %s, %d sized away from the plan" $stage $count $prefix $resized]
  }
}
