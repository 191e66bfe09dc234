// ==========================================================================
// quinoa_lane.v
// Lane partition of the motion-blur engine
// ==========================================================================

`include "quinoa_defs.vh"

module quinoa_lane #(
    parameter  FRACTION_BITS = `QUINOA_FRACTION_BITS,
    localparam POSITION_BITS = FRACTION_BITS + 4,
    localparam WORK_BITS     = 2 * (10 + POSITION_BITS) + 2 * (5 + POSITION_BITS) + 25
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_mode,
    input  wire                 scan_en,
    input  wire [3:0]           scan_in,
    output wire [3:0]           scan_out,

    input  wire                 load_valid,
    output wire                 load_ready,
    input  wire                 load_first,
    input  wire [1:0]           load_slot,
    input  wire [191:0]         load_data,

    input  wire                 work_valid,
    input  wire [WORK_BITS-1:0] work_data,
    output wire                 work_credit,
    output wire                 work_release,
    output wire [1:0]           work_release_slot,

    output wire                 pixel_valid,
    input  wire                 pixel_ready,
    output wire [63:0]          pixel_data,

    input  wire                 bist_start,
    output wire                 bist_done,
    output wire                 bist_fail,
    output wire                 busy
);

    localparam F              = FRACTION_BITS;
    localparam POSITION_WIDTH = 10 + POSITION_BITS;
    localparam STEP_WIDTH     = 5 + POSITION_BITS;
    localparam TAP_WIDTH      = 11 + POSITION_BITS;

    // Chains are stitched after placement
    assign scan_out = 4'd0;

    // --------------------------------------------------------------------
    // Work item fields
    // --------------------------------------------------------------------

    wire [WORK_BITS-1:0] head;

    localparam POSITION_V = POSITION_WIDTH;
    localparam STEP_U     = 2 * POSITION_WIDTH;
    localparam STEP_V     = STEP_U + STEP_WIDTH;
    localparam TAPS       = STEP_V + STEP_WIDTH;
    localparam SHAPE      = TAPS + 4;
    localparam SMALL      = SHAPE + 1;
    localparam SLOT       = SMALL + 1;
    localparam INDEX      = SLOT + 2;
    localparam TAG        = INDEX + 7;
    localparam LAST       = TAG + 9;

    wire [POSITION_WIDTH-1:0] item_position_u = head[0 +: POSITION_WIDTH];
    wire [POSITION_WIDTH-1:0] item_position_v = head[POSITION_V +: POSITION_WIDTH];
    wire [STEP_WIDTH-1:0]     item_step_u     = head[STEP_U +: STEP_WIDTH];
    wire [STEP_WIDTH-1:0]     item_step_v     = head[STEP_V +: STEP_WIDTH];
    wire [3:0]                item_taps       = head[TAPS +: 4];
    wire                      item_shape      = head[SHAPE];
    wire                      item_small      = head[SMALL];
    wire [1:0]                item_slot       = head[SLOT +: 2];
    wire [6:0]                item_index      = head[INDEX +: 7];
    wire [8:0]                item_tag        = head[TAG +: 9];
    wire                      item_last       = head[LAST];

    // --------------------------------------------------------------------
    // Work queue and stepper
    // --------------------------------------------------------------------

    wire                 available;
    wire                 work_holding;
    wire                 take;
    wire                 room;
    wire                 beats_waiting;
    wire                 bist_running;
    wire                 tap_valid;
    wire                 tap_first;
    wire                 tap_last;
    wire                 tap_release;
    wire [3:0]           tap_taps;
    wire                 tap_shape;
    wire                 tap_small;
    wire [1:0]           tap_slot;
    wire [TAP_WIDTH-1:0] tap_u;
    wire [TAP_WIDTH-1:0] tap_v;

    quinoa_work_queue #(
        .WORK_BITS (WORK_BITS)
    ) u_work_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .work_valid  (work_valid),
        .work_data   (work_data),
        .work_credit (work_credit),
        .take        (take),
        .available   (available),
        .head        (head),
        .holding     (work_holding)
    );

    quinoa_tap_stepper #(
        .FRACTION_BITS (F)
    ) u_tap_stepper (
        .clk             (clk),
        .rst_n           (rst_n),
        .available       (available),
        .item_position_u (item_position_u),
        .item_position_v (item_position_v),
        .item_step_u     (item_step_u),
        .item_step_v     (item_step_v),
        .item_taps       (item_taps),
        .item_shape      (item_shape),
        .item_small      (item_small),
        .item_slot       (item_slot),
        .item_last       (item_last),
        .room            (room),
        .beats_waiting   (beats_waiting),
        .hold            (bist_running),
        .take            (take),
        .tap_valid       (tap_valid),
        .tap_first       (tap_first),
        .tap_last        (tap_last),
        .tap_release     (tap_release),
        .tap_taps        (tap_taps),
        .tap_shape       (tap_shape),
        .tap_small       (tap_small),
        .tap_slot        (tap_slot),
        .tap_u           (tap_u),
        .tap_v           (tap_v)
    );

    // --------------------------------------------------------------------
    // Window loads
    // --------------------------------------------------------------------

    wire         pop;
    wire         head_valid;
    wire [1:0]   head_slot;
    wire [6:0]   head_beat;
    wire [191:0] head_data;
    wire         load_holding;

    quinoa_lane_load_port u_load_port (
        .clk        (clk),
        .rst_n      (rst_n),
        .load_valid (load_valid),
        .load_ready (load_ready),
        .load_first (load_first),
        .load_slot  (load_slot),
        .load_data  (load_data),
        .pop        (pop),
        .head_valid (head_valid),
        .head_slot  (head_slot),
        .head_beat  (head_beat),
        .head_data  (head_data),
        .holding    (load_holding)
    );

    // No item is taken while a beat waits, so a window streamed at one beat
    // a cycle is written whole between two pixels.
    assign beats_waiting = head_valid;

    // --------------------------------------------------------------------
    // Clamp, addresses and window store
    // --------------------------------------------------------------------

    wire         clamp_valid;
    wire [31:0]  bank_address;
    wire [3:0]   bank_enable;
    wire [3:0]   bank_write;
    wire [191:0] write_data;
    wire         read_valid;
    wire         read_first;
    wire         read_last;
    wire [3:0]   read_taps;
    wire         read_odd_column;
    wire         read_odd_row;
    wire [F-1:0] read_fraction_u;
    wire [F-1:0] read_fraction_v;

    quinoa_window_address #(
        .FRACTION_BITS (F)
    ) u_window_address (
        .clk             (clk),
        .rst_n           (rst_n),
        .tap_valid       (tap_valid),
        .tap_first       (tap_first),
        .tap_last        (tap_last),
        .tap_release     (tap_release),
        .tap_taps        (tap_taps),
        .tap_shape       (tap_shape),
        .tap_small       (tap_small),
        .tap_slot        (tap_slot),
        .tap_u           (tap_u),
        .tap_v           (tap_v),
        .head_valid      (head_valid),
        .head_slot       (head_slot),
        .head_beat       (head_beat),
        .head_data       (head_data),
        .hold            (bist_running),
        .pop             (pop),
        .clamp_valid     (clamp_valid),
        .bank_address    (bank_address),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .write_data      (write_data),
        .read_valid      (read_valid),
        .read_first      (read_first),
        .read_last       (read_last),
        .read_taps       (read_taps),
        .read_odd_column (read_odd_column),
        .read_odd_row    (read_odd_row),
        .read_fraction_u (read_fraction_u),
        .read_fraction_v (read_fraction_v),
        .release_valid   (work_release),
        .release_slot    (work_release_slot)
    );

    wire         bist_enable;
    wire         bist_select;
    wire         bist_write;
    wire [7:0]   bist_address;
    wire [47:0]  bist_write_data;
    wire [191:0] capture_data;
    wire         capture_valid;
    wire         capture_first;
    wire         capture_last;
    wire [3:0]   capture_taps;
    wire         capture_odd_column;
    wire         capture_odd_row;
    wire [F-1:0] capture_fraction_u;
    wire [F-1:0] capture_fraction_v;

    quinoa_source_window #(
        .FRACTION_BITS (F)
    ) u_source_window (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .bank_address       (bank_address),
        .bank_enable        (bank_enable),
        .bank_write         (bank_write),
        .write_data         (write_data),
        .read_valid         (read_valid),
        .read_first         (read_first),
        .read_last          (read_last),
        .read_taps          (read_taps),
        .read_odd_column    (read_odd_column),
        .read_odd_row       (read_odd_row),
        .read_fraction_u    (read_fraction_u),
        .read_fraction_v    (read_fraction_v),
        .bist_enable        (bist_enable),
        .bist_select        (bist_select),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_write_data    (bist_write_data),
        .capture_data       (capture_data),
        .capture_valid      (capture_valid),
        .capture_first      (capture_first),
        .capture_last       (capture_last),
        .capture_taps       (capture_taps),
        .capture_odd_column (capture_odd_column),
        .capture_odd_row    (capture_odd_row),
        .capture_fraction_u (capture_fraction_u),
        .capture_fraction_v (capture_fraction_v)
    );

    // --------------------------------------------------------------------
    // Blend, sum and divide
    // --------------------------------------------------------------------

    wire [47:0] top_left;
    wire [47:0] top_right;
    wire [47:0] bottom_left;
    wire [47:0] bottom_right;

    quinoa_swap u_swap (
        .capture_data (capture_data),
        .odd_column   (capture_odd_column),
        .odd_row      (capture_odd_row),
        .top_left     (top_left),
        .top_right    (top_right),
        .bottom_left  (bottom_left),
        .bottom_right (bottom_right)
    );

    wire [55:0] value;
    wire        value_valid;
    wire        value_first;
    wire        value_last;
    wire [3:0]  value_taps;

    quinoa_interpolate #(
        .FRACTION_BITS (F)
    ) u_interpolate (
        .clk             (clk),
        .rst_n           (rst_n),
        .top_left        (top_left),
        .top_right       (top_right),
        .bottom_left     (bottom_left),
        .bottom_right    (bottom_right),
        .capture_valid      (capture_valid),
        .capture_first      (capture_first),
        .capture_last       (capture_last),
        .capture_taps       (capture_taps),
        .capture_fraction_u (capture_fraction_u),
        .capture_fraction_v (capture_fraction_v),
        .value           (value),
        .value_valid     (value_valid),
        .value_first     (value_first),
        .value_last      (value_last),
        .value_taps      (value_taps)
    );

    wire [71:0] sum;
    wire        sum_valid;

    quinoa_accumulate u_accumulate (
        .clk         (clk),
        .rst_n       (rst_n),
        .value       (value),
        .value_valid (value_valid),
        .value_first (value_first),
        .value_last  (value_last),
        .sum         (sum),
        .sum_valid   (sum_valid)
    );

    wire        pixel_complete;
    wire [47:0] pixel;

    quinoa_normalize u_normalize (
        .clk            (clk),
        .rst_n          (rst_n),
        .value_valid    (value_valid),
        .value_last     (value_last),
        .value_taps     (value_taps),
        .sum            (sum),
        .sum_valid      (sum_valid),
        .pixel_complete (pixel_complete),
        .pixel          (pixel)
    );

    // --------------------------------------------------------------------
    // Output queue
    // --------------------------------------------------------------------

    wire output_holding;

    quinoa_output_queue u_output_queue (
        .clk            (clk),
        .rst_n          (rst_n),
        .take           (take),
        .take_index     (item_index),
        .take_tag       (item_tag),
        .room           (room),
        .pixel_complete (pixel_complete),
        .pixel          (pixel),
        .pixel_valid    (pixel_valid),
        .pixel_ready    (pixel_ready),
        .pixel_data     (pixel_data),
        .holding        (output_holding)
    );

    // --------------------------------------------------------------------
    // SRAM test
    // --------------------------------------------------------------------

    wire functional_idle = ~tap_valid & ~clamp_valid & ~(|bank_enable);

    quinoa_bist u_bist (
        .clk             (clk),
        .rst_n           (rst_n),
        .bist_start      (bist_start),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .running         (bist_running),
        .functional_idle (functional_idle),
        .capture_data    (capture_data),
        .bist_enable     (bist_enable),
        .bist_select     (bist_select),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_write_data (bist_write_data)
    );

    // --------------------------------------------------------------------
    // Busy
    // --------------------------------------------------------------------

    assign busy = work_holding | tap_valid | load_holding | (|bank_enable) | output_holding
                | work_credit | work_release | bist_running;

    // --------------------------------------------------------------------
    // Assertions
    // --------------------------------------------------------------------

    // A pixel enters the output queue 11 cycles after its last tap position
    // is in the stepper register, so it is valid at the port N + 12 cycles
    // after its item is taken. The check skips the cycles after a reset.
    pipeline_latency: assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) &&
        $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8) &&
        $past(rst_n, 9) && $past(rst_n, 10) && $past(rst_n, 11)
        |-> pixel_complete == $past(tap_valid && tap_last, 11));

    // A full window takes an aligned pair of quarters
    full_window_slot: assert property (@(posedge clk) disable iff (!rst_n) take && !item_small |-> !item_slot[0]);

endmodule
