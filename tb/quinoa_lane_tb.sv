// ==========================================================================
// quinoa_lane_tb.sv
// Lane testbench of busy, latency and window quarters
// ==========================================================================

`timescale 1ns / 1ps

`include "quinoa_defs.vh"

module quinoa_lane_tb;

  // ========================================================================
  // Sizes
  // ========================================================================

  localparam int  F          = `QUINOA_FRACTION_BITS;
  localparam int  P          = F + 4;
  localparam int  WORK_BITS  = 2 * (10 + P) + 2 * (5 + P) + 25;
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
  logic [1:0]           load_slot;
  logic [191:0]         load_data;
  logic                 work_valid;
  logic [WORK_BITS-1:0] work_data;
  logic                 work_credit;
  logic                 work_release;
  logic [1:0]           work_release_slot;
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
    .load_slot         (load_slot),
    .load_data         (load_data),
    .work_valid        (work_valid),
    .work_data         (work_data),
    .work_credit       (work_credit),
    .work_release      (work_release),
    .work_release_slot (work_release_slot),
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
  localparam int CREDITS       = 16;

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
      item.index   = int'(work_data[TAPS + 8 +: 7]);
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

  // Pseudo-random components, a new sequence for every beat and seed
  function automatic logic [191:0] source_beat(input int seed, input int beat);
    logic [191:0] data;
    int unsigned  state;
    state = 32'(seed * 4096 + beat + 1);
    for (int part = 0; part < 16; part++) begin
      state = state * 1103515245 + 12345;
      data[12 * part +: 12] = state[27:16];
    end
    return data;
  endfunction

  // One N-tap item at a fixed position inside the wide window
  function automatic logic [WORK_BITS-1:0] work_item(input int taps, input int index, input bit last);
    logic [WORK_BITS-1:0] item;
    item = '0;
    item[0 +: 10 + P]            = (10 + P)'(4 << P);
    item[10 + P +: 10 + P]       = (10 + P)'(3 << P);
    item[2 * (10 + P) +: 5 + P]  = (5 + P)'(1 << (P - 2));
    item[TAPS +: 4]              = 4'(taps - 1);
    item[TAPS + 8 +: 7]          = 7'(index);
    item[TAPS + 15 +: 9]         = 9'h05A;
    item[TAPS + 24]              = last;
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
  task automatic stream_beats(input int count, input int seed);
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
      load_data  = source_beat(seed, beat);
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
    send_beats(128);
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
    load_slot = 2'd2;
    loading   = 1'b1;
    fork
      stream_beats(40, 1);
      begin
        taps_list = '{3, 1, 16, 7, 1, 1, 12, 16, 2, 1, 9, 16, 1, 5, 16, 1};
        stream_work(taps_list, 1'b0);
        stream_work(taps_list, 1'b1);
      end
    join
    drain("items between window beats");
    loading   = 1'b0;
    load_slot = 2'd0;

    measuring = 1'b0;
    for (int taps = 1; taps <= 16; taps++) begin
      if (measured[taps] == 0)
        fail($sformatf("no %0d-tap pixel measured", taps));
      else
        $display("LATENCY taps %2d pixels %3d from take N + %0d to N + %0d",
                 taps, measured[taps], shortest[taps] - taps, longest[taps] - taps);
    end
  endtask

  // ========================================================================
  // Window quarters
  // ========================================================================

  // The bench keeps every window that it loads, by the quarter it starts
  // in, and computes each pixel from it as the lane specification does.
  logic [191:0] window_beats [0:3][0:127];

  typedef struct {
    int          index;
    logic [47:0] pixel;
  } expected_t;

  expected_t expected_pixels[$];
  int        release_slots[$];
  int        beat_cycles[$];
  int        credit_cycles[$];
  bit        checking;
  int        clock_count;
  int        items_sent;
  int        credits_back;
  int        item_index;

  always @(posedge clk) begin
    int slot;
    if (rst_n) begin
      if (work_credit === 1'b1) begin
        credits_back = credits_back + 1;
        credit_cycles.push_back(clock_count);
      end
      if (load_valid === 1'b1)
        beat_cycles.push_back(clock_count);
      if (checking && work_release === 1'b1) begin
        if (release_slots.size() == 0) begin
          fail("work_release with no last item in the lane");
        end else begin
          slot = release_slots.pop_front();
          if (work_release_slot !== 2'(slot))
            fail($sformatf("work_release_slot %0d for a last item of quarter %0d", work_release_slot, slot));
        end
      end
    end
    clock_count = clock_count + 1;
  end

  always @(negedge clk) begin
    expected_t pixel;
    if (rst_n && checking && pixel_valid === 1'b1 && pixel_ready === 1'b1) begin
      if (expected_pixels.size() == 0) begin
        fail("pixel with no item sent");
      end else begin
        pixel = expected_pixels.pop_front();
        if (int'(pixel_data[54:48]) != pixel.index)
          fail($sformatf("pixel index %0d where item %0d was next", pixel_data[54:48], pixel.index));
        else if (pixel_data[47:0] !== pixel.pixel)
          fail($sformatf("item %0d pixel %h, expected %h", pixel.index, pixel_data[47:0], pixel.pixel));
      end
    end
  end

  // Truncated to F fraction bits and clamped to C - 1 - 2^-F
  function automatic int clamp_position(input int position, input int size);
    int value;
    int limit;
    value = position >>> (P - F);
    limit = ((size - 1) << F) - 1;
    if (value < 0)
      value = 0;
    if (value > limit)
      value = limit;
    return value;
  endfunction

  function automatic logic [47:0] source_pixel(input int slot, input int quads, input int column, input int row);
    int beat;
    int bank;
    beat = (row / 2) * quads + column / 2;
    bank = 2 * (row % 2) + column % 2;
    return window_beats[slot][beat][48 * bank +: 48];
  endfunction

  function automatic logic [47:0] expected_pixel(input int slot, input bit small_window, input bit shape,
                                                  input int position_u, input int position_v,
                                                  input int step_u, input int step_v, input int taps);
    logic [47:0] corner [4];
    logic [47:0] pixel;
    longint      total [4];
    longint      mean;
    int          columns;
    int          rows;
    int          quads;
    int          u;
    int          v;
    int          left;
    int          right;
    int          top;
    int          bottom;
    int          reciprocal;
    columns = small_window ? 20 : (shape ? 20 : 32);
    rows    = small_window ? 12 : (shape ? 24 : 16);
    quads   = (small_window || shape) ? 10 : 16;
    foreach (total[part])
      total[part] = 0;
    for (int tap = 0; tap < taps; tap++) begin
      u = clamp_position(position_u + tap * step_u, columns);
      v = clamp_position(position_v + tap * step_v, rows);
      corner[0] = source_pixel(slot, quads, u >> F, v >> F);
      corner[1] = source_pixel(slot, quads, (u >> F) + 1, v >> F);
      corner[2] = source_pixel(slot, quads, u >> F, (v >> F) + 1);
      corner[3] = source_pixel(slot, quads, (u >> F) + 1, (v >> F) + 1);
      for (int part = 0; part < 4; part++) begin
        left   = int'(corner[0][12 * part +: 12]);
        right  = int'(corner[1][12 * part +: 12]);
        top    = ((left << F) + (right - left) * (u % (1 << F)) + (1 << (F - 3))) >>> (F - 2);
        left   = int'(corner[2][12 * part +: 12]);
        right  = int'(corner[3][12 * part +: 12]);
        bottom = ((left << F) + (right - left) * (u % (1 << F)) + (1 << (F - 3))) >>> (F - 2);
        total[part] += ((top << F) + (bottom - top) * (v % (1 << F)) + (1 << (F - 1))) >>> F;
      end
    end
    reciprocal = ((1 << 18) + taps / 2) / taps;
    for (int part = 0; part < 4; part++) begin
      mean = (total[part] * reciprocal + (longint'(1) << 19)) >> 20;
      pixel[12 * part +: 12] = mean > 4095 ? 12'hFFF : 12'(mean);
    end
    return pixel;
  endfunction

  // Granted beats of one window, 64 for a small one and 128 for a full one
  task automatic load_window(input int slot, input bit small_window, input int seed);
    int beats;
    beats = small_window ? 64 : 128;
    for (int beat = 0; beat < beats; beat++)
      window_beats[slot][beat] = source_beat(seed, beat);
    load_slot = 2'(slot);
    stream_beats(beats, seed);
  endtask

  // One item offered as soon as the lane has a credit for it. Positions
  // and steps are in source pixels.
  task automatic offer_item(input int slot, input bit small_window, input bit shape, input real u, input real v,
                            input real step_u, input real step_v, input int taps, input bit last);
    logic [WORK_BITS-1:0] item;
    expected_t            pixel;
    int                   position_u;
    int                   position_v;
    int                   delta_u;
    int                   delta_v;
    position_u = $rtoi(u * (1 << P));
    position_v = $rtoi(v * (1 << P));
    delta_u    = $rtoi(step_u * (1 << P));
    delta_v    = $rtoi(step_v * (1 << P));
    item = '0;
    item[0 +: 10 + P]                    = (10 + P)'(position_u);
    item[10 + P +: 10 + P]               = (10 + P)'(position_v);
    item[2 * (10 + P) +: 5 + P]          = (5 + P)'(delta_u);
    item[2 * (10 + P) + 5 + P +: 5 + P]  = (5 + P)'(delta_v);
    item[TAPS +: 4]                      = 4'(taps - 1);
    item[TAPS + 4]                       = shape;
    item[TAPS + 5]                       = small_window;
    item[TAPS + 6 +: 2]                  = 2'(slot);
    item[TAPS + 8 +: 7]                  = 7'(item_index);
    item[TAPS + 15 +: 9]                 = 9'(slot);
    item[TAPS + 24]                      = last;
    pixel.index = item_index;
    pixel.pixel = expected_pixel(slot, small_window, shape, position_u, position_v, delta_u, delta_v, taps);
    @(negedge clk);
    while (items_sent - credits_back >= CREDITS) begin
      work_valid = 1'b0;
      @(negedge clk);
    end
    work_valid = 1'b1;
    work_data  = item;
    items_sent = items_sent + 1;
    item_index = (item_index + 1) % 128;
    expected_pixels.push_back(pixel);
    if (last)
      release_slots.push_back(slot);
  endtask

  task automatic end_items();
    @(negedge clk);
    work_valid = 1'b0;
  endtask

  // Single taps on the corners, inside, on the clamp limits and beyond
  // them on each side, then two blurs that run out of the window
  task automatic probe_window(input int slot, input bit small_window, input bit shape);
    real columns;
    real rows;
    columns = small_window ? 20.0 : (shape ? 20.0 : 32.0);
    rows    = small_window ? 12.0 : (shape ? 24.0 : 16.0);
    offer_item(slot, small_window, shape, 0.0, 0.0, 0.0, 0.0, 1, 1'b0);
    offer_item(slot, small_window, shape, columns - 2.0, rows - 2.0, 0.0, 0.0, 1, 1'b0);
    offer_item(slot, small_window, shape, columns - 1.5, 1.0, 0.0, 0.0, 1, 1'b0);
    offer_item(slot, small_window, shape, 1.0, rows - 1.5, 0.0, 0.0, 1, 1'b0);
    offer_item(slot, small_window, shape, columns / 2.0 + 0.40625, rows / 2.0 - 0.71875, 0.0, 0.0, 1, 1'b0);
    offer_item(slot, small_window, shape, 3.123046875, 5.998046875, 0.0, 0.0, 1, 1'b0);
    offer_item(slot, small_window, shape, columns - 1.0, rows - 1.0, 0.0, 0.0, 1, 1'b0);
    offer_item(slot, small_window, shape, columns + 3.25, -2.5, 0.0, 0.0, 1, 1'b0);
    offer_item(slot, small_window, shape, -0.03125, rows + 7.0, 0.0, 0.0, 1, 1'b0);
    offer_item(slot, small_window, shape, 21.0, 13.0, 0.0, 0.0, 1, 1'b0);
    offer_item(slot, small_window, shape, columns - 6.0, rows - 5.0, 0.5, 0.375, 16, 1'b0);
    offer_item(slot, small_window, shape, 3.0, 2.0, -0.5, -0.25, 9, 1'b1);
    end_items();
  endtask

  task automatic drain_checked(input string what);
    int waited;
    waited = 0;
    while ((expected_pixels.size() != 0 || release_slots.size() != 0) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (expected_pixels.size() != 0 || release_slots.size() != 0)
      fail($sformatf("%0d pixels and %0d releases missing after %s",
                     expected_pixels.size(), release_slots.size(), what));
  endtask

  // Items wait in the queue while a small window streams in at one beat a
  // cycle. Once the first beat has arrived, no item may be taken until the
  // last beat has been written, and some item must still be waiting then.
  task automatic check_burst();
    int first_beat;
    int last_beat;
    int held;
    beat_cycles.delete();
    credit_cycles.delete();
    for (int item = 0; item < CREDITS; item++)
      offer_item(2, 1'b1, 1'b1, 4.0 + item, 3.0, 0.25, 0.5, 4, item == CREDITS - 1);
    end_items();
    load_window(3, 1'b1, 21);
    drain_checked("items held for a window");
    first_beat = beat_cycles[0];
    last_beat  = beat_cycles[beat_cycles.size() - 1];
    held       = 0;
    foreach (credit_cycles[position]) begin
      if (credit_cycles[position] >= first_beat + 2 && credit_cycles[position] <= last_beat + 2)
        fail($sformatf("item taken %0d cycles after the first of 64 beats, which ended %0d cycles after it",
                       credit_cycles[position] - 1 - first_beat, last_beat - first_beat));
      if (credit_cycles[position] > last_beat + 2)
        held = held + 1;
    end
    if (held == 0)
      fail("no item waited for the window");
    $display("BURST 64 beats in %0d cycles, %0d items held", last_beat - first_beat + 1, held);
  endtask

  task automatic check_windows();
    items_sent = credits_back;
    checking   = 1'b1;

    // full wide window in quarters 2 and 3, small windows in 0 and 1
    load_window(2, 1'b0, 11);
    load_window(0, 1'b1, 12);
    load_window(1, 1'b1, 13);
    probe_window(2, 1'b0, 1'b0);
    probe_window(0, 1'b1, 1'b0);
    probe_window(1, 1'b1, 1'b1);
    drain_checked("windows in quarters 0, 1 and 2");

    // full tall window in quarters 0 and 1, small windows in 2 and 3
    load_window(0, 1'b0, 14);
    load_window(3, 1'b1, 15);
    load_window(2, 1'b1, 16);
    probe_window(0, 1'b0, 1'b1);
    probe_window(3, 1'b1, 1'b0);
    probe_window(2, 1'b1, 1'b1);
    drain_checked("windows in quarters 0, 2 and 3");

    // window burst, then the new window
    check_burst();
    probe_window(3, 1'b1, 1'b1);
    probe_window(0, 1'b0, 1'b1);
    drain_checked("the window loaded in a burst");

    checking = 1'b0;
    load_slot = 2'd0;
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
    rst_n        = 1'b0;
    load_valid   = 1'b0;
    load_first   = 1'b0;
    load_slot    = 2'd0;
    load_data    = '0;
    work_valid   = 1'b0;
    work_data    = '0;
    pixel_ready  = 1'b1;
    bist_start   = 1'b0;
    errors       = 0;
    pixels       = 0;
    testing      = 1'b0;
    measuring    = 1'b0;
    checking     = 1'b0;
    clock_count  = 0;
    items_sent   = 0;
    credits_back = 0;
    item_index   = 0;
    loading      = 1'b0;
    busy_seen    = 1'b0;
    cycle        = 0;
    sent         = 0;
    returned     = 0;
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
    send_beats(128);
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

    // window quarters, clamps and bursts
    check_windows();
    expect_quiet("the window checks");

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
