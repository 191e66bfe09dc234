# ==========================================================================
# pins.tcl
# Port pins in ordered groups along one die edge
# ==========================================================================

# Signal ports of the block sorted into groups by name pattern.
proc port_groups {order patterns {only {}}} {
  set groups {}
  foreach group $order {
    dict set groups $group {}
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name  [$bterm getName]
    set group [pin_group $name $patterns]
    if {[llength $only] == 0 || $group in $only} {
      dict lappend groups $group $name
    }
  }
  dict for {group names} $groups {
    dict set groups $group [lsort -dictionary $names]
  }
  return $groups
}

# Places the groups in the given order along an edge, inside the stretch
# from low to high (microns along the edge), at an equal whole number of
# tracks and with a gap between groups. East and west edges are filled
# from north to south, north and south edges from west to east.
proc place_pin_groups {groups order edge layer track low high gap report} {
  set die [[ord::get_db_block] getDieArea]

  set pin_count   0
  set group_count 0
  foreach group $order {
    set count [llength [dict get $groups $group]]
    incr pin_count $count
    if {$count > 0} {
      incr group_count
    }
  }

  set gap_tracks   [expr {int(round($gap / $track))}]
  set span_tracks  [expr {int(floor(($high - $low) / $track))}]
  set pitch_tracks [expr {($span_tracks - ($group_count - 1) * $gap_tracks) / max(1, $pin_count - $group_count)}]
  if {$pitch_tracks < 2} {
    error "$pin_count pins do not fit [expr {$high - $low}] um of the $edge edge at two tracks apart"
  }
  set extent [expr {($pin_count - $group_count) * $pitch_tracks + ($group_count - 1) * $gap_tracks}]
  set middle [expr {int(round(($low + $high) / 2.0 / $track))}]

  if {$edge in {east west}} {
    set step  -$pitch_tracks
    set along [expr {$middle + $extent / 2}]
  } else {
    set step  $pitch_tracks
    set along [expr {$middle - $extent / 2}]
  }
  set across [dict get [list \
    east  [ord::dbu_to_microns [$die xMax]] \
    west  [ord::dbu_to_microns [$die xMin]] \
    north [ord::dbu_to_microns [$die yMax]] \
    south [ord::dbu_to_microns [$die yMin]]] $edge]

  # pins are given by their centre on the edge, which the placer moves inwards
  suppress_message PPL 70
  file mkdir [file dirname $report]
  set file [open $report a]
  foreach group $order {
    set names [dict get $groups $group]
    if {[llength $names] == 0} {
      continue
    }
    foreach name $names {
      set position [expr {$along * $track}]
      if {$edge in {east west}} {
        set location [list $across $position]
      } else {
        set location [list $position $across]
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      puts $file [format "%-6s %-8s %-24s %9.2f" $edge $group $name $position]
      incr along $step
    }
    incr along [expr {($gap_tracks - $pitch_tracks) * ($step < 0 ? -1 : 1)}]
  }
  close $file
  unsuppress_message PPL 70

  puts [format "pins            %d on the %s edge, %s, %.2f um apart, groups %s" \
    $pin_count $edge $layer [expr {$pitch_tracks * $track}] [join $order {, }]]
}
