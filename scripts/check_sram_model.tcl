# ==========================================================================
# check_sram_model.tcl
# Verdict of one SRAM model comparison run
# ==========================================================================

# tclsh check_sram_model.tcl LOG STATUS EXPECT MACROS TABLE [INSTANCE]
# EXPECT is clean or fault. A fault run must stop on a difference in the
# instance that matches INSTANCE, in which * stands for any text.
if {[llength $argv] < 5} {
  puts "FAIL  usage: check_sram_model.tcl LOG STATUS EXPECT MACROS TABLE ?INSTANCE?"
  exit 1
}
lassign $argv log status expect macros table instance
if {$expect ni {clean fault}} {
  puts "FAIL  run: expectation $expect is neither clean nor fault"
  exit 1
}
if {![file readable $log]} {
  puts "FAIL  run: no log $log"
  exit 1
}

set faults 0
proc fault {text} {
  incr ::faults
  puts "FAIL  $text"
}

# --------------------------------------------------------------------------
# Log
# --------------------------------------------------------------------------

set fields {cycles edges reads writes through bist unknown_controls unknown_data switch_accesses differences}
set rows       {}
set failures   {}
set bench_pass 0
set bench_fail 0
set channel [open $log]
while {[gets $channel line] >= 0} {
  if {[regexp {^SRAM COMPARE FAIL (\S+) at (.*)$} $line -> path detail]} {
    lappend failures [list $path $detail]
  } elseif {[string match "SRAM COMPARE *" $line]} {
    set words [lrange [split $line] 2 end]
    set path  [lindex $words 0]
    set pairs [lrange $words 1 end]
    if {[llength $pairs] != 2 * [llength $fields]} {
      fault "log: unparsed line: $line"
      continue
    }
    set row [dict create path $path]
    foreach {name value} $pairs expected $fields {
      if {$name ne $expected || ![string is entier -strict $value]} {
        set row {}
        break
      }
      dict set row $name $value
    }
    if {$row eq {}} {
      fault "log: unparsed line: $line"
      continue
    }
    lappend rows $row
  } elseif {$line eq "BENCH PASS"} {
    incr bench_pass
  } elseif {[string match "BENCH FAIL*" $line]} {
    incr bench_fail
  }
}
close $channel

# --------------------------------------------------------------------------
# Every macro compared
# --------------------------------------------------------------------------

if {[llength $rows] != $macros} {
  fault "macros: [llength $rows] reported, $macros expected"
}
set paths {}
foreach row $rows {
  lappend paths [dict get $row path]
  if {[dict get $row cycles] == 0} {
    fault "[dict get $row path]: no cycle compared"
  }
  if {[dict get $row reads] + [dict get $row through] == 0} {
    fault "[dict get $row path]: no read compared"
  }
  if {[dict get $row switch_accesses] != 0} {
    fault "[dict get $row path]: [dict get $row switch_accesses] accesses next to a change of A_BIST_EN"
  }
}
if {[llength [lsort -unique $paths]] != [llength $paths]} {
  fault "macros: an instance reported twice"
}

# --------------------------------------------------------------------------
# Outcome
# --------------------------------------------------------------------------

# The path pattern of the fault holds brackets, which are literal here.
set pattern [string map {\[ \\\[ \] \\\]} $instance]
if {$expect eq "clean"} {
  foreach failure $failures {
    fault "difference in [lindex $failure 0] at [lindex $failure 1]"
  }
  if {$status != 0} {
    fault "run: exit $status"
  }
  if {$bench_pass != 1 || $bench_fail != 0} {
    fault "run: the testbench did not pass"
  }
} else {
  if {[llength $failures] != 1} {
    fault "fault: [llength $failures] differences reported, one expected"
  } elseif {![string match $pattern [lindex $failures 0 0]]} {
    fault "fault: difference in [lindex $failures 0 0], not in $instance"
  } else {
    puts "pass  fault: found in [lindex $failures 0 0] at [lindex $failures 0 1]"
  }
  if {$status == 0} {
    fault "fault: the run ended with exit 0"
  }
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

set channel [open $table w]
puts $channel [format "%-60s %8s %8s %8s %8s %8s %8s %11s" instance cycles reads writes through bist unknown differences]
set total_cycles 0
set total_reads  0
set total_writes 0
foreach row [lsort -command {apply {{a b} {string compare [dict get $a path] [dict get $b path]}}} $rows] {
  puts $channel [format "%-60s %8d %8d %8d %8d %8d %8d %11d" [regsub {^[^.]*\.} [dict get $row path] ""] \
    [dict get $row cycles] [dict get $row reads] [dict get $row writes] [dict get $row through] \
    [dict get $row bist] [dict get $row unknown_data] [dict get $row differences]]
  incr total_cycles [dict get $row cycles]
  incr total_reads  [dict get $row reads]
  incr total_writes [dict get $row writes]
}
close $channel

puts "sram model: [llength $rows] macros, $total_cycles cycles, $total_reads reads, $total_writes writes compared,\
      [llength $failures] differences"
if {$faults != 0} {
  puts "sram model check failed: $faults faults"
  exit 1
}
puts "sram model check passed"
