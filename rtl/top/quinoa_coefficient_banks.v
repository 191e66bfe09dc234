// ==========================================================================
// quinoa_coefficient_banks.v
// Active coefficient banks, commit copy and bank users
// ==========================================================================

module quinoa_coefficient_banks (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hresetn,

    input  wire         commit_request,
    input  wire         commit_bank,
    input  wire [575:0] staging_coefficients,
    output reg          commit_acknowledge,

    input  wire         command_accept,
    input  wire         command_bank,
    input  wire         tile_done,
    input  wire         tile_done_bank,
    output wire [1:0]   bank_held_next,

    output reg  [575:0] bank0_coefficients,
    output reg  [575:0] bank1_coefficients
);

    // ----------------------------------------------------------------------
    // Crossings from the AHB side
    // ----------------------------------------------------------------------

    wire request_seen;
    wire ahb_running;

    // Resets to 1, so that after a core reset a request is only taken once
    // the request line has been seen low.
    quinoa_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (commit_request),
        .q     (request_seen)
    );

    // No reset, so that the AHB reset state is already known when the core
    // leaves reset.
    quinoa_sync u_ahb_reset_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (hresetn),
        .q     (ahb_running)
    );

    wire ahb_in_reset = ~ahb_running;

    // ----------------------------------------------------------------------
    // Bank users
    // ----------------------------------------------------------------------

    // Up to 16 tiles, one a tile record, can use one bank
    reg  [4:0] users0;
    reg  [4:0] users1;

    wire       add0    = command_accept & ~command_bank;
    wire       add1    = command_accept & command_bank;
    wire       remove0 = tile_done & ~tile_done_bank;
    wire       remove1 = tile_done & tile_done_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            users0 <= 5'd0;
            users1 <= 5'd0;
        end else begin
            users0 <= users0 + {4'd0, add0} - {4'd0, remove0};
            users1 <= users1 + {4'd0, add1} - {4'd0, remove1};
        end
    end

    // Registers start at random values in simulation, so the assertions
    // below judge the state only once a reset has been seen.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    users_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (users0 <= 5'd16) && (users1 <= 5'd16));

    // ----------------------------------------------------------------------
    // Commit handshake
    // ----------------------------------------------------------------------

    reg  armed;
    reg  copy_pending;
    reg  target_bank;

    wire target_idle       = target_bank ? (users1 == 5'd0) : (users0 == 5'd0);
    wire copy              = copy_pending & target_idle;
    wire start             = request_seen & armed & ~commit_acknowledge;
    wire copy_pending_next = ~ahb_in_reset & (copy_pending ? (request_seen & ~copy) : start);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed              <= 1'b0;
            copy_pending       <= 1'b0;
            commit_acknowledge <= 1'b0;
        end else begin
            armed              <= ~ahb_in_reset & (armed | ~request_seen);
            copy_pending       <= copy_pending_next;
            commit_acknowledge <= ~ahb_in_reset & (copy | (commit_acknowledge & request_seen));
        end
    end

    // The target bank is taken into the clk domain when a request starts,
    // so that the copy enables come from clk registers and can be clock
    // gated. commit_bank is stable from before the request rises until the
    // copy is acknowledged.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            target_bank <= 1'b0;
        else if (start)
            target_bank <= commit_bank;
    end

    assign bank_held_next[0] = copy_pending_next & ~commit_bank;
    assign bank_held_next[1] = copy_pending_next & commit_bank;

    // ----------------------------------------------------------------------
    // Active banks
    // ----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bank0_coefficients <= 576'd0;
        else if (copy & ~target_bank)
            bank0_coefficients <= staging_coefficients;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bank1_coefficients <= 576'd0;
        else if (copy & target_bank)
            bank1_coefficients <= staging_coefficients;
    end

endmodule
