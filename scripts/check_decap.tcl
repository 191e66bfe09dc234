# ==========================================================================
# check_decap.tcl
# Decap in every row gap of a final level
# ==========================================================================

# The level is quinoa_lane unless CHECK_LEVEL names the top.
set root  [file dirname [file dirname [file normalize [info script]]]]
set level quinoa_lane
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
if {$level ni {quinoa_lane quinoa_mbe}} {
  puts "FAIL  level: no level $level"
  exit 1
}
source $root/flow/$level/setup.tcl
source $root/scripts/check_common.tcl

set def [flow_env CHECK_DEF $results/10_finish.def]
flow_require_file $def "final $level"

read_level_lefs $level
read_def $def
set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Smallest decap of the kit
# --------------------------------------------------------------------------

set smallest 0
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_decap_* [$master getName]]} {
      set width [$master getWidth]
      if {$smallest == 0 || $width < $smallest} {
        set smallest $width
        set smallest_name [$master getName]
      }
    }
  }
}
if {$smallest == 0} {
  fault decap "the kit's LEF holds no decap cell"
  puts "decap check FAILED: [llength $faults] faults in $def"
  exit 1
}

# ==========================================================================
# Row gaps
# ==========================================================================

# Filler cells count as free space. Any free stretch of a row that is as
# wide as the smallest decap is a fault, and so is any stretch that no
# cell covers at all.
set taken   {}
set fillers {}
set counts  {decap 0 fill 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set span [list [$box xMin] [$box xMax]]
  if {[string match sg13g2_fill_* [$master getName]]} {
    dict lappend fillers [$box yMin] $span
    dict incr counts fill
  } else {
    dict lappend taken [$box yMin] $span
    if {[string match sg13g2_decap_* [$master getName]]} {
      dict incr counts decap
    }
  }
}

# Stretches of a row that the given spans leave free
proc free_stretches {low high spans} {
  set free {}
  set cursor $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$end <= $low || $start >= $high} {
      continue
    }
    if {$start > $cursor} {
      lappend free [list $cursor $start]
    }
    set cursor [expr {max($cursor, $end)}]
  }
  if {$cursor < $high} {
    lappend free [list $cursor $high]
  }
  return $free
}

set wide    0
set bare    0
set rows    0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set y   [$box yMin]
  set cells [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set fill  [expr {[dict exists $fillers $y] ? [dict get $fillers $y] : {}}]

  foreach stretch [free_stretches [$box xMin] [$box xMax] $cells] {
    lassign $stretch start end
    if {$end - $start >= $smallest} {
      incr wide
      if {$wide <= 5} {
        fault decap [format "row %s has %.2f um free at x %.2f um, room for %s" \
          [$row getName] [um [expr {$end - $start}]] [um $start] $smallest_name]
      }
    }
  }
  foreach stretch [free_stretches [$box xMin] [$box xMax] [concat $cells $fill]] {
    lassign $stretch start end
    incr bare
    if {$bare <= 5} {
      fault filler [format "row %s has %.2f um without a cell at x %.2f um" \
        [$row getName] [um [expr {$end - $start}]] [um $start]]
    }
  }
}

if {$rows == 0} {
  fault decap "the DEF holds no rows"
}
if {$wide > 5} {
  fault decap "$wide gaps in all have room for $smallest_name"
}
if {$bare > 5} {
  fault filler "$bare stretches in all are not filled"
}
if {$wide == 0 && $rows > 0} {
  pass decap [format "%d decap cells, no gap of %.2f um or more left in %d rows" \
    [dict get $counts decap] [um $smallest] $rows]
}
if {$bare == 0 && $rows > 0} {
  pass filler "[dict get $counts fill] filler cells close every row"
}

# ==========================================================================
# Holes between rows
# ==========================================================================

# Two rows of one height that leave a hole narrower than the least hole
# between them put the cells' implants too close (pSD.b), and nothing can
# fill the hole.
set least_hole 2.0
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set holes 0
dict for {y spans} $segments {
  set spans [lsort -integer -index 0 $spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set hole [expr {[lindex $spans $index 0] - [lindex $spans [expr {$index - 1}] 1]}]
    if {$hole > 0 && [um $hole] < $least_hole} {
      incr holes
      if {$holes <= 5} {
        fault holes [format "rows at y %.2f um leave a hole of %.2f um at x %.2f um" \
          [um $y] [um $hole] [um [lindex $spans [expr {$index - 1}] 1]]]
      }
    }
  }
}
if {$holes > 5} {
  fault holes "$holes holes in all between rows"
}
if {$holes == 0} {
  pass holes [format "no hole narrower than %.1f um between rows of one height" $least_hole]
}

# ==========================================================================
# Verdict
# ==========================================================================

if {[llength $faults] > 0} {
  puts "decap check FAILED: [llength $faults] faults in $def"
  exit 1
}
puts "decap check passed: $def"
