// ==========================================================================
// sram_model.sv
// Behavioural window store macro with an optional coupling fault
// ==========================================================================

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

    reg [47:0] memory [0:255];
    reg [47:0] read_data;

    assign A_DOUT = read_data;

    // ======================================================================
    // Port selection
    // ======================================================================

    wire        clock      = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        enable     = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        write      = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        read       = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [7:0]  address    = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [47:0] write_data = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [47:0] bit_mask   = A_BIST_EN ? A_BIST_BM   : A_BM;

    // A write with the read enable also high returns the new word.
    wire [47:0] merged   = (memory[address] & ~bit_mask) | (write_data & bit_mask);
    wire [47:0] returned = write ? merged : memory[address];

    // ======================================================================
    // Fault selection
    // ======================================================================

    // +sram_fault=AGGRESSOR:VICTIM:BIT:VALUE:INSTANCE arms a read-disturb
    // coupling fault in every instance whose path matches INSTANCE, in which
    // * stands for any text. A read of AGGRESSOR that returns VALUE in BIT
    // writes the complement of VALUE into that bit of VICTIM. The fault is
    // cleared once the first SRAM test has ended, so that a later test of
    // the same run passes.
    string  own_path;
    string  fault_text;
    string  fault_instance;
    integer aggressor;
    integer victim;
    integer fault_bit;
    integer fault_value;
    reg     fault_armed;
    reg     test_seen;

    // Netlists escape and rename the levels of a path differently, so the
    // pattern is matched with escapes and blanks dropped.
    function automatic bit path_matches(input string path, input string pattern);
        string text;
        int    place;
        int    position;
        int    star;
        int    resume;
        text = "";
        for (int index = 0; index < path.len(); index++)
            if (path[index] != "\\" && path[index] != " ")
                text = {text, path.substr(index, index)};
        place    = 0;
        position = 0;
        star     = -1;
        resume   = 0;
        while (place < text.len()) begin
            if (position < pattern.len() && pattern[position] == "*") begin
                star     = position;
                position = position + 1;
                resume   = place;
            end else if (position < pattern.len() && pattern[position] == text[place]) begin
                position = position + 1;
                place    = place + 1;
            end else if (star >= 0) begin
                position = star + 1;
                resume   = resume + 1;
                place    = resume;
            end else begin
                return 1'b0;
            end
        end
        while (position < pattern.len() && pattern[position] == "*")
            position = position + 1;
        return position == pattern.len();
    endfunction

    initial begin
        fault_armed = 1'b0;
        test_seen   = 1'b0;
        aggressor   = 0;
        victim      = 0;
        fault_bit   = 0;
        fault_value = 0;
        $sformat(own_path, "%m");
        if ($value$plusargs("sram_fault=%s", fault_text)) begin
            if ($sscanf(fault_text, "%d:%d:%d:%d:%s", aggressor, victim, fault_bit, fault_value,
                        fault_instance) != 5 || aggressor < 0 || aggressor > 255 || victim < 0
                || victim > 255 || aggressor == victim || fault_bit < 0 || fault_bit > 47
                || fault_value < 0 || fault_value > 1)
                $fatal(1, "%m: +sram_fault=%s is not AGGRESSOR:VICTIM:BIT:VALUE:INSTANCE", fault_text);
            if (path_matches(own_path, fault_instance)) begin
                fault_armed = 1'b1;
                $display("SRAM fault in %m: a read of %0d returning %0d in bit %0d sets that bit of %0d to %0d",
                         aggressor, fault_value, fault_bit, victim, 1 - fault_value);
            end
        end
    end

    // ======================================================================
    // Array
    // ======================================================================

    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= merged;
            if (read)
                read_data <= merged;
        end else if (enable && read) begin
            read_data <= memory[address];
        end

        if (fault_armed && enable && read && address == aggressor[7:0]
            && returned[fault_bit] == fault_value[0])
            memory[victim[7:0]][fault_bit] <= ~fault_value[0];
    end

    // end of the first SRAM test
    always @(posedge A_BIST_CLK) begin
        if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1)
            test_seen <= 1'b1;
        if (A_BIST_EN === 1'b0 && test_seen)
            fault_armed <= 1'b0;
    end

endmodule
