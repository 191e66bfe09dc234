// ==========================================================================
// quinoa_interpolate.v
// Bilinear blend of four components
// ==========================================================================

module quinoa_interpolate #(
    parameter FRACTION_BITS = 6
) (
    input  wire                      clk,
    input  wire                      rst_n,

    input  wire [47:0]               top_left,
    input  wire [47:0]               top_right,
    input  wire [47:0]               bottom_left,
    input  wire [47:0]               bottom_right,
    input  wire                      capture_valid,
    input  wire                      capture_first,
    input  wire                      capture_last,
    input  wire [3:0]                capture_taps,
    input  wire [FRACTION_BITS-1:0]  capture_fraction_u,
    input  wire [FRACTION_BITS-1:0]  capture_fraction_v,

    output wire [55:0]               value,
    output reg                       value_valid,
    output reg                       value_first,
    output reg                       value_last,
    output reg  [3:0]                value_taps
);

    localparam F = FRACTION_BITS;

    // --------------------------------------------------------------------
    // Control and fractions
    // --------------------------------------------------------------------

    reg         horizontal_valid;
    reg         blend_valid;
    reg         vertical_valid;
    reg         horizontal_first;
    reg         blend_first;
    reg         vertical_first;
    reg         horizontal_last;
    reg         blend_last;
    reg         vertical_last;
    reg [3:0]   horizontal_taps;
    reg [3:0]   blend_taps;
    reg [3:0]   vertical_taps;
    reg [F-1:0] horizontal_fraction_u;
    reg [F-1:0] horizontal_fraction_v;
    reg [F-1:0] blend_fraction_v;
    reg [F-1:0] vertical_fraction_v;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            horizontal_valid <= 1'b0;
            blend_valid      <= 1'b0;
            vertical_valid   <= 1'b0;
            value_valid      <= 1'b0;
        end else begin
            horizontal_valid <= capture_valid;
            blend_valid      <= horizontal_valid;
            vertical_valid   <= blend_valid;
            value_valid      <= vertical_valid;
        end
    end

    always @(posedge clk) begin
        if (capture_valid) begin
            horizontal_first      <= capture_first;
            horizontal_last       <= capture_last;
            horizontal_taps       <= capture_taps;
            horizontal_fraction_u <= capture_fraction_u;
            horizontal_fraction_v <= capture_fraction_v;
        end
        if (horizontal_valid) begin
            blend_first      <= horizontal_first;
            blend_last       <= horizontal_last;
            blend_taps       <= horizontal_taps;
            blend_fraction_v <= horizontal_fraction_v;
        end
        if (blend_valid) begin
            vertical_first      <= blend_first;
            vertical_last       <= blend_last;
            vertical_taps       <= blend_taps;
            vertical_fraction_v <= blend_fraction_v;
        end
        if (vertical_valid) begin
            value_first <= vertical_first;
            value_last  <= vertical_last;
            value_taps  <= vertical_taps;
        end
    end

    wire signed [F:0] weight_u = {1'b0, horizontal_fraction_u};
    wire signed [F:0] weight_v = {1'b0, vertical_fraction_v};

    // --------------------------------------------------------------------
    // Components
    // --------------------------------------------------------------------

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_component

            // Horizontal differences
            wire signed [12:0] left_top     = {1'b0, top_left[12*index +: 12]};
            wire signed [12:0] right_top    = {1'b0, top_right[12*index +: 12]};
            wire signed [12:0] left_bottom  = {1'b0, bottom_left[12*index +: 12]};
            wire signed [12:0] right_bottom = {1'b0, bottom_right[12*index +: 12]};

            reg signed [12:0] difference_top;
            reg signed [12:0] difference_bottom;
            reg        [11:0] start_top;
            reg        [11:0] start_bottom;

            always @(posedge clk) begin
                if (capture_valid) begin
                    difference_top    <= right_top - left_top;
                    difference_bottom <= right_bottom - left_bottom;
                    start_top         <= top_left[12*index +: 12];
                    start_bottom      <= bottom_left[12*index +: 12];
                end
            end

            // Horizontal blend, rounded to two fraction bits
            wire signed [F+13:0] base_top      = {2'b00, start_top, {F{1'b0}}};
            wire signed [F+13:0] base_bottom   = {2'b00, start_bottom, {F{1'b0}}};
            wire signed [F+13:0] product_top    = difference_top * weight_u;
            wire signed [F+13:0] product_bottom = difference_bottom * weight_u;
            wire        [F+13:0] exact_top      = base_top + product_top + (1 << (F - 3));
            wire        [F+13:0] exact_bottom   = base_bottom + product_bottom + (1 << (F - 3));

            reg [13:0] blend_top;
            reg [13:0] blend_bottom;

            always @(posedge clk) begin
                if (horizontal_valid) begin
                    blend_top    <= exact_top[F+11:F-2];
                    blend_bottom <= exact_bottom[F+11:F-2];
                end
            end

            // Vertical difference
            wire signed [14:0] upper = {1'b0, blend_top};
            wire signed [14:0] lower = {1'b0, blend_bottom};

            reg signed [14:0] difference_vertical;
            reg        [13:0] start_vertical;

            always @(posedge clk) begin
                if (blend_valid) begin
                    difference_vertical <= lower - upper;
                    start_vertical      <= blend_top;
                end
            end

            // Vertical blend, rounded to two fraction bits
            wire signed [F+15:0] base_vertical    = {2'b00, start_vertical, {F{1'b0}}};
            wire signed [F+15:0] product_vertical = difference_vertical * weight_v;
            wire        [F+15:0] exact_vertical   = base_vertical + product_vertical + (1 << (F - 1));

            reg [13:0] tap_value;

            always @(posedge clk) begin
                if (vertical_valid)
                    tap_value <= exact_vertical[F+13:F];
            end

            assign value[14*index +: 14] = tap_value;

        end
    endgenerate

endmodule
