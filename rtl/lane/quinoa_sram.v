// ==========================================================================
// quinoa_sram.v
// Wrapper of one 256 x 48 window store macro
// ==========================================================================

module quinoa_sram (
    input  wire        clk,
    input  wire        test_mode,

    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [47:0] write_data,
    output wire [47:0] read_data,

    input  wire        bist_enable,
    input  wire        bist_select,
    input  wire        bist_write,
    input  wire [7:0]  bist_address,
    input  wire [47:0] bist_write_data
);

    // Scan capture must never reach the functional port
    wire memory_enable = enable & ~test_mode;
    wire read_enable   = ~write;
    wire bist_read     = ~bist_write;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_select),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   ({48{1'b1}})
    );

endmodule
