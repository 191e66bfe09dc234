# ==========================================================================
# antennas.tcl
# Antenna ratios held under their limits by a margin
# ==========================================================================

# Ratios are held 20 % under the limits after routing, twice the margin
# that the check on the final GDS asks for, to allow for nets that the
# router sees only up to a block's abstract and for its reading of the
# ratios against the kit's deck.
set routed_antenna_margin 20

# ==========================================================================
# Ratios
# ==========================================================================

# Share of its limit that each gate pin reaches at its worst layer, read
# from the checker's detailed report, as a dict of pin name to
# {share ratio limit layer net}. Entries whose limit is given as 0 are
# the checker's own placeholders and are passed over.
proc antenna_pin_shares {report} {
  check_antennas -verbose -report_file $report
  flow_require_file $report "detailed antenna report"
  set handle [open $report]
  set shares {}
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line match net] ||
        [regexp {^\s+Pin:\s+(\S+)} $line match pin] ||
        [regexp {^\s+Layer:\s+(\S+)} $line match layer] ||
        [regexp {^\s+(?:Partial|Cumulative) area ratio:\s+(\S+)} $line match ratio]} {
      continue
    }
    if {[regexp {^\s+Required ratio:\s+(\S+)} $line match limit] && $ratio ne ""} {
      if {$limit > 0} {
        set share [expr {$ratio / $limit}]
        if {![dict exists $shares $pin] || $share > [lindex [dict get $shares $pin] 0]} {
          dict set shares $pin [list $share $ratio $limit $layer $net]
        }
      }
      set ratio ""
    }
  }
  close $handle
  return $shares
}

# Gate pins within the margin, in percent, of an antenna limit, with the
# worst of them in the log and every pin over half its limit in a short
# report. The checker's detailed report is large and is removed once
# read. Returns the pins within the margin as {pin net} pairs.
proc report_antenna_margin {stage report margin} {
  set detailed $report.detailed
  set shares [antenna_pin_shares $detailed]
  file delete $detailed

  set rows {}
  dict for {pin entry} $shares {
    if {[lindex $entry 0] >= 0.5} {
      lappend rows [list $pin {*}$entry]
    }
  }
  set rows [lsort -real -decreasing -index 1 $rows]
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle [format "%-6s %9s %9s  %-10s %-40s %s" share ratio limit layer net pin]
  foreach row $rows {
    lassign $row pin share ratio limit layer net
    puts $handle [format "%6.3f %9.2f %9.2f  %-10s %-40s %s" $share $ratio $limit $layer $net $pin]
  }
  close $handle

  set bound [expr {1.0 - $margin / 100.0}]
  set within {}
  set nets {}
  foreach row $rows {
    lassign $row pin share ratio limit layer net
    if {$share > $bound} {
      lappend within [list $pin $net]
      dict set nets $net 1
    }
  }
  if {[llength $rows] > 0} {
    lassign [lindex $rows 0] pin share ratio limit layer net
    puts [format "antenna %s: worst ratio %.1f of %.0f on %s, net %s at %s" $stage $ratio $limit $layer $net $pin]
  } else {
    puts "antenna $stage: no gate over half its limit"
  }
  puts "antenna $stage: [llength $within] gate pins on [dict size $nets] nets within $margin % of their limits"
  return $within
}

# ==========================================================================
# Repair to the margin
# ==========================================================================

proc cell_count {master} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      incr count
    }
  }
  return $count
}

# The checker names a pin by its cell as the design holds it, with the
# brackets of bus names escaped.
proc gate_instance {pin} {
  set block [ord::get_db_block]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "antenna report names $pin, whose cell is not in the design"
  }
  return $inst
}

# The router cures antenna violations only up to the limits, so a small
# change of routing can take a net over them again. Nets within the margin
# get bridges or diodes from a repair that keeps the margin. A net that a
# round leaves within it, where the repair found no higher layer for a
# bridge and no free site for a diode (long Metal5 and TopMetal1 wires at
# the top), gets a diode of its own beside each gate pin within the
# margin. Decap took every free site before routing, so it is taken out
# while the diodes find room and put back in the gaps left. The router
# then routes the changed nets again and cures its own work. Returns the
# rounds taken, and fails when the given rounds leave pins within the
# margin.
proc repair_antenna_margin {stage report margin rounds diode_master decap_masters decap_prefix route_args} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  if {$master eq "NULL"} {
    error "no diode cell $diode_master"
  }
  set round 0
  while {[llength [set within [report_antenna_margin $stage $report $margin]]] > 0} {
    if {$round == $rounds} {
      error "[llength $within] gate pins within $margin % of their antenna limits after $rounds rounds, see $report"
    }
    incr round

    set cells_before  [logic_cells]
    set diodes_before [cell_count $diode_master]
    set decap_removed [remove_decap $decap_prefix]
    if {$round == 1} {
      repair_antennas $diode_master -ratio_margin $margin
      set placed 0
    } else {
      foreach entry $within {
        lassign $entry pin net_name
        set gate [gate_instance $pin]
        lassign [$gate getLocation] x y
        add_diode $block $master [next_diode_name $block antenna_diode_] [$block findNet $net_name] $x $y
      }
      set placed [llength $within]
    }
    legalize_new_cells $cells_before
    lassign [insert_decap $decap_masters $decap_prefix] decap_count decap_sites
    global_connect
    set diodes [expr {[cell_count $diode_master] - $diodes_before}]
    lassign [cell_changes $cells_before [logic_cells]] added removed resized
    puts [format "antenna %s: round %d, %d diodes (%d beside their gates) and %d other cells added, %d of %d decap cells put back" \
      $stage $round $diodes $placed [expr {$added - $diodes}] $decap_count $decap_removed]

    detailed_route {*}$route_args
  }
  return $round
}
