// ==========================================================================
// quinoa_swap.v
// Bank words ordered as a 2x2 footprint
// ==========================================================================

module quinoa_swap (
    input  wire [191:0] capture_data,
    input  wire         odd_column,
    input  wire         odd_row,

    output wire [47:0]  top_left,
    output wire [47:0]  top_right,
    output wire [47:0]  bottom_left,
    output wire [47:0]  bottom_right
);

    wire [47:0] bank_0 = capture_data[47:0];
    wire [47:0] bank_1 = capture_data[95:48];
    wire [47:0] bank_2 = capture_data[143:96];
    wire [47:0] bank_3 = capture_data[191:144];

    // Columns first, within each row parity
    wire [47:0] even_left  = odd_column ? bank_1 : bank_0;
    wire [47:0] even_right = odd_column ? bank_0 : bank_1;
    wire [47:0] odd_left   = odd_column ? bank_3 : bank_2;
    wire [47:0] odd_right  = odd_column ? bank_2 : bank_3;

    assign top_left     = odd_row ? odd_left : even_left;
    assign top_right    = odd_row ? odd_right : even_right;
    assign bottom_left  = odd_row ? even_left : odd_left;
    assign bottom_right = odd_row ? even_right : odd_right;

endmodule
