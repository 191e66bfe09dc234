# ==========================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ==========================================================================

# Scan twins of the kit's flops, with the same pins and two more.
set scan_flop_map {
  sg13g2_dfrbp_1    sg13g2_sdfrbp_1
  sg13g2_dfrbp_2    sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}

# Cells that turn a clock's edge over on its way to the flops.
set inverting_masters {^sg13g2_inv_}

# Asynchronous reset pin of the scan flops
set scan_reset_pin RESET_B

proc scan_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $name"
  }
  return $iterm
}

# The net on an output pin, made if the pin drives nothing yet.
proc scan_output_net {inst pin} {
  set iterm [scan_pin $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  return [$bterm getNet]
}

# ==========================================================================
# Swap
# ==========================================================================

# Each flop of the map is rebuilt as its scan twin under the same name,
# with the same nets and place. The scan data pin loops back from the
# flop's own output until the chains are stitched, so that no input is
# left open.
proc scan_swap {flop_map enable_port {excluded {}}} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set enable [scan_port_net $enable_port]
  set flops  {}
  set kept   0

  foreach inst [$block getInsts] {
    if {![dict exists $flop_map [[$inst getMaster] getName]]} {
      continue
    }
    set plain 0
    foreach pattern $excluded {
      if {[string match $pattern [$inst getName]]} {
        set plain 1
      }
    }
    if {$plain} {
      incr kept
    } else {
      lappend flops $inst
    }
  }
  if {[llength $excluded] && $kept == 0} {
    error "no flop matches the scan exclusions $excluded"
  }

  foreach inst $flops {
    set twin [$db findMaster [dict get $flop_map [[$inst getMaster] getName]]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [scan_pin $scan $pin] connect $net
    }
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setLocation $x $y
      $scan setPlacementStatus $status
    }

    [scan_pin $scan SCE] connect $enable
    [scan_pin $scan SCD] connect [scan_output_net $scan Q]
  }

  global_connect
  puts "scan: [llength $flops] flops swapped, $kept left out of the chains"
  return [llength $flops]
}

# --------------------------------------------------------------------------
# Chains of hardened blocks
# --------------------------------------------------------------------------

# A chain that enters a block of the given master from the port in[i]
# leaves the block on the same chain's output pin and reaches out[i]. The
# RTL ties the out ports low until this step.
proc scan_pass_through {master_name in_port out_port} {
  set block [ord::get_db_block]
  set count 0

  # The blocks are listed first, since the loop removes dead tie cells.
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend blocks $inst
    }
  }
  foreach inst $blocks {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp "^$in_port\\\[(\\d+)\\\]\$" $pin match chain]} {
        continue
      }
      set port {}
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
          if {[regexp "^$in_port\\\[\\d+\\\]\$" [$bterm getName]]} {
            set port [$bterm getName]
          }
        }
      }
      if {$port eq ""} {
        error "[$inst getName]/$pin is not driven by a $in_port port"
      }
      regexp {\[(\d+)\]} $port match index

      set output [scan_pin $inst "$out_port\[$chain\]"]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$out_port\[$chain\]"]
        $output connect $net
      }
      set bterm [$block findBTerm "$out_port\[$index\]"]
      if {$bterm eq "NULL"} {
        error "no port $out_port\[$index\]"
      }
      set old [$bterm getNet]
      $bterm disconnect
      $bterm connect $net
      scan_remove_dead $old
      incr count
    }
  }
  if {$count == 0} {
    error "no scan chain passes through a $master_name"
  }
  puts "scan: $count chains pass through the ${master_name}s"
  return $count
}

# ==========================================================================
# Clock domains
# ==========================================================================

# The port and edge that drive a clock or enable pin, traced back through
# buffers, inverters and clock gates. A signal made by other logic is
# named by the pin that makes it.
proc scan_clock_domain {iterm inverting} {
  set edge rise
  set net  [$iterm getNet]

  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName] $edge"
      }
    }

    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return unclocked
    }

    set inst   [$driver getInst]
    set master [$inst getMaster]
    set inputs {}
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend inputs $pin
      }
    }

    set clock_pin [$inst findITerm CLK]
    if {[[$driver getMTerm] getName] eq "GCLK" && $clock_pin ne "NULL"} {
      set next $clock_pin
    } elseif {[llength $inputs] == 1} {
      set next [lindex $inputs 0]
      if {[regexp $inverting [$master getName]]} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName] $edge"
    }
    set net [$next getNet]
  }
  error "clock of [[$iterm getInst] getName] traced through 64 cells"
}

# ==========================================================================
# Stitch
# ==========================================================================

# Nearest die edge to a point, and the point's place along that edge and
# its depth into the die.
proc scan_edge_frame {x y die} {
  set distances [list \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc scan_frame {edge x y die} {
  switch $edge {
    west  { return [list $y [expr {$x - [$die xMin]}]] }
    east  { return [list $y [expr {[$die xMax] - $x}]] }
    south { return [list $x [expr {$y - [$die yMin]}]] }
    north { return [list $x [expr {[$die yMax] - $y}]] }
  }
}

proc scan_pin_point {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops given as {name along depth} into strips of the given depth,
# running along each strip in turn one way and the other.
proc scan_snake {flops strip outward} {
  set strips {}
  foreach flop $flops {
    dict lappend strips [expr {int([lindex $flop 2] / $strip)}] $flop
  }
  set order {}
  set forward 1
  set keys [lsort -integer [dict keys $strips]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set sorted [lsort -real -index 1 [dict get $strips $key]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }
  return $order
}

# Unloaded buffers, inverters and tie cells behind a net are removed, with
# the net, once the port they fed has moved away.
proc scan_remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return
    }
    set driver $iterm
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }

  set inst   [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
      lappend inputs [$iterm getNet]
    } elseif {$type eq "SIGNAL" && $iterm ne $driver && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  if {[llength $inputs] > 1} {
    return
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_dead $input
  }
}

# Flops of each clock domain are cut into bands along the edge that holds
# the scan ports, one band a chain, in the order of the ports. Each chain
# runs into the die on one half of its band and back on the other, so it
# starts and ends near its ports. Chains of a domain differ in length by
# one flop at most. Stages, if given, names the first and second stage of
# the synchronizers, which are then paired (scan_pair_stages). Every chain
# ends on a flop with the domain's reset (scan_reset_ends).
proc scan_stitch {chains enable_port in_port out_port strip inverting report {stages {}}} {
  set block  [ord::get_db_block]
  set die    [$block getDieArea]

  set domains {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL" ||
        [$master findMTerm CLK] eq "NULL"} {
      continue
    }
    if {[scan_clock_domain [$inst findITerm SCE] $inverting] ne "$enable_port rise"} {
      error "[$inst getName] uses its scan enable for another purpose"
    }
    set domain [scan_clock_domain [$inst findITerm CLK] $inverting]
    if {![dict exists $chains [lindex $domain 0]]} {
      error "[$inst getName] is clocked by $domain, which has no scan chain"
    }
    dict lappend domains $domain $inst
  }

  set clocks {}
  foreach domain [dict keys $domains] {
    dict lappend clocks [lindex $domain 0] $domain
  }
  dict for {clock edges} $clocks {
    if {[llength $edges] > 1} {
      error "clock $clock reaches flops on both edges, which a chain without lockup latches cannot take"
    }
  }

  file mkdir [file dirname $report]
  set file [open $report w]
  set total 0
  dict for {domain flops} $domains {
    set indices [dict get $chains [lindex $domain 0]]

    # chain order along the port edge
    set ports {}
    foreach index $indices {
      lassign [scan_pin_point "$in_port\[$index\]"] x y
      set edge [scan_edge_frame $x $y $die]
      lappend ports [list $index {*}[scan_frame $edge $x $y $die]]
    }
    set ports [lsort -real -index 1 $ports]

    # flops in the same frame
    set placed {}
    foreach inst $flops {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend placed [list $inst {*}[scan_frame $edge $x $y $die]]
    }
    set placed [lsort -real -index 1 $placed]

    set count [llength $placed]
    set bands [llength $ports]
    set strip_dbu [ord::microns_to_dbu $strip]
    set orders {}
    for {set band 0} {$band < $bands} {incr band} {
      set first [expr {$band * $count / $bands}]
      set last  [expr {($band + 1) * $count / $bands - 1}]
      set members [lrange $placed $first $last]
      set index   [lindex $ports $band 0]
      set in_along  [lindex $ports $band 1]
      lassign [scan_pin_point "$out_port\[$index\]"] x y
      set out_along [lindex [scan_frame $edge $x $y $die] 0]

      # out on the half nearer the input, back on the other
      set half  [expr {[llength $members] / 2}]
      set lower [lrange $members 0 [expr {$half - 1}]]
      set upper [lrange $members $half end]
      if {$in_along > $out_along} {
        set order [concat [scan_snake $upper $strip_dbu 1] [scan_snake $lower $strip_dbu 0]]
      } else {
        set order [concat [scan_snake $lower $strip_dbu 1] [scan_snake $upper $strip_dbu 0]]
      }
      lappend orders [lmap flop $order {lindex $flop 0}]
    }

    if {[llength $stages] == 2} {
      set orders [scan_pair_stages $orders {*}$stages]
    }

    set outputs {}
    foreach port $ports {
      set index [lindex $port 0]
      lappend outputs [list $index {*}[scan_pin_point "$out_port\[$index\]"]]
    }
    set orders [scan_reset_ends $orders $outputs $domain $stages]

    for {set band 0} {$band < $bands} {incr band} {
      set index [lindex $ports $band 0]
      set order [lindex $orders $band]
      set net [scan_port_net "$in_port\[$index\]"]
      puts $file "chain $index $domain [llength $order]"
      foreach inst $order {
        set scan_data [scan_pin $inst SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [scan_output_net $inst Q]
        puts $file "  [$inst getName]"
      }

      set bterm [$block findBTerm "$out_port\[$index\]"]
      set old [$bterm getNet]
      $bterm disconnect
      $bterm connect $net
      scan_remove_dead $old

      puts [format "scan: chain %d (%s) %d flops" $index $domain [llength $order]]
      incr total [llength $order]
    }
  }
  close $file
  return $total
}

# --------------------------------------------------------------------------
# Synchronizers
# --------------------------------------------------------------------------

# Second stage of a synchronizer's first stage, among the given flops.
proc scan_partner {inst orders first second} {
  set name  [$inst getName]
  set start [string first $first $name]
  set want  [string range $name 0 [expr {$start - 1}]]$second
  foreach order $orders {
    foreach other $order {
      set other_name [$other getName]
      if {[string first $want $other_name] == 0 &&
          ![string is wordchar [string index $other_name [string length $want]]]} {
        return $other
      }
    }
  }
  error "$name has no second stage $want on a chain of its clock"
}

# Puts each synchronizer's second stage right behind its first stage, so
# that the first stage feeds nothing else and never ends a chain. A second
# stage on another chain trades places with the flop that stood behind the
# first stage (or ahead of it, where it ended the chain), which keeps the
# chain lengths. Orders is a list of chains, each a list of flops.
proc scan_pair_stages {orders first second} {
  set firsts {}
  foreach order $orders {
    foreach inst $order {
      if {[string first $first [$inst getName]] >= 0} {
        lappend firsts $inst
      }
    }
  }

  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach inst $firsts {
      set partner [scan_partner $inst $orders $first $second]
      set a -1
      set b -1
      for {set c 0} {$c < [llength $orders]} {incr c} {
        set i_here [lsearch -exact [lindex $orders $c] $inst]
        set j_here [lsearch -exact [lindex $orders $c] $partner]
        if {$i_here >= 0} {
          set a $c
          set i $i_here
        }
        if {$j_here >= 0} {
          set b $c
          set j $j_here
        }
      }
      set chain_a [lindex $orders $a]
      if {[lindex $chain_a [expr {$i + 1}]] eq $partner} {
        continue
      }
      incr moved

      if {$a == $b} {
        set chain_a [lreplace $chain_a $j $j]
        set i [lsearch -exact $chain_a $inst]
        lset orders $a [linsert $chain_a [expr {$i + 1}] $partner]
        continue
      }

      set chain_b [lreplace [lindex $orders $b] $j $j]
      if {$i + 1 < [llength $chain_a]} {
        set other [lindex $chain_a [expr {$i + 1}]]
        lset chain_a [expr {$i + 1}] $partner
      } else {
        set other [lindex $chain_a [expr {$i - 1}]]
        set chain_a [linsert [lreplace $chain_a [expr {$i - 1}] [expr {$i - 1}]] end $partner]
      }
      lset orders $a $chain_a
      lset orders $b [linsert $chain_b $j $other]
    }
    if {$moved == 0} {
      puts "scan: [llength $firsts] synchronizers, each first stage followed by its second"
      return $orders
    }
  }
  error "synchronizer stages could not be paired on the chains"
}

# --------------------------------------------------------------------------
# Chain ends
# --------------------------------------------------------------------------

# The port or cell output behind a flop's reset pin, traced back through
# buffers and inverters. A reset held by a tie cell, or a flop without
# one, gives constant.
proc scan_reset_source {flop} {
  set iterm [$flop findITerm $::scan_reset_pin]
  if {$iterm eq "NULL"} {
    return constant
  }
  set net [$iterm getNet]

  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return constant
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
      return constant
    }

    set inst   [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        lappend inputs $pin
      }
    }
    switch [llength $inputs] {
      0       { return constant }
      1       { set net [[lindex $inputs 0] getNet] }
      default { return "[$inst getName]/[[$driver getMTerm] getName]" }
    }
  }
  error "reset of [$flop getName] traced through 64 cells"
}

# A flop whose output is a port already would join two ports on one net.
proc scan_drives_port {inst} {
  set net [[scan_pin $inst Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc scan_is_stage {inst stages} {
  foreach stage $stages {
    if {[string first $stage [$inst getName]] >= 0} {
      return 1
    }
  }
  return 0
}

# Ends every chain on a flop that the domain's reset clears, so that
# scan_out is known after a reset in functional mode. The domain's reset is
# the one that most of its flops use. A chain moves its own cleared flop
# nearest its output port to its end, or else trades its last flop for one
# of another chain. Flops that drive a port are passed over, and
# synchronizer stages stay where they are, which keeps each second stage
# behind its first. Outputs lists each chain's index and output pin point.
proc scan_reset_ends {orders outputs domain stages} {
  set sources {}
  set counts  {}
  foreach order $orders {
    foreach inst $order {
      set source [scan_reset_source $inst]
      dict set sources $inst $source
      if {$source ne "constant"} {
        dict incr counts $source
      }
    }
  }
  if {[dict size $counts] == 0} {
    error "no flop of $domain has a reset to end a chain on"
  }
  set reset [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]

  set moved 0
  for {set chain 0} {$chain < [llength $orders]} {incr chain} {
    set order [lindex $orders $chain]
    set last  [lindex $order end]
    if {[dict get $sources $last] eq $reset && ![scan_is_stage $last [lrange $stages 0 0]] &&
        ![scan_drives_port $last]} {
      continue
    }

    # nearest cleared flop, first on this chain and then on the others
    lassign [lindex $outputs $chain] index port_x port_y
    set best {}
    set search [list $chain]
    for {set other 0} {$other < [llength $orders]} {incr other} {
      if {$other != $chain} {
        lappend search $other
      }
    }
    foreach from $search {
      set members [lindex $orders $from]
      if {$from != $chain} {
        set members [lrange $members 0 end-1]
      }
      foreach inst $members {
        if {[dict get $sources $inst] ne $reset || [scan_is_stage $inst $stages] ||
            [scan_drives_port $inst]} {
          continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $port_x) +
                            abs(([$box yMin] + [$box yMax]) / 2 - $port_y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $inst $from $distance]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      error "no flop cleared by $reset can end chain $index of $domain"
    }

    lassign $best inst from
    set donor [lindex $orders $from]
    set at [lsearch -exact $donor $inst]
    if {$from == $chain} {
      lset orders $chain [linsert [lreplace $donor $at $at] end $inst]
    } else {
      if {[scan_is_stage $last $stages]} {
        error "chain $index of $domain ends on [$last getName], which cannot be traded"
      }
      lset orders $from [lreplace $donor $at $at $last]
      lset orders $chain [lreplace $order end end $inst]
    }
    incr moved
  }

  puts "scan: every chain of $domain ends on a flop cleared by $reset, $moved moved"
  return $orders
}
