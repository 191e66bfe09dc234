// ==========================================================================
// sram_compare.sv
// Project and kit SRAM models compared at the ports
// ==========================================================================

// project_sram is tb/sram_model.sv and kit_sram the kit's macro model, each
// renamed by the make target, so that this module takes the macro's name.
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

    wire [47:0] project_data;
    wire [47:0] kit_data;

    // the design reads the project's model
    assign A_DOUT = project_data;

    // ======================================================================
    // Models
    // ======================================================================

    project_sram u_project (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_DLY       (A_DLY),
        .A_DOUT      (project_data),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

    kit_sram u_kit (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_DLY       (A_DLY),
        .A_DOUT      (kit_data),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

    // ======================================================================
    // Port selection
    // ======================================================================

    wire       clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire       enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire       write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire       read    = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [7:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

    // ======================================================================
    // Counts
    // ======================================================================

    longint    edges;
    longint    cycles;
    longint    reads;
    longint    writes;
    longint    through;
    longint    bist_accesses;
    longint    unknown_controls;
    longint    unknown_data;
    longint    switch_accesses;
    longint    differences;
    reg [7:0]  read_address;
    realtime   read_time;
    bit        pending;
    reg        last_bist_enable;
    reg        last_selected;

    initial begin
        edges            = 0;
        cycles           = 0;
        reads            = 0;
        writes           = 0;
        through          = 0;
        bist_accesses    = 0;
        unknown_controls = 0;
        unknown_data     = 0;
        switch_accesses  = 0;
        differences      = 0;
        read_address     = 8'bx;
        read_time        = 0.0;
        pending          = 1'b0;
        last_bist_enable = 1'bx;
        last_selected    = 1'b0;
    end

    // An unknown control or address is counted, because both models then
    // skip the access where the macro itself would leave its word unknown.
    always @(posedge clock) begin
        edges   = edges + 1;
        pending = 1'b1;
        if ($isunknown({A_BIST_EN, enable}) || (enable === 1'b1 && $isunknown({write, read, address}))) begin
            unknown_controls = unknown_controls + 1;
        end else if (enable && write) begin
            writes = writes + 1;
            if (read) begin
                through      = through + 1;
                read_address = address;
                read_time    = $realtime;
            end
        end else if (enable && read) begin
            reads        = reads + 1;
            read_address = address;
            read_time    = $realtime;
        end
        if (A_BIST_EN === 1'b1 && enable === 1'b1 && (write === 1'b1 || read === 1'b1))
            bist_accesses = bist_accesses + 1;

        // The datasheet wants both memory enables low on the edges on
        // either side of a change of A_BIST_EN. Neither model checks it.
        if (A_BIST_EN !== last_bist_enable && last_bist_enable !== 1'bx
            && (last_selected || A_MEN === 1'b1 || A_BIST_MEN === 1'b1))
            switch_accesses = switch_accesses + 1;
        last_bist_enable = A_BIST_EN;
        last_selected    = A_MEN === 1'b1 || A_BIST_MEN === 1'b1;
    end

    // ======================================================================
    // Comparison
    // ======================================================================

    // Every bit is compared in four states half a clock after each rising
    // edge, when the read data of that edge has settled in both models.
    always @(negedge clock) begin
        if (pending) begin
            pending = 1'b0;
            cycles  = cycles + 1;
            if ($isunknown(project_data))
                unknown_data = unknown_data + 1;
            if (project_data !== kit_data) begin
                differences = differences + 1;
                $display("SRAM COMPARE FAIL %m at %0.3f ns: read of address %0d at %0.3f ns, project %012h, kit %012h, bits %012h",
                         $realtime, read_address, read_time, project_data, kit_data, project_data ^ kit_data);
                $fatal(1, "%m: the SRAM models differ");
            end
        end
    end

    final
        $display("SRAM COMPARE %m cycles %0d edges %0d reads %0d writes %0d through %0d bist %0d unknown_controls %0d unknown_data %0d switch_accesses %0d differences %0d",
                 cycles, edges, reads, writes, through, bist_accesses, unknown_controls, unknown_data,
                 switch_accesses, differences);

endmodule
