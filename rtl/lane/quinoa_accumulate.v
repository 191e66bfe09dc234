// ==========================================================================
// quinoa_accumulate.v
// Sum of the tap values of one pixel
// ==========================================================================

module quinoa_accumulate (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [55:0] value,
    input  wire        value_valid,
    input  wire        value_first,
    input  wire        value_last,

    output reg  [71:0] sum,
    output reg         sum_valid
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= value_valid & value_last;
    end

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_component
            wire [17:0] addend = {4'd0, value[14*index +: 14]};
            wire [17:0] total  = value_first ? addend : sum[18*index +: 18] + addend;

            always @(posedge clk) begin
                if (value_valid)
                    sum[18*index +: 18] <= total;
            end
        end
    endgenerate

endmodule
