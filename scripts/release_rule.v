// ==========================================================================
// release_rule.v
// Lane release rule at the lane's ports, for the proofs
// ==========================================================================

// A quarter has arrived once the beat at its offset 63 is on the load port,
// counted from the window's first beat, and no longer once a beat at its
// offset 0 comes again or its tile is released. A tile's size and slot are
// those of its work items, and its release frees its quarters.
//
// The lane's proof assumes the rules that the dispatcher and the spine keep
// and asserts the release rule. With RELEASE_RULE_BOX defined, the release
// rule is assumed instead, for a lane that stands as a box.

module quinoa_release_rule (
    input wire        clk,
    input wire        rst_n,

    input wire        load_valid,
    input wire        load_ready,
    input wire        load_first,
    input wire [1:0]  load_slot,

    input wire        work_valid,
    input wire        work_small,
    input wire        work_last,
    input wire [1:0]  work_slot,
    input wire        work_credit,

    input wire        release_valid,
    input wire [1:0]  release_slot,

    // lane state for the proof's invariant, joined by the proof script
    input wire [4:0]  queue_count,
    input wire [3:0]  queue_read,
    input wire [3:0]  queue_write,
    input wire [31:0] queue_slot,
    input wire [15:0] queue_last,
    input wire        port_valid,
    input wire [1:0]  port_slot,
    input wire        port_last,
    input wire        step_active,
    input wire [1:0]  step_slot,
    input wire        step_last,
    input wire        clamp_valid,
    input wire [1:0]  clamp_slot,
    input wire        clamp_release
);

    reg [6:0] beat_next;
    reg [3:0] arrived;
    reg [3:0] tile_small;
    reg [3:0] open;
    reg [3:0] closed;
    reg [4:0] outstanding;
    reg [1:0] ready_history;

    // ----------------------------------------------------------------------
    // Window beats
    // ----------------------------------------------------------------------

    wire [6:0] beat_index   = load_first ? 7'd0 : beat_next;
    wire [1:0] beat_quarter = {load_slot[1], load_slot[0] | beat_index[6]};
    wire [3:0] beat_start   = {4{load_valid & (beat_index[5:0] == 6'd0)}} & (4'b0001 << beat_quarter);
    wire [3:0] beat_end     = {4{load_valid & (beat_index[5:0] == 6'd63)}} & (4'b0001 << beat_quarter);

    // ----------------------------------------------------------------------
    // Tiles
    // ----------------------------------------------------------------------

    wire [3:0] release_here  = {4{release_valid}} & (4'b0001 << release_slot);
    wire [3:0] release_size  = tile_small[release_slot] ? 4'b0001 : 4'b0011;
    wire [3:0] release_freed = {4{release_valid}} & (release_size << release_slot);
    wire [1:0] release_pair  = release_slot | 2'd1;
    wire [3:0] item_here     = {4{work_valid}} & (4'b0001 << work_slot);
    wire [3:0] item_quarters = (work_small ? 4'b0001 : 4'b0011) << work_slot;

    // quarters held by open tiles, and by open tiles in other slots
    reg [3:0] covered;
    reg [3:0] covered_other;
    integer   slot;

    always @(*) begin
        covered       = 4'd0;
        covered_other = 4'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (open[slot]) begin
                covered = covered | ((tile_small[slot] ? 4'b0001 : 4'b0011) << slot);
                if (slot != work_slot)
                    covered_other = covered_other | ((tile_small[slot] ? 4'b0001 : 4'b0011) << slot);
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_next     <= 7'd0;
            arrived       <= 4'd0;
            tile_small    <= 4'd0;
            open          <= 4'd0;
            closed        <= 4'd0;
            outstanding   <= 5'd0;
            ready_history <= 2'd0;
        end else begin
            if (load_valid)
                beat_next <= beat_index + 7'd1;
            arrived <= (arrived & ~release_freed & ~beat_start) | beat_end;
            if (work_valid)
                tile_small[work_slot] <= work_small;
            open          <= (open & ~release_here) | item_here;
            closed        <= (closed & ~release_here) | (item_here & {4{work_last}});
            outstanding   <= outstanding + {4'd0, work_valid} - {4'd0, work_credit};
            ready_history <= {ready_history[0], load_ready};
        end
    end

    // ----------------------------------------------------------------------
    // Rules
    // ----------------------------------------------------------------------

    // Work items come for whole windows, one tile at a time in a slot, with
    // the tile's one size, on quarters that no other open tile holds, and
    // within the 16 credits. Beats come as granted two cycles before,
    // and never into a quarter of an open tile or of an item in the same
    // cycle.
    wire item_rule = !work_valid
                   || (!closed[work_slot]
                       && (work_small || !work_slot[0])
                       && (arrived & item_quarters) == item_quarters
                       && (!open[work_slot] || tile_small[work_slot] == work_small)
                       && (covered_other & item_quarters) == 4'd0
                       && outstanding < 5'd16);
    wire [3:0] held_quarters = covered | ({4{work_valid}} & item_quarters);
    wire       beat_rule     = !load_valid || (ready_history[1] && !held_quarters[beat_quarter]);

    // A tile is released once, after its last work item, with every quarter
    // of its window arrived
    wire release_rule = !release_valid
                      || (closed[release_slot]
                          && arrived[release_slot]
                          && (tile_small[release_slot] || arrived[release_pair]));

    // ----------------------------------------------------------------------
    // Invariant of the lane's proof
    // ----------------------------------------------------------------------

    // Every work item in the lane: the release register, the clamp stage's
    // last tap, the stepper, the queue and the port register, oldest first.
    // An item's slot is open, a last item's slot is closed, and no item
    // follows a last item of its own slot.
    //
    // Queue entries are taken where they stand, each with its age counted
    // from the read pointer. Read out by age through the read pointer, the
    // 16 entries gave the solver an induction step it did not finish.
    reg [3:0]  entry_age [0:15];
    reg [15:0] entry_valid;
    reg [1:0]  entry_slot;
    reg [1:0]  other_slot;
    reg        ordered;
    reg        held;
    integer    entry;
    integer    other;

    // pipeline stages ahead of the queue
    reg [3:0] stage_valid;
    reg [7:0] stage_slot;
    reg [3:0] stage_last;
    integer   stage;
    integer   later;

    always @(*) begin
        stage_valid = {port_valid, step_active, clamp_valid & clamp_release, release_valid};
        stage_slot  = {port_slot, step_slot, clamp_slot, release_slot};
        stage_last  = {port_last, step_last, 1'b1, 1'b1};

        for (entry = 0; entry < 16; entry = entry + 1) begin
            entry_age[entry]   = entry[3:0] - queue_read;
            entry_valid[entry] = {1'b0, entry_age[entry]} < queue_count;
        end

        held    = 1'b1;
        ordered = 1'b1;

        // release, clamp, stepper and port
        for (stage = 0; stage < 4; stage = stage + 1) begin
            if (stage_valid[stage] && (!open[stage_slot[2 * stage +: 2]]
                                       || (stage_last[stage] && !closed[stage_slot[2 * stage +: 2]])))
                held = 1'b0;
            for (later = stage + 1; later < 4; later = later + 1) begin
                if (stage_valid[stage] && stage_valid[later] && stage_last[stage]
                    && stage_slot[2 * stage +: 2] == stage_slot[2 * later +: 2])
                    ordered = 1'b0;
            end
        end

        // queue entries
        for (entry = 0; entry < 16; entry = entry + 1) begin
            entry_slot = queue_slot[2 * entry +: 2];
            if (entry_valid[entry] && (!open[entry_slot] || (queue_last[entry] && !closed[entry_slot])))
                held = 1'b0;
            for (stage = 0; stage < 3; stage = stage + 1) begin
                if (entry_valid[entry] && stage_valid[stage] && stage_last[stage]
                    && stage_slot[2 * stage +: 2] == entry_slot)
                    ordered = 1'b0;
            end
            if (entry_valid[entry] && port_valid && queue_last[entry] && port_slot == entry_slot)
                ordered = 1'b0;
            for (other = 0; other < 16; other = other + 1) begin
                other_slot = queue_slot[2 * other +: 2];
                if (other != entry && entry_valid[entry] && entry_valid[other] && queue_last[entry]
                    && entry_slot == other_slot && entry_age[entry] < entry_age[other])
                    ordered = 1'b0;
            end
        end
    end

    // Open tiles hold whole windows on quarters of their own, a full one
    // from an even slot, and the credits match the items in the lane.
    reg        windows;
    reg [3:0]  quarters_first;
    reg [3:0]  quarters_second;
    integer    first;
    integer    second;

    always @(*) begin
        windows = 1'b1;
        for (first = 0; first < 4; first = first + 1) begin
            quarters_first = (tile_small[first] ? 4'b0001 : 4'b0011) << first;
            if (open[first] && ((arrived & quarters_first) != quarters_first || (first % 2 == 1 && !tile_small[first])))
                windows = 1'b0;
            if (closed[first] && !open[first])
                windows = 1'b0;
            for (second = first + 1; second < 4; second = second + 1) begin
                quarters_second = (tile_small[second] ? 4'b0001 : 4'b0011) << second;
                if (open[first] && open[second] && (quarters_first & quarters_second) != 4'd0)
                    windows = 1'b0;
            end
        end
    end

    wire counted = outstanding == queue_count + {4'd0, port_valid} + {4'd0, work_credit}
                && outstanding <= 5'd16
                && queue_count <= 5'd16
                && queue_write == queue_read + queue_count[3:0];

    wire lane_invariant = held && ordered && windows && counted;

`ifdef RELEASE_RULE_BOX
    always @(posedge clk) begin
        if (rst_n)
            assume (release_rule);
    end
`else
    always @(posedge clk) begin
        if (rst_n) begin
            assume (item_rule);
            assume (beat_rule);
            assert (release_rule && lane_invariant);
        end
    end
`endif

endmodule
