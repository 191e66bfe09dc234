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
# buffers or sizes, with the given share of each slew limit in hand.
# Returns the count of nets repaired.
proc repair_violator_nets {{slew_margin 0}} {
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
  repair_design -slew_margin $slew_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
  return [llength $nets]
}

# Nets of the buffer trees behind the given input ports, each buffer and
# inverter followed to its own output net.
proc port_tree_nets {ports} {
  set block [ord::get_db_block]
  set nets  {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

# Design repair on the trees of the given ports alone, with a share of each
# slew limit in hand. Every other signal net is held. Returns the count of
# tree nets.
proc repair_port_trees {ports slew_margin} {
  set nets [port_tree_nets $ports]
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
  repair_design -slew_margin $slew_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
  return [llength $nets]
}
