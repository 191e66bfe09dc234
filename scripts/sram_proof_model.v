// ==========================================================================
// sram_proof_model.v
// Window store macro for the mutant proofs
// ==========================================================================

// The output register follows the operation table of the kit's datasheet
// for the macro, write-through included. The array itself is the box
// sram_proof_array, whose pins the proof compares in every cycle. Equal
// addresses and writes give both designs the same word, which the proof
// leaves free.

module sram_proof_array (
    input  wire [7:0]  address,
    input  wire        write_enable,
    input  wire [47:0] write_data,
    input  wire [47:0] write_mask,
    output wire [47:0] word
);
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [47:0] A_DIN,
    input  wire        A_DLY,
    output wire [47:0] A_DOUT,
    input  wire [47:0] A_BM,

    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [47:0] A_BIST_DIN,
    input  wire [47:0] A_BIST_BM
);

    // port selection
    wire        clock      = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        enable     = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        write      = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        read       = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [7:0]  address    = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [47:0] write_data = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [47:0] bit_mask   = A_BIST_EN ? A_BIST_BM   : A_BM;

    wire        writing = enable & write;
    wire [47:0] word;

    sram_proof_array u_array (
        .address      (address),
        .write_enable (writing),
        .write_data   (writing ? write_data : 48'd0),
        .write_mask   (writing ? bit_mask : 48'd0),
        .word         (word)
    );

    // output register
    reg [47:0] read_data;

    always @(posedge clock) begin
        if (writing) begin
            if (read)
                read_data <= (word & ~bit_mask) | (write_data & bit_mask);
        end else if (enable & read) begin
            read_data <= word;
        end
    end

    assign A_DOUT = read_data;

endmodule
