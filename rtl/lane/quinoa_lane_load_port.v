// ==========================================================================
// quinoa_lane_load_port.v
// Window beat skid buffer and load grant
// ==========================================================================

module quinoa_lane_load_port (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         load_valid,
    output reg          load_ready,
    input  wire         load_first,
    input  wire [1:0]   load_slot,
    input  wire [191:0] load_data,

    input  wire         pop,
    output wire         head_valid,
    output wire [1:0]   head_slot,
    output wire [6:0]   head_beat,
    output wire [191:0] head_data,
    output wire         holding
);

    localparam DEPTH = 4;

    reg [191:0] beat_data  [0:DEPTH-1];
    reg         beat_first [0:DEPTH-1];
    reg [1:0]   beat_slot  [0:DEPTH-1];
    reg [1:0]   write_pointer;
    reg [1:0]   read_pointer;
    reg [2:0]   count;
    reg [6:0]   beat_count;
    reg         ready_before;

    wire [2:0]  count_next = count + {2'd0, load_valid} - {2'd0, pop};

    // --------------------------------------------------------------------
    // Storage
    // --------------------------------------------------------------------

    always @(posedge clk) begin
        if (load_valid) begin
            beat_data[write_pointer]  <= load_data;
            beat_first[write_pointer] <= load_first;
            beat_slot[write_pointer]  <= load_slot;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
        end else begin
            if (load_valid)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            count <= count_next;
        end
    end

    // --------------------------------------------------------------------
    // Head beat and its window address
    // --------------------------------------------------------------------

    assign head_valid = count != 3'd0;
    assign head_data  = beat_data[read_pointer];
    assign head_slot  = beat_slot[read_pointer];
    assign head_beat  = beat_first[read_pointer] ? 7'd0 : beat_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_count <= 7'd0;
        else if (pop)
            beat_count <= head_beat + 7'd1;
    end

    assign holding = head_valid;

    // --------------------------------------------------------------------
    // Load grant
    // --------------------------------------------------------------------

    // A grant in cycle t lets one beat arrive in cycle t + 2, so the two
    // grants still outstanding count as occupied entries.
    wire [3:0] claimed = {1'b0, count_next} + {3'd0, load_ready} + {3'd0, ready_before} + 4'd1;
    wire       grant   = claimed <= DEPTH;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_ready   <= 1'b0;
            ready_before <= 1'b0;
        end else begin
            load_ready   <= grant;
            ready_before <= load_ready;
        end
    end

    // --------------------------------------------------------------------
    // Assertions
    // --------------------------------------------------------------------

    skid_overflow: assert property (@(posedge clk) disable iff (!rst_n) load_valid |-> count < DEPTH);
    beat_granted:  assert property (@(posedge clk) disable iff (!rst_n) load_valid |-> $past(load_ready, 2));

    // Only a small window of 64 beats is loaded into an odd quarter
    odd_quarter_beat: assert property (@(posedge clk) disable iff (!rst_n) head_valid && head_slot[0] |-> !head_beat[6]);

endmodule
