# ==========================================================================
# check_top_floorplan.tcl
# Placed top against its floorplan and scan targets
# ==========================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/quinoa_mbe/setup.tcl
source $root/scripts/check_common.tcl

# --------------------------------------------------------------------------
# Targets of the specification and the floorplan
# --------------------------------------------------------------------------

set lane_count          4
set lane_gap_most       30.0
set lane_port_layer     Metal3
set spine_row_cover     0.95
set utilization_target  70.0
set utilization_growth  15.0
set north_groups        {load}
set south_groups        {pixel}
set pin_span_slack      10.0
set supply_layer        TopMetal2
set top_chains          {16 clk 17 clk 18 clk 19 hclk}
set lane_chains         16
set limits_file         $root/signoff/quinoa_mbe.limits.toml

set def [flow_env CHECK_DEF $results/6_dplace.def]
flow_require_file $def "placed top"
flow_require_file $lane_lef "lane abstract"
flow_require_file $limits_file "top limits"

read_kit_lefs $platform {}
read_lef $lane_lef
read_def $def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

proc box_list {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ==========================================================================
# Lanes
# ==========================================================================

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != $lane_count} {
  fault lanes "[llength $lanes] instances of $lane_master, not $lane_count"
}

# west and east columns by the lanes' centres
set die_middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
set west {}
set east {}
foreach inst $lanes {
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  if {($x1 + $x2) / 2.0 < $die_middle} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}
if {[llength $west] != 2 || [llength $east] != 2} {
  fault lanes "[llength $west] lanes stand west and [llength $east] east, not two on each side"
}

foreach inst $lanes {
  set name [$inst getName]
  set side [expr {$inst in $west ? "west" : "east"}]
  set want [expr {$side eq "west" ? "R0" : "MY"}]
  if {![$inst isFixed]} {
    fault lanes "$name is not fixed"
  }
  if {[$inst getOrient] ne $want} {
    fault lanes "$name stands $side as [$inst getOrient], not $want"
  }

  # every signal pin on the edge that faces the spine, on the port layer
  set box [$inst getBBox]
  set edge_x [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
  set off_edge 0
  set off_layer 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $lane_port_layer} {
          incr off_layer
        }
      }
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] > $edge_x || [$pin xMax] < $edge_x} {
      incr off_edge
    }
  }
  if {$off_edge > 0} {
    fault lanes "$name has $off_edge pins off the edge that faces the spine"
  }
  if {$off_layer > 0} {
    fault lanes "$name has $off_layer pin shapes off $lane_port_layer"
  }
}
if {![string match "*lanes: *" $faults]} {
  pass lanes "[llength $lanes] lanes, two R0 west and two MY east, ports on $lane_port_layer facing the spine"
}

# ==========================================================================
# Channels and keep-outs
# ==========================================================================

# The north and south lanes of a side stand at most the limit apart. The
# channel between the two columns is the spine, which must hold rows.
set channel_faults 0
foreach column [list $west $east] {
  if {[llength $column] != 2} {
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column] south north
  set gap [expr {[um [[$north getBBox] yMin]] - [um [[$south getBBox] yMax]]}]
  if {$gap < 0 || $gap > $lane_gap_most} {
    fault channels [format "%s and %s are %.2f um apart, the limit is %.1f um" \
      [$south getName] [$north getName] $gap $lane_gap_most]
    incr channel_faults
  }
}

set spine_low  [tcl::mathfunc::max {*}[lmap inst $west {um [[$inst getBBox] xMax]}]]
set spine_high [tcl::mathfunc::min {*}[lmap inst $east {um [[$inst getBBox] xMin]}]]
set core_box   [box_list [$block getCoreArea]]
set covered    0.0
foreach row [$block getRows] {
  lassign [box_list [$row getBBox]] x1 y1 x2 y2
  set overlap [expr {min($x2, $spine_high) - max($x1, $spine_low)}]
  if {$overlap > 0} {
    set covered [expr {$covered + $overlap * ($y2 - $y1)}]
  }
}
set spine_area [expr {($spine_high - $spine_low) * ([lindex $core_box 3] - [lindex $core_box 1])}]
if {$spine_area <= 0 || $covered < $spine_row_cover * $spine_area} {
  fault channels [format "rows cover %.0f of the %.0f um2 between the columns" $covered $spine_area]
  incr channel_faults
}
if {$channel_faults == 0} {
  pass channels [format "lanes of a side at most %.1f um apart, spine %.2f um wide and %.0f %% rows" \
    $lane_gap_most [expr {$spine_high - $spine_low}] [expr {100.0 * $covered / $spine_area}]]
}

# keep-out around each lane, for cells and rows alike
set keepout   [ord::microns_to_dbu $lane_halo]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach lane $lanes {
    set keep [$lane getBBox]
    if {[$box xMax] > [$keep xMin] - $keepout && [$box xMin] < [$keep xMax] + $keepout &&
        [$box yMax] > [$keep yMin] - $keepout && [$box yMin] < [$keep yMax] + $keepout} {
      incr intruders
      if {$intruders <= 5} {
        fault keepout "[$inst getName] lies within $lane_halo um of [$lane getName]"
      }
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach lane $lanes {
    set keep [$lane getBBox]
    if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] &&
        [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
      fault keepout "row [$row getName] runs under [$lane getName]"
    }
  }
}
if {![string match "*keepout: *" $faults]} {
  pass keepout "no cell or row within $lane_halo um of a lane"
}

# ==========================================================================
# Utilization
# ==========================================================================

set cell_area 0.0
set row_area  0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [box_area [$inst getMaster]]}]
  }
}
foreach row [$block getRows] {
  lassign [box_list [$row getBBox]] x1 y1 x2 y2
  set row_area [expr {$row_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
set least       [expr {$utilization_target - $utilization_growth}]
if {abs($spine_utilization * 100.0 - $utilization_target) > 1e-6} {
  fault utilization "the flow sizes the spine for [expr {$spine_utilization * 100}] %, not $utilization_target %"
}
if {$utilization > $utilization_target || $utilization < $least} {
  fault utilization [format "%.1f %% of the rows lies outside %.1f to %.1f %%" $utilization $least $utilization_target]
} else {
  pass utilization [format "%.1f %% of the rows" $utilization]
}

# ==========================================================================
# Pins
# ==========================================================================

# Window load on the north edge of the spine, pixels on its south edge,
# the rest on the west edge around the gap between the western lanes.
set west_lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $west]
set gap_middle [expr {([um [[[lindex $west_lanes 0] getBBox] yMax]] + [um [[[lindex $west_lanes end] getBBox] yMin]]) / 2.0}]
set west_low   [expr {$gap_middle - $west_span / 2.0 - $pin_span_slack}]
set west_high  [expr {$gap_middle + $west_span / 2.0 + $pin_span_slack}]

set pin_faults 0
set counts {north 0 south 0 west 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
          fault pins "supply pin $name has a shape on $layer"
          incr pin_faults
        }
        continue
      }
      lassign [box_list $shape] x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2.0}]
      set y [expr {($y1 + $y2) / 2.0}]
      set group [pin_group $name $pin_group_patterns]
      if {$group in $north_groups} {
        set want [list north $north_layer [expr {$y2 == [um [$die yMax]] && $x > $spine_low && $x < $spine_high}]]
      } elseif {$group in $south_groups} {
        set want [list south $south_layer [expr {$y1 == [um [$die yMin]] && $x > $spine_low && $x < $spine_high}]]
      } else {
        set want [list west $west_layer [expr {$x1 == [um [$die xMin]] && $y > $west_low && $y < $west_high}]]
      }
      lassign $want side want_layer placed
      if {$layer ne $want_layer} {
        fault pins "$name is on $layer, not $want_layer"
        incr pin_faults
      }
      if {!$placed} {
        fault pins [format "%s at (%.2f, %.2f) is not on its stretch of the %s edge" $name $x $y $side]
        incr pin_faults
      }
      dict incr counts $side
    }
  }
}
if {$pin_faults == 0} {
  pass pins [format "%d north and %d south on the spine on %s, %d west on %s within %.0f um of the gap" \
    [dict get $counts north] [dict get $counts south] $north_layer [dict get $counts west] $west_layer \
    [expr {$west_span / 2.0 + $pin_span_slack}]]
}

# ==========================================================================
# Routing layers
# ==========================================================================

set limits [read [set handle [open $limits_file]]]
close $handle
if {![regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits match top_layer]} {
  fault layers "no top_layer in $limits_file"
  set top_layer TopMetal1
}
if {![regexp -line {^top_supply_layer\s*=\s*"([^"]+)"} $limits match top_supply_layer]} {
  fault layers "no top_supply_layer in $limits_file"
  set top_supply_layer TopMetal2
}
set top_level    [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set flow_top     [lindex [split $signal_layers -] 1]
if {[[$tech findLayer $flow_top] getRoutingLevel] > $top_level} {
  fault layers "the flow routes signals up to $flow_top, above $top_layer"
}
foreach layer [list $north_layer $south_layer $west_layer] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    fault layers "ports on $layer lie above $top_layer"
  }
}

set wire_faults 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $supply_level} {
        incr wire_faults
      }
    }
  }
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL" && [wire_top_level $wire] > $top_level} {
    incr wire_faults
  }
}
if {$wire_faults > 0} {
  fault layers "$wire_faults wires above $top_layer (signals) or $top_supply_layer (grid)"
}
if {![string match "*layers: *" $faults]} {
  pass layers "signals up to $flow_top, $top_supply_layer for the grid alone"
}

# ==========================================================================
# Scan chains
# ==========================================================================

# Block pins reached from a net through buffers, and the block pin that
# drives a net through buffers.
proc block_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      } elseif {[single_path_cell $inst] && ![is_flop [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc block_driver {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $iterm
      }
      if {[single_path_cell $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
            set next [$pin getNet]
          }
        }
      }
    }
    set net $next
  }
  return NULL
}

# Cells that a net reaches through buffers, the buffers left out
proc net_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[single_path_cell $inst] && ![is_flop [$inst getMaster]] && ![[$inst getMaster] isBlock]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend loads $inst
      }
    }
  }
  return [lsort -unique $loads]
}

set flops [scan_flops $block $scan_excluded]
set scan_faults 0

# --------------------------------------------------------------------------
# Chains through the lanes
# --------------------------------------------------------------------------

set per_lane {}
for {set index 0} {$index < $lane_chains} {incr index} {
  set in_bterm  [$block findBTerm "$scan_in_port\[$index\]"]
  set out_bterm [$block findBTerm "$scan_out_port\[$index\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    fault scan "chain $index has no scan ports"
    incr scan_faults
    continue
  }
  set sinks [block_sinks [$in_bterm getNet]]
  if {[llength $sinks] != 1} {
    fault scan "chain $index enters [llength $sinks] block pins, not one"
    incr scan_faults
    continue
  }
  set entry  [lindex $sinks 0]
  set exit   [block_driver [$out_bterm getNet]]
  set lane   [[$entry getInst] getName]
  set in_pin [[$entry getMTerm] getName]
  if {$exit eq "NULL" || [$exit getInst] ne [$entry getInst] ||
      [string map [list $scan_out_port $scan_in_port] [[$exit getMTerm] getName]] ne $in_pin} {
    fault scan "chain $index enters $lane/$in_pin but does not leave by the same chain's output"
    incr scan_faults
    continue
  }
  dict incr per_lane $lane
}
dict for {lane count} $per_lane {
  if {$count != 4} {
    fault scan "$lane holds $count chains, not 4"
    incr scan_faults
  }
}

# --------------------------------------------------------------------------
# Chains of the top
# --------------------------------------------------------------------------

lassign $sync_stages first_stage second_stage
set domain_lengths {}
foreach {index clock} $top_chains {
  set walk [walk_chain $index]
  if {[dict get $walk problem] ne ""} {
    fault scan "chain $index [dict get $walk problem]"
    incr scan_faults
  }
  set order [dict get $walk flops]
  set roots {}
  for {set k 0} {$k < [llength $order]} {incr k} {
    set flop [lindex $order $k]
    if {[dict get $flops $flop] != 0} {
      fault scan "chain $index meets [$flop getName], which another chain holds"
      incr scan_faults
    }
    dict set flops $flop [expr {$index + 1}]
    dict set roots [clock_root [$flop findITerm CLK]] 1

    # a first stage feeds its own second stage and nothing else
    set name [$flop getName]
    set cut  [string first $first_stage $name]
    if {$cut < 0} {
      continue
    }
    set partner [string range $name 0 [expr {$cut - 1}]]$second_stage
    set next    [lindex $order [expr {$k + 1}]]
    if {$next eq "" || [string first $partner [$next getName]] != 0} {
      fault scan "chain $index goes from the first stage $name to [expr {$next eq {} ? {its end} : [$next getName]}]"
      incr scan_faults
    }
    foreach sink [net_loads [[$flop findITerm Q] getNet]] {
      if {[string first $partner [$sink getName]] != 0} {
        fault scan "the first stage $name feeds [$sink getName]"
        incr scan_faults
      }
    }
  }
  if {[dict keys $roots] ne [list $clock]} {
    fault scan "chain $index is clocked by [join [dict keys $roots] {, }], not $clock alone"
    incr scan_faults
  }
  dict lappend domain_lengths $clock [llength $order]
}

set loose 0
dict for {inst chain} $flops {
  if {$chain == 0} {
    incr loose
  }
}
if {$loose > 0} {
  fault scan "$loose scan flops lie on no chain"
  incr scan_faults
}
dict for {clock lengths} $domain_lengths {
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault scan "$clock chain lengths [join $lengths {, }] are uneven"
    incr scan_faults
  }
}
if {$scan_faults == 0 && ![string match "*scan: *" $faults]} {
  set summary {}
  dict for {clock lengths} $domain_lengths {
    lappend summary "$clock [join $lengths {, }]"
  }
  pass scan "[dict size $per_lane] lanes with 4 chains each, top chains of [join $summary {; }] flops"
}

# ==========================================================================
# Verdict
# ==========================================================================

if {[llength $faults] > 0} {
  puts "floorplan check FAILED: [llength $faults] faults in $def"
  exit 1
}
puts "floorplan check passed: $def"
