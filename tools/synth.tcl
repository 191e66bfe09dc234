# ==========================================================================
# synth.tcl
# gatesyn synthesis of one level at the slow corner
# ==========================================================================

# The words are key and value pairs (tools.mk):
#   top, out, sdc, files, include, blackbox, threads
set settings [dict create include {} blackbox {} threads 4]
set settings [dict merge $settings $argv]
foreach key {top out sdc files} {
    if {![dict exists $settings $key]} {
        error "synth.tcl: no $key given"
    }
}
foreach {key value} $settings {
    set $key $value
}

if {![info exists ::env(SIGNOFF_HOME)] || ![file exists $::env(SIGNOFF_HOME)/sdc.tcl]} {
    error "synth.tcl: SIGNOFF_HOME does not hold the clock arrival helper"
}

set_thread_count $threads

# --------------------------------------------------------------------------
# Kit views
# --------------------------------------------------------------------------

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set sram   RM_IHPSG13_1P_256x48_c2_bm_bist

# The cells' library comes first, since it sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Physical-only cells, the plain latch gate, tri-states, latches, hold
# delays and scan flops (swapped in by the flow after the floorplan).
set_dont_use {
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
    sg13g2_dlygate* sg13g2_sdf*
}

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# Registers keep their names, polarity and number, so that they pair one to
# one with the RTL's in the equivalence checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leaf clock gates on every enable that pays for its gate
set_clock_gating -cells sg13g2_slgcp_1

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set read_options [list -top $top]
foreach folder $include {
    lappend read_options -include $folder
}
foreach module $blackbox {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$files

read_sdc -read_dir $::env(SIGNOFF_HOME) $sdc

# The RTL's own root clock gates stay as written, enables and all.
set registers  [lmap cell [all_registers -cells] {get_full_name $cell}]
set root_gates {}
foreach cell [get_cells *] {
    if {[get_full_name $cell] ni $registers && [get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend root_gates $cell
    }
}
if {[llength $root_gates]} {
    set_dont_touch $root_gates
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

file mkdir $out
file delete -force $out/hints
synthesize -stages $out/hints
write_hints $out/hints

report_results                                 > $out/synth.results
report_cell_usage                              > $out/synth.cells
report_checks -path_count 1 -digits 3          > $out/synth.timing
report_estimate -path_count 4                  > $out/synth.estimate
report_check_types -max_fanout -max_slew       > $out/synth.limits

# --------------------------------------------------------------------------
# Test enable of the inferred gates
# --------------------------------------------------------------------------

# Inferred gates get their test enable tied low. It is moved to scan_en,
# so that shift clocks every register, and a tie cell that then drives
# nothing is dropped with its wire.
proc quoted {name} {
    regsub -all {[][$\\.^*+?(){}|]} $name {\\&}
}

set raw $out/synth.raw.v
write_netlist $raw
set channel [open $raw r]
set lines [split [read $channel] \n]
close $channel
file delete $raw

set in_gate   0
set tied_nets {}
set rewired   0
set dropped   0
set edited    {}
foreach line $lines {
    if {[regexp {^\s*sg13g2_slgcp_1\s} $line]} {
        set in_gate 1
    }
    if {$in_gate && [regexp {^(\s*)\.SCE\((.*)\)(,?)\s*$} $line -> indent net comma] && $net ne "scan_en"} {
        dict set tied_nets $net 1
        set line "$indent.SCE(scan_en)$comma"
        incr rewired
    }
    if {[regexp {\);\s*$} $line]} {
        set in_gate 0
    }
    lappend edited $line
}

foreach net [dict keys $tied_nets] {
    set name [quoted $net]
    set readers [lsearch -all -regexp $edited "\\.\\w+\\($name\\)"]
    if {[llength $readers] > 1} {
        continue
    }
    set kept  {}
    set block {}
    foreach line $edited {
        if {[regexp "^\\s*wire\\s+$name\\s*;" $line]} {
            continue
        }
        if {![llength $block] && ![regexp {^\s*sg13g2_tie(lo|hi)\s} $line]} {
            lappend kept $line
            continue
        }
        lappend block $line
        if {[regexp {\);\s*$} $line]} {
            if {[regexp "\\.L_(LO|HI)\\($name\\)" [join $block \n]]} {
                incr dropped
            } else {
                lappend kept {*}$block
            }
            set block {}
        }
    }
    set edited $kept
}

set channel [open $out/synth.v w]
puts -nonewline $channel [join $edited \n]
close $channel

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

# Standard cells, with SRAMs and black boxes counted apart
set counts [dict create cells 0 buffers 0 inverters 0 registers 0 clock_gates 0 ties 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    }
    if {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
    if {[string match sg13g2_*gcp_* $master]} {
        dict incr counts clock_gates
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {[string match sg13g2_*df* $master]} {
        dict incr counts registers
    }
}
dict incr counts cells [expr {-$dropped}]
dict incr counts ties  [expr {-$dropped}]

set summary [open $out/synth.summary w]
puts $summary [format "%-28s %s"   design                  $top]
puts $summary [format "%-28s %d"   cells                   [dict get $counts cells]]
puts $summary [format "%-28s %d"   "cells without buffers" [expr {[dict get $counts cells] - [dict get $counts buffers]}]]
puts $summary [format "%-28s %d"   buffers                 [dict get $counts buffers]]
puts $summary [format "%-28s %d"   inverters               [dict get $counts inverters]]
puts $summary [format "%-28s %d"   registers               [dict get $counts registers]]
puts $summary [format "%-28s %d"   "clock gates"           [dict get $counts clock_gates]]
puts $summary [format "%-28s %d"   "tie cells"             [dict get $counts ties]]
puts $summary [format "%-28s %d"   "macros and boxes"      [dict get $counts macros]]
puts $summary [format "%-28s %d"   "test enables moved"    $rewired]
puts $summary [format "%-28s %.0f" "cell area um2"         $area]
puts $summary [format "%-28s %.3f" "worst slack ns"        [worst_slack -max]]
close $summary
