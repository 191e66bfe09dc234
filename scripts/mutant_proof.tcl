# ==========================================================================
# mutant_proof.tcl
# Miter of the top against one of its mutants
# ==========================================================================

# tclsh scripts/mutant_proof.tcl NUMBER FOLDER CLOCK_GATES
#
# NUMBER is a mutant of the top's sign-off draw. Two copies of rtl/ are
# written below FOLDER, gold and mutant, and FOLDER/miter.ys, which joins
# them in one miter for the model checker.

if {[llength $argv] != 3} {
    puts stderr "usage: mutant_proof.tcl NUMBER FOLDER CLOCK_GATES"
    exit 2
}
lassign $argv number folder clock_gates
set folder      [file normalize $folder]
set clock_gates [file normalize $clock_gates]
set proof_model [file normalize scripts/sram_proof_model.v]

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# The text must stand exactly once in the file, so that a changed RTL stops
# the script instead of proving something else.
proc replace_once {path from to} {
    set text [read_text $path]
    set first [string first $from $text]
    if {$first < 0 || [string first $from $text [expr {$first + 1}]] >= 0} {
        error "mutant_proof.tcl: the text below is not found exactly once in $path\n$from"
    }
    write_text $path [string replace $text $first [expr {$first + [string length $from] - 1}] $to]
}

# A copy of a module under a new name, in a file of that name
proc copy_module {root folder module copy} {
    set text [read_text $root/rtl/$folder/$module.v]
    write_text $root/rtl/$folder/$copy.v $text
    replace_once $root/rtl/$folder/$copy.v "module $module " "module $copy "
}

# --------------------------------------------------------------------------
# Mutants
# --------------------------------------------------------------------------

# Edits on both copies give the mutated instance modules of its own, so
# that its siblings can stay boxes. Edits on the mutant copy alone make the
# mutant as sign-off draws it.

proc edits_14 {root side} {
    if {$side ne "mutant"} {
        return
    }
    # Q of origin_0[23] inverted for every reader, its own hold included
    set file $root/rtl/top/quinoa_transform.v
    replace_once $file "    reg \[23:0\] origin_0;\n" \
        "    reg \[23:0\] origin_0_stored;\n    wire \[23:0\] origin_0 = origin_0_stored ^ 24'h800000;\n"
    replace_once $file "            origin_0     <= origin_request;\n" \
        "            origin_0_stored <= origin_request;\n"
    replace_once $file "        if (stage_valid\[2\]) begin\n            coordinate_1" \
        "        if (!request_valid)\n            origin_0_stored <= origin_0;\n        if (stage_valid\[2\]) begin\n            coordinate_1"
}

proc edits_28 {root side} {
    # lane 0 gets its own copy of the lane and its window address unit
    copy_module $root lane quinoa_lane quinoa_lane_open
    copy_module $root lane quinoa_window_address quinoa_window_address_open
    replace_once $root/rtl/lane/quinoa_lane_open.v "    quinoa_window_address #(" "    quinoa_window_address_open #("
    replace_once $root/rtl/top/quinoa_mbe.v "    quinoa_lane u_lane0 (" "    quinoa_lane_open u_lane0 ("
    mask_root $root
    mask_drain $root
    if {$side ne "mutant"} {
        return
    }

    # bank_enable loses its reset
    replace_once $root/rtl/lane/quinoa_window_address_open.v \
"    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= 4'd0;
            bank_write  <= 4'd0;
        end else begin
            bank_enable <= {4{access}};
            bank_write  <= {4{pop}};
        end
    end" \
"    always @(posedge clk) begin
        bank_enable <= {4{access}};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bank_write <= 4'd0;
        else
            bank_write <= {4{pop}};
    end"
}

proc edits_7 {root side} {
    # lane 1 gets its own copy of the lane, window and SRAM wrapper, in
    # which bank 1 is marked
    copy_module $root lane quinoa_lane quinoa_lane_open
    copy_module $root lane quinoa_source_window quinoa_source_window_open
    copy_module $root lane quinoa_sram quinoa_sram_open
    replace_once $root/rtl/lane/quinoa_lane_open.v "    quinoa_source_window #(" "    quinoa_source_window_open #("
    replace_once $root/rtl/lane/quinoa_source_window_open.v "            quinoa_sram u_sram (" \
        "            quinoa_sram_open #(.SELECTED(bank == 1)) u_sram ("
    replace_once $root/rtl/lane/quinoa_sram_open.v "module quinoa_sram_open (" \
        "module quinoa_sram_open #(\n    parameter SELECTED = 0\n) ("
    replace_once $root/rtl/top/quinoa_mbe.v "    quinoa_lane u_lane1 (" "    quinoa_lane_open u_lane1 ("
    if {$side ne "mutant"} {
        return
    }

    # write stuck at 0 in the read enable of bank 1
    replace_once $root/rtl/lane/quinoa_sram_open.v "    wire read_enable   = ~write;" \
        "    wire read_enable   = SELECTED ? ~1'b0 : ~write;"
}

proc edits_20 {root side} {
    # lane 1 gets its own copy of the lane and its skid buffer
    copy_module $root lane quinoa_lane quinoa_lane_open
    copy_module $root lane quinoa_lane_load_port quinoa_lane_load_port_open
    replace_once $root/rtl/lane/quinoa_lane_open.v "    quinoa_lane_load_port u_load_port (" \
        "    quinoa_lane_load_port_open u_load_port ("
    replace_once $root/rtl/top/quinoa_mbe.v "    quinoa_lane u_lane1 (" "    quinoa_lane_open u_lane1 ("
    if {$side ne "mutant"} {
        return
    }

    # bit 0 of the read pointer stuck at 0 in the head beat's quarter
    replace_once $root/rtl/lane/quinoa_lane_load_port_open.v "    assign head_slot  = beat_slot\[read_pointer\];" \
        "    assign head_slot  = beat_slot\[{read_pointer\[1\], 1'b0}\];"
}

# Every lane's release follows the lane's proved release rule, seen on the
# core clock at the lane's ports. The rule is read as an assumption and
# watches the gold copy alone, whose lane inputs the miter compares.
proc release_rules {root} {
    replace_once $root/rtl/top/quinoa_mbe.v "    assign scan_out = 20'd0;\n\nendmodule" \
"    assign scan_out = 20'd0;

    genvar rule_lane;
    generate
        for (rule_lane = 0; rule_lane < 4; rule_lane = rule_lane + 1) begin : g_release_rule
            quinoa_release_rule u_rule (
                .clk           (clk),
                .rst_n         (core_reset_n),
                .load_valid    (load_valid\[rule_lane\]),
                .load_ready    (load_ready\[rule_lane\]),
                .load_first    (load_first\[rule_lane\]),
                .load_slot     (load_slot\[2 * rule_lane +: 2\]),
                .work_valid    (work_valid\[rule_lane\]),
                .work_small    (work_data\[WORK_BITS * rule_lane + WORK_BITS - 20\]),
                .work_last     (work_data\[WORK_BITS * rule_lane + WORK_BITS - 1\]),
                .work_slot     (work_data\[WORK_BITS * rule_lane + WORK_BITS - 19 +: 2\]),
                .work_credit   (work_credit\[rule_lane\]),
                .release_valid (work_release\[rule_lane\]),
                .release_slot  (work_release_slot\[2 * rule_lane +: 2\])
            );
        end
    endgenerate

endmodule"
}

# The root gate and the SRAM test's drain read bank_enable only through
# registers that the core reset holds, so they may as well see it masked by
# that reset. The masks are proved harmless on their own (root and drain).
proc mask_root {root} {
    set file $root/rtl/top/quinoa_clock_root.v
    replace_once $file "    reg \[3:0\] lane_enable;\n" \
        "    reg \[3:0\] lane_enable;\n    wire \[3:0\] lane_busy_running = lane_busy & {4{rst_n}};\n"
    replace_once $file "lane_demand_next | lane_busy | {4{bist_active}};" \
        "lane_demand_next | lane_busy_running | {4{bist_active}};"
}

proc mask_drain {root} {
    set file $root/rtl/lane/quinoa_bist.v
    replace_once $file "    wire start = start_sample\[0\] & ~start_sample\[1\];\n" \
        "    wire start = start_sample\[0\] & ~start_sample\[1\];\n    wire drain_idle = functional_idle & rst_n;\n"
    replace_once $file "                    if (functional_idle)\n" "                    if (drain_idle)\n"
}

proc edits_root {root side} {
    if {$side eq "mutant"} {
        mask_root $root
    }
}

proc edits_drain {root side} {
    if {$side eq "mutant"} {
        mask_drain $root
    }
}

# cmd_ready stuck at 0, which the testbench catches: the miter of this one
# must fail
proc edits_102 {root side} {
    if {$side ne "mutant"} {
        return
    }
    replace_once $root/rtl/top/quinoa_dispatch.v "            cmd_ready   <= ready_next;" \
        "            cmd_ready   <= 1'b0;"
}

# --------------------------------------------------------------------------
# Boxes and cuts
# --------------------------------------------------------------------------

# A box is a module that the mutant does not touch. Its inputs are compared
# in every step and its outputs are free, so the result holds whatever it
# does. A cut is a register whose output is compared and whose readers take
# a free value instead.
set boxes {quinoa_lane quinoa_transform_field quinoa_transform_pixel}
set cuts  {}
set rules {}

# The two SRAM mutants keep one lane open with its window store, reset
# synchronizer and root clock gates. The rest of the top and the lane's
# queues and arithmetic after the interpolator's first stage are boxes.
proc open_lane {lane} {
    global boxes cuts
    lappend boxes sram_proof_array quinoa_work_queue quinoa_output_queue quinoa_accumulate \
        quinoa_normalize quinoa_dispatch quinoa_load_spine quinoa_pixel_merge \
        quinoa_coefficient_banks quinoa_ahb_slave quinoa_transform
    foreach register {difference_top difference_bottom start_top start_bottom} {
        lappend cuts "u_lane$lane.u_interpolate.g_component*.$register"
    }
    lappend cuts "u_lane$lane.u_bist.bist_fail"
}

# The top of the miter and its inputs held for functional operation
set top  quinoa_mbe
set held {scan_en test_mode}

switch -- $number {
    7       {open_lane 1}
    20      {
        # The dispatcher and the load spine count each window's beats, and
        # the transform unit carries each work item's slot, size and last
        # flag, so they stay open. The field and pixel arithmetic stay boxes.
        open_lane 1
        set boxes [lsearch -all -inline -not -regexp $boxes {^quinoa_(dispatch|load_spine|transform)$}]
        set rules gold
    }
    28      {
        open_lane 0
        lappend cuts u_clock_root.lane_busy_running u_lane0.u_bist.drain_idle
    }
    14      -
    102     {}
    root    {
        set top  quinoa_clock_root
        set held {scan_en}
        set boxes {}
    }
    drain   {
        set top  quinoa_bist
        set held {}
        set boxes {}
    }
    default {
        puts stderr "mutant_proof.tcl: no edits for mutant $number"
        exit 2
    }
}

# --------------------------------------------------------------------------
# Copies of the RTL
# --------------------------------------------------------------------------

set design [read_text designs/quinoa_mbe.json]
if {![regexp {"files": \[([^\]]*)\]} $design -> listed]} {
    error "mutant_proof.tcl: no files in designs/quinoa_mbe.json"
}
set files [regexp -all -inline {rtl/[^"]+\.v} $listed]

foreach side {gold mutant} {
    set root $folder/$side
    file delete -force $root
    file mkdir $root
    file copy rtl $root/rtl
    edits_$number $root $side
    if {$side in $rules} {
        release_rules $root
    }
}

# --------------------------------------------------------------------------
# Miter script
# --------------------------------------------------------------------------

set script {}
foreach side {gold mutant} {
    set root $folder/$side
    set sources [lmap file $files {string cat $root/ $file}]
    lappend sources {*}[lsort [glob -nocomplain $root/rtl/*/*_open.v]] $proof_model $clock_gates
    set options [list --top $top --ignore-assertions --ignore-timing -I $root/rtl]
    foreach box $boxes {
        lappend options --blackboxed-module $box
    }
    if {$side in $rules} {
        lappend script "read_verilog -formal -DRELEASE_RULE_BOX [file normalize scripts/release_rule.v]"
    }
    lappend script "read_slang $options $sources" "proc" "flatten"

    # functional operation
    foreach port $held {
        lappend script "delete -port $top/$port" "connect -set $port 1'b0"
    }

    if {[llength $cuts]} {
        lappend script "expose -cut [join [lmap cut $cuts {string cat w: $cut}]]"
    }
    if {[llength $boxes]} {
        lappend script "expose -evert [join [lmap box $boxes {string cat t: $box}]]"
    }
    lappend script "rename $top $side" "design -stash $side"
}

lappend script "design -copy-from gold -as gold gold" "design -copy-from mutant -as mutant mutant"
lappend script "miter -equiv -flatten -make_assert gold mutant miter"
lappend script "hierarchy -top miter" "flatten" "opt_clean" "memory_map" "opt -fast"

# Every clock, gated clock, latch and asynchronous reset is sampled on one
# global step, so that every order of their edges is covered.
lappend script "clk2fflogic"
if {[llength $rules]} {
    lappend script "chformal -lower"
}
lappend script "opt -fast" "techmap" "opt -fast"

# An x (the staging read past its end) is 0 in both copies, and every
# register starts at 0.
lappend script "setundef -undriven -zero" "setundef -zero" "setundef -init -zero"
lappend script "dffunmap" "aigmap" "opt_clean" "stat"
lappend script "write_aiger -zinit $folder/miter.aig"

write_text $folder/miter.ys "[join $script \n]\n"

# sources below each copy and boxes, for the equivalence checker
set sources [concat $files [lmap file [lsort [glob -nocomplain -directory $folder/gold/rtl */*_open.v]] {
    string range $file [string length $folder/gold/] end
}]]
write_text $folder/sources.txt "[join $sources \n]\n"
write_text $folder/boxes.txt "[join $boxes \n]\n"
puts "mutant $number: [llength $boxes] boxes, [llength $cuts] cuts, miter script $folder/miter.ys"
