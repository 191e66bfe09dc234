# ==========================================================================
# check_common.tcl
# Procedures common to the floorplan checks
# ==========================================================================

# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------

set faults {}
proc fault {group text} {
  lappend ::faults "$group: $text"
  puts "FAIL $group: $text"
}
proc pass {group text} {
  puts "pass $group: $text"
}

# A miss that signoff/pending lists, within the bound its check gives
set ::open_items {}
proc open_item {group text} {
  lappend ::open_items "$group: $text"
  puts "OPEN $group: $text"
}

# --------------------------------------------------------------------------
# Geometry and wires
# --------------------------------------------------------------------------

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# highest routing level that a net's wire reaches
proc wire_top_level {wire} {
  set top   0
  set walk  [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $shape]} {
      set top [expr {max($top, [[$shape cget -layer] getRoutingLevel])}]
    }
  }
  return $top
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

proc is_flop {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" &&
                [$master findMTerm D] ne "NULL"}]
}

proc single_path_cell {inst} {
  set inputs  0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Scan data sinks and output ports reached from a net through buffers.
proc scan_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend sinks [list flop $inst]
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

# Root of a clock pin: its port through buffers and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set inst [$candidate getInst]
        if {[$inst findITerm GCLK] eq $candidate} {
          set next [$inst findITerm CLK]
        } elseif {[single_path_cell $inst]} {
          foreach pin [$inst getITerms] {
            if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] in {SIGNAL CLOCK}} {
              set next $pin
            }
          }
        } else {
          return "[$inst getName]/[[$candidate getMTerm] getName]"
        }
      }
    }
    if {$next eq "NULL"} {
      return unclocked
    }
    set net [$next getNet]
  }
  return unclocked
}

# Scan flops by instance, each marked 0 until a chain claims it. Flops
# without a scan pin are faults.
# Flops whose names match one of the excluded patterns stay off the chains
# by design and must not be scan flops.
proc scan_flops {block {excluded {}}} {
  set flops {}
  set plain 0
  set kept  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
      continue
    }
    set is_scan [expr {[$master findMTerm SCD] ne "NULL"}]
    set left_out 0
    foreach pattern $excluded {
      if {[string match $pattern [$inst getName]]} {
        set left_out 1
      }
    }
    if {$left_out} {
      if {$is_scan} {
        fault scan "[$inst getName] is excluded from the chains but is a scan flop"
      }
      incr kept
      continue
    }
    if {!$is_scan} {
      incr plain
      if {$plain <= 5} {
        fault scan "[$inst getName] ([$master getName]) is not a scan flop"
      }
      continue
    }
    dict set flops $inst 0
  }
  if {$plain > 5} {
    fault scan "$plain flops in all are not scan flops"
  }
  if {[llength $excluded] > 0} {
    if {$kept == 0} {
      fault scan "no flop matches the exclusions [join $excluded {, }]"
    } else {
      pass scan "$kept flops left out of the chains as excluded: [join $excluded {, }]"
    }
  }
  return $flops
}

# Follows a chain from its scan input through the scan data pins to its
# scan output, and gives its flops in order and what went wrong, if
# anything.
proc walk_chain {index} {
  set block    [ord::get_db_block]
  set in_port  "$::scan_in_port\[$index\]"
  set out_port "$::scan_out_port\[$index\]"
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL"} {
    return [dict create flops {} problem "has no port $in_port"]
  }
  set net   [$bterm getNet]
  set order {}
  set seen  {}
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      return [dict create flops $order \
        problem "forks or stops after [llength $order] flops ([llength $sinks] scan sinks)"]
    }
    lassign [lindex $sinks 0] kind target
    if {$kind eq "port"} {
      if {$target ne $out_port} {
        return [dict create flops $order problem "ends at $target, not $out_port"]
      }
      return [dict create flops $order problem ""]
    }
    if {[dict exists $seen $target]} {
      return [dict create flops $order problem "meets [$target getName] a second time"]
    }
    dict set seen $target 1
    lappend order $target
    set net [[$target findITerm Q] getNet]
  }
}

# The kit's LEFs and the macros of the level: the SRAMs in the lane, the
# lane's abstract at the top.
proc read_level_lefs {level} {
  global platform macros lane_lef
  if {$level eq "quinoa_mbe"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    flow_require_file $lane_lef "lane abstract"
    read_lef $lane_lef
  } else {
    read_kit_lefs $platform $macros
  }
}
