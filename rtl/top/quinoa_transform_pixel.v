// ==========================================================================
// quinoa_transform_pixel.v
// Velocity, tap count, step and start position
// ==========================================================================

module quinoa_transform_pixel #(
    parameter FRACTION_BITS = 6
) (
    input  wire                                 clk,

    input  wire                                 hold_enable,
    input  wire                                 velocity_enable,
    input  wire                                 length_enable,
    input  wire                                 taps_enable,
    input  wire                                 step_enable,
    input  wire                                 second_step,

    input  wire signed [FRACTION_BITS+21:0]     quotient_u,
    input  wire signed [FRACTION_BITS+21:0]     quotient_v,
    input  wire                                 quotient_usable,
    input  wire signed [11:0]                   origin_x,
    input  wire signed [11:0]                   origin_y,

    output wire signed [FRACTION_BITS+13:0]     position_u,
    output wire signed [FRACTION_BITS+13:0]     position_v,
    output wire signed [FRACTION_BITS+8:0]      step_u,
    output wire signed [FRACTION_BITS+8:0]      step_v,
    output reg         [3:0]                    taps_minus_one
);

    localparam F = FRACTION_BITS;
    localparam P = FRACTION_BITS + 4;

    // ======================================================================
    // Current field held for the previous one
    // ======================================================================

    reg signed [P+17:0] current_u;
    reg signed [P+17:0] current_v;
    reg                 current_usable;

    always @(posedge clk) begin
        if (hold_enable) begin
            current_u      <= quotient_u;
            current_v      <= quotient_v;
            current_usable <= quotient_usable;
        end
    end

    // ======================================================================
    // Velocity and start position
    // ======================================================================

    wire                 both_usable;
    wire signed [P+18:0] difference_u;
    wire signed [P+18:0] difference_v;
    wire signed [P+18:0] velocity_u;
    wire signed [P+18:0] velocity_v;

    assign both_usable  = current_usable && quotient_usable;
    assign difference_u = quotient_u - current_u;
    assign difference_v = quotient_v - current_v;
    assign velocity_u   = both_usable ? difference_u : {(P+19){1'b0}};
    assign velocity_v   = both_usable ? difference_v : {(P+19){1'b0}};

    wire signed [P+18:0] offset_u;
    wire signed [P+18:0] offset_v;
    wire signed [P+14:0] rounded_u;
    wire signed [P+14:0] rounded_v;

    assign offset_u  = current_u - (origin_x <<< (P + 4)) + 8;
    assign offset_v  = current_v - (origin_y <<< (P + 4)) + 8;
    assign rounded_u = offset_u[P+18:4];
    assign rounded_v = offset_v[P+18:4];

    // Velocity cut to F fraction bits for the length
    wire signed [P+10:0] short_u;
    wire signed [P+10:0] short_v;

    assign short_u = velocity_u[P+18:8];
    assign short_v = velocity_v[P+18:8];

    // Step of a 16-tap pixel
    wire signed [P+19:0] biased_u;
    wire signed [P+19:0] biased_v;

    assign biased_u = velocity_u + 128;
    assign biased_v = velocity_v + 128;

    reg signed [P+9:0] position_u_1;
    reg signed [P+9:0] position_v_1;
    reg signed [F+4:0] short_u_1;
    reg signed [F+4:0] short_v_1;
    reg signed [P+4:0] long_step_u_1;
    reg signed [P+4:0] long_step_v_1;
    reg signed [P+8:0] velocity_u_1;
    reg signed [P+8:0] velocity_v_1;

    always @(posedge clk) begin
        if (velocity_enable) begin
            position_u_1  <= saturate_position(rounded_u);
            position_v_1  <= saturate_position(rounded_v);
            short_u_1     <= saturate_short(short_u);
            short_v_1     <= saturate_short(short_v);
            long_step_u_1 <= saturate_step(biased_u[P+19:8]);
            long_step_v_1 <= saturate_step(biased_v[P+19:8]);
            velocity_u_1  <= velocity_u[P+8:0];
            velocity_v_1  <= velocity_v[P+8:0];
        end
    end

    // ======================================================================
    // Saturation
    // ======================================================================

    function signed [P+9:0] saturate_position;
        input signed [P+14:0] value;
        begin
            if (value[P+14:P+9] == {6{value[P+14]}})
                saturate_position = value[P+9:0];
            else
                saturate_position = {value[P+14], {(P+9){!value[P+14]}}};
        end
    endfunction

    function signed [F+4:0] saturate_short;
        input signed [P+10:0] value;
        begin
            if (value[P+10:F+4] == {(P-F+7){value[P+10]}})
                saturate_short = value[F+4:0];
            else
                saturate_short = {value[P+10], {(F+4){!value[P+10]}}};
        end
    endfunction

    function signed [P+4:0] saturate_step;
        input signed [P+11:0] value;
        begin
            if (value[P+11:P+4] == {8{value[P+11]}})
                saturate_step = value[P+4:0];
            else
                saturate_step = {value[P+11], {(P+4){!value[P+11]}}};
        end
    endfunction

    // ======================================================================
    // Length and tap count
    // ======================================================================

    wire [2*F+9:0] length;

    assign length = short_u_1 * short_u_1 + short_v_1 * short_v_1;

    reg [2*F+9:0] length_2;

    always @(posedge clk) begin
        if (length_enable)
            length_2 <= length;
    end

    reg [3:0] tap_count;
    integer   radius;

    always @(*) begin
        tap_count = 4'd0;
        for (radius = 1; radius < 16; radius = radius + 1) begin
            if (length_2 >= ((radius * radius) << (2 * F)))
                tap_count = tap_count + 4'd1;
        end
    end

    // Position and velocity wait here for the two step cycles.
    reg signed [P+9:0] position_u_3;
    reg signed [P+9:0] position_v_3;
    reg signed [P+4:0] long_step_u_3;
    reg signed [P+4:0] long_step_v_3;
    reg signed [P+8:0] velocity_u_3;
    reg signed [P+8:0] velocity_v_3;

    always @(posedge clk) begin
        if (taps_enable) begin
            taps_minus_one <= tap_count;
            position_u_3   <= position_u_1;
            position_v_3   <= position_v_1;
            long_step_u_3  <= long_step_u_1;
            long_step_v_3  <= long_step_v_1;
            velocity_u_3   <= velocity_u_1;
            velocity_v_3   <= velocity_v_1;
        end
    end

    // ======================================================================
    // Step
    // ======================================================================

    reg [P+7:0] tap_reciprocal;

    always @(*) begin
        case (taps_minus_one)
            4'd0:    tap_reciprocal = ((1 << (P + 8)) + 1) / 2;
            4'd1:    tap_reciprocal = ((1 << (P + 8)) + 2) / 4;
            4'd2:    tap_reciprocal = ((1 << (P + 8)) + 3) / 6;
            4'd3:    tap_reciprocal = ((1 << (P + 8)) + 4) / 8;
            4'd4:    tap_reciprocal = ((1 << (P + 8)) + 5) / 10;
            4'd5:    tap_reciprocal = ((1 << (P + 8)) + 6) / 12;
            4'd6:    tap_reciprocal = ((1 << (P + 8)) + 7) / 14;
            4'd7:    tap_reciprocal = ((1 << (P + 8)) + 8) / 16;
            4'd8:    tap_reciprocal = ((1 << (P + 8)) + 9) / 18;
            4'd9:    tap_reciprocal = ((1 << (P + 8)) + 10) / 20;
            4'd10:   tap_reciprocal = ((1 << (P + 8)) + 11) / 22;
            4'd11:   tap_reciprocal = ((1 << (P + 8)) + 12) / 24;
            4'd12:   tap_reciprocal = ((1 << (P + 8)) + 13) / 26;
            4'd13:   tap_reciprocal = ((1 << (P + 8)) + 14) / 28;
            4'd14:   tap_reciprocal = ((1 << (P + 8)) + 15) / 30;
            default: tap_reciprocal = {(P+8){1'b0}};
        endcase
    end

    // One multiplier serves u in the first step cycle and v in the second.
    wire signed [P+8:0]    step_operand;
    wire signed [2*P+16:0] step_product;
    wire signed [2*P+16:0] step_rounded;

    assign step_operand = second_step ? velocity_v_3 : velocity_u_3;
    assign step_product = step_operand * $signed({1'b0, tap_reciprocal});
    assign step_rounded = step_product + (1 << (P + 10));

    reg signed [P+4:0] short_step_u_4;

    always @(posedge clk) begin
        if (step_enable)
            short_step_u_4 <= step_rounded[2*P+15:P+11];
    end

    wire long_blur;

    assign long_blur  = (taps_minus_one == 4'd15);
    assign step_u     = long_blur ? long_step_u_3 : short_step_u_4;
    assign step_v     = long_blur ? long_step_v_3 : step_rounded[2*P+15:P+11];
    assign position_u = position_u_3;
    assign position_v = position_v_3;

endmodule
