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
    output reg  [3:0]                   tap_taps,
    output reg                          tap_shape,
    output reg                          tap_small,
    output reg  [1:0]                   tap_slot,
    output reg  [14+FRACTION_BITS:0]    tap_u,
    output reg  [14+FRACTION_BITS:0]    tap_v
);

    localparam POSITION_WIDTH = 14 + FRACTION_BITS;
    localparam STEP_WIDTH     = 9 + FRACTION_BITS;
    localparam TAP_WIDTH      = 15 + FRACTION_BITS;

    reg                  active;
    reg [3:0]            count;
    reg                  tile_last;
    reg [STEP_WIDTH-1:0] step_u;
    reg [STEP_WIDTH-1:0] step_v;

    wire final_tap = active & (count == tap_taps);

    assign take = (~active | final_tap) & available & room & ~beats_waiting & ~hold;

    // --------------------------------------------------------------------
    // Item control
    // --------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            count  <= 4'd0;
        end else if (take) begin
            active <= 1'b1;
            count  <= 4'd0;
        end else if (final_tap) begin
            active <= 1'b0;
        end else if (active) begin
            count <= count + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            tap_taps  <= item_taps;
            tap_shape <= item_shape;
            tap_small <= item_small;
            tap_slot  <= item_slot;
            tile_last <= item_last;
            step_u    <= item_step_u;
            step_v    <= item_step_v;
        end
    end

    // --------------------------------------------------------------------
    // Position loop
    // --------------------------------------------------------------------

    wire [TAP_WIDTH-1:0] start_u = {item_position_u[POSITION_WIDTH-1], item_position_u};
    wire [TAP_WIDTH-1:0] start_v = {item_position_v[POSITION_WIDTH-1], item_position_v};
    wire [TAP_WIDTH-1:0] delta_u = {{(TAP_WIDTH-STEP_WIDTH){step_u[STEP_WIDTH-1]}}, step_u};
    wire [TAP_WIDTH-1:0] delta_v = {{(TAP_WIDTH-STEP_WIDTH){step_v[STEP_WIDTH-1]}}, step_v};

    always @(posedge clk) begin
        if (take) begin
            tap_u <= start_u;
            tap_v <= start_v;
        end else if (active) begin
            tap_u <= tap_u + delta_u;
            tap_v <= tap_v + delta_v;
        end
    end

    assign tap_valid   = active;
    assign tap_first   = active & (count == 4'd0);
    assign tap_last    = final_tap;
    assign tap_release = final_tap & tile_last;

endmodule
