// ==========================================================================
// quinoa_window_address.v
// Tap clamp, bank addresses and window writes
// ==========================================================================

module quinoa_window_address #(
    parameter FRACTION_BITS = 6
) (
    input  wire                       clk,
    input  wire                       rst_n,

    input  wire                       tap_valid,
    input  wire                       tap_first,
    input  wire                       tap_last,
    input  wire                       tap_release,
    input  wire [3:0]                 tap_taps,
    input  wire                       tap_shape,
    input  wire                       tap_small,
    input  wire [1:0]                 tap_slot,
    input  wire [14+FRACTION_BITS:0]  tap_u,
    input  wire [14+FRACTION_BITS:0]  tap_v,

    input  wire                       head_valid,
    input  wire [1:0]                 head_slot,
    input  wire [6:0]                 head_beat,
    input  wire [191:0]               head_data,
    input  wire                       hold,
    output wire                       pop,
    output wire                       clamp_valid,

    output reg  [31:0]                bank_address,
    output reg  [3:0]                 bank_enable,
    output reg  [3:0]                 bank_write,
    output reg  [191:0]               write_data,

    output reg                        read_valid,
    output reg                        read_first,
    output reg                        read_last,
    output reg  [3:0]                 read_taps,
    output reg                        read_odd_column,
    output reg                        read_odd_row,
    output reg  [FRACTION_BITS-1:0]   read_fraction_u,
    output reg  [FRACTION_BITS-1:0]   read_fraction_v,

    output reg                        release_valid,
    output reg  [1:0]                 release_slot
);

    localparam F               = FRACTION_BITS;
    localparam TAP_WIDTH       = 15 + F;
    localparam DROPPED         = 4;
    localparam TRUNCATED_WIDTH = TAP_WIDTH - DROPPED;
    localparam CLAMPED_WIDTH   = 5 + F;

    // Largest clamped position, C - 1 - 2^-F, per window
    localparam [CLAMPED_WIDTH-1:0] WIDE_LIMIT_U  = 31 * (1 << F) - 1;
    localparam [CLAMPED_WIDTH-1:0] WIDE_LIMIT_V  = 15 * (1 << F) - 1;
    localparam [CLAMPED_WIDTH-1:0] TALL_LIMIT_U  = 19 * (1 << F) - 1;
    localparam [CLAMPED_WIDTH-1:0] TALL_LIMIT_V  = 23 * (1 << F) - 1;
    localparam [CLAMPED_WIDTH-1:0] SMALL_LIMIT_U = 19 * (1 << F) - 1;
    localparam [CLAMPED_WIDTH-1:0] SMALL_LIMIT_V = 11 * (1 << F) - 1;

    // --------------------------------------------------------------------
    // Clamp stage
    // --------------------------------------------------------------------

    wire [TRUNCATED_WIDTH-1:0] truncated_u = tap_u[TAP_WIDTH-1:DROPPED];
    wire [TRUNCATED_WIDTH-1:0] truncated_v = tap_v[TAP_WIDTH-1:DROPPED];
    wire [CLAMPED_WIDTH-1:0]   shape_u     = tap_shape ? TALL_LIMIT_U : WIDE_LIMIT_U;
    wire [CLAMPED_WIDTH-1:0]   shape_v     = tap_shape ? TALL_LIMIT_V : WIDE_LIMIT_V;
    wire [CLAMPED_WIDTH-1:0]   limit_u     = tap_small ? SMALL_LIMIT_U : shape_u;
    wire [CLAMPED_WIDTH-1:0]   limit_v     = tap_small ? SMALL_LIMIT_V : shape_v;
    wire                       below_u     = truncated_u[TRUNCATED_WIDTH-1];
    wire                       below_v     = truncated_v[TRUNCATED_WIDTH-1];
    wire                       above_u     = truncated_u[TRUNCATED_WIDTH-2:0] > {{(TRUNCATED_WIDTH-1-CLAMPED_WIDTH){1'b0}}, limit_u};
    wire                       above_v     = truncated_v[TRUNCATED_WIDTH-2:0] > {{(TRUNCATED_WIDTH-1-CLAMPED_WIDTH){1'b0}}, limit_v};
    wire [CLAMPED_WIDTH-1:0]   inside_u    = above_u ? limit_u : truncated_u[CLAMPED_WIDTH-1:0];
    wire [CLAMPED_WIDTH-1:0]   inside_v    = above_v ? limit_v : truncated_v[CLAMPED_WIDTH-1:0];
    wire [CLAMPED_WIDTH-1:0]   clamped_u   = below_u ? {CLAMPED_WIDTH{1'b0}} : inside_u;
    wire [CLAMPED_WIDTH-1:0]   clamped_v   = below_v ? {CLAMPED_WIDTH{1'b0}} : inside_v;

    reg         clamp_first;
    reg         clamp_last;
    reg         clamp_release;
    reg [3:0]   clamp_taps;
    reg         clamp_shape;
    reg         clamp_small;
    reg [1:0]   clamp_slot;
    reg [4:0]   clamp_column;
    reg [4:0]   clamp_row;
    reg [F-1:0] clamp_fraction_u;
    reg [F-1:0] clamp_fraction_v;
    reg         clamp_valid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            clamp_valid_q <= 1'b0;
        else
            clamp_valid_q <= tap_valid;
    end

    always @(posedge clk) begin
        if (tap_valid) begin
            clamp_first      <= tap_first;
            clamp_last       <= tap_last;
            clamp_release    <= tap_release;
            clamp_taps       <= tap_taps;
            clamp_shape      <= tap_shape;
            clamp_small      <= tap_small;
            clamp_slot       <= tap_slot;
            clamp_column     <= clamped_u[CLAMPED_WIDTH-1:F];
            clamp_row        <= clamped_v[CLAMPED_WIDTH-1:F];
            clamp_fraction_u <= clamped_u[F-1:0];
            clamp_fraction_v <= clamped_v[F-1:0];
        end
    end

    assign clamp_valid = clamp_valid_q;

    // --------------------------------------------------------------------
    // Address stage
    // --------------------------------------------------------------------

    wire [3:0] quad_column = clamp_column[4:1];
    wire [3:0] quad_row    = clamp_row[4:1];
    wire       odd_column  = clamp_column[0];
    wire       odd_row     = clamp_row[0];

    // Quads per row are 16 (wide) or 10 (tall and small)
    wire       narrow     = clamp_shape | clamp_small;
    wire [6:0] row_wide   = {quad_row[2:0], 4'd0};
    wire [6:0] row_tall   = {quad_row, 3'd0} + {2'd0, quad_row, 1'b0};
    wire [6:0] row_start  = narrow ? row_tall : row_wide;
    wire [6:0] row_length = narrow ? 7'd10 : 7'd16;
    wire [6:0] row_down   = odd_row ? row_length : 7'd0;

    wire [6:0] base       = row_start + {3'd0, quad_column};
    wire [6:0] base_right = base + {6'd0, odd_column};
    wire [6:0] address_0  = base_right + row_down;
    wire [6:0] address_1  = base + row_down;
    wire [6:0] address_2  = base_right;
    wire [6:0] address_3  = base;

    // Window beats take the cycles the clamp stage leaves empty
    assign pop = ~clamp_valid_q & head_valid & ~hold;

    // A full window takes an even quarter and the one above it, and a small
    // window never reaches offset 64, so the quarter's low bit and offset
    // bit 6 share one address bit.
    wire [7:0] write_address = {head_slot[1], head_slot[0] | head_beat[6], head_beat[5:0]};
    wire       access        = clamp_valid_q | pop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= 4'd0;
            bank_write  <= 4'd0;
        end else begin
            bank_enable <= {4{access}};
            bank_write  <= {4{pop}};
        end
    end

    always @(posedge clk) begin
        if (clamp_valid_q) begin
            bank_address[7:0]   <= {clamp_slot[1], clamp_slot[0] | address_0[6], address_0[5:0]};
            bank_address[15:8]  <= {clamp_slot[1], clamp_slot[0] | address_1[6], address_1[5:0]};
            bank_address[23:16] <= {clamp_slot[1], clamp_slot[0] | address_2[6], address_2[5:0]};
            bank_address[31:24] <= {clamp_slot[1], clamp_slot[0] | address_3[6], address_3[5:0]};
        end else if (pop) begin
            bank_address <= {4{write_address}};
        end
    end

    always @(posedge clk) begin
        if (pop)
            write_data <= head_data;
    end

    // --------------------------------------------------------------------
    // Tap control towards the macros
    // --------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid    <= 1'b0;
            release_valid <= 1'b0;
            release_slot  <= 2'd0;
        end else begin
            read_valid    <= clamp_valid_q;
            release_valid <= clamp_valid_q & clamp_release;
            if (clamp_valid_q)
                release_slot <= clamp_slot;
        end
    end

    always @(posedge clk) begin
        if (clamp_valid_q) begin
            read_first      <= clamp_first;
            read_last       <= clamp_last;
            read_taps       <= clamp_taps;
            read_odd_column <= odd_column;
            read_odd_row    <= odd_row;
            read_fraction_u <= clamp_fraction_u;
            read_fraction_v <= clamp_fraction_v;
        end
    end

    // --------------------------------------------------------------------
    // Assertions
    // --------------------------------------------------------------------

    // Registers start at random values in simulation, so the assertion
    // below judges the state only once a reset has been seen.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    // A quarter holds a whole window once its offset 63 is written, and
    // no longer once its offset 0 is written again. The lane testbench
    // computes several tiles from one window, so a release does not clear
    // the quarter here. The dispatcher's release_loaded assertion holds a
    // release to its own window at the top.
    reg  [3:0] quarter_written;
    reg        release_small;

    wire [1:0] write_quarter  = write_address[7:6];
    wire [3:0] write_start    = {4{pop & (write_address[5:0] == 6'd0)}} & (4'b0001 << write_quarter);
    wire [3:0] write_end      = {4{pop & (write_address[5:0] == 6'd63)}} & (4'b0001 << write_quarter);
    wire [1:0] release_second = release_slot | 2'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            quarter_written <= 4'd0;
        else
            quarter_written <= (quarter_written & ~write_start) | write_end;
    end

    always @(posedge clk) begin
        if (clamp_valid_q)
            release_small <= clamp_small;
    end

    // A tile is released only while every quarter of its window is written
    release_written: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        release_valid |-> quarter_written[release_slot] && (release_small || quarter_written[release_second]));

endmodule
