// ==========================================================================
// quinoa_dispatch.v
// Tile acceptance, window framing and pixel issue
// ==========================================================================

`include "quinoa_defs.vh"

module quinoa_dispatch #(
    parameter WORK_BITS = 4 * (`QUINOA_FRACTION_BITS + 4) + 55
) (
    input  wire                   clk,
    input  wire                   rst_n,

    // Tile commands
    input  wire                   cmd_valid,
    output reg                    cmd_ready,
    input  wire [63:0]            cmd_data,

    // Window framing
    input  wire                   win_valid,
    output reg                    win_ready,
    input  wire                   win_first,
    input  wire [8:0]             win_tag,
    output wire                   beat_valid,
    output wire [1:0]             beat_lane,
    output wire [1:0]             beat_slot,
    output wire                   beat_first,
    output wire                   beat_last,
    input  wire                   spine_room_next,
    input  wire [3:0]             window_loaded,
    input  wire [7:0]             window_loaded_slot,

    // Coefficient banks
    input  wire [1:0]             bank_held_next,
    output wire                   command_accept,
    output wire                   command_bank,
    output wire                   tile_done,
    output wire                   tile_done_bank,

    // Transform unit
    output reg                    request_valid,
    output reg  [10:0]            request_x,
    output reg  [9:0]             request_y,
    output reg  [11:0]            request_origin_x,
    output reg  [11:0]            request_origin_y,
    output reg                    request_shape,
    output reg                    request_small,
    output reg  [1:0]             request_slot,
    output reg                    request_bank,
    output reg  [1:0]             request_lane,
    output reg  [8:0]             request_tag,
    output reg  [6:0]             request_index,
    output reg                    request_last,
    input  wire                   result_valid,
    input  wire [1:0]             result_lane,
    input  wire                   result_bank,
    input  wire                   result_last,
    input  wire [WORK_BITS-1:0]   result_work,

    // Lane work ports
    output reg  [3:0]             work_valid,
    output reg  [4*WORK_BITS-1:0] work_data,
    input  wire [3:0]             work_credit,
    input  wire [3:0]             work_release,
    input  wire [7:0]             work_release_slot,

    // Clock demand
    output wire [3:0]             lane_demand_next,
    output wire                   transform_demand_next
);

    // ----------------------------------------------------------------------
    // Tile records
    // ----------------------------------------------------------------------

    // A record is bits 52:0 of the command, kept at record 4 lane + slot
    // from acceptance until the lane releases the tile's window. A full
    // window's record sits at its lower quarter.
    localparam HEIGHT_LSB   = 14;
    localparam ORIGIN_X_LSB = 17;
    localparam ORIGIN_Y_LSB = 29;
    localparam SHAPE_BIT    = 41;
    localparam BANK_BIT     = 42;
    localparam TAG_LSB      = 43;
    localparam SMALL_BIT    = 52;

    reg  [52:0] tile_record [0:15];
    reg  [15:0] allocated;
    reg  [15:0] loaded;
    reg  [1:0]  chosen_lane;
    reg  [1:0]  chosen_slot;

    wire [3:0]  accept_record   = {chosen_lane, chosen_slot};
    wire        accept_small    = cmd_data[SMALL_BIT];
    wire [3:0]  accept_quarters = accept_small ? (4'b0001 << chosen_slot) : (4'b0011 << chosen_slot);

    assign command_accept = cmd_valid & cmd_ready;
    assign command_bank   = cmd_data[BANK_BIT];

    always @(posedge clk) begin
        if (command_accept)
            tile_record[accept_record] <= cmd_data[52:0];
    end

    // ----------------------------------------------------------------------
    // Window queue
    // ----------------------------------------------------------------------

    // An entry is {lane, slot, small}, one for each record that can wait.
    reg  [4:0]  window_queue [0:15];
    reg  [3:0]  queue_read;
    reg  [3:0]  queue_write;
    reg  [4:0]  queue_count;
    reg         loading;
    reg  [6:0]  beat_count;

    reg  [8:0]  head_tag;

    wire [3:0]  second_read      = queue_read + 4'd1;
    wire [4:0]  head_window      = window_queue[queue_read];
    wire [3:0]  second_record    = window_queue[second_read][4:1];
    wire        beat_accept      = win_valid & win_ready;
    wire        tag_match        = win_first & (win_tag == head_tag);
    wire        window_end       = beat_accept & loading & beat_last;
    wire [4:0]  queue_count_next = queue_count + {4'd0, command_accept} - {4'd0, window_end};

    // Beats before a matching first beat, and every beat of a window whose
    // tag does not match, are taken and dropped here. A window ends only
    // while loading, because the beat count is 0 otherwise, so the tag
    // compare stays off the paths into win_ready and the queue count.
    assign beat_valid = beat_accept & (loading | tag_match);
    assign beat_lane  = head_window[4:3];
    assign beat_slot  = head_window[2:1];
    assign beat_first = ~loading;
    assign beat_last  = (beat_count[5:0] == 6'd63) & (head_window[0] | beat_count[6]);

    // The tag of the oldest waiting command is kept in a register, so that
    // the window port compares win_tag with a flop and not with a record mux.
    wire head_from_port = command_accept & ((queue_count == 5'd0) | ((queue_count == 5'd1) & window_end));

    always @(posedge clk) begin
        if (command_accept)
            window_queue[queue_write] <= {accept_record, accept_small};
        if (head_from_port)
            head_tag <= cmd_data[TAG_LSB +: 9];
        else if (window_end)
            head_tag <= tile_record[second_record][TAG_LSB +: 9];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read  <= 4'd0;
            queue_write <= 4'd0;
            queue_count <= 5'd0;
            loading     <= 1'b0;
            beat_count  <= 7'd0;
            win_ready   <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            win_ready   <= (queue_count_next != 5'd0) & spine_room_next;
            if (command_accept)
                queue_write <= queue_write + 4'd1;
            if (window_end)
                queue_read <= queue_read + 4'd1;
            if (beat_valid) begin
                loading    <= ~beat_last;
                beat_count <= beat_last ? 7'd0 : beat_count + 7'd1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Pixel issue
    // ----------------------------------------------------------------------

    reg  [19:0] credits;
    reg  [47:0] rows;
    reg  [63:0] columns;
    reg  [7:0]  last_slot;
    reg         grant_valid;
    reg  [1:0]  grant_lane;
    reg  [1:0]  grant_slot;
    reg  [1:0]  grant_pick;
    reg  [1:0]  candidate;
    reg  [4:0]  best_credit;
    integer     step;

    wire [3:0]  eligible;
    wire [7:0]  turn_slot;
    wire        arbitrate    = ~grant_valid & (eligible != 4'd0);

    wire [3:0]  issue_index  = {grant_lane, grant_slot};
    wire [52:0] issue_record = tile_record[issue_index];
    wire [2:0]  issue_row    = rows[3 * issue_index +: 3];
    wire [3:0]  issue_column = columns[4 * issue_index +: 4];
    wire        issue_last   = (issue_row == issue_record[HEIGHT_LSB +: 3]) & (issue_column == 4'd15);

    // Lane with the most credit, in turn after the lane granted last
    // among equals. A lane that waits for a window gets its items ahead,
    // so it still has work when its window is written.
    always @(*) begin
        grant_pick  = grant_lane;
        best_credit = 5'd0;
        for (step = 1; step <= 4; step = step + 1) begin
            candidate = grant_lane + step[1:0];
            if (eligible[candidate] && (credits[5 * candidate +: 5] > best_credit)) begin
                grant_pick  = candidate;
                best_credit = credits[5 * candidate +: 5];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_valid   <= 1'b0;
            grant_lane    <= 2'd3;
            grant_slot    <= 2'd0;
            request_valid <= 1'b0;
        end else begin
            grant_valid   <= arbitrate;
            request_valid <= grant_valid;
            if (arbitrate) begin
                grant_lane <= grant_pick;
                grant_slot <= turn_slot[2 * grant_pick +: 2];
            end
        end
    end

    // Transform request
    always @(posedge clk) begin
        if (grant_valid) begin
            request_x        <= {issue_record[6:0], issue_column};
            request_y        <= {issue_record[13:7], issue_row};
            request_origin_x <= issue_record[ORIGIN_X_LSB +: 12];
            request_origin_y <= issue_record[ORIGIN_Y_LSB +: 12];
            request_shape    <= issue_record[SHAPE_BIT];
            request_small    <= issue_record[SMALL_BIT];
            request_slot     <= grant_slot;
            request_bank     <= issue_record[BANK_BIT];
            request_lane     <= grant_lane;
            request_tag      <= issue_record[TAG_LSB +: 9];
            request_index    <= {issue_row, issue_column};
            request_last     <= issue_last;
        end
    end

    // Raster position of every record
    genvar record;
    generate
        for (record = 0; record < 16; record = record + 1) begin : g_record
            wire       issue_here = grant_valid & (issue_index == record);
            wire [2:0] row        = rows[3 * record +: 3];
            wire [3:0] column     = columns[4 * record +: 4];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rows[3 * record +: 3]    <= 3'd0;
                    columns[4 * record +: 4] <= 4'd0;
                end else if (issue_here) begin
                    columns[4 * record +: 4] <= column + 4'd1;
                    if (issue_last)
                        rows[3 * record +: 3] <= 3'd0;
                    else if (column == 4'd15)
                        rows[3 * record +: 3] <= row + 3'd1;
                end
            end
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Lane state
    // ----------------------------------------------------------------------

    wire [15:0] allocated_next;
    wire [15:0] allocated_kept;
    wire [3:0]  small_room;
    wire [3:0]  full_room;
    wire [3:0]  lane_empty;
    wire [7:0]  small_base;
    wire [7:0]  full_base;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire       accept_here   = command_accept & (chosen_lane == lane);
            wire       grant_here    = arbitrate & (grant_pick == lane);
            wire       issue_here    = grant_valid & (grant_lane == lane);
            wire       finish_here   = issue_here & issue_last;
            wire [4:0] credit        = credits[5 * lane +: 5];
            wire [3:0] loaded_here   = loaded[4 * lane +: 4];
            wire [1:0] last_here     = last_slot[2 * lane +: 2];
            wire [1:0] release_slot  = work_release_slot[2 * lane +: 2];
            wire       release_small = tile_record[4 * lane + release_slot][SMALL_BIT];
            wire [3:0] release_size  = release_small ? 4'b0001 : 4'b0011;
            wire [1:0] fill_slot     = window_loaded_slot[2 * lane +: 2];
            wire [3:0] take          = {4{accept_here}} & accept_quarters;
            wire [3:0] freed         = {4{work_release[lane]}} & (release_size << release_slot);
            wire [3:0] fill          = {4{window_loaded[lane]}} & (4'b0001 << fill_slot);
            wire [3:0] finish        = {4{finish_here}} & (4'b0001 << grant_slot);

            assign allocated_kept[4 * lane +: 4] = allocated[4 * lane +: 4] & ~freed;
            assign allocated_next[4 * lane +: 4] = allocated_kept[4 * lane +: 4] | take;
            assign eligible[lane]                = (loaded_here != 4'd0) & (credit != 5'd0);

            // First loaded slot in turn after the one issued last
            reg     [1:0] turn_pick;
            reg     [1:0] turn_candidate;
            integer       turn;

            always @(*) begin
                turn_pick = last_here;
                for (turn = 4; turn > 0; turn = turn - 1) begin
                    turn_candidate = last_here + turn[1:0];
                    if (loaded_here[turn_candidate])
                        turn_pick = turn_candidate;
                end
            end

            assign turn_slot[2 * lane +: 2] = turn_pick;

            // Room for a new window. A small window goes beside another
            // small one where it can, to keep aligned pairs free.
            wire [3:0] free         = ~allocated_kept[4 * lane +: 4];
            wire [3:0] partner_used = {~free[2], ~free[3], ~free[0], ~free[1]};
            wire [3:0] beside       = free & partner_used;
            reg  [1:0] small_pick;
            integer    quarter;

            always @(*) begin
                small_pick = 2'd0;
                for (quarter = 3; quarter >= 0; quarter = quarter - 1) begin
                    if (free[quarter])
                        small_pick = quarter[1:0];
                end
                for (quarter = 3; quarter >= 0; quarter = quarter - 1) begin
                    if (beside[quarter])
                        small_pick = quarter[1:0];
                end
            end

            assign small_room[lane]          = free != 4'd0;
            assign full_room[lane]           = (&free[1:0]) | (&free[3:2]);
            assign lane_empty[lane]          = &free;
            assign small_base[2 * lane +: 2] = small_pick;
            assign full_base[2 * lane +: 2]  = (&free[1:0]) ? 2'd0 : 2'd2;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    allocated[4 * lane +: 4] <= 4'd0;
                    loaded[4 * lane +: 4]    <= 4'd0;
                    last_slot[2 * lane +: 2] <= 2'd3;
                    credits[5 * lane +: 5]   <= 5'd16;
                end else begin
                    allocated[4 * lane +: 4] <= allocated_next[4 * lane +: 4];
                    loaded[4 * lane +: 4]    <= (loaded_here | fill) & ~finish;
                    credits[5 * lane +: 5]   <= credit - {4'd0, grant_here} + {4'd0, work_credit[lane]};
                    if (issue_here)
                        last_slot[2 * lane +: 2] <= grant_slot;
                end
            end

            // Work port register beside the lane
            always @(posedge clk) begin
                if (result_valid & (result_lane == lane))
                    work_data[WORK_BITS * lane +: WORK_BITS] <= result_work;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            work_valid <= 4'd0;
        else
            work_valid <= {4{result_valid}} & (4'd1 << result_lane);
    end

    assign tile_done      = result_valid & result_last;
    assign tile_done_bank = result_bank;

    // ----------------------------------------------------------------------
    // Command acceptance
    // ----------------------------------------------------------------------

    // A lane with no tile takes the next command, else the lowest-numbered
    // lane with room for its window. The choice leaves out an acceptance in
    // the same cycle, which drops cmd_ready anyway, so that cmd_valid does
    // not reach the choice registers.
    reg     [1:0] small_lane;
    reg     [1:0] full_lane;
    integer       order;

    always @(*) begin
        small_lane = 2'd0;
        full_lane  = 2'd0;
        for (order = 3; order >= 0; order = order - 1) begin
            if (small_room[order])
                small_lane = order[1:0];
            if (full_room[order])
                full_lane = order[1:0];
        end
        for (order = 3; order >= 0; order = order - 1) begin
            if (lane_empty[order]) begin
                small_lane = order[1:0];
                full_lane  = order[1:0];
            end
        end
    end

    wire       small_command = cmd_data[SMALL_BIT];
    wire       room          = small_command ? (small_room != 4'd0) : (full_room != 4'd0);
    wire [1:0] chosen_next   = small_command ? small_lane : full_lane;
    wire [1:0] slot_next     = small_command ? small_base[2 * small_lane +: 2] : full_base[2 * full_lane +: 2];

    // The command seen now is still on the port next cycle unless it was
    // taken, so the ready register may depend on its size and bank.
    wire ready_next = cmd_valid & ~command_accept & room & ~bank_held_next[cmd_data[BANK_BIT]];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_ready   <= 1'b0;
            chosen_lane <= 2'd0;
            chosen_slot <= 2'd0;
        end else begin
            cmd_ready   <= ready_next;
            chosen_lane <= chosen_next;
            chosen_slot <= slot_next;
        end
    end

    // ----------------------------------------------------------------------
    // Clock demand
    // ----------------------------------------------------------------------

    assign lane_demand_next[0]   = |allocated_next[3:0];
    assign lane_demand_next[1]   = |allocated_next[7:4];
    assign lane_demand_next[2]   = |allocated_next[11:8];
    assign lane_demand_next[3]   = |allocated_next[15:12];
    assign transform_demand_next = (eligible != 4'd0) | grant_valid | request_valid;

    // ----------------------------------------------------------------------
    // Assertions
    // ----------------------------------------------------------------------

    localparam RESULT_SLOT  = WORK_BITS - 19;
    localparam RESULT_SMALL = WORK_BITS - 20;

    wire [3:0] result_record = {result_lane, result_work[RESULT_SLOT +: 2]};

    // Registers start at random values in simulation, so the assertions
    // below judge the state only once a reset has been seen.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    accept_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        command_accept |-> (allocated[4 * chosen_lane +: 4] & accept_quarters) == 4'd0);
    small_beats: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) beat_valid && head_window[0] |-> !beat_count[6]);
    idle_count: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !loading |-> beat_count == 7'd0);
    loaded_allocated: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (loaded & ~allocated) == 16'd0);
    issue_loaded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) grant_valid |-> loaded[issue_index]);
    work_allocated: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        result_valid |-> allocated[result_record] && result_work[RESULT_SMALL] == tile_record[result_record][SMALL_BIT]);

    // A record waits from its acceptance until the spine hands its last
    // beat to the lane.
    reg  [15:0] window_waiting;
    reg  [15:0] window_arrived;
    integer     monitor_lane;

    always @(*) begin
        window_arrived = 16'd0;
        for (monitor_lane = 0; monitor_lane < 4; monitor_lane = monitor_lane + 1) begin
            if (window_loaded[monitor_lane])
                window_arrived[4 * monitor_lane + window_loaded_slot[2 * monitor_lane +: 2]] = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_waiting <= 16'd0;
        else
            window_waiting <= (window_waiting & ~window_arrived) | ({16{command_accept}} & (16'd1 << accept_record));
    end

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_release
            release_allocated: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                work_release[lane] |-> allocated[4 * lane + work_release_slot[2 * lane +: 2]]);
            release_loaded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                work_release[lane] |-> !window_waiting[4 * lane + work_release_slot[2 * lane +: 2]]);
        end
    endgenerate

    // Every record holds at most one queue entry, so the count stays within
    // the 16 entries, and a new entry never lands on one that still waits
    // or loads. The head entry may be written in the cycle its last beat is
    // taken.
    queue_limit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) queue_count <= 5'd16);
    queue_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        command_accept |-> queue_count < 5'd16 || window_end);

endmodule
