// ==========================================================================
// quinoa_load_spine.v
// Window beat registers from the north edge to each lane
// ==========================================================================

module quinoa_load_spine (
    input  wire         clk,
    input  wire         rst_n,

    // Kept beats from the window port
    input  wire         beat_valid,
    input  wire [1:0]   beat_lane,
    input  wire [1:0]   beat_slot,
    input  wire         beat_first,
    input  wire         beat_last,
    input  wire [191:0] beat_data,
    output wire         room_next,

    // Lane load ports
    output wire [3:0]   load_valid,
    input  wire [3:0]   load_ready,
    output wire [3:0]   load_first,
    output wire [7:0]   load_slot,
    output wire [767:0] load_data,
    output wire [3:0]   window_loaded,
    output wire [7:0]   window_loaded_slot
);

    // ----------------------------------------------------------------------
    // North edge register
    // ----------------------------------------------------------------------

    // A main and a skid entry, so that win_ready can come from a register
    // and still take a beat every cycle.
    localparam ENTRY_BITS = 198;

    reg                   main_valid;
    reg                   skid_valid;
    reg  [ENTRY_BITS-1:0] main_entry;
    reg  [ENTRY_BITS-1:0] skid_entry;
    reg  [3:0]            grant;

    wire [ENTRY_BITS-1:0] beat_entry      = {beat_lane, beat_slot, beat_first, beat_last, beat_data};
    wire [1:0]            main_lane       = main_entry[197:196];
    wire                  main_pop        = main_valid & grant[main_lane];
    wire                  skid_valid_next = skid_valid ? ~main_pop : (beat_valid & main_valid & ~main_pop);

    assign room_next = ~skid_valid_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            main_valid <= skid_valid | beat_valid | (main_valid & ~main_pop);
            skid_valid <= skid_valid_next;
        end
    end

    always @(posedge clk) begin
        if (skid_valid) begin
            if (main_pop)
                main_entry <= skid_entry;
        end else if (beat_valid) begin
            if (!main_valid | main_pop)
                main_entry <= beat_entry;
            else
                skid_entry <= beat_entry;
        end
    end

    // ----------------------------------------------------------------------
    // Lane port registers
    // ----------------------------------------------------------------------

    // A lane's load_ready in cycle t grants one beat, which must reach the
    // lane in cycle t + 2 or never, because the lane writes every beat that
    // it is offered. The grant is registered here and a beat leaves the
    // north register only in the cycle after its grant.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            grant <= 4'd0;
        else
            grant <= load_ready;
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_port
            reg         port_valid;
            reg [1:0]   port_slot;
            reg         port_first;
            reg         port_last;
            reg [191:0] port_data;

            wire        take = main_pop & (main_lane == lane);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    port_valid <= 1'b0;
                else
                    port_valid <= take;
            end

            always @(posedge clk) begin
                if (take) begin
                    port_slot  <= main_entry[195:194];
                    port_first <= main_entry[193];
                    port_last  <= main_entry[192];
                    port_data  <= main_entry[191:0];
                end
            end

            assign load_valid[lane]                  = port_valid;
            assign load_first[lane]                  = port_first;
            assign load_slot[2 * lane +: 2]          = port_slot;
            assign load_data[192 * lane +: 192]      = port_data;
            assign window_loaded[lane]               = port_valid & port_last;
            assign window_loaded_slot[2 * lane +: 2] = port_slot;
        end
    endgenerate

endmodule
