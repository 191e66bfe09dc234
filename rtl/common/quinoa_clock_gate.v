// ==========================================================================
// quinoa_clock_gate.v
// Wrapper around the kit's latch-based clock gate
// ==========================================================================

module quinoa_clock_gate (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    sg13g2_slgcp_1 u_cell (
        .GCLK (GCLK),
        .GATE (GATE),
        .CLK  (CLK),
        .SCE  (SCE)
    );

endmodule
