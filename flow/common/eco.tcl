# ==========================================================================
# eco.tcl
# Repairs and spare reconnection on a routed database
# ==========================================================================

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

# Every corner's parasitics from the routed wires, written beside the
# stage as nominal, slow and fast SPEF and read for the timer. Both levels
# extract through this proc alone, so that an extraction with the metal
# fill can take its place.
proc extract_routed {platform stem scales} {
  write_corner_spefs $platform/IHP_rcx_patterns.rules $stem $scales
  read_corner_spefs $stem [dict keys $scales]
}

# --------------------------------------------------------------------------
# Figures by corner
# --------------------------------------------------------------------------

# Violations of one limit kind at one corner, and the worst slack against
# that limit, from the timer's own report.
proc corner_limit {kind corner} {
  with_output_to_variable text {
    report_check_types -max_$kind -corner $corner -violators
  }
  set count [regexp -all -line {\(VIOLATED\)\s*$} $text]
  with_output_to_variable text {
    report_check_types -max_$kind -corner $corner
  }
  set worst ""
  regexp -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $text match worst
  return [list $count $worst]
}

# Slew, capacitance and fanout limits at every corner with the test
# controls free of case analysis, as sign-off checks their trees like any
# other net, then setup and hold at every corner. The constraints are read
# again between the two, on the caller's parasitics. Returns the figures
# as a dict keyed by corner.
proc report_eco_figures {results stage corners count test_ports constraints} {
  set figures {}
  unset_case_analysis [get_ports $test_ports]
  foreach corner $corners {
    set line {}
    foreach kind {slew capacitance fanout} {
      lassign [corner_limit $kind $corner] violations worst
      dict set figures $corner $kind [list $violations $worst]
      lappend line "$violations $kind"
    }
    lassign [dict get $figures $corner slew] violations worst
    puts [format "electrical %s: %s violations, worst slew slack %s ns (%s, test controls free)" \
      $stage [join $line {, }] $worst $corner]
  }
  read_constraints $constraints
  set_propagated_clock [all_clocks]

  report_corner_timing $results $stage [lindex $corners 0] $corners $count
  foreach corner $corners {
    lassign [corner_slack $corner max] wns tns failing
    dict set figures $corner setup [list $wns $tns $failing]
    lassign [corner_slack $corner min] wns tns failing
    dict set figures $corner hold [list $wns $tns $failing]
  }
  foreach corner [lrange $corners 1 end] {
    lassign [dict get $figures $corner setup] wns tns failing
    puts [format "timing %s: setup WNS %.3f ns, TNS %.3f ns, %d endpoints failing (%s)" \
      $stage $wns $tns $failing $corner]
  }
  return $figures
}

# Standard cells by name and master, without fill and decap.
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      continue
    }
    dict set cells [$inst getName] [$master getName]
  }
  return $cells
}

# Cells added, removed and resized between two logic_cells lists.
proc cell_changes {before after} {
  set added 0
  set resized 0
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne $master} {
      incr resized
    }
  }
  set removed 0
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  return [list $added $removed $resized]
}

# ==========================================================================
# Edits on routed wires
# ==========================================================================

# Each signal net's pins with their cells, masters and places. A net whose
# text changes across an edit has had a pin added, taken away, resized or
# moved, and its wires no longer fit.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc changed_nets {before} {
  set block [ord::get_db_block]
  set nets {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend nets [$block findNet $name]
    }
  }
  return $nets
}

# Cells placed before the edit are made firm while the new and resized
# ones are legalized, so that nothing else moves, and are then set back.
proc legalize_new_cells {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Decap cells are taken out so that new cells find room, and put back in
# every gap after legalization, before the detailed route, as the routed
# flow places them. Returns the count removed.
proc remove_decap {prefix} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$prefix*" [$inst getName]] && [regexp {^sg13g2_decap_} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return $count
}

# Wires of the given nets are destroyed and the nets routed again, within
# the incremental session that the caller opened before its edits. The
# other nets keep their wires, though the router may move them to make
# way. Returns the global route's overflow.
proc reroute_nets {nets signal_layers congestion drc_report} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set overflow [route_with_congestion_count $congestion -end_incremental]
  lassign [split $signal_layers -] bottom_layer top_layer
  file mkdir [file dirname $drc_report]
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  return $overflow
}

# ==========================================================================
# Spare reconnection
# ==========================================================================

# Cells and their places, to prove that a change touched metal alone.
proc placement_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc check_metal_only {before} {
  set after  [placement_snapshot]
  set faults {}
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name was added"
    } elseif {[dict get $before $name] ne $place} {
      lappend faults "$name changed from [dict get $before $name] to $place"
    }
  }
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name was removed"
    }
  }
  if {[llength $faults] > 0} {
    flow_fail "cells changed in a metal-only change" $faults
  }
}

# A spare cell of spares.tcl takes part in the logic with no cell added
# or moved. Connections are pairs of a spare pin and either a net, which
# the pin joins, or a load pin (instance/pin), which leaves its net for a
# new net that the spare pin drives, so that the spare is spliced in
# ahead of it. Each pin leaves its tie net first. Only the nets whose pins
# changed get new wires. Returns the rerouted nets' names and the global
# route's overflow.
proc reconnect_spare {spare connections prefix signal_layers congestion drc_report} {
  set block [ord::get_db_block]
  set inst  [$block findInst $spare]
  if {$inst eq "NULL" || ![string match "$prefix*" $spare]} {
    error "$spare is not a spare cell"
  }
  set before [placement_snapshot]
  global_route -start_incremental

  set nets {}
  $inst setDoNotTouch 0
  foreach {pin target} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$spare has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
      $iterm disconnect
    }

    if {[regexp {^(.+)/([^/]+)$} $target match load_name load_pin] && [$block findInst $load_name] ne "NULL"} {
      set load [[$block findInst $load_name] findITerm $load_pin]
      if {$load eq "NULL" || [$load getNet] eq "NULL"} {
        error "$target is no connected pin"
      }
      dict set nets [[$load getNet] getName] [$load getNet]
      set net [odb::dbNet_create $block ${spare}_$pin]
      $load disconnect
      $load connect $net
    } else {
      set net [$block findNet $target]
      if {$net eq "NULL"} {
        error "no net $target for $spare/$pin"
      }
    }
    $iterm connect $net
    dict set nets [$net getName] $net
  }
  $inst setDoNotTouch 1

  set overflow [reroute_nets [dict values $nets] $signal_layers $congestion $drc_report]
  check_metal_only $before
  return [list [dict keys $nets] $overflow]
}
