# ==========================================================================
# scan_shift.tcl
# Testbench that shifts a pattern through every chain
# ==========================================================================

# tclsh scripts/scan_shift.tcl OUTPUT top T netlist N chains REPORT
#   period NS [through REPORT] [hold {PORT VALUE ..}] [window SHIFTS]

set output   [lindex $argv 0]
set settings [dict create through {} hold {} window 64 scan_in scan_in scan_out scan_out]
set settings [dict merge $settings [lrange $argv 1 end]]
foreach key {top netlist chains period} {
  if {![dict exists $settings $key]} {
    puts stderr "scan_shift.tcl: no $key given"
    exit 2
  }
}
dict with settings {}
if {![string is double -strict $period] || $period <= 0} {
  puts stderr "scan_shift.tcl: period '$period' is not a time in ns"
  exit 2
}

# Any 16 bits in a row of the LFSR sequence fix its phase, so a longer
# window tells every shift count apart.
if {![string is integer -strict $window] || $window < 16} {
  puts stderr "scan_shift.tcl: window '$window' is shorter than 16 shifts"
  exit 2
}

proc require_file {path what} {
  if {![file isfile $path]} {
    puts stderr "scan_shift.tcl: $what not found: $path"
    exit 1
  }
}

# ==========================================================================
# Chains
# ==========================================================================

# Chain index to {clock length} from a report's "chain INDEX CLOCK EDGE
# LENGTH" lines.
proc read_chains {report} {
  require_file $report "chain report"
  set chains {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(rise|fall)\s+(\d+)\s*$} $line match index clock edge length]} {
      if {$edge ne "rise"} {
        puts stderr "scan_shift.tcl: chain $index is clocked on the falling edge of $clock"
        exit 1
      }
      dict set chains $index [list $clock $length]
    }
  }
  close $file
  if {[dict size $chains] == 0} {
    puts stderr "scan_shift.tcl: $report lists no chain"
    exit 1
  }
  return $chains
}

set own_chains [read_chains $chains]
set block_chains {}
if {$through ne ""} {
  set block_chains [read_chains $through]
}

# --------------------------------------------------------------------------
# Ports of the netlist
# --------------------------------------------------------------------------

require_file $netlist "netlist"
set ports {}
set file [open $netlist]
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp "^\\s*module\\s+$top\\s*\\(" $line]} {
    set inside 1
    continue
  }
  if {!$inside} {
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?([A-Za-z_][A-Za-z0-9_$]*)\s*;} $line match direction msb lsb name]} {
    set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    if {$msb ne "" && $lsb != 0} {
      puts stderr "scan_shift.tcl: port $name does not count from bit 0"
      exit 1
    }
    dict set ports $name [list $direction $width]
  } elseif {[regexp {^\s*(wire|endmodule|sg13g2_)} $line]} {
    break
  }
}
close $file
if {[dict size $ports] == 0} {
  puts stderr "scan_shift.tcl: module $top not found in $netlist"
  exit 1
}

foreach port [list $scan_in $scan_out] {
  if {![dict exists $ports $port]} {
    puts stderr "scan_shift.tcl: $top has no port $port"
    exit 1
  }
}
set count [lindex [dict get $ports $scan_out] 1]
if {[lindex [dict get $ports $scan_in] 1] != $count} {
  puts stderr "scan_shift.tcl: $scan_in and $scan_out differ in width"
  exit 1
}

# --------------------------------------------------------------------------
# Length and clock of every chain
# --------------------------------------------------------------------------

# A chain of the top that its own report lacks passes through a block,
# chain c running on the block's chain c mod n, n being the number of
# chains in the block's report.
set lengths {}
set clocks  {}
set sources {}
for {set chain 0} {$chain < $count} {incr chain} {
  if {[dict exists $own_chains $chain]} {
    lassign [dict get $own_chains $chain] clock length
    lappend sources "own"
  } elseif {[dict size $block_chains] > 0} {
    set inner [expr {$chain % [dict size $block_chains]}]
    if {![dict exists $block_chains $inner]} {
      puts stderr "scan_shift.tcl: block report has no chain $inner for chain $chain"
      exit 1
    }
    lassign [dict get $block_chains $inner] clock length
    lappend sources "block chain $inner"
  } else {
    puts stderr "scan_shift.tcl: chain $chain is in no report"
    exit 1
  }
  if {![dict exists $ports $clock] || [lindex [dict get $ports $clock] 0] ne "input"} {
    puts stderr "scan_shift.tcl: clock $clock of chain $chain is not an input of $top"
    exit 1
  }
  lappend lengths $length
  lappend clocks $clock
}
set clock_ports [lsort -unique $clocks]

foreach chain [dict keys $own_chains] {
  if {$chain >= $count} {
    puts stderr "scan_shift.tcl: chain $chain of the report has no bit of $scan_out"
    exit 1
  }
}

dict for {name value} $hold {
  if {![dict exists $ports $name] || [lindex [dict get $ports $name] 0] ne "input"} {
    puts stderr "scan_shift.tcl: held input $name is not an input of $top"
    exit 1
  }
}

# ==========================================================================
# Testbench
# ==========================================================================

# Each chain gets its own 16-bit LFSR sequence, driven at the falling
# edge. Its scan output is sampled at every falling edge and compared at
# the end with the sequence delayed by each possible shift count. Exactly
# one count may match, the chain's length.

set longest [tcl::mathfunc::max {*}$lengths]
set total   [expr {$longest + $window}]

set bench {}
lappend bench "`timescale 1ns / 1ps"
lappend bench ""
lappend bench "module scan_shift_bench;"
lappend bench ""
lappend bench "  localparam integer CHAINS = $count;"
lappend bench "  localparam integer TOTAL  = $total;"
lappend bench "  localparam integer WINDOW = $window;"
lappend bench "  localparam real    HALF   = [expr {$period / 2.0}];"
lappend bench ""
lappend bench "  integer length \[0:CHAINS-1\];"
lappend bench "  reg     \[TOTAL-1:0\] sent     \[0:CHAINS-1\];"
lappend bench "  reg     \[TOTAL-1:0\] received \[0:CHAINS-1\];"
lappend bench ""

# ports
dict for {name info} $ports {
  lassign $info direction width
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {$direction eq "input"} {
    lappend bench "  reg  $range$name;"
  } else {
    lappend bench "  wire $range$name;"
  }
}
lappend bench ""
set connections {}
foreach name [dict keys $ports] {
  lappend connections "    .$name ($name)"
}
lappend bench "  $top dut ("
lappend bench [join $connections ",\n"]
lappend bench "  );"
lappend bench ""

# clocks
lappend bench "  // Clocks"
lappend bench "  initial begin"
foreach clock $clock_ports {
  lappend bench "    $clock = 1'b0;"
}
lappend bench "    forever begin"
lappend bench "      #HALF;"
foreach clock $clock_ports {
  lappend bench "      $clock = ~$clock;"
}
lappend bench "    end"
lappend bench "  end"
lappend bench ""

# chain table
lappend bench "  // Chain lengths from the stitching reports"
lappend bench "  initial begin"
for {set chain 0} {$chain < $count} {incr chain} {
  lappend bench [format "    length\[%2d\] = %5d;  // %s, %s" $chain [lindex $lengths $chain] [lindex $clocks $chain] [lindex $sources $chain]]
}
lappend bench "  end"
lappend bench ""

# patterns
lappend bench "  // Patterns"
lappend bench "  integer chain;"
lappend bench "  integer step;"
lappend bench "  reg \[15:0\] lfsr;"
lappend bench ""
lappend bench "  initial begin"
lappend bench "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin"
lappend bench "      lfsr = 16'hACE1 ^ (chain * 16'h1357 + 1);"
lappend bench "      if (lfsr == 16'h0000)"
lappend bench "        lfsr = 16'h0001;"
lappend bench "      for (step = 0; step < TOTAL; step = step + 1) begin"
lappend bench "        sent\[chain\]\[step\] = lfsr\[0\];"
lappend bench "        lfsr = {1'b0, lfsr\[15:1\]} ^ (lfsr\[0\] ? 16'hB400 : 16'h0000);"
lappend bench "      end"
lappend bench "    end"
lappend bench "  end"
lappend bench ""

# stimulus
lappend bench "  // Shift"
lappend bench "  integer cycle;"
lappend bench ""
lappend bench "  initial begin"
dict for {name info} $ports {
  lassign $info direction width
  if {$direction ne "input" || $name in $clock_ports} {
    continue
  }
  if {[dict exists $hold $name]} {
    lappend bench "    $name = [dict get $hold $name];"
  } elseif {$name ne $scan_in} {
    lappend bench "    $name = 0;"
  }
}
lappend bench "    $scan_in = 0;"
lappend bench "    for (cycle = 0; cycle < TOTAL; cycle = cycle + 1) begin"
lappend bench "      @(negedge [lindex $clock_ports 0]);"
lappend bench "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin"
lappend bench "        received\[chain\]\[cycle\] = $scan_out\[chain\];"
lappend bench "        $scan_in\[chain\] = sent\[chain\]\[cycle\];"
lappend bench "      end"
lappend bench "    end"
lappend bench "    judge;"
lappend bench "    \$finish;"
lappend bench "  end"
lappend bench ""

# verdict
lappend bench "  // Verdict"
lappend bench "  task judge;"
lappend bench "    integer delay;"
lappend bench "    integer found;"
lappend bench "    integer hits;"
lappend bench "    integer failures;"
lappend bench "    reg     same;"
lappend bench "    begin"
lappend bench "      failures = 0;"
lappend bench "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin"
lappend bench "        found   = -1;"
lappend bench "        hits = 0;"
lappend bench "        for (delay = 0; delay <= TOTAL - WINDOW; delay = delay + 1) begin"
lappend bench "          same = 1'b1;"
lappend bench "          for (step = delay; step < TOTAL && same; step = step + 1)"
lappend bench "            if (received\[chain\]\[step\] !== sent\[chain\]\[step - delay\])"
lappend bench "              same = 1'b0;"
lappend bench "          if (same) begin"
lappend bench "            found   = delay;"
lappend bench "            hits = hits + 1;"
lappend bench "          end"
lappend bench "        end"
lappend bench "        if (hits == 1 && found == length\[chain\])"
lappend bench "          \$display(\"pass chain %0d: pattern out after %0d shifts\", chain, found);"
lappend bench "        else begin"
lappend bench "          failures = failures + 1;"
lappend bench "          if (hits == 0)"
lappend bench "            \$display(\"FAIL chain %0d: pattern never out, expected after %0d shifts\", chain, length\[chain\]);"
lappend bench "          else"
lappend bench "            \$display(\"FAIL chain %0d: pattern out after %0d shifts (%0d hits), expected %0d\", chain, found, hits, length\[chain\]);"
lappend bench "        end"
lappend bench "      end"
lappend bench "      if (failures == 0)"
lappend bench "        \$display(\"SCAN SHIFT PASS %0d chains\", CHAINS);"
lappend bench "      else begin"
lappend bench "        \$display(\"SCAN SHIFT FAIL %0d of %0d chains\", failures, CHAINS);"
lappend bench "        \$error(\"scan shift failed\");"
lappend bench "      end"
lappend bench "    end"
lappend bench "  endtask"
lappend bench ""
lappend bench "endmodule"

file mkdir [file dirname $output]
set file [open $output.part w]
puts $file [join $bench \n]
close $file
file rename -force $output.part $output
puts "scan shift bench: $count chains of $top, longest $longest, $total shifts"
