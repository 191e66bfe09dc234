// ==========================================================================
// quinoa_lane_tb.sv
// Lane testbench of busy and latency at the ports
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
  // Latency checks
  // ========================================================================

  // The stepper takes an item in the cycle before work_credit pulses, so
  // the take is exact at the ports for every item, queued or not. An item
  // offered into a quiet lane must be taken two cycles after its
  // handshake. The run holds pixel_ready high, so a pixel is valid at the
  // port in the one cycle in which it leaves.
  localparam int LATENCY_LIMIT = 16;
  localparam int QUIET_TAKE    = 2;
  localparam int CREDITS       = 8;

  typedef struct {
    int index;
    int taps;
    int offered;
    int taken;
    bit quiet;
  } flight_t;

  flight_t offered_items[$];
  flight_t taken_items[$];
  bit      measuring;
  bit      loading;
  bit      busy_seen;
  int      cycle;
  int      sent;
  int      returned;
  int      shortest [1:16];
  int      longest  [1:16];
  int      measured [1:16];

  always @(posedge clk) begin
    flight_t item;
    if (measuring && work_valid) begin
      item.index   = int'(work_data[TAPS + 6 +: 7]);
      item.taps    = int'(work_data[TAPS +: 4]) + 1;
      item.offered = cycle;
      item.taken   = -1;
      item.quiet   = !busy_seen && !loading && offered_items.size() == 0 && taken_items.size() == 0;
      offered_items.push_back(item);
    end
    cycle = cycle + 1;
  end

  always @(negedge clk) begin
    flight_t item;
    int      latency;
    busy_seen = busy === 1'b1;
    if (measuring) begin

      // take
      if (work_credit === 1'b1) begin
        returned = returned + 1;
        if (offered_items.size() == 0) begin
          fail("work_credit with no item offered");
        end else begin
          item       = offered_items.pop_front();
          item.taken = cycle - 1;
          if (item.quiet && item.taken != item.offered + QUIET_TAKE)
            fail($sformatf("item %0d offered into a quiet lane taken %0d cycles after its handshake",
                           item.index, item.taken - item.offered));
          taken_items.push_back(item);
        end
      end

      // pixel at the port
      if (pixel_valid === 1'b1) begin
        if (pixel_ready !== 1'b1)
          fail("pixel_ready low while latency is measured");
        if (taken_items.size() == 0) begin
          fail("pixel with no item taken");
        end else begin
          item    = taken_items.pop_front();
          latency = cycle - item.taken;
          if (int'(pixel_data[54:48]) != item.index)
            fail($sformatf("pixel index %0d where item %0d was next", pixel_data[54:48], item.index));
          if (latency > item.taps + LATENCY_LIMIT)
            fail($sformatf("item %0d of %0d taps valid at the port N + %0d cycles after its take",
                           item.index, item.taps, latency - item.taps));
          if (measured[item.taps] == 0 || latency < shortest[item.taps])
            shortest[item.taps] = latency;
          if (measured[item.taps] == 0 || latency > longest[item.taps])
            longest[item.taps] = latency;
          measured[item.taps] = measured[item.taps] + 1;
        end
      end
    end
  end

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

  // ========================================================================
  // Latency run
  // ========================================================================

  function automatic logic [WORK_BITS-1:0] shaped_item(input int taps, input bit shape, input bit last);
    logic [WORK_BITS-1:0] item;
    item           = work_item(taps, sent % 128, last);
    item[TAPS + 4] = shape;
    return item;
  endfunction

  // Items go out in consecutive cycles while the lane holds a credit.
  task automatic stream_work(input int taps_list[$], input bit shape);
    int position;
    position = 0;
    while (position < taps_list.size()) begin
      @(negedge clk);
      if (sent - returned < CREDITS) begin
        work_valid = 1'b1;
        work_data  = shaped_item(taps_list[position], shape, position == taps_list.size() - 1);
        sent       = sent + 1;
        position   = position + 1;
      end else begin
        work_valid = 1'b0;
      end
    end
    @(negedge clk);
    work_valid = 1'b0;
  endtask

  // A beat goes out in every cycle that was granted two cycles earlier.
  task automatic stream_beats(input int count);
    bit grant_one;
    bit grant_two;
    bit granted;
    int beat;
    int waited;
    grant_one = 1'b0;
    grant_two = 1'b0;
    beat      = 0;
    waited    = 0;
    while (beat < count && waited < WAIT_LIMIT) begin
      @(negedge clk);
      granted   = grant_two;
      grant_two = grant_one;
      grant_one = load_ready === 1'b1;
      load_valid = granted;
      load_first = granted && beat == 0;
      load_data  = {8{24'(beat * 53 + 7)}};
      if (granted)
        beat = beat + 1;
      waited = waited + 1;
    end
    @(negedge clk);
    load_valid = 1'b0;
    load_first = 1'b0;
    if (beat < count)
      fail($sformatf("only %0d of %0d beats granted", beat, count));
  endtask

  task automatic drain(input string what);
    int waited;
    waited = 0;
    while ((offered_items.size() != 0 || taken_items.size() != 0) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (offered_items.size() != 0 || taken_items.size() != 0)
      fail($sformatf("%0d items still in the lane after %s",
                     offered_items.size() + taken_items.size(), what));
    expect_quiet(what);
  endtask

  task automatic measure_latency();
    int taps_list[$];
    measuring = 1'b1;
    send_beats(6);
    expect_quiet("the window beats");

    // single items into a quiet lane
    for (int shape = 0; shape < 2; shape++) begin
      for (int taps = 1; taps <= 16; taps++) begin
        taps_list = '{taps};
        stream_work(taps_list, shape[0]);
        drain($sformatf("a single %0d-tap item", taps));
      end
    end

    // back-to-back items, room-limited at N = 1
    taps_list = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
    stream_work(taps_list, 1'b0);
    taps_list = '{16, 1, 16, 1, 16, 1, 16, 1, 1, 16, 1, 16, 16, 16, 16, 16};
    stream_work(taps_list, 1'b1);
    drain("back-to-back items");

    // window beats offered in every granted cycle
    load_half = 1'b1;
    loading   = 1'b1;
    fork
      stream_beats(40);
      begin
        taps_list = '{3, 1, 16, 7, 1, 1, 12, 16, 2, 1, 9, 16, 1, 5, 16, 1};
        stream_work(taps_list, 1'b0);
        stream_work(taps_list, 1'b1);
      end
    join
    drain("items between window beats");
    loading   = 1'b0;
    load_half = 1'b0;

    measuring = 1'b0;
    for (int taps = 1; taps <= 16; taps++) begin
      if (measured[taps] == 0)
        fail($sformatf("no %0d-tap pixel measured", taps));
      else
        $display("LATENCY taps %2d pixels %3d from take N + %0d to N + %0d",
                 taps, measured[taps], shortest[taps] - taps, longest[taps] - taps);
    end
  endtask

  task automatic close_run();
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("testbench run %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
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
    measuring   = 1'b0;
    loading     = 1'b0;
    busy_seen   = 1'b0;
    cycle       = 0;
    sent        = 0;
    returned    = 0;
    foreach (measured[taps]) begin
      shortest[taps] = 0;
      longest[taps]  = 0;
      measured[taps] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "busy";

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    expect_quiet("reset");

    if (test_name == "latency") begin
      measure_latency();
      close_run();
    end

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

    close_run();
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
