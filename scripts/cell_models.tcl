# ==========================================================================
# cell_models.tcl
# Clock gate model from the cell library's state table
# ==========================================================================

# tclsh scripts/cell_models.tcl LIBERTY OUTPUT CELL ..
#
# Cells read from Liberty cover every combinational cell and flop of the
# kit, but not the integrated clock gates, whose state is given by a table.
# A gate is modelled here only if its table and output function are the
# ones the model below implements, so a changed library stops the check.

if {[llength $argv] < 3} {
  puts stderr "usage: cell_models.tcl LIBERTY OUTPUT CELL .."
  exit 2
}
lassign $argv liberty output
set cells [lrange $argv 2 end]

# --------------------------------------------------------------------------
# Expected Liberty description
# --------------------------------------------------------------------------

# The latch follows GATE or SCE while CLK is low and holds while it is
# high. GCLK is CLK and the latch.
set expected_rows     {{L L L : - : L} {L L H : - : H} {L H L : - : H} {L H H : - : H} {H - - : - : N}}
set expected_inputs   {CLK GATE SCE}
set expected_function {CLK * int_GATE}

proc cell_text {library name} {
  set start [string first "cell ($name)" $library]
  if {$start < 0} {
    error "cell $name not found in the library"
  }
  set depth 0
  set length [string length $library]
  for {set i [string first "\{" $library $start]} {$i < $length} {incr i} {
    switch -- [string index $library $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $library $start $i]
        }
      }
    }
  }
  error "cell $name has no closing brace"
}

set file [open $liberty]
set library [read $file]
close $file

# ==========================================================================
# Models
# ==========================================================================

set models {}
foreach cell $cells {
  set text [cell_text $library $cell]

  if {![regexp {statetable\s*\(\s*"([^"]*)"\s*,\s*"int_GATE"\s*\)\s*\{\s*table\s*:\s*"([^"]*)"} $text match inputs table]} {
    error "$cell has no state table for int_GATE"
  }
  set rows {}
  foreach row [split [string map [list "\\\n" "" "\\" ""] $table] ,] {
    lappend rows [string trim [regsub -all {\s+} $row " "]]
  }
  if {$inputs ne $expected_inputs || $rows ne $expected_rows} {
    error "$cell: state table ($inputs) $rows is not the one modelled"
  }
  if {![regexp {pin\s*\(\s*GCLK\s*\)\s*\{[^\}]*state_function\s*:\s*"([^"]*)"} $text match function] ||
      $function ne $expected_function} {
    error "$cell: GCLK is not $expected_function"
  }

  append models [string map [list @CELL@ $cell] {
module @CELL@ (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg int_GATE;

  always @(CLK or GATE or SCE)
    if (!CLK)
      int_GATE = GATE | SCE;

  assign GCLK = CLK & int_GATE;
endmodule
}]
}

set file [open $output.part w]
puts $file "// Clock gates modelled from [file tail $liberty]"
puts -nonewline $file $models
close $file
file rename -force $output.part $output
puts "cell models: [llength $cells] clock gates written to $output"
