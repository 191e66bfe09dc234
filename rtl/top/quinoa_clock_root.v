// ==========================================================================
// quinoa_clock_root.v
// Root clock gates for the lanes and transform unit
// ==========================================================================

module quinoa_clock_root (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,

    input  wire [3:0] lane_demand_next,
    input  wire [3:0] lane_busy,
    input  wire       transform_demand_next,
    input  wire       transform_busy,

    input  wire       test_bist_start,
    output wire       bist_start,

    output wire [3:0] lane_clk,
    output wire       transform_clk
);

    // ----------------------------------------------------------------------
    // Test start
    // ----------------------------------------------------------------------

    wire bist_request;
    reg  bist_delay_one;
    reg  bist_delay_two;

    quinoa_sync u_bist_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (test_bist_start),
        .q     (bist_request)
    );

    // The lanes see the start two cycles after it enables their gates, so
    // their clocks run from one cycle before it rises until it has fallen.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_delay_one <= 1'b0;
            bist_delay_two <= 1'b0;
        end else begin
            bist_delay_one <= bist_request;
            bist_delay_two <= bist_delay_one;
        end
    end

    assign bist_start = bist_delay_two;

    wire bist_active = bist_request | bist_delay_one | bist_delay_two;

    // ----------------------------------------------------------------------
    // Gate enables
    // ----------------------------------------------------------------------

    // Set in reset, so that every gated unit sees clock edges while the
    // core reset is asserted.
    reg [3:0] lane_enable;
    reg       transform_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_enable      <= 4'b1111;
            transform_enable <= 1'b1;
        end else begin
            lane_enable      <= lane_demand_next | lane_busy | {4{bist_active}};
            transform_enable <= transform_demand_next | transform_busy;
        end
    end

    // ----------------------------------------------------------------------
    // Root gates
    // ----------------------------------------------------------------------

    quinoa_clock_gate u_gate_lane0 (
        .GCLK (lane_clk[0]),
        .GATE (lane_enable[0]),
        .CLK  (clk),
        .SCE  (scan_en)
    );

    quinoa_clock_gate u_gate_lane1 (
        .GCLK (lane_clk[1]),
        .GATE (lane_enable[1]),
        .CLK  (clk),
        .SCE  (scan_en)
    );

    quinoa_clock_gate u_gate_lane2 (
        .GCLK (lane_clk[2]),
        .GATE (lane_enable[2]),
        .CLK  (clk),
        .SCE  (scan_en)
    );

    quinoa_clock_gate u_gate_lane3 (
        .GCLK (lane_clk[3]),
        .GATE (lane_enable[3]),
        .CLK  (clk),
        .SCE  (scan_en)
    );

    quinoa_clock_gate u_gate_transform (
        .GCLK (transform_clk),
        .GATE (transform_enable),
        .CLK  (clk),
        .SCE  (scan_en)
    );

endmodule
