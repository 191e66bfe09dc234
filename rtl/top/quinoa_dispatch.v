// ==========================================================================
// quinoa_dispatch.v
// Tile acceptance, window framing and pixel issue
// ==========================================================================

`include "quinoa_defs.vh"

module quinoa_dispatch #(
    parameter WORK_BITS = 4 * (`QUINOA_FRACTION_BITS + 4) + 53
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
    output wire                   beat_half,
    output wire                   beat_first,
    output wire                   beat_last,
    input  wire                   spine_room_next,
    input  wire [3:0]             window_loaded,
    input  wire [3:0]             window_loaded_half,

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
    output reg                    request_half,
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
    input  wire [3:0]             work_release_half,

    // Clock demand
    output wire [3:0]             lane_demand_next,
    output wire                   transform_demand_next
);

    // ----------------------------------------------------------------------
    // Tile records
    // ----------------------------------------------------------------------

    // A record is bits 51:0 of the command, kept for the tile's window half
    // (slot = 2 lane + half) from acceptance until the half is released.
    localparam HEIGHT_LSB   = 14;
    localparam ORIGIN_X_LSB = 17;
    localparam ORIGIN_Y_LSB = 29;
    localparam SHAPE_BIT    = 41;
    localparam BANK_BIT     = 42;
    localparam TAG_LSB      = 43;

    reg  [51:0] tile_record [0:7];
    reg  [7:0]  allocated;
    reg  [7:0]  loaded;
    reg  [3:0]  next_half;
    reg  [3:0]  issue_half;
    reg  [1:0]  chosen_lane;

    wire [2:0]  accept_slot = {chosen_lane, next_half[chosen_lane]};

    assign command_accept = cmd_valid & cmd_ready;
    assign command_bank   = cmd_data[BANK_BIT];

    always @(posedge clk) begin
        if (command_accept)
            tile_record[accept_slot] <= cmd_data[51:0];
    end

    // ----------------------------------------------------------------------
    // Window queue
    // ----------------------------------------------------------------------

    reg  [2:0]  window_queue [0:7];
    reg  [2:0]  queue_read;
    reg  [2:0]  queue_write;
    reg  [3:0]  queue_count;
    reg         loading;
    reg  [6:0]  beat_count;

    reg  [8:0]  head_tag;

    wire [2:0]  second_read      = queue_read + 3'd1;
    wire [2:0]  head_slot        = window_queue[queue_read];
    wire [2:0]  second_slot      = window_queue[second_read];
    wire        beat_accept      = win_valid & win_ready;
    wire        tag_match        = win_first & (win_tag == head_tag);
    wire        window_end       = beat_valid & (beat_count == 7'd127);
    wire [3:0]  queue_count_next = queue_count + {3'd0, command_accept} - {3'd0, window_end};

    // Beats before a matching first beat, and every beat of a window whose
    // tag does not match, are taken and dropped here.
    assign beat_valid = beat_accept & (loading | tag_match);
    assign beat_lane  = head_slot[2:1];
    assign beat_half  = head_slot[0];
    assign beat_first = ~loading;
    assign beat_last  = beat_count == 7'd127;

    // The tag of the oldest waiting command is kept in a register, so that
    // the window port compares win_tag with a flop and not with a record mux.
    wire head_from_port = command_accept & ((queue_count == 4'd0) | ((queue_count == 4'd1) & window_end));

    always @(posedge clk) begin
        if (command_accept)
            window_queue[queue_write] <= accept_slot;
        if (head_from_port)
            head_tag <= cmd_data[TAG_LSB +: 9];
        else if (window_end)
            head_tag <= tile_record[second_slot][TAG_LSB +: 9];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read  <= 3'd0;
            queue_write <= 3'd0;
            queue_count <= 4'd0;
            loading     <= 1'b0;
            beat_count  <= 7'd0;
            win_ready   <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            win_ready   <= (queue_count_next != 4'd0) & spine_room_next;
            if (command_accept)
                queue_write <= queue_write + 3'd1;
            if (window_end)
                queue_read <= queue_read + 3'd1;
            if (beat_valid) begin
                loading    <= ~beat_last;
                beat_count <= beat_count + 7'd1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Pixel issue
    // ----------------------------------------------------------------------

    reg  [15:0] credits;
    reg  [11:0] rows;
    reg  [15:0] columns;
    reg         grant_valid;
    reg  [1:0]  grant_lane;
    reg  [1:0]  grant_pick;
    reg  [1:0]  candidate;
    integer     step;

    wire [3:0]  eligible;
    wire        arbitrate    = ~grant_valid & (eligible != 4'd0);

    wire [2:0]  issue_slot   = {grant_lane, issue_half[grant_lane]};
    wire [51:0] issue_record = tile_record[issue_slot];
    wire [2:0]  issue_row    = rows[3 * grant_lane +: 3];
    wire [3:0]  issue_column = columns[4 * grant_lane +: 4];
    wire        issue_last   = (issue_row == issue_record[HEIGHT_LSB +: 3]) & (issue_column == 4'd15);

    // Round robin, starting after the lane granted last
    always @(*) begin
        grant_pick = grant_lane;
        for (step = 4; step > 0; step = step - 1) begin
            candidate = grant_lane + step[1:0];
            if (eligible[candidate])
                grant_pick = candidate;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_valid   <= 1'b0;
            grant_lane    <= 2'd3;
            request_valid <= 1'b0;
        end else begin
            grant_valid   <= arbitrate;
            request_valid <= grant_valid;
            if (arbitrate)
                grant_lane <= grant_pick;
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
            request_half     <= issue_half[grant_lane];
            request_bank     <= issue_record[BANK_BIT];
            request_lane     <= grant_lane;
            request_tag      <= issue_record[TAG_LSB +: 9];
            request_index    <= {issue_row, issue_column};
            request_last     <= issue_last;
        end
    end

    // ----------------------------------------------------------------------
    // Lane state
    // ----------------------------------------------------------------------

    wire [7:0] allocated_next;
    wire [3:0] lane_free_next;
    wire [3:0] lane_empty_next;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire       accept_here  = command_accept & (chosen_lane == lane);
            wire       grant_here   = arbitrate & (grant_pick == lane);
            wire       issue_here   = grant_valid & (grant_lane == lane);
            wire       finish_here  = issue_here & issue_last;
            wire [3:0] credit       = credits[4 * lane +: 4];
            wire [2:0] row          = rows[3 * lane +: 3];
            wire [3:0] column       = columns[4 * lane +: 4];
            wire [1:0] take         = {2{accept_here}} & {next_half[lane], ~next_half[lane]};
            wire [1:0] freed        = {2{work_release[lane]}} & {work_release_half[lane], ~work_release_half[lane]};
            wire [1:0] fill         = {2{window_loaded[lane]}} & {window_loaded_half[lane], ~window_loaded_half[lane]};
            wire [1:0] finish       = {2{finish_here}} & {issue_half[lane], ~issue_half[lane]};

            assign allocated_next[2 * lane +: 2] = (allocated[2 * lane +: 2] | take) & ~freed;
            assign lane_free_next[lane]          = ~&allocated_next[2 * lane +: 2];
            assign lane_empty_next[lane]         = ~|allocated_next[2 * lane +: 2];
            assign eligible[lane]                = loaded[2 * lane + issue_half[lane]] & (credit != 4'd0);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    allocated[2 * lane +: 2] <= 2'b00;
                    loaded[2 * lane +: 2]    <= 2'b00;
                    next_half[lane]          <= 1'b0;
                    issue_half[lane]         <= 1'b0;
                    credits[4 * lane +: 4]   <= 4'd8;
                    rows[3 * lane +: 3]      <= 3'd0;
                    columns[4 * lane +: 4]   <= 4'd0;
                end else begin
                    allocated[2 * lane +: 2] <= allocated_next[2 * lane +: 2];
                    loaded[2 * lane +: 2]    <= (loaded[2 * lane +: 2] | fill) & ~finish;
                    credits[4 * lane +: 4]   <= credit - {3'd0, grant_here} + {3'd0, work_credit[lane]};
                    if (accept_here)
                        next_half[lane] <= ~next_half[lane];
                    if (finish_here)
                        issue_half[lane] <= ~issue_half[lane];
                    if (issue_here) begin
                        columns[4 * lane +: 4] <= column + 4'd1;
                        if (finish_here)
                            rows[3 * lane +: 3] <= 3'd0;
                        else if (column == 4'd15)
                            rows[3 * lane +: 3] <= row + 3'd1;
                    end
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

    // The lane with the fewest tiles takes the next command, the lowest
    // number first among equals.
    reg     [1:0] chosen_next;
    integer       order;

    always @(*) begin
        chosen_next = chosen_lane;
        for (order = 3; order >= 0; order = order - 1) begin
            if (lane_free_next[order])
                chosen_next = order[1:0];
        end
        for (order = 3; order >= 0; order = order - 1) begin
            if (lane_empty_next[order])
                chosen_next = order[1:0];
        end
    end

    // The command seen now is still on the port next cycle unless it was
    // taken, so the ready register may depend on its bank.
    wire ready_next = cmd_valid & ~command_accept & (lane_free_next != 4'd0) & ~bank_held_next[cmd_data[BANK_BIT]];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_ready   <= 1'b0;
            chosen_lane <= 2'd0;
        end else begin
            cmd_ready   <= ready_next;
            chosen_lane <= chosen_next;
        end
    end

    // ----------------------------------------------------------------------
    // Clock demand
    // ----------------------------------------------------------------------

    assign lane_demand_next[0]   = |allocated_next[1:0];
    assign lane_demand_next[1]   = |allocated_next[3:2];
    assign lane_demand_next[2]   = |allocated_next[5:4];
    assign lane_demand_next[3]   = |allocated_next[7:6];
    assign transform_demand_next = (eligible != 4'd0) | grant_valid | request_valid;

endmodule
