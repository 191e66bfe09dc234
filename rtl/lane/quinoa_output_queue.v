// ==========================================================================
// quinoa_output_queue.v
// Reserved output queue of eight pixels
// ==========================================================================

module quinoa_output_queue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        take,
    input  wire [6:0]  take_index,
    input  wire [8:0]  take_tag,
    output wire        room,

    input  wire        pixel_complete,
    input  wire [47:0] pixel,

    output wire        pixel_valid,
    input  wire        pixel_ready,
    output wire [63:0] pixel_data,
    output wire        holding
);

    localparam DEPTH = 8;

    // --------------------------------------------------------------------
    // Reservations
    // --------------------------------------------------------------------

    reg [3:0] reserved;

    wire leave = pixel_valid & pixel_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reserved <= 4'd0;
        else
            reserved <= reserved + {3'd0, take} - {3'd0, leave};
    end

    assign room    = reserved < DEPTH;
    assign holding = reserved != 4'd0;

    // --------------------------------------------------------------------
    // Index and tag of pixels in flight
    // --------------------------------------------------------------------

    reg [15:0] label [0:DEPTH-1];
    reg [2:0]  label_write;
    reg [2:0]  label_read;

    always @(posedge clk) begin
        if (take)
            label[label_write] <= {take_tag, take_index};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            label_write <= 3'd0;
            label_read  <= 3'd0;
        end else begin
            if (take)
                label_write <= label_write + 3'd1;
            if (pixel_complete)
                label_read <= label_read + 3'd1;
        end
    end

    wire [63:0] arrival = {label[label_read], pixel};

    // --------------------------------------------------------------------
    // Queue, entry 0 at the port
    // --------------------------------------------------------------------

    wire [DEPTH-1:0] occupied;
    wire [DEPTH-1:0] remaining = leave ? {1'b0, occupied[DEPTH-1:1]} : occupied;
    wire [DEPTH:0]   shifted   = {remaining, 1'b1};

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            reg  [63:0] entry;
            reg         full;
            wire [63:0] following;
            wire        target = pixel_complete & ~remaining[slot] & shifted[slot];

            if (slot == DEPTH - 1) begin : g_tail
                assign following = 64'd0;
            end else begin : g_body
                assign following = g_slot[slot + 1].entry;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= 64'd0;
                    full  <= 1'b0;
                end else begin
                    full <= remaining[slot] | target;
                    if (target)
                        entry <= arrival;
                    else if (leave)
                        entry <= following;
                end
            end

            assign occupied[slot] = full;
        end
    endgenerate

    assign pixel_valid = g_slot[0].full;
    assign pixel_data  = g_slot[0].entry;

    // --------------------------------------------------------------------
    // Assertions
    // --------------------------------------------------------------------

    queue_overflow: assert property (@(posedge clk) disable iff (!rst_n) pixel_complete |-> !remaining[DEPTH-1]);
    reservation_overflow: assert property (@(posedge clk) disable iff (!rst_n) take |-> room);

endmodule
