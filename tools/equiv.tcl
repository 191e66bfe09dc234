# ==========================================================================
# equiv.tcl
# eqcheck job folder for a netlist against the RTL
# ==========================================================================

# tclsh tools/equiv.tcl FOLDER key value ..
#   top, reference, netlist, libs, clocks, constants, hints, strip,
#   threads, budget
# eqcheck refuses inputs in its working folder and paths through links, so
# FOLDER must be a real path and the inputs are copied into FOLDER/in.

set folder   [lindex $argv 0]
set settings [dict create hints {} strip {} constants {} threads 4 budget 1800]
set settings [dict merge $settings [lrange $argv 1 end]]
foreach key {top reference netlist libs clocks} {
    if {![dict exists $settings $key]} {
        error "equiv.tcl: no $key given"
    }
}

file mkdir $folder
if {[file normalize $folder] ne [file join [pwd] $folder]} {
    error "equiv.tcl: $folder is not a real path"
}
foreach input [list [dict get $settings reference] [dict get $settings reference].boxes [dict get $settings netlist]] {
    if {![file isfile $input]} {
        error "equiv.tcl: $input not found"
    }
}

file delete -force $folder/in
file mkdir $folder/in
file copy [dict get $settings reference] $folder/in/reference.v
file copy [dict get $settings reference].boxes $folder/in/reference.v.boxes

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

# Outputs that the RTL lacks (the stitched scan outputs) are taken off the
# copy: out of the port list, and their declaration becomes a wire.
set channel [open [dict get $settings netlist] r]
set text [read $channel]
close $channel

foreach port [dict get $settings strip] {
    set header_end [string first ";" $text]
    set header [string range $text 0 $header_end]
    set body   [string range $text [expr {$header_end + 1}] end]
    set count [regsub -all "(\\(|,)\\s*$port\\s*(,|\\))" $header {\1\2} header]
    regsub -all {,\s*,} $header {,} header
    regsub {\(\s*,} $header {(} header
    regsub {,\s*\)} $header {)} header
    if {$count != 1 || ![regsub "\n\\s*output(\\s+\\\[\[^\]\]+\\\])?\\s+$port\\s*;" $body "\n wire\\1 $port;" body]} {
        error "equiv.tcl: output $port not found in [dict get $settings netlist]"
    }
    set text "$header$body"
}

set channel [open $folder/in/netlist.v w]
puts -nonewline $channel $text
close $channel

set hints {}
if {[dict get $settings hints] ne ""} {
    file copy [dict get $settings hints] $folder/in/hints
    set hints in/hints
}

# --------------------------------------------------------------------------
# Job
# --------------------------------------------------------------------------

proc yaml_list {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

set top [dict get $settings top]
set constants [lmap {name value} [dict get $settings constants] {string cat "$name: $value"}]

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/reference.v', 'in/reference.v.boxes']}
puts $job {  - ['in/netlist.v', 'in/reference.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [yaml_list [dict get $settings libs]]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list [dict get $settings clocks]]"
puts $job "clock_gates: as_enables"
if {[llength $constants]} {
    puts $job "constants: {[join $constants {, }]}"
}
if {$hints ne ""} {
    puts $job "hints: [yaml_list $hints]"
}
puts $job "threads: [dict get $settings threads]"
puts $job "budget_wall_s: [dict get $settings budget]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
