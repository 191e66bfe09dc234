# ==========================================================================
# diodes.tcl
# Antenna diodes at the pins of hardened blocks
# ==========================================================================

# Point just outside a block, level with one of its pins, on the side of
# the block's outline that the pin lies nearest.
proc point_off_block {inst iterm clearance} {
  set block_box [$inst getBBox]
  set pin_box   [$iterm getBBox]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  set sides [list \
    west  [expr {$x - [$block_box xMin]}] \
    east  [expr {[$block_box xMax] - $x}] \
    south [expr {$y - [$block_box yMin]}] \
    north [expr {[$block_box yMax] - $y}]]
  switch [lindex [lsort -real -stride 2 -index 1 $sides] 0] {
    west  { set x [expr {[$block_box xMin] - $clearance}] }
    east  { set x [expr {[$block_box xMax] + $clearance}] }
    south { set y [expr {[$block_box yMin] - $clearance}] }
    north { set y [expr {[$block_box yMax] + $clearance}] }
  }
  return [list $x $y]
}

proc net_has_diode {net prefix} {
  foreach iterm [$net getITerms] {
    if {[string match "$prefix*" [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Each diode takes the next free number, so that a later call adds to the
# diodes of an earlier one.
proc next_diode_name {block prefix} {
  set name [format "%s%d" $prefix $::diode_count]
  while {[$block findInst $name] ne "NULL"} {
    incr ::diode_count
    set name [format "%s%d" $prefix $::diode_count]
  }
  incr ::diode_count
  return $name
}
set diode_count 0

proc block_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A net that is kept from repair, such as a planned reset tree, takes its
# diode all the same.
proc connect_diode {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc add_diode {block master name net x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  connect_diode [$inst findITerm A] $net
  return $inst
}

# The abstract of a hardened block carries no antenna values, so the
# parent's checker can't see the gates behind its inputs, nor the missing
# diffusion behind its outputs. Every block input gets a diode just
# outside the pin, and every gate that a block output drives gets one
# beside it. With only_missing set, a net that holds one already is passed
# over, so that a call after repairs serves the nets that these split.
# Returns the count of diodes added. The caller legalizes.
proc insert_block_diodes {block_master diode_master prefix clearance {only_missing 0}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  if {$master eq "NULL"} {
    error "no diode cell $diode_master"
  }
  set clearance [ord::microns_to_dbu $clearance]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} ||
          ($only_missing && [net_has_diode $net $prefix])} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [point_off_block $inst $iterm $clearance] x y
        set diode [add_diode $block $master [next_diode_name $block $prefix] $net $x $y]
        odb::dbStringProperty_create $diode block_pin [block_pin_name $iterm]
        incr count
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {$load eq $iterm || [$load getIoType] ne "INPUT" || [[$gate getMaster] isBlock] ||
              [[$gate getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          lassign [$gate getLocation] x y
          add_diode $block $master [next_diode_name $block $prefix] $net $x $y
          incr count
        }
      }
    }
  }
  return $count
}

# Every net at a block input, and at a block output that drives gates,
# still holds one of the diodes after repairs that may have split it.
proc check_block_diodes {block_master prefix} {
  set block  [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set found [net_has_diode $net $prefix]
      set gates 0
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {[$other getIoType] eq "INPUT" && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
          incr gates
        }
      }
      if {!$found && ([$iterm getIoType] eq "INPUT" || $gates > 0)} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no diode on its net"
      }
    }
  }
  if {[llength $faults] > 0} {
    flow_fail "block pins without diodes" $faults
  }
}

# A repair that buffers the net into a block input leaves the pin's diode
# on the driver's side, beside the pin. Each such diode, known by the pin
# it was placed for, is moved over to the pin's new net. Returns the count.
proc reattach_block_diodes {block_master prefix} {
  set block  [ord::get_db_block]
  set diodes {}
  foreach inst [$block getInsts] {
    if {[string match "$prefix*" [$inst getName]]} {
      set property [odb::dbStringProperty_find $inst block_pin]
      if {$property ne "NULL"} {
        dict set diodes [$property getValue] $inst
      }
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND} ||
          [net_has_diode $net $prefix] || ![dict exists $diodes [block_pin_name $iterm]]} {
        continue
      }
      set pin [[dict get $diodes [block_pin_name $iterm]] findITerm A]
      $pin disconnect
      connect_diode $pin $net
      incr count
    }
  }
  return $count
}
