// ==========================================================================
// quinoa_normalize.v
// Division of the tap sums by the tap count
// ==========================================================================

module quinoa_normalize (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        value_valid,
    input  wire        value_last,
    input  wire [3:0]  value_taps,

    input  wire [71:0] sum,
    input  wire        sum_valid,

    output reg         pixel_complete,
    output wire [47:0] pixel
);

    // --------------------------------------------------------------------
    // Reciprocal table, round(2^18 / N)
    // --------------------------------------------------------------------

    reg [18:0] entry;

    always @(*) begin
        case (value_taps)
            4'd0:    entry = 19'd262144;
            4'd1:    entry = 19'd131072;
            4'd2:    entry = 19'd87381;
            4'd3:    entry = 19'd65536;
            4'd4:    entry = 19'd52429;
            4'd5:    entry = 19'd43691;
            4'd6:    entry = 19'd37449;
            4'd7:    entry = 19'd32768;
            4'd8:    entry = 19'd29127;
            4'd9:    entry = 19'd26214;
            4'd10:   entry = 19'd23831;
            4'd11:   entry = 19'd21845;
            4'd12:   entry = 19'd20165;
            4'd13:   entry = 19'd18725;
            4'd14:   entry = 19'd17476;
            default: entry = 19'd16384;
        endcase
    end

    reg [18:0] reciprocal;
    reg        single;

    wire pixel_end = value_valid & value_last;

    // A single-tap pixel leaves the reciprocal to the pixel ahead of it
    always @(posedge clk) begin
        if (pixel_end)
            single <= value_taps == 4'd0;
        if (pixel_end & (value_taps != 4'd0))
            reciprocal <= entry;
    end

    // --------------------------------------------------------------------
    // Shared multipliers
    // --------------------------------------------------------------------

    // One pair of multipliers serves Y and Cb in the first cycle and Cr and
    // key in the second. Only a single-tap pixel can follow one cycle
    // behind another, and it takes a shift in place of the multipliers.
    reg        first_valid;
    reg        held_single;
    reg [17:0] first_scaled_0;
    reg [17:0] first_scaled_1;
    reg [17:0] held_sum_2;
    reg [17:0] held_sum_3;

    wire [17:0] operand_a = first_valid ? held_sum_2 : sum[17:0];
    wire [17:0] operand_b = first_valid ? held_sum_3 : sum[35:18];
    wire [36:0] product_a = operand_a * reciprocal;
    wire [36:0] product_b = operand_b * reciprocal;

    // --------------------------------------------------------------------
    // First and second cycles
    // --------------------------------------------------------------------

    reg [71:0] scaled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            first_valid <= 1'b0;
        else
            first_valid <= sum_valid;
    end

    always @(posedge clk) begin
        if (sum_valid) begin
            first_scaled_0  <= single ? {1'b0, sum[17:1]} : product_a[36:19];
            first_scaled_1  <= single ? {1'b0, sum[35:19]} : product_b[36:19];
            held_sum_2      <= sum[53:36];
            held_sum_3      <= sum[71:54];
            held_single     <= single;
        end
    end

    always @(posedge clk) begin
        if (first_valid) begin
            scaled[17:0]  <= first_scaled_0;
            scaled[35:18] <= first_scaled_1;
            scaled[53:36] <= held_single ? {1'b0, held_sum_2[17:1]} : product_a[36:19];
            scaled[71:54] <= held_single ? {1'b0, held_sum_3[17:1]} : product_b[36:19];
        end
    end

    // --------------------------------------------------------------------
    // Round and saturate
    // --------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pixel_complete <= 1'b0;
        else
            pixel_complete <= first_valid;
    end

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_component
            wire [17:0] rounded   = scaled[18*index +: 18] + 18'd1;
            wire [16:0] mean      = rounded[17:1];
            wire        saturated = mean > 17'd4095;

            assign pixel[12*index +: 12] = saturated ? 12'd4095 : mean[11:0];
        end
    endgenerate

    // --------------------------------------------------------------------
    // Assertions
    // --------------------------------------------------------------------

    multiplier_shared: assert property (@(posedge clk) disable iff (!rst_n) sum_valid && !single |-> !first_valid || held_single);

endmodule
