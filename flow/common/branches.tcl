# ==========================================================================
# branches.tcl
# Clock branches behind root gates and their arrivals
# ==========================================================================

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

proc clock_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Input pins that a net reaches through buffers and inverters. Antenna
# diodes are loads but no sinks.
proc net_sinks {net} {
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
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[clock_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
        continue
      }
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# Gates that a clock port reaches before any other cell.
proc root_gates {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set gates {}
  foreach iterm [net_sinks [$bterm getNet]] {
    set inst [$iterm getInst]
    if {[clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }
  return $gates
}

# Branches of a clock port as a dict of sink pins: "free" holds what the
# port reaches without a gate, and each root gate has its own entry. Sinks
# behind a further gate count to the branch of the gate in front of it.
proc clock_branches {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set branches [dict create free {}]
  foreach iterm [net_sinks $net] {
    set inst [$iterm getInst]
    if {![clock_gate $inst]} {
      dict lappend branches free $iterm
      continue
    }
    set queue [list [[$inst findITerm GCLK] getNet]]
    set pins {}
    while {[llength $queue] > 0} {
      set gated [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach sink [net_sinks $gated] {
        set sink_inst [$sink getInst]
        if {[clock_gate $sink_inst]} {
          lappend queue [[$sink_inst findITerm GCLK] getNet]
        } else {
          lappend pins $sink
        }
      }
    }
    dict set branches [$inst getName] $pins
  }
  return $branches
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------

# Early and late arrival of the rising clock edge at a pin, at one corner.
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text match early late]} {
    error "no rising clock arrival at [get_full_name $pin] ($corner)"
  }
  return [list $early $late]
}

# Clock latency inside a block as its timing view states it: the least
# early and the largest late value of its clock tree path tables.
proc view_latency {lib pin} {
  flow_require_file $lib "timing view"
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp -indices "\n    pin\\(\"?$pin\"?\\)" $text where]} {
    error "$lib has no pin $pin"
  }
  set from [lindex $where 1]
  set to   [string first "\n    pin(" $text $from]
  set body [string range $text $from [expr {$to < 0 ? "end" : $to}]]
  set groups [split [string map [list "timing()" \x01] $body] \x01]
  set latency {}
  foreach side {min max} {
    set values {}
    foreach group $groups {
      if {[string first "timing_type : ${side}_clock_tree_path;" $group] < 0} {
        continue
      }
      foreach {match list} [regexp -all -inline {values\("([^"]*)"\)} $group] {
        lappend values {*}[split $list ,]
      }
    }
    if {[llength $values] == 0} {
      error "$lib gives pin $pin no ${side}_clock_tree_path"
    }
    lappend latency [expr {$side eq "min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
  }
  return $latency
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

# One line a branch and corner: the sinks' earliest and latest arrival and
# the mean of their midpoints, with a block pin's own latency added from
# the view of that corner. The offset is the branch mean less the free
# branch's. views is {corner {master lib ...}}.
proc report_clock_branches {port corners views report} {
  set branches [clock_branches $port]
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle [format "%-44s %-5s %9s %9s %9s" pin corner early late view]
  set result {}
  foreach corner $corners {
    set free_mean {}
    dict for {branch iterms} $branches {
      if {[llength $iterms] == 0} {
        continue
      }
      set earliest 1e9
      set latest  -1e9
      set sum     0.0
      foreach iterm $iterms {
        set name [iterm_name $iterm]
        lassign [rise_arrival [get_pins $name] $corner] early late
        set master [[[$iterm getInst] getMaster] getName]
        set inside {0.0 0.0}
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set inside [view_latency [dict get $views $corner $master] [[$iterm getMTerm] getName]]
        }
        puts $handle [format "%-44s %-5s %9.4f %9.4f %9s" $name $corner $early $late [join $inside :]]
        set early   [expr {$early + [lindex $inside 0]}]
        set late    [expr {$late + [lindex $inside 1]}]
        set earliest [expr {min($earliest, $early)}]
        set latest   [expr {max($latest, $late)}]
        set sum      [expr {$sum + ($early + $late) / 2.0}]
      }
      set mean [expr {$sum / [llength $iterms]}]
      if {$branch eq "free"} {
        set free_mean $mean
      }
      set offset [expr {$free_mean eq "" ? 0.0 : $mean - $free_mean}]
      puts [format "branch          %-4s %-34s %5d sinks %-4s %6.3f to %6.3f ns, mean %6.3f, spread %5.3f, offset %+6.3f" \
        $port $branch [llength $iterms] $corner $earliest $latest $mean [expr {$latest - $earliest}] $offset]
      dict set result $corner $branch [list $earliest $latest $mean]
    }
  }
  close $handle
  return $result
}

# --------------------------------------------------------------------------
# Gates
# --------------------------------------------------------------------------

# Every clock gate takes its clock from the tree of one of the clock ports
# and its test enable from the scan enable port, as pin_root traces them.
# Returns the gate count by clock port.
proc check_gate_roots {clock_ports enable_port} {
  set faults {}
  set counts {}
  foreach port $clock_ports {
    dict set counts $port 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![clock_gate $inst]} {
      continue
    }
    set clock_root [pin_root [$inst findITerm CLK]]

    # A leaf gate may sit behind a root gate, which the same port clocks.
    if {[regexp {^(.*)/GCLK$} $clock_root match front]} {
      set front_inst [[ord::get_db_block] findInst $front]
      if {$front_inst ne "NULL" && [clock_gate $front_inst]} {
        set clock_root [pin_root [$front_inst findITerm CLK]]
      }
    }
    if {$clock_root ni $clock_ports} {
      lappend faults "[$inst getName] takes its clock from $clock_root"
    } else {
      dict incr counts $clock_root
    }
    set enable_root [pin_root [$inst findITerm SCE]]
    if {$enable_root ne $enable_port} {
      lappend faults "[$inst getName] takes its test enable from $enable_root"
    }
  }
  if {[llength $faults] > 0} {
    flow_fail "clock gates" $faults
  }
  return $counts
}
