// ==========================================================================
// quinoa_tap_stepper.v
// Tap position loop, one tap per cycle
// ==========================================================================

module quinoa_tap_stepper #(
    parameter FRACTION_BITS = 6
) (
    input  wire                         clk,
    input  wire                         rst_n,

    input  wire                         available,
    input  wire [13+FRACTION_BITS:0]    item_position_u,
    input  wire [13+FRACTION_BITS:0]    item_position_v,
    input  wire [8+FRACTION_BITS:0]     item_step_u,
    input  wire [8+FRACTION_BITS:0]     item_step_v,
    input  wire [3:0]                   item_taps,
    input  wire                         item_shape,
    input  wire                         item_small,
    input  wire [1:0]                   item_slot,
    input  wire                         item_last,

    input  wire                         room,
    input  wire                         beats_waiting,
    input  wire                         hold,
    output wire                         take,

    output wire                         tap_valid,
    output wire                         tap_first,
    output wire                         tap_last,
    output wire                         tap_release,
    output wire [3:0]                   tap_taps,
    output wire                         tap_shape,
    output wire                         tap_small,
    output wire [1:0]                   tap_slot,
    output wire [14+FRACTION_BITS:0]    tap_u,
    output wire [14+FRACTION_BITS:0]    tap_v
);

    localparam POSITION_WIDTH = 14 + FRACTION_BITS;
    localparam STEP_WIDTH     = 9 + FRACTION_BITS;
    localparam TAP_WIDTH      = 15 + FRACTION_BITS;

    reg                  active;
    reg [3:0]            count;
    reg [3:0]            held_taps;
    reg                  held_shape;
    reg                  held_small;
    reg [1:0]            held_slot;
    reg                  tile_last;
    reg [STEP_WIDTH-1:0] step_u;
    reg [STEP_WIDTH-1:0] step_v;
    reg [TAP_WIDTH-1:0]  position_u;
    reg [TAP_WIDTH-1:0]  position_v;

    wire final_tap = active & (count == held_taps);

    assign take = (~active | final_tap) & available & room & ~beats_waiting & ~hold;

    // An idle stepper steps the first tap straight from the queue head in
    // the cycle that takes the item, so a lane loses no cycle when it
    // starts again after a window load.
    wire start      = take & ~active;
    wire start_last = start & (item_taps == 4'd0);

    // --------------------------------------------------------------------
    // Item control
    // --------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            count  <= 4'd0;
        end else if (take) begin
            active <= ~start_last;
            count  <= {3'd0, start};
        end else if (final_tap) begin
            active <= 1'b0;
        end else if (active) begin
            count <= count + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            held_taps  <= item_taps;
            held_shape <= item_shape;
            held_small <= item_small;
            held_slot  <= item_slot;
            tile_last  <= item_last;
            step_u     <= item_step_u;
            step_v     <= item_step_v;
        end
    end

    // --------------------------------------------------------------------
    // Position loop
    // --------------------------------------------------------------------

    wire [TAP_WIDTH-1:0] start_u      = {item_position_u[POSITION_WIDTH-1], item_position_u};
    wire [TAP_WIDTH-1:0] start_v      = {item_position_v[POSITION_WIDTH-1], item_position_v};
    wire [TAP_WIDTH-1:0] item_delta_u = {{(TAP_WIDTH-STEP_WIDTH){item_step_u[STEP_WIDTH-1]}}, item_step_u};
    wire [TAP_WIDTH-1:0] item_delta_v = {{(TAP_WIDTH-STEP_WIDTH){item_step_v[STEP_WIDTH-1]}}, item_step_v};
    wire [TAP_WIDTH-1:0] delta_u      = {{(TAP_WIDTH-STEP_WIDTH){step_u[STEP_WIDTH-1]}}, step_u};
    wire [TAP_WIDTH-1:0] delta_v      = {{(TAP_WIDTH-STEP_WIDTH){step_v[STEP_WIDTH-1]}}, step_v};

    always @(posedge clk) begin
        if (start) begin
            position_u <= start_u + item_delta_u;
            position_v <= start_v + item_delta_v;
        end else if (take) begin
            position_u <= start_u;
            position_v <= start_v;
        end else if (active) begin
            position_u <= position_u + delta_u;
            position_v <= position_v + delta_v;
        end
    end

    // --------------------------------------------------------------------
    // Tap outputs
    // --------------------------------------------------------------------

    assign tap_valid   = active | start;
    assign tap_first   = start | (active & (count == 4'd0));
    assign tap_last    = final_tap | start_last;
    assign tap_release = (final_tap & tile_last) | (start_last & item_last);
    assign tap_taps    = start ? item_taps : held_taps;
    assign tap_shape   = start ? item_shape : held_shape;
    assign tap_small   = start ? item_small : held_small;
    assign tap_slot    = start ? item_slot : held_slot;
    assign tap_u       = start ? start_u : position_u;
    assign tap_v       = start ? start_v : position_v;

endmodule
