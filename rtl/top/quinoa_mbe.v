// ==========================================================================
// quinoa_mbe.v
// Motion-blur engine top level
// ==========================================================================

`include "quinoa_defs.vh"

module quinoa_mbe (
    input  wire         clk,
    input  wire         rst_n,

    // Window load
    input  wire         win_valid,
    output wire         win_ready,
    input  wire         win_first,
    input  wire [8:0]   win_tag,
    input  wire [191:0] win_data,

    // Tile commands
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [63:0]  cmd_data,

    // Pixels
    output wire         pix_valid,
    input  wire         pix_ready,
    output wire [63:0]  pix_data,

    // AHB-Lite
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hresp,

    // Test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out,
    input  wire         test_bist_start,
    output wire         test_bist_done,
    output wire [3:0]   test_bist_fail
);

    localparam WORK_BITS = 4 * (`QUINOA_FRACTION_BITS + 4) + 55;

    // ----------------------------------------------------------------------
    // Resets and clocks
    // ----------------------------------------------------------------------

    wire       core_reset_n;
    wire [3:0] lane_clk;
    wire       transform_clk;
    wire [3:0] lane_demand_next;
    wire [3:0] lane_busy;
    wire       transform_demand_next;
    wire       transform_busy;
    wire       bist_start;

    quinoa_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_sync (core_reset_n)
    );

    quinoa_clock_root u_clock_root (
        .clk                   (clk),
        .rst_n                 (core_reset_n),
        .scan_en               (scan_en),
        .lane_demand_next      (lane_demand_next),
        .lane_busy             (lane_busy),
        .transform_demand_next (transform_demand_next),
        .transform_busy        (transform_busy),
        .test_bist_start       (test_bist_start),
        .bist_start            (bist_start),
        .lane_clk              (lane_clk),
        .transform_clk         (transform_clk)
    );

    // ----------------------------------------------------------------------
    // Coefficients
    // ----------------------------------------------------------------------

    wire         commit_request;
    wire         commit_bank;
    wire         commit_acknowledge;
    wire [575:0] staging_coefficients;
    wire [575:0] bank0_coefficients;
    wire [575:0] bank1_coefficients;
    wire [1:0]   bank_held_next;
    wire         command_accept;
    wire         command_bank;
    wire         tile_done;
    wire         tile_done_bank;

    quinoa_ahb_slave u_ahb_slave (
        .hclk                 (hclk),
        .hresetn              (hresetn),
        .hsel                 (ahb_hsel),
        .haddr                (ahb_haddr),
        .htrans               (ahb_htrans),
        .hwrite               (ahb_hwrite),
        .hsize                (ahb_hsize),
        .hwdata               (ahb_hwdata),
        .hready               (ahb_hready),
        .hreadyout            (ahb_hreadyout),
        .hrdata               (ahb_hrdata),
        .hresp                (ahb_hresp),
        .core_reset_n         (core_reset_n),
        .commit_acknowledge   (commit_acknowledge),
        .commit_request       (commit_request),
        .commit_bank          (commit_bank),
        .staging_coefficients (staging_coefficients)
    );

    quinoa_coefficient_banks u_banks (
        .clk                  (clk),
        .rst_n                (core_reset_n),
        .hresetn              (hresetn),
        .commit_request       (commit_request),
        .commit_bank          (commit_bank),
        .staging_coefficients (staging_coefficients),
        .commit_acknowledge   (commit_acknowledge),
        .command_accept       (command_accept),
        .command_bank         (command_bank),
        .tile_done            (tile_done),
        .tile_done_bank       (tile_done_bank),
        .bank_held_next       (bank_held_next),
        .bank0_coefficients   (bank0_coefficients),
        .bank1_coefficients   (bank1_coefficients)
    );

    // ----------------------------------------------------------------------
    // Dispatcher and spine
    // ----------------------------------------------------------------------

    wire                   beat_valid;
    wire [1:0]             beat_lane;
    wire [1:0]             beat_slot;
    wire                   beat_first;
    wire                   beat_last;
    wire                   spine_room_next;
    wire [3:0]             window_loaded;
    wire [7:0]             window_loaded_slot;

    wire                   request_valid;
    wire [10:0]            request_x;
    wire [9:0]             request_y;
    wire [11:0]            request_origin_x;
    wire [11:0]            request_origin_y;
    wire                   request_shape;
    wire                   request_small;
    wire [1:0]             request_slot;
    wire                   request_bank;
    wire [1:0]             request_lane;
    wire [8:0]             request_tag;
    wire [6:0]             request_index;
    wire                   request_last;
    wire                   result_valid;
    wire [1:0]             result_lane;
    wire                   result_bank;
    wire                   result_last;
    wire [WORK_BITS-1:0]   result_work;

    wire [3:0]             load_valid;
    wire [3:0]             load_ready;
    wire [3:0]             load_first;
    wire [7:0]             load_slot;
    wire [767:0]           load_data;
    wire [3:0]             work_valid;
    wire [4*WORK_BITS-1:0] work_data;
    wire [3:0]             work_credit;
    wire [3:0]             work_release;
    wire [7:0]             work_release_slot;
    wire [3:0]             pixel_valid;
    wire [3:0]             pixel_ready;
    wire [255:0]           pixel_data;
    wire [3:0]             bist_done;
    wire [3:0]             bist_fail;

    quinoa_dispatch u_dispatch (
        .clk                   (clk),
        .rst_n                 (core_reset_n),
        .cmd_valid             (cmd_valid),
        .cmd_ready             (cmd_ready),
        .cmd_data              (cmd_data),
        .win_valid             (win_valid),
        .win_ready             (win_ready),
        .win_first             (win_first),
        .win_tag               (win_tag),
        .beat_valid            (beat_valid),
        .beat_lane             (beat_lane),
        .beat_slot             (beat_slot),
        .beat_first            (beat_first),
        .beat_last             (beat_last),
        .spine_room_next       (spine_room_next),
        .window_loaded         (window_loaded),
        .window_loaded_slot    (window_loaded_slot),
        .bank_held_next        (bank_held_next),
        .command_accept        (command_accept),
        .command_bank          (command_bank),
        .tile_done             (tile_done),
        .tile_done_bank        (tile_done_bank),
        .request_valid         (request_valid),
        .request_x             (request_x),
        .request_y             (request_y),
        .request_origin_x      (request_origin_x),
        .request_origin_y      (request_origin_y),
        .request_shape         (request_shape),
        .request_small         (request_small),
        .request_slot          (request_slot),
        .request_bank          (request_bank),
        .request_lane          (request_lane),
        .request_tag           (request_tag),
        .request_index         (request_index),
        .request_last          (request_last),
        .result_valid          (result_valid),
        .result_lane           (result_lane),
        .result_bank           (result_bank),
        .result_last           (result_last),
        .result_work           (result_work),
        .work_valid            (work_valid),
        .work_data             (work_data),
        .work_credit           (work_credit),
        .work_release          (work_release),
        .work_release_slot     (work_release_slot),
        .lane_demand_next      (lane_demand_next),
        .transform_demand_next (transform_demand_next)
    );

    quinoa_load_spine u_load_spine (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .beat_valid         (beat_valid),
        .beat_lane          (beat_lane),
        .beat_slot          (beat_slot),
        .beat_first         (beat_first),
        .beat_last          (beat_last),
        .beat_data          (win_data),
        .room_next          (spine_room_next),
        .load_valid         (load_valid),
        .load_ready         (load_ready),
        .load_first         (load_first),
        .load_slot          (load_slot),
        .load_data          (load_data),
        .window_loaded      (window_loaded),
        .window_loaded_slot (window_loaded_slot)
    );

    quinoa_pixel_merge u_pixel_merge (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .pixel_valid (pixel_valid),
        .pixel_ready (pixel_ready),
        .pixel_data  (pixel_data),
        .pix_valid   (pix_valid),
        .pix_ready   (pix_ready),
        .pix_data    (pix_data)
    );

    // ----------------------------------------------------------------------
    // Transform unit
    // ----------------------------------------------------------------------

    quinoa_transform u_transform (
        .clk                (transform_clk),
        .rst_n              (core_reset_n),
        .request_valid      (request_valid),
        .request_x          (request_x),
        .request_y          (request_y),
        .request_origin_x   (request_origin_x),
        .request_origin_y   (request_origin_y),
        .request_shape      (request_shape),
        .request_small      (request_small),
        .request_slot       (request_slot),
        .request_bank       (request_bank),
        .request_lane       (request_lane),
        .request_tag        (request_tag),
        .request_index      (request_index),
        .request_last       (request_last),
        .bank0_coefficients (bank0_coefficients),
        .bank1_coefficients (bank1_coefficients),
        .result_valid       (result_valid),
        .result_lane        (result_lane),
        .result_bank        (result_bank),
        .result_last        (result_last),
        .result_work        (result_work),
        .busy               (transform_busy)
    );

    // ----------------------------------------------------------------------
    // Lanes
    // ----------------------------------------------------------------------

    quinoa_lane u_lane0 (
        .clk               (lane_clk[0]),
        .rst_n             (core_reset_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:0]),
        .scan_out          (),
        .load_valid        (load_valid[0]),
        .load_ready        (load_ready[0]),
        .load_first        (load_first[0]),
        .load_slot         (load_slot[1:0]),
        .load_data         (load_data[191:0]),
        .work_valid        (work_valid[0]),
        .work_data         (work_data[WORK_BITS-1:0]),
        .work_credit       (work_credit[0]),
        .work_release      (work_release[0]),
        .work_release_slot (work_release_slot[1:0]),
        .pixel_valid       (pixel_valid[0]),
        .pixel_ready       (pixel_ready[0]),
        .pixel_data        (pixel_data[63:0]),
        .bist_start        (bist_start),
        .bist_done         (bist_done[0]),
        .bist_fail         (bist_fail[0]),
        .busy              (lane_busy[0])
    );

    quinoa_lane u_lane1 (
        .clk               (lane_clk[1]),
        .rst_n             (core_reset_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:4]),
        .scan_out          (),
        .load_valid        (load_valid[1]),
        .load_ready        (load_ready[1]),
        .load_first        (load_first[1]),
        .load_slot         (load_slot[3:2]),
        .load_data         (load_data[383:192]),
        .work_valid        (work_valid[1]),
        .work_data         (work_data[2*WORK_BITS-1:WORK_BITS]),
        .work_credit       (work_credit[1]),
        .work_release      (work_release[1]),
        .work_release_slot (work_release_slot[3:2]),
        .pixel_valid       (pixel_valid[1]),
        .pixel_ready       (pixel_ready[1]),
        .pixel_data        (pixel_data[127:64]),
        .bist_start        (bist_start),
        .bist_done         (bist_done[1]),
        .bist_fail         (bist_fail[1]),
        .busy              (lane_busy[1])
    );

    quinoa_lane u_lane2 (
        .clk               (lane_clk[2]),
        .rst_n             (core_reset_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:8]),
        .scan_out          (),
        .load_valid        (load_valid[2]),
        .load_ready        (load_ready[2]),
        .load_first        (load_first[2]),
        .load_slot         (load_slot[5:4]),
        .load_data         (load_data[575:384]),
        .work_valid        (work_valid[2]),
        .work_data         (work_data[3*WORK_BITS-1:2*WORK_BITS]),
        .work_credit       (work_credit[2]),
        .work_release      (work_release[2]),
        .work_release_slot (work_release_slot[5:4]),
        .pixel_valid       (pixel_valid[2]),
        .pixel_ready       (pixel_ready[2]),
        .pixel_data        (pixel_data[191:128]),
        .bist_start        (bist_start),
        .bist_done         (bist_done[2]),
        .bist_fail         (bist_fail[2]),
        .busy              (lane_busy[2])
    );

    quinoa_lane u_lane3 (
        .clk               (lane_clk[3]),
        .rst_n             (core_reset_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:12]),
        .scan_out          (),
        .load_valid        (load_valid[3]),
        .load_ready        (load_ready[3]),
        .load_first        (load_first[3]),
        .load_slot         (load_slot[7:6]),
        .load_data         (load_data[767:576]),
        .work_valid        (work_valid[3]),
        .work_data         (work_data[4*WORK_BITS-1:3*WORK_BITS]),
        .work_credit       (work_credit[3]),
        .work_release      (work_release[3]),
        .work_release_slot (work_release_slot[7:6]),
        .pixel_valid       (pixel_valid[3]),
        .pixel_ready       (pixel_ready[3]),
        .pixel_data        (pixel_data[255:192]),
        .bist_start        (bist_start),
        .bist_done         (bist_done[3]),
        .bist_fail         (bist_fail[3]),
        .busy              (lane_busy[3])
    );

    // ----------------------------------------------------------------------
    // Test outputs
    // ----------------------------------------------------------------------

    assign test_bist_done = &bist_done;
    assign test_bist_fail = bist_fail;

    // The chains are stitched after placement, which connects the lane
    // chains and the top's own chains to these ports.
    assign scan_out = 20'd0;

endmodule
