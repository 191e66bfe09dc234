# ==========================================================================
# check_floorplan.tcl
# Placed lane against its floorplan and scan targets
# ==========================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/quinoa_lane/setup.tcl
source $root/scripts/check_common.tcl

# --------------------------------------------------------------------------
# Targets of the specification
# --------------------------------------------------------------------------

set aspect_target       1.5
set aspect_tolerance    0.001
set utilization_target  53.0
set utilization_growth  8.0

# The lane's 16-item work queue came after RTL freeze, and the outline of
# the limits holds, so the lane is denser than the target. While
# signoff/pending lists lane_utilization, a placed utilization up to
# utilization_open and a flow sizing up to sizing_open are open items;
# beyond them, or without the row, they fail.
set utilization_open    56.0
set sizing_open         58.5
set pending_file        $root/signoff/pending
set port_edge           east
set port_layer          Metal3
set supply_layer        Metal5
set sram_count          4
set chain_count         4
set keepout_least       5.0
set limits_file         $root/signoff/quinoa_lane.limits.toml

set def [flow_env CHECK_DEF $results/6_dplace.def]
flow_require_file $def "placed lane"
flow_require_file $limits_file "lane limits"


read_kit_lefs $platform $macros
read_def $def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ==========================================================================
# Outline and utilization
# ==========================================================================

set width  [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  fault outline [format "%.2f x %.2f um is %.4f:1, not %.1f:1" $width $height $aspect $aspect_target]
} else {
  pass outline [format "%.2f x %.2f um, %.4f:1" $width $height $aspect]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [box_area [$inst getMaster]]}]
  } else {
    set cell_area [expr {$cell_area + [box_area [$inst getMaster]]}]
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set least       [expr {$utilization_target - $utilization_growth}]
set sizing      [expr {$target_utilization * 100.0}]

set listed 0
if {[file exists $pending_file]} {
  set channel [open $pending_file r]
  set listed  [regexp -line {^lane_utilization\s} [read $channel]]
  close $channel
}

if {abs($sizing - $utilization_target) > 1e-6} {
  set text "the flow sizes the core for $sizing %, not $utilization_target %"
  if {$listed && $sizing <= $sizing_open} {
    open_item utilization "$text, listed as lane_utilization in signoff/pending"
  } else {
    fault utilization $text
  }
}
if {$utilization > $utilization_target || $utilization < $least} {
  set text [format "%.1f %% lies outside %.1f to %.1f %%" $utilization $least $utilization_target]
  if {$listed && $utilization > $utilization_target && $utilization <= $utilization_open} {
    open_item utilization [format "%s, listed as lane_utilization in signoff/pending, at most %.1f %%" \
      $text $utilization_open]
  } else {
    fault utilization $text
  }
} else {
  pass utilization [format "%.1f %% of the core" $utilization]
}

# ==========================================================================
# Macros and keep-outs
# ==========================================================================

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != $sram_count} {
  fault macros "[llength $srams] instances of $sram_master, not $sram_count"
}

set grid      [$tech getManufacturingGrid]
set site_x    [[[lindex [$block getRows] 0] getSite] getWidth]
set middle_y  [expr {([$core yMin] + [$core yMax]) / 2}]
set row_step  [ord::microns_to_dbu $row_height]
set west_most {}
foreach inst $srams {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getOrigin] x y
  set north [expr {([$box yMin] + [$box yMax]) / 2 > $middle_y}]
  set want  [expr {$north ? "R0" : "MX"}]

  if {![$inst isFixed]} {
    fault macros "$name is not fixed"
  }
  if {[$inst getOrient] ne $want} {
    fault macros "$name is [$inst getOrient], its pins must face the logic ($want)"
  }
  if {$x % $grid != 0 || $y % $grid != 0 || ($x - [$core xMin]) % $site_x != 0} {
    fault macros "$name at ([um $x], [um $y]) is off the site or manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fault macros "$name lies outside the core"
  }
  if {$north && [$core yMax] - [$box yMax] >= $row_step ||
      !$north && [$box yMin] - [$core yMin] >= $row_step} {
    fault macros "$name does not stand against the [expr {$north ? {north} : {south}}] edge"
  }
  dict lappend west_most $north [$box xMin]
}
dict for {north edges} $west_most {
  if {[tcl::mathfunc::min {*}$edges] != [$core xMin]} {
    fault macros "the [expr {$north ? {north} : {south}}] SRAM row does not start at the west edge"
  }
}
if {![string match "*macros:*" $faults]} {
  pass macros "[llength $srams] SRAMs against the north and south edges, pins facing the logic"
}

# keep-out around each SRAM, counted from the cells' outlines
set keepout [ord::microns_to_dbu [expr {max($macro_halo, $keepout_least)}]]
if {$macro_halo < $keepout_least} {
  fault keepout "the flow's halo of $macro_halo um is under $keepout_least um"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $keepout && [$box xMin] < [$keep xMax] + $keepout &&
        [$box yMax] > [$keep yMin] - $keepout && [$box yMin] < [$keep yMax] + $keepout} {
      incr intruders
      if {$intruders <= 5} {
        fault keepout "[$inst getName] lies within [um $keepout] um of [$sram getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass keepout "no cell within [um $keepout] um of an SRAM"
}

# ==========================================================================
# Pins
# ==========================================================================

set group_spans {}
set pin_faults  0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set type  [[$bterm getNet] getSigType]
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
      incr signal_pins
      if {$layer ne $port_layer} {
        fault pins "$name is on $layer, not $port_layer"
        incr pin_faults
      }
      if {[$shape xMax] != [$die xMax]} {
        fault pins "$name is not on the $port_edge edge"
        incr pin_faults
      }
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set group [pin_group $name $pin_group_patterns]
      if {![dict exists $group_spans $group]} {
        dict set group_spans $group [list $y $y]
      }
      lassign [dict get $group_spans $group] low high
      dict set group_spans $group [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    }
  }
}

# groups must not interleave, load northmost and pixels southmost
set order {}
dict for {group span} $group_spans {
  lappend order [list $group {*}$span]
}
set order [lsort -integer -decreasing -index 2 $order]
for {set i 1} {$i < [llength $order]} {incr i} {
  if {[lindex $order $i 2] >= [lindex $order [expr {$i - 1}] 1]} {
    fault pins "pin groups [lindex $order [expr {$i - 1}] 0] and [lindex $order $i 0] interleave"
    incr pin_faults
  }
}
if {[lindex $order 0 0] ne "load" || [lindex $order end 0] ne "pixel"} {
  fault pins "groups run [join [lmap entry $order {lindex $entry 0}] {, }] from north, not load first and pixel last"
  incr pin_faults
}
if {$pin_faults == 0} {
  pass pins "$signal_pins ports on the $port_edge edge, groups [join [lmap entry $order {lindex $entry 0}] {, }] from north"
}

# ==========================================================================
# Routing layers
# ==========================================================================

set limits [read [set handle [open $limits_file]]]
close $handle
if {![regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits match top_layer]} {
  fault layers "no top_layer in $limits_file"
  set top_layer Metal4
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set flow_top  [lindex [split $signal_layers -] 1]
if {[[$tech findLayer $flow_top] getRoutingLevel] > $top_level} {
  fault layers "the flow routes signals up to $flow_top, above $top_layer"
}
if {[[$tech findLayer $port_layer] getRoutingLevel] > $top_level} {
  fault layers "ports on $port_layer lie above $top_layer"
}


set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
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
  fault layers "$wire_faults wires above $top_layer (signals) or $supply_layer (grid)"
} else {
  pass layers "signals up to $flow_top, grid up to $supply_layer, TopMetal1 left free"
}

# ==========================================================================
# Scan chains
# ==========================================================================

set flops [scan_flops $block]

set lengths {}
set scan_faults 0
for {set index 0} {$index < $chain_count} {incr index} {
  set walk [walk_chain $index]
  if {[dict get $walk problem] ne ""} {
    fault scan "chain $index [dict get $walk problem]"
    incr scan_faults
  }
  set roots {}
  foreach flop [dict get $walk flops] {
    if {[dict get $flops $flop] != 0} {
      fault scan "chain $index meets [$flop getName], which chain [expr {[dict get $flops $flop] - 1}] holds"
      incr scan_faults
    }
    dict set flops $flop [expr {$index + 1}]
    dict set roots [clock_root [$flop findITerm CLK]] 1
  }
  if {[dict size $roots] > 1} {
    fault scan "chain $index crosses the clock domains [join [dict keys $roots] {, }]"
    incr scan_faults
  }
  lappend lengths [llength [dict get $walk flops]]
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
if {[llength $lengths] == $chain_count &&
    [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault scan "chain lengths [join $lengths {, }] are uneven"
  incr scan_faults
}
if {$scan_faults == 0 && ![string match "*scan: *" $faults]} {
  pass scan "$chain_count chains of [join $lengths {, }] flops, each in one clock domain"
}

# ==========================================================================
# Verdict
# ==========================================================================

if {[llength $faults] > 0} {
  puts "floorplan check FAILED: [llength $faults] faults in $def"
  exit 1
}
if {[llength $::open_items] > 0} {
  puts "floorplan check passed with [llength $::open_items] open items: $def"
} else {
  puts "floorplan check passed: $def"
}
