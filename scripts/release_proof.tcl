# ==========================================================================
# release_proof.tcl
# Model of the lane's release rule for the model checker
# ==========================================================================

# tclsh scripts/release_proof.tcl FOLDER ROOT
#
# ROOT holds the rtl/ to prove, the checkout's own or a patched copy.
# FOLDER/proof.ys is written, which reads the lane with its rule and writes
# FOLDER/proof.aig and FOLDER/proof.smt2.

if {[llength $argv] != 2} {
    puts stderr "usage: release_proof.tcl FOLDER ROOT"
    exit 2
}
lassign $argv folder root
set folder [file normalize $folder]
set root   [file normalize $root]

set channel [open designs/quinoa_lane.json r]
set design [read $channel]
close $channel
if {![regexp {"files": \[([^\]]*)\]} $design -> listed]} {
    error "release_proof.tcl: no files in designs/quinoa_lane.json"
}
set files [lmap file [regexp -all -inline {rtl/[^"]+\.v} $listed] {string cat $root/ $file}]
lappend files [file normalize scripts/release_proof.v] [file normalize scripts/sram_proof_model.v]

# The release comes from the work queue, the tap stepper and the window
# address unit. Everything else in the lane is a box with free outputs.
set boxes {quinoa_lane_load_port quinoa_source_window quinoa_swap quinoa_interpolate quinoa_accumulate
           quinoa_normalize quinoa_output_queue quinoa_bist}

set options [list --top quinoa_release_proof --ignore-assertions --ignore-timing -I $root/rtl]
foreach box $boxes {
    lappend options --blackboxed-module $box
}

set script {}
lappend script "read_verilog -formal [file normalize scripts/release_rule.v]"
lappend script "read_slang $options $files"
lappend script "hierarchy -top quinoa_release_proof" "proc" "flatten"
lappend script "delete [join [lmap box $boxes {string cat t: $box}]]"
lappend script "memory_map"

# The invariant reads the lane's queue, stepper and clamp stage. A work
# item's slot and last flag stand where the dispatcher places them.
set channel [open $root/rtl/quinoa_defs.vh r]
set defines [read $channel]
close $channel
if {![regexp {`define QUINOA_FRACTION_BITS +([0-9]+)} $defines -> fraction_bits]} {
    error "release_proof.tcl: no QUINOA_FRACTION_BITS in $root/rtl/quinoa_defs.vh"
}
set work_bits [expr {4 * ($fraction_bits + 4) + 55}]
set slot      [expr {$work_bits - 19}]
set last      [expr {$work_bits - 1}]
set queue     u_lane.u_work_queue
set lane_state [list \
    queue_count   $queue.count \
    queue_read    $queue.read_pointer \
    queue_write   $queue.write_pointer \
    port_valid    $queue.port_valid \
    port_slot     "$queue.port_data\[[expr {$slot + 1}]:$slot\]" \
    port_last     "$queue.port_data\[$last\]" \
    step_active   u_lane.u_tap_stepper.active \
    step_slot     u_lane.u_tap_stepper.held_slot \
    step_last     u_lane.u_tap_stepper.tile_last \
    clamp_valid   u_lane.u_window_address.clamp_valid_q \
    clamp_slot    u_lane.u_window_address.clamp_slot \
    clamp_release u_lane.u_window_address.clamp_release]
for {set entry 0} {$entry < 16} {incr entry} {
    lappend lane_state "queue_slot\[[expr {2 * $entry + 1}]:[expr {2 * $entry}]\]" \
        "$queue.items\[$entry\]\[[expr {$slot + 1}]:$slot\]"
    lappend lane_state "queue_last\[$entry\]" "$queue.items\[$entry\]\[$last\]"
}
foreach {port signal} $lane_state {
    lappend script "connect -set u_rule.$port $signal"
}
lappend script "opt_clean" "opt -fast"

# The lane has one clock and no gates of its own, so each step is one
# cycle, with the asynchronous reset taken as a synchronous one.
lappend script "async2sync" "chformal -lower" "opt -fast" "techmap" "opt -fast"
lappend script "setundef -zero" "setundef -init -zero"
lappend script "dffunmap" "aigmap" "opt_clean" "stat"
lappend script "write_aiger -zinit $folder/proof.aig"

# Same netlist for the induction, with the free box outputs as inputs
lappend script "setundef -undriven -anyseq" "write_smt2 -wires $folder/proof.smt2"

file mkdir $folder
set channel [open $folder/proof.ys w]
puts $channel [join $script \n]
close $channel
puts "release proof: [llength $boxes] boxes, script $folder/proof.ys"
