// ==========================================================================
// quinoa_source_window.v
// Four window store banks and their read capture
// ==========================================================================

module quinoa_source_window #(
    parameter FRACTION_BITS = 6
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      test_mode,

    input  wire [31:0]               bank_address,
    input  wire [3:0]                bank_enable,
    input  wire [3:0]                bank_write,
    input  wire [191:0]              write_data,

    input  wire                      read_valid,
    input  wire                      read_first,
    input  wire                      read_last,
    input  wire [3:0]                read_taps,
    input  wire                      read_odd_column,
    input  wire                      read_odd_row,
    input  wire [FRACTION_BITS-1:0]  read_fraction_u,
    input  wire [FRACTION_BITS-1:0]  read_fraction_v,

    input  wire                      bist_enable,
    input  wire                      bist_select,
    input  wire                      bist_write,
    input  wire [7:0]                bist_address,
    input  wire [47:0]               bist_write_data,

    output reg  [191:0]              capture_data,
    output reg                       capture_valid,
    output reg                       capture_first,
    output reg                       capture_last,
    output reg  [3:0]                capture_taps,
    output reg                       capture_odd_column,
    output reg                       capture_odd_row,
    output reg  [FRACTION_BITS-1:0]  capture_fraction_u,
    output reg  [FRACTION_BITS-1:0]  capture_fraction_v
);

    localparam F = FRACTION_BITS;

    wire [191:0] read_data;

    // --------------------------------------------------------------------
    // Banks
    // --------------------------------------------------------------------

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            quinoa_sram u_sram (
                .clk             (clk),
                .test_mode       (test_mode),
                .enable          (bank_enable[bank]),
                .write           (bank_write[bank]),
                .address         (bank_address[8*bank +: 8]),
                .write_data      (write_data[48*bank +: 48]),
                .read_data       (read_data[48*bank +: 48]),
                .bist_enable     (bist_enable),
                .bist_select     (bist_select),
                .bist_write      (bist_write),
                .bist_address    (bist_address),
                .bist_write_data (bist_write_data)
            );
        end
    endgenerate

    // --------------------------------------------------------------------
    // Capture
    // --------------------------------------------------------------------

    // Read data arrives late in the cycle, so it goes straight into flops.
    always @(posedge clk) begin
        capture_data <= read_data;
    end

    // --------------------------------------------------------------------
    // Tap control across the access
    // --------------------------------------------------------------------

    reg         access_valid;
    reg         access_first;
    reg         access_last;
    reg [3:0]   access_taps;
    reg         access_odd_column;
    reg         access_odd_row;
    reg [F-1:0] access_fraction_u;
    reg [F-1:0] access_fraction_v;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid  <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            access_valid  <= read_valid;
            capture_valid <= access_valid;
        end
    end

    always @(posedge clk) begin
        if (read_valid) begin
            access_first      <= read_first;
            access_last       <= read_last;
            access_taps       <= read_taps;
            access_odd_column <= read_odd_column;
            access_odd_row    <= read_odd_row;
            access_fraction_u <= read_fraction_u;
            access_fraction_v <= read_fraction_v;
        end
    end

    always @(posedge clk) begin
        if (access_valid) begin
            capture_first      <= access_first;
            capture_last       <= access_last;
            capture_taps       <= access_taps;
            capture_odd_column <= access_odd_column;
            capture_odd_row    <= access_odd_row;
            capture_fraction_u <= access_fraction_u;
            capture_fraction_v <= access_fraction_v;
        end
    end

endmodule
