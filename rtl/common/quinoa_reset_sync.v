// ==========================================================================
// quinoa_reset_sync.v
// Reset synchronizer, asynchronous assert, bypassed in test mode
// ==========================================================================

module quinoa_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_sync
);

    reg stage_one;
    reg stage_two;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_one <= 1'b0;
            stage_two <= 1'b0;
        end else begin
            stage_one <= 1'b1;
            stage_two <= stage_one;
        end
    end

    assign rst_n_sync = test_mode ? rst_n : stage_two;

endmodule
