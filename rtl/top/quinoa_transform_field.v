// ==========================================================================
// quinoa_transform_field.v
// Projective transform of one field per cycle
// ==========================================================================

module quinoa_transform_field #(
    parameter POSITION_BITS = 10
) (
    input  wire                                 clk,

    input  wire        [10:0]                   denominator_x,
    input  wire        [9:0]                    denominator_y,
    input  wire                                 denominator_bank,
    input  wire                                 denominator_field,

    input  wire        [10:0]                   numerator_x,
    input  wire        [9:0]                    numerator_y,
    input  wire                                 numerator_bank,
    input  wire                                 numerator_field,

    input  wire        [575:0]                  bank0_coefficients,
    input  wire        [575:0]                  bank1_coefficients,

    output reg  signed [POSITION_BITS+17:0]     quotient_u,
    output reg  signed [POSITION_BITS+17:0]     quotient_v,
    output reg                                  quotient_usable
);

    localparam P = POSITION_BITS;

    // ======================================================================
    // Coefficient select
    // ======================================================================

    wire [575:0] denominator_bus;
    wire [575:0] numerator_bus;
    wire [287:0] denominator_set;
    wire [287:0] numerator_set;

    assign denominator_bus = denominator_bank ? bank1_coefficients : bank0_coefficients;
    assign numerator_bus   = numerator_bank ? bank1_coefficients : bank0_coefficients;
    assign denominator_set = denominator_field ? denominator_bus[575:288] : denominator_bus[287:0];
    assign numerator_set   = numerator_field ? numerator_bus[575:288] : numerator_bus[287:0];

    wire signed [31:0] coefficient_a;
    wire signed [31:0] coefficient_b;
    wire signed [31:0] coefficient_c;
    wire signed [31:0] coefficient_d;
    wire signed [31:0] coefficient_e;
    wire signed [31:0] coefficient_f;
    wire signed [31:0] coefficient_g;
    wire signed [31:0] coefficient_h;
    wire signed [31:0] coefficient_i;

    assign coefficient_a = numerator_set[0*32 +: 32];
    assign coefficient_b = numerator_set[1*32 +: 32];
    assign coefficient_c = numerator_set[2*32 +: 32];
    assign coefficient_d = numerator_set[3*32 +: 32];
    assign coefficient_e = numerator_set[4*32 +: 32];
    assign coefficient_f = numerator_set[5*32 +: 32];
    assign coefficient_g = denominator_set[6*32 +: 32];
    assign coefficient_h = denominator_set[7*32 +: 32];
    assign coefficient_i = denominator_set[8*32 +: 32];

    // ======================================================================
    // Denominator dot product
    // ======================================================================

    wire signed [42:0] gx_product;
    wire signed [41:0] hy_product;

    assign gx_product = coefficient_g * $signed({1'b0, denominator_x});
    assign hy_product = coefficient_h * $signed({1'b0, denominator_y});

    reg signed [P+25:0] gx_term;
    reg signed [P+24:0] hy_term;
    reg signed [31:0]   i_term;

    always @(posedge clk) begin
        gx_term <= gx_product[42:17-P];
        hy_term <= hy_product[41:17-P];
        i_term  <= coefficient_i;
    end

    wire signed [P+26:0] denominator_sum;

    assign denominator_sum = gx_term + hy_term + (i_term <<< (P - 7));

    reg signed [P+26:0] denominator;

    always @(posedge clk) begin
        denominator <= denominator_sum;
    end

    // ======================================================================
    // Normalization
    // ======================================================================

    // Leading one among the ten octaves from 1/16 to 32
    reg [3:0] octave;
    integer   bit_index;

    always @(*) begin
        octave = 4'd0;
        for (bit_index = 1; bit_index < 10; bit_index = bit_index + 1) begin
            if (denominator[P+16+bit_index])
                octave = bit_index;
        end
    end

    wire          denominator_valid;
    wire [P+25:0] denominator_shifted;

    assign denominator_valid   = !denominator[P+26] && (|denominator[P+25:P+16]);
    assign denominator_shifted = denominator[P+25:0] >> octave;

    reg [P+15:0] mantissa_3;
    reg [3:0]    octave_3;
    reg          valid_3;

    always @(posedge clk) begin
        mantissa_3 <= denominator_shifted[P+15:0];
        octave_3   <= octave;
        valid_3    <= denominator_valid;
    end

    // ======================================================================
    // Seed and first Newton step
    // ======================================================================

    reg [8:0] seed;

    always @(*) begin
        case (mantissa_3[P+15:P+10])
            6'd0:  seed = 9'd508;
            6'd1:  seed = 9'd500;
            6'd2:  seed = 9'd493;
            6'd3:  seed = 9'd485;
            6'd4:  seed = 9'd478;
            6'd5:  seed = 9'd471;
            6'd6:  seed = 9'd465;
            6'd7:  seed = 9'd458;
            6'd8:  seed = 9'd452;
            6'd9:  seed = 9'd446;
            6'd10: seed = 9'd440;
            6'd11: seed = 9'd434;
            6'd12: seed = 9'd428;
            6'd13: seed = 9'd423;
            6'd14: seed = 9'd417;
            6'd15: seed = 9'd412;
            6'd16: seed = 9'd407;
            6'd17: seed = 9'd402;
            6'd18: seed = 9'd397;
            6'd19: seed = 9'd392;
            6'd20: seed = 9'd388;
            6'd21: seed = 9'd383;
            6'd22: seed = 9'd379;
            6'd23: seed = 9'd374;
            6'd24: seed = 9'd370;
            6'd25: seed = 9'd366;
            6'd26: seed = 9'd362;
            6'd27: seed = 9'd358;
            6'd28: seed = 9'd354;
            6'd29: seed = 9'd350;
            6'd30: seed = 9'd347;
            6'd31: seed = 9'd343;
            6'd32: seed = 9'd340;
            6'd33: seed = 9'd336;
            6'd34: seed = 9'd333;
            6'd35: seed = 9'd329;
            6'd36: seed = 9'd326;
            6'd37: seed = 9'd323;
            6'd38: seed = 9'd320;
            6'd39: seed = 9'd317;
            6'd40: seed = 9'd314;
            6'd41: seed = 9'd311;
            6'd42: seed = 9'd308;
            6'd43: seed = 9'd305;
            6'd44: seed = 9'd302;
            6'd45: seed = 9'd299;
            6'd46: seed = 9'd297;
            6'd47: seed = 9'd294;
            6'd48: seed = 9'd291;
            6'd49: seed = 9'd289;
            6'd50: seed = 9'd286;
            6'd51: seed = 9'd284;
            6'd52: seed = 9'd281;
            6'd53: seed = 9'd279;
            6'd54: seed = 9'd277;
            6'd55: seed = 9'd274;
            6'd56: seed = 9'd272;
            6'd57: seed = 9'd270;
            6'd58: seed = 9'd267;
            6'd59: seed = 9'd265;
            6'd60: seed = 9'd263;
            6'd61: seed = 9'd261;
            6'd62: seed = 9'd259;
            default: seed = 9'd257;
        endcase
    end

    wire [16:0] newton_mantissa;
    wire [25:0] seed_product;

    assign newton_mantissa = {1'b1, mantissa_3[P+15:P]};
    assign seed_product    = newton_mantissa * seed;

    reg        [8:0]    seed_4;
    reg signed [11:0]   residual1_4;
    reg        [P+15:0] mantissa_4;
    reg        [3:0]    octave_4;
    reg                 valid_4;

    // The residual 1 - m r0 fits 12 bits, so its low bits are the complement.
    always @(posedge clk) begin
        seed_4      <= seed;
        residual1_4 <= ~seed_product[19:8];
        mantissa_4  <= mantissa_3;
        octave_4    <= octave_3;
        valid_4     <= valid_3;
    end

    wire signed [21:0] seed_correction;
    wire        [16:0] reciprocal1;

    assign seed_correction = $signed({1'b0, seed_4}) * residual1_4;
    assign reciprocal1     = {seed_4, 8'd0} + {{4{seed_correction[21]}}, seed_correction[21:9]};

    reg [16:0]   reciprocal1_5;
    reg [P+15:0] mantissa_5;
    reg [3:0]    octave_5;
    reg          valid_5;

    always @(posedge clk) begin
        reciprocal1_5 <= reciprocal1;
        mantissa_5    <= mantissa_4;
        octave_5      <= octave_4;
        valid_5       <= valid_4;
    end

    // ======================================================================
    // Numerator dot products
    // ======================================================================

    wire signed [42:0] ax_product;
    wire signed [41:0] by_product;
    wire signed [42:0] dx_product;
    wire signed [41:0] ey_product;

    assign ax_product = coefficient_a * $signed({1'b0, numerator_x});
    assign by_product = coefficient_b * $signed({1'b0, numerator_y});
    assign dx_product = coefficient_d * $signed({1'b0, numerator_x});
    assign ey_product = coefficient_e * $signed({1'b0, numerator_y});

    reg signed [P+24:0] ax_term;
    reg signed [P+23:0] by_term;
    reg signed [31:0]   c_term;
    reg signed [P+24:0] dx_term;
    reg signed [P+23:0] ey_term;
    reg signed [31:0]   f_term;

    always @(posedge clk) begin
        ax_term <= ax_product[42:18-P];
        by_term <= by_product[41:18-P];
        c_term  <= coefficient_c;
        dx_term <= dx_product[42:18-P];
        ey_term <= ey_product[41:18-P];
        f_term  <= coefficient_f;
    end

    wire signed [P+26:0] numerator_u;
    wire signed [P+26:0] numerator_v;

    assign numerator_u = ax_term + by_term + (c_term <<< (P - 6));
    assign numerator_v = dx_term + ey_term + (f_term <<< (P - 6));

    // ======================================================================
    // Second Newton residual and exponent shift
    // ======================================================================

    wire [P+33:0] reciprocal_product;

    assign reciprocal_product = {1'b1, mantissa_5} * reciprocal1_5;

    // The octave is the exponent plus four, so doubling first gives a shift
    // by the exponent plus three.
    wire signed [P+27:0] scaled_u;
    wire signed [P+27:0] scaled_v;

    assign scaled_u = $signed({numerator_u, 1'b0}) >>> octave_5;
    assign scaled_v = $signed({numerator_v, 1'b0}) >>> octave_5;

    wire overflow_u;
    wire overflow_v;

    assign overflow_u = (scaled_u[P+27:P+19] != {9{scaled_u[P+27]}});
    assign overflow_v = (scaled_v[P+27:P+19] != {9{scaled_v[P+27]}});

    wire signed [P+19:0] saturated_u;
    wire signed [P+19:0] saturated_v;

    assign saturated_u = overflow_u ? {scaled_u[P+27], {(P+19){!scaled_u[P+27]}}} : scaled_u[P+19:0];
    assign saturated_v = overflow_v ? {scaled_v[P+27], {(P+19){!scaled_v[P+27]}}} : scaled_v[P+19:0];

    reg signed [P+4:0]  residual2_6;
    reg        [16:0]   reciprocal1_6;
    reg signed [P+19:0] scaled_u_6;
    reg signed [P+19:0] scaled_v_6;
    reg                 usable_6;
    reg                 valid_6;

    // The residual 1 - m r1 fits P + 5 bits, so its low bits are the complement.
    always @(posedge clk) begin
        residual2_6   <= ~reciprocal_product[P+20:16];
        reciprocal1_6 <= reciprocal1_5;
        scaled_u_6    <= saturated_u;
        scaled_v_6    <= saturated_v;
        usable_6      <= valid_5 && !overflow_u && !overflow_v;
        valid_6       <= valid_5;
    end

    // ======================================================================
    // Quotient products
    // ======================================================================

    wire signed [P+37:0] first_u;
    wire signed [P+37:0] first_v;

    assign first_u = scaled_u_6 * $signed({1'b0, reciprocal1_6});
    assign first_v = scaled_v_6 * $signed({1'b0, reciprocal1_6});

    reg signed [P+19:0] first_u_7;
    reg signed [P+19:0] first_v_7;
    reg signed [P+4:0]  residual2_7;
    reg                 usable_7;
    reg                 valid_7;

    always @(posedge clk) begin
        first_u_7   <= first_u[P+36:17];
        first_v_7   <= first_v[P+36:17];
        residual2_7 <= residual2_6;
        usable_7    <= usable_6;
        valid_7     <= valid_6;
    end

    // ======================================================================
    // Second Newton step on the quotients
    // ======================================================================

    wire signed [2*P+10:0] correction_u;
    wire signed [2*P+10:0] correction_v;

    assign correction_u = $signed(first_u_7[P+19:14]) * residual2_7;
    assign correction_v = $signed(first_v_7[P+19:14]) * residual2_7;

    wire signed [P+19:0] corrected_u;
    wire signed [P+19:0] corrected_v;

    assign corrected_u = first_u_7 + $signed(correction_u[2*P+10:P+3]);
    assign corrected_v = first_v_7 + $signed(correction_v[2*P+10:P+3]);

    always @(posedge clk) begin
        quotient_u      <= valid_7 ? corrected_u[P+19:2] : {(P+18){1'b0}};
        quotient_v      <= valid_7 ? corrected_v[P+19:2] : {(P+18){1'b0}};
        quotient_usable <= usable_7;
    end

endmodule
