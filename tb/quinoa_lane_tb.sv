// ==========================================================================
// quinoa_lane_tb.sv
// Lane testbench of the busy output
// ==========================================================================

`timescale 1ns / 1ps

`include "quinoa_defs.vh"

module quinoa_lane_tb;

  // ========================================================================
  // Sizes
  // ========================================================================

  localparam int  P          = `QUINOA_FRACTION_BITS + 4;
  localparam int  WORK_BITS  = 2 * (10 + P) + 2 * (5 + P) + 23;
  localparam int  TAPS       = 2 * (10 + P) + 2 * (5 + P);
  localparam int  FALL_LIMIT = 32;
  localparam int  QUIET      = 16;
  localparam int  WAIT_LIMIT = 4000;
  localparam int  HOLD       = 40;
  localparam real TIME_LIMIT = 200000.0;

  // ========================================================================
  // Design under test
  // ========================================================================

  logic                 clk;
  logic                 rst_n;
  logic                 load_valid;
  logic                 load_ready;
  logic                 load_first;
  logic                 load_half;
  logic [191:0]         load_data;
  logic                 work_valid;
  logic [WORK_BITS-1:0] work_data;
  logic                 work_credit;
  logic                 work_release;
  logic                 work_release_half;
  logic                 pixel_valid;
  logic                 pixel_ready;
  logic [63:0]          pixel_data;
  logic                 bist_start;
  logic                 bist_done;
  logic                 bist_fail;
  logic                 busy;
  logic [3:0]           scan_out;

  quinoa_lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .load_first        (load_first),
    .load_half         (load_half),
    .load_data         (load_data),
    .work_valid        (work_valid),
    .work_data         (work_data),
    .work_credit       (work_credit),
    .work_release      (work_release),
    .work_release_half (work_release_half),
    .pixel_valid       (pixel_valid),
    .pixel_ready       (pixel_ready),
    .pixel_data        (pixel_data),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .busy              (busy)
  );

  // ========================================================================
  // Reporting
  // ========================================================================

  string test_name;
  int    errors;
  int    pixels;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %s at %0.3f ns: %s", test_name, $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("testbench run %s failed", test_name);
      $finish;
    end
  endtask

  // ========================================================================
  // Clock
  // ========================================================================

  real period_ns;

  initial begin
    real high_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.407;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ========================================================================
  // Busy checks
  // ========================================================================

  // Inputs are driven after the falling edge and outputs are read before
  // the next one, so a value seen here is the one after the rising edge.
  bit arrived;
  bit start_before;
  bit testing;

  always @(posedge clk) begin
    arrived      = rst_n && (work_valid || load_valid || (bist_start && !start_before));
    start_before = bist_start;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (arrived && busy !== 1'b1)
        fail("busy low in the cycle after an input arrived");
      if ((pixel_valid || work_credit || work_release) && busy !== 1'b1)
        fail($sformatf("busy low with pixel_valid %b work_credit %b work_release %b",
                       pixel_valid, work_credit, work_release));
      if (testing && !bist_done && busy !== 1'b1)
        fail("busy low while the SRAM test runs");
      if (pixel_valid && pixel_ready)
        pixels = pixels + 1;
    end
  end

  // With nothing left in the lane, busy falls within a few cycles and
  // stays low while no input arrives.
  task automatic expect_quiet(input string what);
    int waited;
    waited = 0;
    while (busy !== 1'b0 && waited < FALL_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (busy !== 1'b0)
      fail($sformatf("busy still high %0d cycles after %s", FALL_LIMIT, what));
    repeat (QUIET) begin
      @(negedge clk);
      if (busy !== 1'b0)
        fail($sformatf("busy high with the lane empty after %s", what));
    end
  endtask

  // ========================================================================
  // Stimulus
  // ========================================================================

  // One N-tap item at a fixed position inside the wide window
  function automatic logic [WORK_BITS-1:0] work_item(input int taps, input int index, input bit last);
    logic [WORK_BITS-1:0] item;
    item = '0;
    item[0 +: 10 + P]            = (10 + P)'(4 << P);
    item[10 + P +: 10 + P]       = (10 + P)'(3 << P);
    item[2 * (10 + P) +: 5 + P]  = (5 + P)'(1 << (P - 2));
    item[TAPS +: 4]              = 4'(taps - 1);
    item[TAPS + 6 +: 7]          = 7'(index);
    item[TAPS + 13 +: 9]         = 9'h05A;
    item[TAPS + 22]              = last;
    return item;
  endfunction

  task automatic send_work(input int taps, input int index, input bit last);
    @(negedge clk);
    work_valid = 1'b1;
    work_data  = work_item(taps, index, last);
    @(negedge clk);
    work_valid = 1'b0;
  endtask

  task automatic wait_pixels(input int count);
    int waited;
    waited = 0;
    while (pixels < count && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (pixels < count)
      fail($sformatf("only %0d of %0d pixels left the lane", pixels, count));
  endtask

  task automatic wait_for_pixel();
    int waited;
    waited = 0;
    while (!pixel_valid && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (!pixel_valid)
      fail("no pixel at the port");
  endtask

  // The spine may send a beat two cycles after a grant.
  task automatic send_beats(input int count);
    int sent;
    int waited;
    sent   = 0;
    waited = 0;
    while (sent < count && waited < WAIT_LIMIT) begin
      @(negedge clk);
      load_valid = 1'b0;
      if (load_ready) begin
        repeat (2) @(negedge clk);
        load_valid = 1'b1;
        load_first = sent == 0;
        load_data  = {8{24'(sent * 37 + 1)}};
        sent = sent + 1;
      end
      waited = waited + 1;
    end
    @(negedge clk);
    load_valid = 1'b0;
    load_first = 1'b0;
    if (sent < count)
      fail($sformatf("only %0d of %0d beats granted", sent, count));
  endtask

  task automatic run_test();
    int waited;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    testing = 1'b1;
    waited  = 0;
    while (!bist_done && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    testing = 1'b0;
    if (!bist_done || bist_fail)
      fail($sformatf("SRAM test done %b fail %b after %0d cycles", bist_done, bist_fail, waited));
  endtask

  initial begin
    rst_n       = 1'b0;
    load_valid  = 1'b0;
    load_first  = 1'b0;
    load_half   = 1'b0;
    load_data   = '0;
    work_valid  = 1'b0;
    work_data   = '0;
    pixel_ready = 1'b1;
    bist_start  = 1'b0;
    errors      = 0;
    pixels      = 0;
    testing     = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "busy";

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    expect_quiet("reset");

    // window beats
    send_beats(6);
    expect_quiet("the window beats");

    // one 1-tap pixel, taken at once
    send_work(1, 0, 1'b1);
    wait_pixels(1);
    expect_quiet("a 1-tap pixel");

    // a 16-tap pixel held at the port
    pixel_ready = 1'b0;
    send_work(16, 1, 1'b0);
    wait_for_pixel();
    repeat (HOLD) begin
      @(negedge clk);
      if (!pixel_valid)
        fail("held pixel dropped");
    end
    pixel_ready = 1'b1;
    wait_pixels(2);
    expect_quiet("a held pixel");

    // SRAM test
    run_test();
    expect_quiet("the SRAM test");

    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("testbench run %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // ========================================================================
  // Watchdog
  // ========================================================================

  initial begin
    #(TIME_LIMIT);
    $display("BENCH FAIL %s: watchdog at %0.0f ns", test_name, TIME_LIMIT);
    $error("testbench run %s hung", test_name);
    $finish;
  end

endmodule
