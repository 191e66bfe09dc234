// ==========================================================================
// quinoa_pixel_merge.v
// Round-robin merge of the lane pixel ports
// ==========================================================================

module quinoa_pixel_merge (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   pixel_valid,
    output reg  [3:0]   pixel_ready,
    input  wire [255:0] pixel_data,

    output reg          pix_valid,
    input  wire         pix_ready,
    output reg  [63:0]  pix_data
);

    // ----------------------------------------------------------------------
    // Lane grant
    // ----------------------------------------------------------------------

    // A lane is granted one cycle ahead, so every pixel_ready is a register.
    // A grant is only given when the two output entries will have room for
    // the pixel whatever pix_ready does next.
    reg         skid_valid;
    reg  [63:0] skid_data;
    reg  [1:0]  last_lane;
    reg  [1:0]  pick;
    reg  [1:0]  candidate;
    reg  [63:0] taken_data;
    integer     step;

    wire [3:0]  transfer        = pixel_valid & pixel_ready;
    wire        arrival         = transfer != 4'd0;
    wire        granted         = pixel_ready != 4'd0;
    wire        leave           = pix_valid & pix_ready;
    wire        output_next     = skid_valid | arrival | (pix_valid & ~leave);
    wire        skid_valid_next = skid_valid ? ~leave : (arrival & pix_valid & ~leave);
    wire [3:0]  waiting         = pixel_valid & ~transfer;
    wire        grant           = ~skid_valid_next & (waiting != 4'd0);

    // Round robin, starting after the lane granted last
    always @(*) begin
        pick = last_lane;
        for (step = 4; step > 0; step = step - 1) begin
            candidate = last_lane + step[1:0];
            if (waiting[candidate])
                pick = candidate;
        end
    end

    always @(*) begin
        taken_data = 64'd0;
        for (step = 0; step < 4; step = step + 1) begin
            if (pixel_ready[step])
                taken_data = pixel_data[64 * step +: 64];
        end
    end

    // ----------------------------------------------------------------------
    // Output register and skid entry
    // ----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_ready <= 4'd0;
            last_lane   <= 2'd3;
            pix_valid   <= 1'b0;
            skid_valid  <= 1'b0;
        end else begin
            pixel_ready <= {4{grant}} & (4'd1 << pick);
            pix_valid   <= output_next;
            skid_valid  <= skid_valid_next;
            if (grant)
                last_lane <= pick;
        end
    end

    // The data registers load on the grant, not on the lane's pixel_valid,
    // so that their enable comes from registers and can be clock gated.
    // A grant without a pixel loads data that pix_valid and skid_valid
    // mark as empty.
    always @(posedge clk) begin
        if (skid_valid) begin
            if (leave)
                pix_data <= skid_data;
        end else if (granted) begin
            if (!pix_valid | leave)
                pix_data <= taken_data;
            else
                skid_data <= taken_data;
        end
    end

endmodule
