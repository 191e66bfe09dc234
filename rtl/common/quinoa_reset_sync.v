// ==========================================================================
// quinoa_reset_sync.v
// Reset synchronizer, asynchronous assert, synchronous release
// ==========================================================================

module quinoa_reset_sync (
    input  wire clk,
    input  wire rst_n,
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

    assign rst_n_sync = stage_two;

endmodule
