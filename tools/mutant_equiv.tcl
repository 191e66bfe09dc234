# ==========================================================================
# mutant_equiv.tcl
# eqcheck job for a mutant against the RTL
# ==========================================================================

# tclsh tools/mutant_equiv.tcl FOLDER [BUDGET] [THREADS]
#
# FOLDER is written by scripts/mutant_proof.tcl: the gold and mutant copies
# of rtl/, sources.txt and boxes.txt. Each copy is read by gatesyn ref and
# lowered to Yosys gate cells, because eqcheck reads word cells only in the
# golden. The exit code is eqcheck's, so only 0 is a proof.

if {[llength $argv] < 1 || [llength $argv] > 3} {
    puts stderr "usage: mutant_equiv.tcl FOLDER \[BUDGET\] \[THREADS\]"
    exit 2
}
set folder [file normalize [lindex $argv 0]]
set budget  [expr {[llength $argv] > 1 ? [lindex $argv 1] : 1800}]
set threads [expr {[llength $argv] > 2 ? [lindex $argv 2] : 4}]
set model  [file normalize scripts/sram_proof_model.v]
set cells  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

set sources [read_lines $folder/sources.txt]
set boxes   [read_lines $folder/boxes.txt]

# eqcheck refuses inputs in its working folder, so they lie one below.
set work $folder/equiv
file delete -force $work
file mkdir $work/in

# --------------------------------------------------------------------------
# Both copies
# --------------------------------------------------------------------------

foreach side {gold mutant} {
    set root $folder/$side
    set command [list gatesyn ref --top quinoa_mbe --lib $cells -I $root/rtl --threads 1 \
        -o $work/$side.ref.v --findings $work/$side.findings]
    foreach box $boxes {
        lappend command --blackbox $box
    }
    lappend command {*}[lmap file $sources {string cat $root/ $file}] $model
    if {[catch {exec {*}$command > $work/$side.ref.log 2>@1}]} {
        puts stderr "mutant_equiv.tcl: gatesyn ref failed on the $side copy, see $work/$side.ref.log"
        exit 1
    }

    # The out-of-range staging read is an x, which is 0 in both copies.
    set script "read_liberty -lib $cells; read_verilog -icells $work/$side.ref.v;"
    append script " read_verilog -lib $work/$side.ref.v.boxes; hierarchy -top quinoa_mbe; memory_map;"
    append script " techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/in/$side.v"
    if {[catch {exec yosys -q -p $script > $work/$side.lower.log 2>@1}]} {
        puts stderr "mutant_equiv.tcl: lowering failed on the $side copy, see $work/$side.lower.log"
        exit 1
    }
    file copy $work/$side.ref.v.boxes $work/in/$side.boxes
}

# --------------------------------------------------------------------------
# Job
# --------------------------------------------------------------------------

# Both copies are compared from their reset on, with the registers that no
# reset sets powering up alike, in functional operation.
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/gold.v', 'in/gold.boxes'\]"
puts $job "  - \['in/mutant.v', 'in/mutant.boxes'\]"
puts $job "verilog_design1_top: 'quinoa_mbe'"
puts $job "verilog_design2_top: 'quinoa_mbe'"
puts $job "liberty_files: \['$cells'\]"
puts $job "mode: reset"
puts $job "coarse_cells: false"
puts $job "fine_cells: both"
puts $job "clock: \['clk', 'hclk'\]"
puts $job "reset: {rst_n: 0, hresetn: 0}"
puts $job "reset_cycles: 4"
puts $job "unset_registers: coupled"
puts $job "control_rule: off"
puts $job "clock_gates: as_enables"
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

cd $work
set start [clock seconds]
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} message options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
if {![string is integer -strict $code]} {
    set code 5
}
set verdict [lindex [lsearch -all -inline [split [read [set channel [open run.log]]] \n] *Verdict:*] end]
close $channel
puts "equivalence of mutant in $folder: exit $code after [expr {[clock seconds] - $start}] s"
puts [regsub {^.*Verdict:} $verdict {Verdict:}]
exit $code
