# ==========================================================================
# trees.tcl
# Clock and scan enable trees after their build
# ==========================================================================

# Cells that a tree passes through: buffers, inverters and clock gates.
proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

# Loads, tree cells, the largest fanout of any net and the depth of the
# tree below a port. A clock gate is passed through from its clock pin
# only, an enable pin ends there.
proc port_tree {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set loads   0
  set cells   0
  set fanout  0
  set depth   0
  set queue [list [list [$bterm getNet] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    set depth [expr {max($depth, $level)}]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr sinks
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set output [tree_output $inst]
      if {[tree_cell $inst] && $pin in {A CLK} && $output ne "NULL" && [$output getNet] ne "NULL"} {
        incr cells
        lappend queue [list [$output getNet] [expr {$level + 1}]]
      } else {
        incr loads
      }
    }
    set fanout [expr {max($fanout, $sinks)}]
  }
  return [dict create loads $loads cells $cells fanout $fanout depth $depth]
}

# Port that a pin is driven from through buffers and inverters, or the
# name of the first other driver.
proc pin_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return undriven
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "[[$iterm getInst] getName] traced through 64 cells"
}

# Every clock gate takes its clock from the tree of the clock port and its
# test enable from the scan enable port. Returns the gate count.
proc check_clock_gates {clock_port enable_port} {
  set faults {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
      continue
    }
    incr count
    set clock_root [pin_root [$inst findITerm CLK]]
    if {$clock_root ne $clock_port} {
      lappend faults "[$inst getName] takes its clock from $clock_root"
    }
    set enable_root [pin_root [$inst findITerm SCE]]
    if {$enable_root ne $enable_port} {
      lappend faults "[$inst getName] takes its test enable from $enable_root"
    }
  }
  if {[llength $faults] > 0} {
    flow_fail "clock gates" $faults
  }
  return $count
}
