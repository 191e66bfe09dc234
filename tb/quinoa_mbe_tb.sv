// ==========================================================================
// quinoa_mbe_tb.sv
// Self-checking testbench of the motion-blur engine
// ==========================================================================

`timescale 1ns / 1ps

`ifdef QUINOA_LANE_PROBES
`include "quinoa_defs.vh"
`endif

module quinoa_mbe_tb;

  // ========================================================================
  // Sizes and codes
  // ========================================================================

  localparam int    SCRIPT_LINES   = 1024;
  localparam int    TILE_LINES     = 1024;
  localparam int    PIXEL_LINES    = 262144;
  localparam int    WINDOW_COUNT   = 64;
  localparam int    SET_COUNT      = 64;
  localparam int    BEATS          = 128;
  localparam int    SMALL_BEATS    = 64;
  localparam int    SMALL_ROW      = 10;
  localparam int    BLOCK_PIXELS   = 128;
  localparam int    SET_WORDS      = 18;
  localparam int    COMMIT_IDS     = 256;
  localparam real   HCLK_PERIOD_NS = 10.0;
  localparam real   AHB_DRIVE_NS   = 1.0;
  localparam int    ERROR_LIMIT    = 10;
  localparam int    WAIT_LIMIT     = 200000;
  localparam int    STALL_LIMIT    = 20000;
  localparam real   TIME_LIMIT_NS  = 3000000.0;
  localparam int    DRAIN_CYCLES   = 64;
  localparam int    BIST_START     = 16;
  localparam int    BIST_CYCLES    = 2574;
  localparam int    BIST_HOLD      = 64;
  localparam int    CMD_EDGE       = 4;
  localparam int    WIN_EDGE       = 5;

  localparam logic [63:0]  CASE_MAGIC   = 64'h5155_494E_4F41_4D42;
  localparam logic [15:0]  NO_BLOCK     = 16'hFFFF;

  // script operations
  localparam logic [7:0] OP_END           = 8'h00;
  localparam logic [7:0] OP_WRITE         = 8'h01;
  localparam logic [7:0] OP_READ          = 8'h02;
  localparam logic [7:0] OP_LOAD_SET      = 8'h03;
  localparam logic [7:0] OP_COMMIT        = 8'h04;
  localparam logic [7:0] OP_WAIT_DONE     = 8'h05;
  localparam logic [7:0] OP_MARK          = 8'h06;
  localparam logic [7:0] OP_WAIT_ACCEPTED = 8'h07;
  localparam logic [7:0] OP_WAIT_PIXELS   = 8'h08;
  localparam logic [7:0] OP_WAIT_CYCLES   = 8'h09;
  localparam logic [7:0] OP_CORE_RESET    = 8'h0A;
  localparam logic [7:0] OP_CORE_RELEASE  = 8'h0B;
  localparam logic [7:0] OP_AHB_RESET     = 8'h0C;
  localparam logic [7:0] OP_AHB_RELEASE   = 8'h0D;
  localparam logic [7:0] OP_PIX_MODE      = 8'h0E;
  localparam logic [7:0] OP_WIN_MODE      = 8'h0F;
  localparam logic [7:0] OP_CMD_MODE      = 8'h10;
  localparam logic [7:0] OP_BIST          = 8'h11;
  localparam logic [7:0] OP_QUIET         = 8'h12;
  localparam logic [7:0] OP_WAIT_BEAT     = 8'h13;
  localparam logic [7:0] OP_WAIT_IDLE     = 8'h14;
  localparam logic [7:0] OP_RATE_START    = 8'h15;
  localparam logic [7:0] OP_RATE_STOP     = 8'h16;
  localparam logic [7:0] OP_WAIT_HCYCLES  = 8'h17;
  localparam logic [7:0] OP_BIST_CLEAR    = 8'h18;
  localparam logic [7:0] OP_TEST_MODE     = 8'h19;
  localparam logic [7:0] OP_LANE_ORDER    = 8'h1A;
  localparam logic [7:0] OP_STAGING_CUT   = 8'h1B;
  localparam logic [7:0] OP_HEADER        = 8'h7F;

  // port modes
  localparam int MODE_ALWAYS = 0;
  localparam int MODE_NEVER  = 1;
  localparam int MODE_RANDOM = 2;

  // how the reader sends a tile's window
  localparam int WINDOW_OWN         = 0;
  localparam int WINDOW_OTHER_SIZE  = 1;
  localparam int WINDOW_EARLIER_TAG = 2;

  // register map
  localparam logic [11:0] ADDR_COMMIT = 12'h080;
  localparam logic [11:0] ADDR_STATUS = 12'h084;

  // ========================================================================
  // Design under test
  // ========================================================================

  logic          clk;
  logic          rst_n;
  logic          win_valid;
  logic          win_ready;
  logic          win_first;
  logic [8:0]    win_tag;
  logic [191:0]  win_data;
  logic          cmd_valid;
  logic          cmd_ready;
  logic [63:0]   cmd_data;
  logic          pix_valid;
  logic          pix_ready;
  logic [63:0]   pix_data;
  logic          hclk;
  logic          hresetn;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;
  logic          test_mode;
  logic          scan_en;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;
  logic          test_bist_start;
  logic          test_bist_done;
  logic [3:0]    test_bist_fail;

  // single slave, so the interconnect returns its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  quinoa_mbe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_first       (win_first),
    .win_tag         (win_tag),
    .win_data        (win_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_bist_start (test_bist_start),
    .test_bist_done  (test_bist_done),
    .test_bist_fail  (test_bist_fail)
  );

  // ========================================================================
  // Case files
  // ========================================================================

  // Script line: operation [127:120], a [119:96], b [95:64], c [63:0].
  // Tile line: lane plus one or zero [127:120], gate [119:112], commit
  // [111:104], how the window is sent [103:102], window [101:96], block for
  // the old set [95:80], block for the new set [79:64], command [63:0].
  // A block is 128 expected pixels and a window 128 beats of its own shape,
  // and every case file is written by model/cases.py. An old block of
  // NO_BLOCK marks a tile that takes no window and gives no pixel before a
  // core reset.
  logic [127:0]  script_mem [0:SCRIPT_LINES-1];
  logic [127:0]  tile_mem   [0:TILE_LINES-1];
  logic [47:0]   pixel_mem  [0:PIXEL_LINES-1];
  logic [191:0]  window_mem [0:WINDOW_COUNT*BEATS-1];
  logic [31:0]   set_mem    [0:SET_COUNT*SET_WORDS-1];

  string         test_name;
  int            seed;
  int            tile_count;
  int            block_count;

  // ========================================================================
  // Bench state
  // ========================================================================

  real           clk_period_ns;
  int            errors;
  longint        cycle;
  longint        hclk_cycle;
  logic [31:0]   random_state;

  // port modes, set by the script
  int            pix_mode;
  int            pix_percent;
  int            win_mode;
  int            win_percent;
  int            cmd_mode;
  int            cmd_percent;
  int            script_mark;
  int            quiet_left;

  // command driver
  int            next_tile;
  int            accepted;

  // window reader, one job per accepted command, with the size of the
  // window sent and its first beat that no command takes
  int            job_window  [0:TILE_LINES-1];
  int            job_tag     [0:TILE_LINES-1];
  bit            job_small   [0:TILE_LINES-1];
  bit            job_shape   [0:TILE_LINES-1];
  int            job_discard [0:TILE_LINES-1];
  bit            short_sent;
  int            job_head;
  int            job_tail;
  int            beat;
  int            beats_sent;
  int            tag_pending [0:511];

  // scoreboard, indexed by tag
  bit            tag_busy   [0:511];
  bit            tag_stalls [0:511];
  int            tag_tile   [0:511];
  int            tag_next   [0:511];
  int            tag_total  [0:511];
  logic [1:0]    tag_choice [0:511];
  int            tile_order [0:TILE_LINES-1];
  int            busy;
  int            pixels;
  int            tiles_done;
  int            tiles_discarded;
  int            resolved [0:3];

  // order of tiles within a lane, for tiles whose lane the case states
  int            tag_lane      [0:511];
  int            lane_last_tag [0:3];
  int            out_of_order;
  int            interleaved;
  int            out_of_order_checked;
  int            interleaved_checked;
  int            reset_in_flight;

  // commits seen by the bench
  int            commits_requested;
  int            commits_done;
  int            last_old_order  [0:COMMIT_IDS-1];
  int            first_new_order [0:COMMIT_IDS-1];

  // clk edges since rst_n rose, counted up to WIN_EDGE
  int            release_edges;
  bit            release_exact;
  bit            release_offered;
  bit            release_taken;

  // pixel port protocol
  bit            pix_stalled;
  logic [63:0]   pix_held;
  bit            reset_seen;
  int            stall_cycles;

  // quiet check
  logic [127:0]  quiet_outputs;

  // SRAM test result, held until the next start or a core reset
  bit            bist_held;
  logic [3:0]    bist_held_fail;

  // rate window
  real           rate_start_ns;
  int            rate_start_pixels;
  longint        rate_start_cycle;

  // ========================================================================
  // Reporting
  // ========================================================================

  task automatic finish_fail();
    $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $error("testbench run %s failed", test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %s at %0.3f ns: %s", test_name, $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_fail();
  endtask

  // ========================================================================
  // Random numbers
  // ========================================================================

  // xorshift32, so that every simulator draws the same sequence
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic bit chance(input int percent);
    random_state = next_random(random_state);
    return (random_state % 100) < percent;
  endfunction

  function automatic bit offer(input int mode, input int percent);
    if (mode == MODE_ALWAYS)
      return 1'b1;
    if (mode == MODE_NEVER)
      return 1'b0;
    return chance(percent);
  endfunction

  // ========================================================================
  // Clocks
  // ========================================================================

  // Unequal halves keep the period exact at the 1 ps resolution.
  initial begin
    real high_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.407;
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ========================================================================
  // Scoreboard
  // ========================================================================

  function automatic logic [63:0] tile_command(input int tile);
    return tile_mem[tile][63:0];
  endfunction

  function automatic int tile_block(input int tile, input int variant);
    if (variant == 0)
      return int'(tile_mem[tile][95:80]);
    return int'(tile_mem[tile][79:64]);
  endfunction

  function automatic int tile_window(input int tile);
    return int'(tile_mem[tile][101:96]);
  endfunction

  function automatic int tile_sent(input int tile);
    return int'(tile_mem[tile][103:102]);
  endfunction

  function automatic int tile_commit(input int tile);
    return int'(tile_mem[tile][111:104]);
  endfunction

  function automatic int tile_gate(input int tile);
    return int'(tile_mem[tile][119:112]);
  endfunction

  // -1 where the case states no lane
  function automatic int tile_lane(input int tile);
    return int'(tile_mem[tile][127:120]) - 1;
  endfunction

  // A tile accepted before its commit was written sees the old set, one
  // accepted after DONE was read sees the new one, and one in between may
  // see either, decided by its pixels.
  task automatic accept_tile(input int tile);
    logic [63:0] command;
    int          tag;
    int          commit;
    int          sent;
    int          job;
    command = tile_command(tile);
    tag     = int'(command[51:43]);
    commit  = tile_commit(tile);
    sent    = tile_sent(tile);
    if (tag_busy[tag])
      fail($sformatf("tile %0d accepted with tag 0x%03h still in flight", tile, tag));
    tag_busy[tag]  = 1'b1;
    tag_tile[tag]  = tile;
    tag_next[tag]  = 0;
    tag_total[tag] = 16 * (int'(command[16:14]) + 1);
    tag_lane[tag]  = tile_lane(tile);
    tag_stalls[tag] = tile_block(tile, 0) == int'(NO_BLOCK);
    if (commit == 0 || tile_block(tile, 1) == int'(NO_BLOCK))
      tag_choice[tag] = 2'b01;
    else if (commits_requested < commit)
      tag_choice[tag] = 2'b01;
    else if (commits_done >= commit)
      tag_choice[tag] = 2'b10;
    else
      tag_choice[tag] = 2'b11;
    tile_order[tile] = accepted;
    accepted = accepted + 1;
    busy = busy + 1;

    // window to send
    job = job_tail % TILE_LINES;
    job_window[job] = tile_window(tile);
    job_tag[job]    = (sent == WINDOW_EARLIER_TAG) ? int'(tile_command(tile - 1)[51:43]) : tag;
    job_small[job]  = command[52] ^ (sent == WINDOW_OTHER_SIZE);
    job_shape[job]  = command[41];
    job_tail = job_tail + 1;
    tag_pending[job_tag[job]] = tag_pending[job_tag[job]] + 1;

    // A 64-beat window for a full command takes the first 64 beats of the
    // next window, and the rest of that window has no first beat. A stalled
    // tile's window with its own tag is compared with an earlier tag. The
    // model checks that its framing discards exactly these beats.
    if (short_sent || (command[52] && sent == WINDOW_OTHER_SIZE))
      job_discard[job] = SMALL_BEATS;
    else if (tag_stalls[tag] && sent != WINDOW_EARLIER_TAG)
      job_discard[job] = 0;
    else
      job_discard[job] = BEATS;
    short_sent = !command[52] && sent == WINDOW_OTHER_SIZE;
  endtask

  // Old and new sets must split the tiles of one commit in acceptance order.
  task automatic resolve_tile(input int tag);
    int tile;
    int commit;
    int order;
    tile   = tag_tile[tag];
    commit = tile_commit(tile);
    order  = tile_order[tile];
    if (commit == 0)
      return;
    resolved[tag_choice[tag]] = resolved[tag_choice[tag]] + 1;
    if (tag_choice[tag] == 2'b11)
      return;
    if (tag_choice[tag] == 2'b01) begin
      if (order > first_new_order[commit])
        fail($sformatf("tile %0d (tag 0x%03h) used the old set of commit %0d after an earlier tile used the new one",
                       tile, tag, commit));
      if (order > last_old_order[commit])
        last_old_order[commit] = order;
    end else begin
      if (order < last_old_order[commit])
        fail($sformatf("tile %0d (tag 0x%03h) used the new set of commit %0d before a later tile used the old one",
                       tile, tag, commit));
      if (order < first_new_order[commit])
        first_new_order[commit] = order;
    end
  endtask

  // The merge keeps each lane's pixel order, so the block port shows the
  // order of a lane's own port among the tiles of that lane.
  task automatic lane_order_pixel(input int tag);
    int lane;
    int last;
    lane = tag_lane[tag];
    if (lane < 0)
      return;
    last = lane_last_tag[lane];
    if (last >= 0 && last != tag && tag_busy[last])
      interleaved = interleaved + 1;
    lane_last_tag[lane] = tag;
  endtask

  task automatic lane_order_finish(input int tag);
    int lane;
    lane = tag_lane[tag];
    if (lane < 0)
      return;
    for (int other = 0; other < 512; other++) begin
      if (other != tag && tag_busy[other] && tag_lane[other] == lane
          && tile_order[tag_tile[other]] < tile_order[tag_tile[tag]]) begin
        out_of_order = out_of_order + 1;
        return;
      end
    end
  endtask

  task automatic check_pixel(input logic [63:0] word);
    int          tag;
    int          index;
    int          tile;
    logic [47:0] value;
    logic [47:0] expect_old;
    logic [47:0] expect_new;
    logic [1:0]  choice;
    tag   = int'(word[63:55]);
    index = int'(word[54:48]);
    value = word[47:0];
    pixels = pixels + 1;
    if ($isunknown(word)) begin
      fail($sformatf("pixel word %016h has unknown bits", word));
      return;
    end
    if (!tag_busy[tag]) begin
      fail($sformatf("pixel with tag 0x%03h index %0d and no tile in flight (data %012h)", tag, index, value));
      return;
    end
    tile = tag_tile[tag];
    if (tag_stalls[tag]) begin
      fail($sformatf("tile %0d tag 0x%03h: pixel index %0d from a tile that has no window (data %012h)",
                     tile, tag, index, value));
      return;
    end
    if (index != tag_next[tag]) begin
      fail($sformatf("tile %0d tag 0x%03h: index %0d where %0d was due", tile, tag, index, tag_next[tag]));
      return;
    end
    expect_old = pixel_mem[tile_block(tile, 0) * BLOCK_PIXELS + index];
    expect_new = expect_old;
    if (tile_block(tile, 1) != int'(NO_BLOCK))
      expect_new = pixel_mem[tile_block(tile, 1) * BLOCK_PIXELS + index];
    choice = tag_choice[tag];
    if (value !== expect_old)
      choice[0] = 1'b0;
    if (value !== expect_new)
      choice[1] = 1'b0;
    if (choice == 2'b00) begin
      if (tag_choice[tag] == 2'b11)
        fail($sformatf("tile %0d tag 0x%03h index %0d: expected %012h (old set) or %012h (new set), got %012h",
                       tile, tag, index, expect_old, expect_new, value));
      else if (tag_choice[tag] == 2'b10)
        fail($sformatf("tile %0d tag 0x%03h index %0d: expected %012h, got %012h",
                       tile, tag, index, expect_new, value));
      else
        fail($sformatf("tile %0d tag 0x%03h index %0d: expected %012h, got %012h",
                       tile, tag, index, expect_old, value));
      choice = tag_choice[tag];
    end
    tag_choice[tag] = choice;
    tag_next[tag] = index + 1;
    lane_order_pixel(tag);
    if (tag_next[tag] == tag_total[tag]) begin
      lane_order_finish(tag);
      resolve_tile(tag);
      tag_busy[tag] = 1'b0;
      busy = busy - 1;
      tiles_done = tiles_done + 1;
    end
  endtask

  // A core reset discards every tile in flight, pixels and all.
  task automatic discard_tiles();
    for (int tag = 0; tag < 512; tag++) begin
      if (tag_busy[tag]) begin
        tag_busy[tag] = 1'b0;
        tiles_discarded = tiles_discarded + 1;
      end
    end
    busy = 0;
    for (int lane = 0; lane < 4; lane++)
      lane_last_tag[lane] = -1;
  endtask

  function automatic string rate_name(input int figure);
    case (figure)
      0:       return "rate";
      1:       return "correlated";
      2:       return "workload";
      3:       return "alternating";
      4:       return "ramp";
      5:       return "clustered";
      6:       return "worst_mix";
      7:       return "alternating_full";
      8:       return "clustered_full";
      9:       return "heavy_run_full";
      default: return "steady";
    endcase
  endfunction

`ifdef QUINOA_LANE_PROBES
  // ========================================================================
  // Lane port latency
  // ========================================================================

  // The probes reach into the lane instances, which sign-off's bench rules
  // forbid and a netlist may flatten, so they are built only in RTL runs
  // that define QUINOA_LANE_PROBES.

  localparam int LANE_POSITION_BITS = `QUINOA_FRACTION_BITS + 4;
  localparam int LANE_TAPS_BIT      = 2 * (10 + LANE_POSITION_BITS) + 2 * (5 + LANE_POSITION_BITS);
  localparam int LANE_ITEMS         = 64;
  localparam int LANE_LIMIT         = 16;

  // work items of each lane, from the port to their pixels
  int            lane_item_taps  [0:3][0:LANE_ITEMS-1];
  logic [15:0]   lane_item_id    [0:3][0:LANE_ITEMS-1];
  longint        lane_item_taken [0:3][0:LANE_ITEMS-1];
  int            lane_sent  [0:3];
  int            lane_taken [0:3];
  int            lane_done  [0:3];
  longint        lane_first [0:3];

  // last cycle with pix_ready low, more than one tile in flight or reset
  longint        crowded_cycle;

  // worst latency beyond N, -1 before the first pixel
  int            latency_run;
  int            latency_run_pixels;
  int            latency_alone;
  int            latency_alone_pixels;
  int            latency_window;
  int            latency_window_pixels;
  bit            latency_window_open;

  function automatic string latency_text(input int worst, input int count);
    if (count == 0)
      return "none";
    return $sformatf("N + %0d, %0d pixels", worst, count);
  endfunction

  // The stepper takes an item in the cycle before its work_credit pulse,
  // and a pixel leaves the lane in a cycle with pixel_valid and
  // pixel_ready high. Samples are taken on the lane's own clock, which the
  // root stops while the lane is empty.
  task automatic lane_port(input int lane, input logic reset_n, input logic work_valid,
                           input logic [127:0] work, input int work_bits, input logic credit,
                           input logic pixel_valid, input logic pixel_ready, input logic [63:0] pixel);
    int          item;
    int          latency;
    logic [15:0] id;
    if (reset_n !== 1'b1) begin
      lane_sent[lane]  = 0;
      lane_taken[lane] = 0;
      lane_done[lane]  = 0;
      lane_first[lane] = -1;
      return;
    end

    // item at the port
    if (work_valid === 1'b1) begin
      item = lane_sent[lane] % LANE_ITEMS;
      if (lane_sent[lane] - lane_done[lane] == LANE_ITEMS)
        fail($sformatf("bench: lane %0d holds more than %0d work items", lane, LANE_ITEMS));
      lane_item_taps[lane][item] = int'(work[LANE_TAPS_BIT +: 4]) + 1;
      lane_item_id[lane][item]   = 16'(work >> (work_bits - 17));
      lane_sent[lane] = lane_sent[lane] + 1;
    end

    // take
    if (credit === 1'b1) begin
      if (lane_taken[lane] == lane_sent[lane]) begin
        fail($sformatf("lane %0d: work_credit with no work item waiting", lane));
      end else begin
        lane_item_taken[lane][lane_taken[lane] % LANE_ITEMS] = cycle - 1;
        lane_taken[lane] = lane_taken[lane] + 1;
      end
    end

    // pixel at the port
    if (pixel_valid !== 1'b1)
      return;
    if (lane_done[lane] == lane_taken[lane]) begin
      fail($sformatf("lane %0d: pixel %016h at the port with no work item taken", lane, pixel));
      return;
    end
    if (lane_first[lane] < 0)
      lane_first[lane] = cycle;
    if (pixel_ready !== 1'b1)
      return;
    item    = lane_done[lane] % LANE_ITEMS;
    id      = lane_item_id[lane][item];
    latency = int'(lane_first[lane] - lane_item_taken[lane][item]) - lane_item_taps[lane][item];
    if (pixel[63:48] !== id)
      fail($sformatf("lane %0d: pixel of tag 0x%03h index %0d where the item of tag 0x%03h index %0d was next",
                     lane, pixel[63:55], pixel[54:48], id[15:7], id[6:0]));
    if (tag_lane[id[15:7]] >= 0 && tag_lane[id[15:7]] != lane)
      fail($sformatf("pixel of tag 0x%03h at the port of lane %0d, whose tile the case places in lane %0d",
                     id[15:7], lane, tag_lane[id[15:7]]));
    if (latency > latency_run)
      latency_run = latency;
    latency_run_pixels = latency_run_pixels + 1;
    if (latency_window_open) begin
      if (latency > latency_window)
        latency_window = latency;
      latency_window_pixels = latency_window_pixels + 1;
    end
    if (crowded_cycle < lane_item_taken[lane][item]) begin
      if (latency > LANE_LIMIT)
        fail($sformatf("lane %0d: %0d-tap pixel of tag 0x%03h index %0d valid at the lane port N + %0d cycles after its take, alone and with pix_ready high",
                       lane, lane_item_taps[lane][item], id[15:7], id[6:0], latency));
      if (latency > latency_alone)
        latency_alone = latency;
      latency_alone_pixels = latency_alone_pixels + 1;
    end
    lane_done[lane]  = lane_done[lane] + 1;
    lane_first[lane] = -1;
  endtask

  always @(negedge dut.u_lane0.clk)
    lane_port(0, dut.u_lane0.rst_n, dut.u_lane0.work_valid, 128'(dut.u_lane0.work_data), $bits(dut.u_lane0.work_data),
              dut.u_lane0.work_credit, dut.u_lane0.pixel_valid, dut.u_lane0.pixel_ready, dut.u_lane0.pixel_data);

  always @(negedge dut.u_lane1.clk)
    lane_port(1, dut.u_lane1.rst_n, dut.u_lane1.work_valid, 128'(dut.u_lane1.work_data), $bits(dut.u_lane1.work_data),
              dut.u_lane1.work_credit, dut.u_lane1.pixel_valid, dut.u_lane1.pixel_ready, dut.u_lane1.pixel_data);

  always @(negedge dut.u_lane2.clk)
    lane_port(2, dut.u_lane2.rst_n, dut.u_lane2.work_valid, 128'(dut.u_lane2.work_data), $bits(dut.u_lane2.work_data),
              dut.u_lane2.work_credit, dut.u_lane2.pixel_valid, dut.u_lane2.pixel_ready, dut.u_lane2.pixel_data);

  always @(negedge dut.u_lane3.clk)
    lane_port(3, dut.u_lane3.rst_n, dut.u_lane3.work_valid, 128'(dut.u_lane3.work_data), $bits(dut.u_lane3.work_data),
              dut.u_lane3.work_credit, dut.u_lane3.pixel_valid, dut.u_lane3.pixel_ready, dut.u_lane3.pixel_data);

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_sent[lane]  = 0;
      lane_taken[lane] = 0;
      lane_done[lane]  = 0;
      lane_first[lane] = -1;
    end
    crowded_cycle         = 0;
    latency_run           = -1;
    latency_run_pixels    = 0;
    latency_alone         = -1;
    latency_alone_pixels  = 0;
    latency_window        = -1;
    latency_window_pixels = 0;
    latency_window_open   = 1'b0;
  end
`endif

  // ========================================================================
  // Core-clock ports
  // ========================================================================

  task automatic pixel_port();
    if (pix_stalled && rst_n && !reset_seen) begin
      if (!pix_valid)
        fail("pix_valid fell while pix_ready was low");
      else if (pix_data !== pix_held)
        fail($sformatf("pix_data changed from %016h to %016h while pix_ready was low", pix_held, pix_data));
    end
    if (pix_valid && pix_ready)
      check_pixel(pix_data);
    pix_stalled = pix_valid && !pix_ready;
    pix_held    = pix_data;
    pix_ready <= offer(pix_mode, pix_percent);
  endtask

  task automatic command_port();
    logic [63:0] command;
    if (cmd_valid && cmd_ready) begin
      accept_tile(next_tile);
      next_tile = next_tile + 1;
    end
    if (cmd_valid && !cmd_ready)
      return;
    command = tile_command(next_tile);
    if (next_tile < tile_count
        && script_mark >= tile_gate(next_tile)
        && !tag_busy[command[51:43]]
        && tag_pending[command[51:43]] == 0
        && offer(cmd_mode, cmd_percent)) begin
      cmd_valid <= 1'b1;
      cmd_data  <= command;
    end else begin
      cmd_valid <= 1'b0;
    end
  endtask

  function automatic int job_beats(input int job);
    return job_small[job] ? SMALL_BEATS : BEATS;
  endfunction

  // A small window is the top-left 10 x 6 quads of the tile's window, read
  // in that window's own row length. Its four padding beats continue into
  // the seventh row of quads, as the case writer's model sends them. A
  // window of the other size is sent the same way for its own size.
  function automatic logic [191:0] window_beat(input int job, input int number);
    int row;
    if (!job_small[job])
      return window_mem[job_window[job] * BEATS + number];
    row = job_shape[job] ? 10 : 16;
    return window_mem[job_window[job] * BEATS + (number / SMALL_ROW) * row + number % SMALL_ROW];
  endfunction

  // The reader sends the windows of accepted commands in order and keeps
  // sending those of tiles that a core reset has discarded.
  task automatic window_port();
    int job;
    job = job_head % TILE_LINES;
    if (win_valid && !win_ready && rst_n && job_head != job_tail && beat >= job_discard[job])
      fail($sformatf("win_ready low for beat %0d of the window with tag 0x%03h, which no command takes",
                     beat, job_tag[job]));
    if (win_valid && win_ready) begin
      beats_sent = beats_sent + 1;
      beat = beat + 1;
      job = job_head % TILE_LINES;
      if (beat == job_beats(job)) begin
        tag_pending[job_tag[job]] = tag_pending[job_tag[job]] - 1;
        job_head = job_head + 1;
        beat = 0;
      end
    end
    if (win_valid && !win_ready)
      return;
    job = job_head % TILE_LINES;
    if (job_head != job_tail && offer(win_mode, win_percent)) begin
      win_valid <= 1'b1;
      win_first <= (beat == 0);
      win_data  <= window_beat(job, beat);
      // the tag is read on the first beat only
      win_tag   <= (beat == 0) ? job_tag[job][8:0] : ~job_tag[job][8:0];
    end else begin
      win_valid <= 1'b0;
      win_first <= (win_mode == MODE_RANDOM) ? random_state[7] : 1'b0;
    end
  endtask

  // The core reset ends at the second clk edge after rst_n rises and
  // cmd_ready stays low one cycle more. A command waiting on the port is
  // then taken at edge 4 and the first window beat at edge 5. The same
  // holds in test mode.
  task automatic release_port_check();
    if (release_edges == 1)
      release_exact = 1'b1;
    if (!release_exact)
      return;
    if (release_edges < CMD_EDGE && cmd_ready)
      fail($sformatf("cmd_ready high at clk edge %0d after rst_n rose", release_edges));
    if (release_edges < WIN_EDGE && win_ready)
      fail($sformatf("win_ready high at clk edge %0d after rst_n rose", release_edges));
    if (release_edges == CMD_EDGE - 1)
      release_offered = cmd_valid && !cmd_ready && commits_done == commits_requested;
    if (release_edges == CMD_EDGE) begin
      if (release_offered && !cmd_ready)
        fail($sformatf("command waiting since the reset not taken at clk edge %0d after rst_n rose", CMD_EDGE));
      release_taken = cmd_valid && cmd_ready;
    end
    if (release_edges == WIN_EDGE && release_taken && !win_ready)
      fail($sformatf("win_ready low at clk edge %0d after rst_n rose, one edge after a command was taken",
                     WIN_EDGE));
  endtask

  function automatic logic [127:0] watched_outputs();
    return {6'd0, pix_valid, pix_data, win_ready, cmd_ready, test_bist_done, test_bist_fail,
            scan_out, ahb_hreadyout, ahb_hresp, ahb_hrdata[27:0]};
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    random_state = next_random(random_state);

    // reset behaviour, once the reset has had two edges to act
    if (!rst_n) begin
      if (cycle > 2 && (win_ready || cmd_ready || pix_valid))
        fail($sformatf("core in reset but win_ready %0b cmd_ready %0b pix_valid %0b",
                       win_ready, cmd_ready, pix_valid));
      if (busy != 0)
        discard_tiles();
      reset_seen = 1'b1;

      // windows still to send meet a new framing, and are not judged
      for (int job = job_head; job < job_tail; job++)
        job_discard[job % TILE_LINES] = BEATS;
      short_sent = 1'b0;
    end

    // first edges after the release
    if (!rst_n) begin
      release_edges = 0;
    end else if (release_edges < WIN_EDGE) begin
      release_edges = release_edges + 1;
      release_port_check();
    end

    // unknown controls
    if ($isunknown({pix_valid, win_ready, cmd_ready, test_bist_done}) && cycle > 4)
      fail("control output unknown");

    // SRAM test result through later traffic
    if (!rst_n)
      bist_held = 1'b0;
    else if (bist_held && (test_bist_done !== 1'b1 || test_bist_fail !== bist_held_fail))
      fail($sformatf("SRAM test result changed to done %b fail %04b", test_bist_done, test_bist_fail));

    pixel_port();
    command_port();
    window_port();
    if (rst_n)
      reset_seen = 1'b0;

    // quiet window
    if (quiet_left > 0) begin
      if (watched_outputs() !== quiet_outputs)
        fail($sformatf("outputs moved while idle: %032h against %032h", watched_outputs(), quiet_outputs));
      quiet_left = quiet_left - 1;
    end

    // stall watchdog
    if ((cmd_valid && cmd_ready) || (win_valid && win_ready) || (pix_valid && pix_ready)
        || busy == 0 || pix_mode == MODE_NEVER || win_mode == MODE_NEVER || !rst_n)
      stall_cycles = 0;
    else
      stall_cycles = stall_cycles + 1;
    if (stall_cycles == STALL_LIMIT)
      fail($sformatf("no transfer for %0d cycles with %0d tiles in flight", STALL_LIMIT, busy));

`ifdef QUINOA_LANE_PROBES
    if (pix_ready !== 1'b1 || busy > 1 || !rst_n)
      crowded_cycle = cycle;
`endif
  end

  // ========================================================================
  // AHB-Lite master
  // ========================================================================

  logic [31:0]  transfer_data    [0:31];
  logic [31:0]  transfer_mask    [0:31];
  logic [31:0]  transfer_read    [0:31];
  logic [11:0]  transfer_address [0:31];
  logic [2:0]   transfer_size    [0:31];
  logic [1:0]   transfer_type    [0:31];
  bit           transfer_select  [0:31];
  bit           transfer_write   [0:31];
  bit           transfer_error   [0:31];
  int           transfer_count;
  bit           hclk_aligned;

  task automatic queue_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                                input logic [31:0] data, input logic [31:0] mask, input bit error,
                                input logic [1:0] kind = 2'b10, input bit select = 1'b1);
    if (transfer_count == 32)
      fail("bench: more than 32 chained AHB transfers");
    transfer_write[transfer_count]   = write;
    transfer_address[transfer_count] = address;
    transfer_size[transfer_count]    = size;
    transfer_data[transfer_count]    = data;
    transfer_mask[transfer_count]    = mask;
    transfer_error[transfer_count]   = error;
    transfer_type[transfer_count]    = kind;
    transfer_select[transfer_count]  = select;
    transfer_count = transfer_count + 1;
  endtask

  // Inputs change a little after the edge, because a simulator may let a
  // process resumed by the edge update them before the flops sample.
  task automatic drive_phases(input int address_phase, input int data_phase);
    #(AHB_DRIVE_NS);
    if (address_phase < transfer_count) begin
      ahb_hsel   = transfer_select[address_phase];
      ahb_htrans = transfer_type[address_phase];
      ahb_haddr  = transfer_address[address_phase];
      ahb_hwrite = transfer_write[address_phase];
      ahb_hsize  = transfer_size[address_phase];
    end else begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
    end
    if (data_phase >= 0 && transfer_write[data_phase])
      ahb_hwdata = transfer_data[data_phase];
  endtask

  task automatic complete_transfer(input int index, input bit response, input bit first_cycle_seen);
    string kind;
    kind = transfer_write[index] ? "write" : "read";
    if (response && !first_cycle_seen)
      fail($sformatf("AHB %s of 0x%03h: ERROR without its first cycle", kind, transfer_address[index]));
    if (response !== transfer_error[index])
      fail($sformatf("AHB %s of 0x%03h: %s response where %s was due", kind, transfer_address[index],
                     response ? "ERROR" : "OKAY", transfer_error[index] ? "ERROR" : "OKAY"));
    transfer_read[index] = ahb_hrdata;
    if (!transfer_write[index] && !response && transfer_type[index] == 2'b10 && transfer_select[index]
        && ((ahb_hrdata ^ transfer_data[index]) & transfer_mask[index]) !== 32'h0)
      fail($sformatf("AHB read of 0x%03h: %08h where %08h was due (mask %08h)",
                     transfer_address[index], ahb_hrdata, transfer_data[index], transfer_mask[index]));
  endtask

  // Transfers are pipelined, each address phase overlapping the previous
  // data phase. The call starts just after an hclk edge and ends on one.
  task automatic run_transfers();
    int address_phase;
    int data_phase;
    bit first_cycle_seen;
    if (!hclk_aligned)
      @(posedge hclk);
    address_phase    = 0;
    data_phase       = -1;
    first_cycle_seen = 1'b0;
    drive_phases(address_phase, data_phase);
    while (data_phase >= 0 || address_phase < transfer_count) begin
      @(posedge hclk);
      if (ahb_hreadyout) begin
        if (data_phase >= 0)
          complete_transfer(data_phase, ahb_hresp, first_cycle_seen);
        first_cycle_seen = 1'b0;
        data_phase = (address_phase < transfer_count) ? address_phase : -1;
        if (address_phase < transfer_count)
          address_phase = address_phase + 1;
      end else if (data_phase < 0) begin
        fail("ahb_hreadyout low with no transfer in its data phase");
      end else if (!ahb_hresp) begin
        fail($sformatf("wait state on 0x%03h", transfer_address[data_phase]));
      end else if (first_cycle_seen) begin
        fail($sformatf("ERROR response on 0x%03h longer than two cycles", transfer_address[data_phase]));
      end else begin
        first_cycle_seen = 1'b1;
      end
      drive_phases(address_phase, data_phase);
    end
    transfer_count   = 0;
    hclk_aligned = 1'b1;
  endtask

  always @(posedge hclk) begin
    hclk_cycle = hclk_cycle + 1;
    if (!hresetn && hclk_cycle > 2 && ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout not high during AHB reset");
    if (hresetn && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail("AHB response unknown");
  end

  // ========================================================================
  // Script operations
  // ========================================================================

  task automatic wait_clk_cycles(input int count);
    repeat (count) @(negedge clk);
    hclk_aligned = 1'b0;
  endtask

  function automatic logic [11:0] staging_address(input int word);
    return (word < 9) ? 12'(4 * word) : 12'(12'h040 + 4 * (word - 9));
  endfunction

  task automatic load_set(input int set, input bit error);
    for (int word = 0; word < SET_WORDS; word++)
      queue_transfer(1'b1, staging_address(word), 3'd2, set_mem[set * SET_WORDS + word], 32'h0, error);
    run_transfers();
  endtask

  task automatic wait_done();
    int polls;
    polls = 0;
    do begin
      queue_transfer(1'b0, ADDR_STATUS, 3'd2, 32'h0, 32'h0, 1'b0);
      run_transfers();
      polls = polls + 1;
      if (polls == WAIT_LIMIT / 4) begin
        fail("commit never showed DONE");
        return;
      end
    end while (!transfer_read[0][1]);
    commits_done = commits_requested;
  endtask

  // A limit of zero waits up to WAIT_LIMIT cycles.
  task automatic wait_until_accepted(input int count, input int limit);
    int waited;
    waited = 0;
    if (limit == 0)
      limit = WAIT_LIMIT;
    while (accepted < count && waited < limit) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (accepted < count)
      fail($sformatf("only %0d of %0d commands accepted after %0d cycles", accepted, count, waited));
    hclk_aligned = 1'b0;
  endtask

  task automatic wait_until_pixels(input int count);
    int waited;
    waited = 0;
    while (pixels < count && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (pixels < count)
      fail($sformatf("only %0d of %0d pixels arrived", pixels, count));
    hclk_aligned = 1'b0;
  endtask

  // A count past the end of a small window waits for its last beat.
  function automatic bit window_reached(input int count);
    if (job_head == job_tail)
      return 1'b0;
    return beat >= count || beat == job_beats(job_head % TILE_LINES) - 1;
  endfunction

  task automatic wait_until_beat(input int count);
    int waited;
    waited = 0;
    while (!window_reached(count) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited == WAIT_LIMIT)
      fail($sformatf("no window reached beat %0d", count));
    hclk_aligned = 1'b0;
  endtask

  // A released tile that the driver has not yet offered counts as work.
  function automatic bit bench_idle(input int in_flight);
    if (next_tile < tile_count && script_mark >= tile_gate(next_tile))
      return 1'b0;
    return busy <= in_flight && job_head == job_tail && !cmd_valid;
  endfunction

  // Every window is sent and at most in_flight tiles are left.
  task automatic wait_until_idle(input int in_flight);
    int waited;
    waited = 0;
    while (!bench_idle(in_flight) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited == WAIT_LIMIT)
      fail($sformatf("not idle after %0d cycles: %0d tiles in flight", WAIT_LIMIT, busy));
    hclk_aligned = 1'b0;
  endtask

  // The start passes a two-flop synchronizer and two registers on its way
  // to the lanes, and each lane is done 2,570 cycles after its start. A
  // lane fails only where the run's SRAM model holds a fault.
  task automatic run_bist(input bit done_before, input logic [3:0] expected_fail);
    int waited;
    @(negedge clk);
    if (test_bist_done !== done_before)
      fail($sformatf("test_bist_done %b before the start, %b expected", test_bist_done, done_before));
    bist_held = 1'b0;
    test_bist_start = 1'b1;
    repeat (4) @(negedge clk);
    test_bist_start = 1'b0;
    waited = 4;
    while (test_bist_done && waited < BIST_START) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (test_bist_done)
      fail($sformatf("test_bist_done still high %0d cycles after the start", BIST_START));
    while (!test_bist_done && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    $display("FIGURE bist_cycles %0d", waited);
    if (!test_bist_done)
      fail($sformatf("SRAM test not done after %0d cycles", waited));
    else if (waited != BIST_CYCLES)
      fail($sformatf("SRAM test took %0d cycles, %0d expected", waited, BIST_CYCLES));
    if (test_bist_fail !== expected_fail)
      fail($sformatf("SRAM test failed in lanes %04b, %04b expected", test_bist_fail, expected_fail));

    // results hold until the next start, checked on every clk edge
    bist_held      = 1'b1;
    bist_held_fail = expected_fail;
    repeat (BIST_HOLD) @(negedge clk);
    hclk_aligned = 1'b0;
  endtask

  // A floor of zero leaves the window unjudged.
  task automatic rate_stop(input int figure, input int floor_kpix_s);
    real elapsed_us;
    real rate;
`ifdef QUINOA_LANE_PROBES
    $display("LATENCY %s lane port %s", rate_name(figure), latency_text(latency_window, latency_window_pixels));
    latency_window_open = 1'b0;
`endif
    elapsed_us = ($realtime - rate_start_ns) / 1000.0;
    rate = real'(pixels - rate_start_pixels) / elapsed_us;
    case (figure)
      0:       $display("FIGURE rate_mpix_s %0.2f", rate);
      1:       $display("FIGURE correlated_mpix_s %0.2f", rate);
      2:       $display("FIGURE workload_mpix_s %0.2f", rate);
      3:       $display("FIGURE alternating_mpix_s %0.2f", rate);
      4:       $display("FIGURE ramp_mpix_s %0.2f", rate);
      5:       $display("FIGURE clustered_mpix_s %0.2f", rate);
      6:       $display("FIGURE worst_mix_mpix_s %0.2f", rate);
      7:       $display("FIGURE alternating_full_mpix_s %0.2f", rate);
      8:       $display("FIGURE clustered_full_mpix_s %0.2f", rate);
      9:       $display("FIGURE heavy_run_full_mpix_s %0.2f", rate);
      default: $display("FIGURE steady_mpix_s %0.2f", rate);
    endcase
    if (rate * 1000.0 < real'(floor_kpix_s))
      fail($sformatf("%s rate window at %0.2f Mpixel/s, below %0.1f", rate_name(figure), rate,
                     real'(floor_kpix_s) / 1000.0));
    if (figure == 0) begin
      $display("FIGURE rate_start_ns %0.1f", rate_start_ns);
      $display("FIGURE rate_end_ns %0.1f", $realtime);
    end
    if (figure == 2) begin
      $display("FIGURE workload_start_ns %0.1f", rate_start_ns);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
    end
    if (figure == 3) begin
      $display("FIGURE alternating_start_ns %0.1f", rate_start_ns);
      $display("FIGURE alternating_end_ns %0.1f", $realtime);
    end
  endtask

  // ------------------------------------------------------------------------
  // AHB reset in a staging write
  // ------------------------------------------------------------------------

  task automatic read_staging(output logic [31:0] words [0:SET_WORDS-1]);
    for (int word = 0; word < SET_WORDS; word++)
      queue_transfer(1'b0, staging_address(word), 3'd2, 32'h0, 32'h0, 1'b0);
    run_transfers();
    for (int word = 0; word < SET_WORDS; word++)
      words[word] = transfer_read[word];
  endtask

  // One staging register is written again and again while hresetn falls
  // at an offset from the hclk edge that ends the write's data phase, from
  // first_ps to last_ps. The reset may cut that write or not, but every
  // other word must keep its value. Each write takes data that no word
  // holds, so that a word taking it shows, and every change is listed
  // before the run fails. The register is left holding data.
  task automatic staging_cut(input logic [11:0] address, input logic [31:0] data,
                             input int first_ps, input int last_ps, input int step_ps);
    logic [31:0] held  [0:SET_WORDS-1];
    logic [31:0] found [0:SET_WORDS-1];
    logic [31:0] value;
    int          written;
    int          trials;
    int          taken;
    int          kept;
    int          unknown;
    int          changed;
    int          first_taken;
    int          last_kept;

    if (step_ps <= 0 || last_ps < first_ps || first_ps <= -int'(1000.0 * (HCLK_PERIOD_NS - AHB_DRIVE_NS))) begin
      fail($sformatf("bench: staging cut from %0d to %0d ps in steps of %0d", first_ps, last_ps, step_ps));
      return;
    end
    written     = int'(address[6]) * 9 + int'(address[5:2]);
    trials      = 0;
    taken       = 0;
    kept        = 0;
    unknown     = 0;
    changed     = 0;
    first_taken = last_ps + 1;
    last_kept   = first_ps - 1;
    read_staging(held);

    for (int offset = first_ps; offset <= last_ps; offset += step_ps) begin
      value = data ^ (32'(trials + 1) * 32'h9E37_79B9);
      for (int word = 0; word < SET_WORDS; word++)
        if (held[word] === value)
          value = value ^ 32'h0001_0000;

      // address phase, then the data phase with hresetn falling in it or
      // just after it
      if (!hclk_aligned)
        @(posedge hclk);
      #(AHB_DRIVE_NS);
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = address;
      ahb_hwrite = 1'b1;
      ahb_hsize  = 3'd2;
      @(posedge hclk);
      #(AHB_DRIVE_NS);
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = value;
      #(HCLK_PERIOD_NS - AHB_DRIVE_NS + offset / 1000.0);
      hresetn = 1'b0;

      repeat (2) @(posedge hclk);
      #(AHB_DRIVE_NS);
      hresetn = 1'b1;
      hclk_aligned = 1'b1;
      read_staging(found);

      for (int word = 0; word < SET_WORDS; word++)
        if (word != written && found[word] !== held[word]) begin
          changed = changed + 1;
          $display("STAGING CUT at %0d ps: word %0d changed from %08h to %08h in a write of %08h to word %0d",
                   offset, word, held[word], found[word], value, written);
        end
      if (found[written] === value) begin
        taken = taken + 1;
        if (offset < first_taken)
          first_taken = offset;
      end else if (found[written] === held[written]) begin
        kept = kept + 1;
        last_kept = offset;
      end else begin
        unknown = unknown + 1;
      end
      held = found;
      trials = trials + 1;
    end

    $display("STAGING CUT %0d offsets from %0d to %0d ps in %0d ps steps: word %0d took the write %0d times (first at %0d ps), kept its value %0d times (last at %0d ps), neither %0d times, other words changed %0d times",
             trials, first_ps, last_ps, step_ps, written, taken, first_taken, kept, last_kept, unknown, changed);
    if (changed != 0)
      fail($sformatf("staging cut: other words changed %0d times, listed above", changed));
    queue_transfer(1'b1, address, 3'd2, data, 32'h0, 1'b0);
    run_transfers();
  endtask

  task automatic finish_run();
    int waited;
    waited = 0;
    pix_mode = MODE_ALWAYS;
    win_mode = MODE_ALWAYS;
    cmd_mode = MODE_ALWAYS;
    while (!(next_tile == tile_count && busy == 0) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (next_tile != tile_count)
      fail($sformatf("only %0d of %0d tiles accepted", next_tile, tile_count));
    for (int tag = 0; tag < 512; tag++)
      if (tag_busy[tag])
        fail($sformatf("tile %0d tag 0x%03h: %0d of %0d pixels arrived",
                       tag_tile[tag], tag, tag_next[tag], tag_total[tag]));
    repeat (DRAIN_CYCLES) begin
      @(negedge clk);
      if (pix_valid)
        fail("pixel after the last tile");
    end
    $display("RUN %s: %0d tiles, %0d discarded, %0d pixels, %0d beats, %0d cycles",
             test_name, tiles_done, tiles_discarded, pixels, beats_sent, cycle);
    $display("RUN %s: tiles across a commit used the old set %0d, the new set %0d, either %0d times",
             test_name, resolved[1], resolved[2], resolved[3]);
    $display("RUN %s: at most %0d tiles in flight at a core reset, %0d out-of-order finishes and %0d interleaved pixels in one lane",
             test_name, reset_in_flight, out_of_order, interleaved);
`ifdef QUINOA_LANE_PROBES
    $display("LATENCY run %s lane port %s", test_name, latency_text(latency_run, latency_run_pixels));
    $display("LATENCY run %s alone lane port %s", test_name, latency_text(latency_alone, latency_alone_pixels));
`endif
  endtask

  // ========================================================================
  // Run
  // ========================================================================

  task automatic load_cases();
    string prefix;
    for (int line = 0; line < SCRIPT_LINES; line++)
      script_mem[line] = '1;
    for (int line = 0; line < TILE_LINES; line++)
      tile_mem[line] = '1;
    prefix = {"tests/cases/", test_name};
    $readmemh({prefix, ".script.hex"}, script_mem);
    $readmemh({prefix, ".tiles.hex"}, tile_mem);
    $readmemh({prefix, ".pixels.hex"}, pixel_mem);
    $readmemh("tests/cases/windows.hex", window_mem);
    $readmemh("tests/cases/sets.hex", set_mem);
    if (script_mem[0][127:120] != OP_HEADER || script_mem[0][63:0] != CASE_MAGIC) begin
      fail($sformatf("no case script for run '%s'", test_name));
      finish_fail();
    end
    tile_count  = int'(script_mem[0][119:96]);
    block_count = int'(script_mem[0][95:64]);
    if (tile_count > TILE_LINES || block_count * BLOCK_PIXELS > PIXEL_LINES
        || (tile_count > 0 && tile_mem[tile_count - 1] === '1)
        || (tile_count < TILE_LINES && tile_mem[tile_count] !== '1)) begin
      fail($sformatf("case files of run '%s' disagree with the script header", test_name));
      finish_fail();
    end
  endtask

  task automatic run_script();
    logic [127:0] line;
    logic [7:0]   op;
    logic [23:0]  a;
    logic [31:0]  b;
    logic [63:0]  c;
    for (int pc = 1; pc < SCRIPT_LINES; pc++) begin
      line = script_mem[pc];
      op   = line[127:120];
      a    = line[119:96];
      b    = line[95:64];
      c    = line[63:0];
      case (op)
        OP_END:
          return;
        OP_WRITE, OP_READ: begin
          // a[17] makes the transfer IDLE, a[19] deselects the slave
          queue_transfer(op == OP_WRITE, a[11:0], a[14:12], b, c[31:0], a[15],
                         a[17] ? 2'b00 : 2'b10, !a[19]);
          if (!a[16])
            run_transfers();
        end
        OP_LOAD_SET:
          load_set(int'(a[7:0]), a[15]);
        OP_COMMIT: begin
          commits_requested = commits_requested + 1;
          queue_transfer(1'b1, ADDR_COMMIT, 3'd2, {31'd0, a[0]}, 32'h0, 1'b0);
          run_transfers();
        end
        OP_WAIT_DONE:
          wait_done();
        OP_MARK:
          script_mark = script_mark + 1;
        OP_WAIT_ACCEPTED:
          wait_until_accepted(int'(a), int'(b));
        OP_WAIT_PIXELS:
          wait_until_pixels(int'(a));
        OP_WAIT_CYCLES:
          wait_clk_cycles(int'(a));
        // a is the number of tiles that must be in flight, or zero
        OP_CORE_RESET: begin
          @(negedge clk);
          if (a != 0 && busy != int'(a))
            fail($sformatf("%0d tiles in flight at the core reset, %0d expected", busy, a));
          if (busy > reset_in_flight)
            reset_in_flight = busy;
          rst_n = 1'b0;
          // a reset cancels a pending commit
          commits_done = commits_requested;
          hclk_aligned = 1'b0;
        end
        OP_CORE_RELEASE: begin
          @(negedge clk);
          rst_n = 1'b1;
          hclk_aligned = 1'b0;
        end
        OP_AHB_RESET: begin
          @(posedge hclk);
          #(HCLK_PERIOD_NS * 0.3);
          hresetn = 1'b0;
          hclk_aligned = 1'b0;
        end
        OP_AHB_RELEASE: begin
          @(posedge hclk);
          #(AHB_DRIVE_NS);
          hresetn = 1'b1;
          hclk_aligned = 1'b1;
        end
        OP_PIX_MODE: begin
          pix_mode    = int'(a);
          pix_percent = int'(b);
        end
        OP_WIN_MODE: begin
          win_mode    = int'(a);
          win_percent = int'(b);
        end
        OP_CMD_MODE: begin
          cmd_mode    = int'(a);
          cmd_percent = int'(b);
        end
        // a[0] is test_bist_done before the start, a[7:4] the lanes that fail
        OP_BIST:
          run_bist(a[0], a[7:4]);
        OP_TEST_MODE: begin
          @(negedge clk);
          test_mode = a[0];
          hclk_aligned = 1'b0;
        end
        OP_BIST_CLEAR: begin
          @(negedge clk);
          if (test_bist_done !== 1'b0 || test_bist_fail !== 4'b0000)
            fail($sformatf("SRAM test result not cleared by the reset: done %b fail %04b",
                           test_bist_done, test_bist_fail));
          hclk_aligned = 1'b0;
        end
        OP_QUIET: begin
          @(negedge clk);
          quiet_outputs = watched_outputs();
          quiet_left    = int'(a);
          $display("FIGURE idle_start_ns %0.1f", $realtime);
          while (quiet_left > 0)
            @(negedge clk);
          $display("FIGURE idle_end_ns %0.1f", $realtime);
          hclk_aligned = 1'b0;
        end
        OP_WAIT_BEAT:
          wait_until_beat(int'(a));
        OP_WAIT_IDLE:
          wait_until_idle(int'(a));
        OP_RATE_START: begin
          rate_start_ns     = $realtime;
          rate_start_pixels = pixels;
          rate_start_cycle  = cycle;
`ifdef QUINOA_LANE_PROBES
          latency_window        = -1;
          latency_window_pixels = 0;
          latency_window_open   = 1'b1;
`endif
        end
        // c is the window's floor in kpixel/s, or zero
        OP_RATE_STOP: begin
          rate_stop(int'(a), int'(c[31:0]));
          // the cycle model gives every window's length to the cycle
          if (cycle - rate_start_cycle != longint'(b))
            fail($sformatf("%s rate window took %0d cycles where the cycle model takes %0d",
                           rate_name(int'(a)), cycle - rate_start_cycle, b));
        end
        // least out-of-order finishes and interleaved pixels since the last check
        OP_LANE_ORDER: begin
          if (out_of_order - out_of_order_checked < int'(a)
              || interleaved - interleaved_checked < int'(b))
            fail($sformatf("tiles of one lane finished out of order %0d times with %0d interleaved pixels, at least %0d and %0d expected",
                           out_of_order - out_of_order_checked, interleaved - interleaved_checked, a, b));
          out_of_order_checked = out_of_order;
          interleaved_checked  = interleaved;
        end
        // a[11:0] the register, c[15:0] and c[31:16] the first and last
        // offset in ps (signed), c[47:32] the step
        OP_STAGING_CUT:
          staging_cut(a[11:0], b, int'($signed(c[15:0])), int'($signed(c[31:16])), int'(c[47:32]));
        OP_WAIT_HCYCLES: begin
          repeat (int'(a)) @(posedge hclk);
          hclk_aligned = 1'b1;
        end
        default: begin
          fail($sformatf("unknown script operation %02h at line %0d", op, pc));
          finish_fail();
        end
      endcase
    end
    fail("script has no end");
  endtask

  initial begin
    rst_n           = 1'b0;
    hresetn         = 1'b0;
    win_valid       = 1'b0;
    win_first       = 1'b0;
    win_tag         = 9'd0;
    win_data        = 192'd0;
    cmd_valid       = 1'b0;
    cmd_data        = 64'd0;
    pix_ready       = 1'b0;
    ahb_hsel        = 1'b0;
    ahb_haddr       = 12'd0;
    ahb_htrans      = 2'b00;
    ahb_hwrite      = 1'b0;
    ahb_hsize       = 3'd2;
    ahb_hburst      = 3'd0;
    ahb_hprot       = 4'b0011;
    ahb_hwdata      = 32'd0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = 20'd0;
    test_bist_start = 1'b0;

    errors            = 0;
    cycle             = 0;
    hclk_cycle        = 0;
    script_mark       = 0;
    quiet_left        = 0;
    next_tile         = 0;
    accepted          = 0;
    job_head          = 0;
    job_tail          = 0;
    short_sent        = 1'b0;
    beat              = 0;
    beats_sent        = 0;
    busy              = 0;
    pixels            = 0;
    tiles_done        = 0;
    tiles_discarded   = 0;
    commits_requested = 0;
    commits_done      = 0;
    stall_cycles      = 0;
    pix_stalled       = 1'b0;
    reset_seen        = 1'b0;
    release_edges     = 0;
    release_exact     = 1'b0;
    release_offered   = 1'b0;
    release_taken     = 1'b0;
    bist_held         = 1'b0;
    bist_held_fail    = 4'b0000;
    transfer_count    = 0;
    hclk_aligned      = 1'b0;
    pix_mode          = MODE_ALWAYS;
    win_mode          = MODE_ALWAYS;
    cmd_mode          = MODE_ALWAYS;
    for (int tag = 0; tag < 512; tag++) begin
      tag_busy[tag]    = 1'b0;
      tag_stalls[tag]  = 1'b0;
      tag_pending[tag] = 0;
    end
    for (int index = 0; index < 4; index++)
      resolved[index] = 0;
    for (int tag = 0; tag < 512; tag++)
      tag_lane[tag] = -1;
    for (int lane = 0; lane < 4; lane++)
      lane_last_tag[lane] = -1;
    out_of_order         = 0;
    interleaved          = 0;
    out_of_order_checked = 0;
    interleaved_checked  = 0;
    reset_in_flight      = 0;
    for (int commit = 0; commit < COMMIT_IDS; commit++) begin
      last_old_order[commit]  = -1;
      first_new_order[commit] = TILE_LINES;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    load_cases();

    // both resets from time zero
    repeat (8) @(posedge hclk);
    #(AHB_DRIVE_NS);
    hresetn = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run_script();
    finish_run();
    if (errors != 0)
      finish_fail();
    $display("BENCH PASS");
    $finish;
  end

  // ========================================================================
  // Watchdog
  // ========================================================================

  initial begin
    #(TIME_LIMIT_NS);
    fail($sformatf("watchdog: run still going at %0.0f ns", TIME_LIMIT_NS));
    finish_fail();
  end

endmodule
