# ==========================================================================
# limits.tcl
# Slew and fanout repair confined to the nets that break them
# ==========================================================================

# Signal nets with a pin over its slew, capacitance or fanout limit, from
# the timer's report of violators. Clock nets are left to the tree.
proc limit_violator_nets {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set block [ord::get_db_block]
  set nets  {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match pin_name]} {
      continue
    }
    if {![regexp {^(.*)/([^/]+)$} $pin_name match inst_name pin]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[sta::is_clock [sta::find_pin $pin_name]]} {
      continue
    }
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# A repair of the whole design on the routed estimate buffers hundreds of
# nets that meet their limits, and the new wires overflow a crowded route.
# Every other net is held for this repair, so that only the violators get
# buffers or sizes. Returns the count of nets repaired.
proc repair_violator_nets {} {
  set nets [limit_violator_nets]
  if {[llength $nets] == 0} {
    return 0
  }
  set wanted {}
  foreach net $nets {
    dict set wanted [$net getName] 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $wanted [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }
  return [llength $nets]
}
