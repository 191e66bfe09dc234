// ==========================================================================
// quinoa_ahb_slave.v
// AHB-Lite registers, staging bank and commit request
// ==========================================================================

module quinoa_ahb_slave (
    input  wire         hclk,
    input  wire         hresetn,

    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire         hreadyout,
    output reg  [31:0]  hrdata,
    output wire         hresp,

    input  wire         core_reset_n,
    input  wire         commit_acknowledge,
    output reg          commit_request,
    output reg          commit_bank,
    output wire [575:0] staging_coefficients
);

    // ----------------------------------------------------------------------
    // Crossings from the core
    // ----------------------------------------------------------------------

    wire core_running;
    wire acknowledge_seen;

    // No reset, so that the core's reset state is already known when
    // hresetn is released.
    quinoa_sync u_core_reset_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (core_reset_n),
        .q     (core_running)
    );

    // Resets to 1, so that after an AHB reset no request is raised before
    // the core's acknowledge has been seen low.
    quinoa_sync #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (commit_acknowledge),
        .q     (acknowledge_seen)
    );

    wire core_in_reset = ~core_running;

    // ----------------------------------------------------------------------
    // Address phase
    // ----------------------------------------------------------------------

    reg        pending;
    reg        phase_valid;
    reg        phase_write;
    reg        phase_coefficient;
    reg        phase_commit;
    reg        phase_status;
    reg  [4:0] phase_word;

    wire       commit_write    = phase_valid & phase_write & phase_commit;
    wire       status_write    = phase_valid & phase_write & phase_status;
    wire       staging_write   = phase_valid & phase_write & phase_coefficient;
    wire       phase_read      = phase_valid & ~phase_write;

    wire       transfer        = hsel & hready & htrans[1];
    wire       in_map          = haddr[11:8] == 4'd0;
    wire       coefficient_hit = in_map & ~haddr[7] & (haddr[5:2] <= 4'd8);
    wire       commit_hit      = in_map & (haddr[7:2] == 6'h20);
    wire       status_hit      = in_map & (haddr[7:2] == 6'h21);
    wire [4:0] word            = {1'b0, haddr[5:2]} + (haddr[6] ? 5'd9 : 5'd0);

    // A COMMIT in its data phase locks the staging bank for the transfer
    // behind it, because PENDING only sets at the end of that data phase.
    wire       commit_busy     = pending | commit_write;

    wire       wrong_size      = hsize != 3'b010;
    wire       staging_locked  = hwrite & coefficient_hit & commit_busy;
    wire       commit_refused  = hwrite & commit_hit & (commit_busy | core_in_reset);
    wire       refused         = wrong_size | staging_locked | commit_refused;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            phase_valid  <= 1'b0;
            phase_commit <= 1'b0;
            phase_status <= 1'b0;
        end else begin
            phase_valid <= transfer & ~refused;
            if (transfer) begin
                phase_commit <= commit_hit;
                phase_status <= status_hit;
            end
        end
    end

    // No reset, so that an AHB reset in a staging write's data phase can
    // only clear phase_valid. Were the word reset too, its bits and the
    // qualifiers would fall at different times, and for a moment another
    // word of the staging bank could be enabled at the clock edge.
    always @(posedge hclk) begin
        if (transfer) begin
            phase_write       <= hwrite;
            phase_coefficient <= coefficient_hit;
            phase_word        <= word;
        end
    end

    // ----------------------------------------------------------------------
    // Error response
    // ----------------------------------------------------------------------

    reg error_first;
    reg error_second;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            error_first  <= 1'b0;
            error_second <= 1'b0;
        end else begin
            error_first  <= transfer & refused;
            error_second <= error_first;
        end
    end

    assign hreadyout = ~error_first;
    assign hresp     = error_first | error_second;

    // ----------------------------------------------------------------------
    // Staging bank
    // ----------------------------------------------------------------------

    reg [31:0] staging [0:17];

    always @(posedge hclk) begin
        if (staging_write)
            staging[phase_word] <= hwdata;
    end

    genvar index;
    generate
        for (index = 0; index < 18; index = index + 1) begin : g_staging
            assign staging_coefficients[32 * index +: 32] = staging[index];
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Commit request and status
    // ----------------------------------------------------------------------

    reg  done;
    reg  cancelled;
    reg  status_bank;

    wire copy_seen = commit_request & acknowledge_seen;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            pending        <= 1'b0;
            commit_request <= 1'b0;
            done           <= 1'b0;
            cancelled      <= 1'b0;
            status_bank    <= 1'b0;
        end else begin
            if (core_in_reset)
                pending <= 1'b0;
            else if (commit_write)
                pending <= 1'b1;
            else if (copy_seen)
                pending <= 1'b0;

            commit_request <= ~core_in_reset & pending & ~acknowledge_seen;

            if (commit_write)
                done <= 1'b0;
            else if (copy_seen & ~core_in_reset)
                done <= 1'b1;
            else if (status_write & hwdata[1])
                done <= 1'b0;

            if (core_in_reset & (pending | commit_write))
                cancelled <= 1'b1;
            else if (commit_write)
                cancelled <= 1'b0;
            else if (status_write & hwdata[2])
                cancelled <= 1'b0;

            if (commit_write)
                status_bank <= hwdata[0];
        end
    end

    // The core reads the target bank while the request is high, so it has
    // no reset and only changes with a COMMIT write.
    always @(posedge hclk) begin
        if (commit_write)
            commit_bank <= hwdata[0];
    end

    // ----------------------------------------------------------------------
    // Read data
    // ----------------------------------------------------------------------

    wire [31:0] status_word = {27'd0, status_bank, core_in_reset, cancelled, done, pending};

    always @(*) begin
        hrdata = 32'd0;
        if (phase_read & phase_coefficient)
            hrdata = staging[phase_word];
        if (phase_read & phase_status)
            hrdata = status_word;
    end

endmodule
