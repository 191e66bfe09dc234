// ==========================================================================
// quinoa_sync.v
// Two-flop synchronizer for a single-bit level
// ==========================================================================

module quinoa_sync #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg stage_one;
    reg stage_two;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_one <= RESET_VALUE;
            stage_two <= RESET_VALUE;
        end else begin
            stage_one <= d;
            stage_two <= stage_one;
        end
    end

    assign q = stage_two;

endmodule
