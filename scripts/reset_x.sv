// ==========================================================================
// reset_x.sv
// Four-state check of the control outputs around reset
// ==========================================================================

`timescale 1ns / 1ps

module reset_x_bench;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int RESET_CYCLES  = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES  = 256;
  localparam int CONTROL_BITS  = 30;

  real clk_period_ns;
  real hclk_period_ns;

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
  // Control outputs
  // ========================================================================

  // Data outputs (pix_data, ahb_hrdata) are only defined while their
  // transfer is valid, so they are not judged.
  wire [CONTROL_BITS-1:0] control = {
    win_ready, cmd_ready, pix_valid, ahb_hreadyout, ahb_hresp,
    test_bist_done, test_bist_fail, scan_out
  };

  function automatic string control_name(int bit_index);
    if (bit_index < 20)
      return $sformatf("scan_out[%0d]", bit_index);
    if (bit_index < 24)
      return $sformatf("test_bist_fail[%0d]", bit_index - 20);
    case (bit_index)
      24:      return "test_bist_done";
      25:      return "ahb_hresp";
      26:      return "ahb_hreadyout";
      27:      return "pix_valid";
      28:      return "cmd_ready";
      default: return "win_ready";
    endcase
  endfunction

  // ========================================================================
  // Clocks
  // ========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      $fatal(1, "no +period_ns given");
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns))
      $fatal(1, "no +hclk_period_ns given");
  end

  initial begin
    clk = 1'b0;
    #0.1;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.1;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // ========================================================================
  // Stimulus
  // ========================================================================

  // Every input is known from time zero, idle and in functional mode.
  initial begin
    rst_n           = 1'b0;
    hresetn         = 1'b0;
    win_valid       = 1'b0;
    win_first       = 1'b0;
    win_tag         = '0;
    win_data        = '0;
    cmd_valid       = 1'b0;
    cmd_data        = '0;
    pix_ready       = 1'b1;
    ahb_hsel        = 1'b0;
    ahb_haddr       = '0;
    ahb_htrans      = 2'b00;
    ahb_hwrite      = 1'b0;
    ahb_hsize       = 3'b010;
    ahb_hburst      = '0;
    ahb_hprot       = '0;
    ahb_hwdata      = '0;
    ahb_hready      = 1'b1;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    test_bist_start = 1'b0;
  end

  // The fabric releases hresetn just after an hclk edge. rst_n is
  // released between clk edges, as the pin may be.
  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    #1.0 hresetn = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(clk_period_ns / 4.0) rst_n = 1'b1;
  end

  // ========================================================================
  // Check
  // ========================================================================

  // Outputs are sampled at every falling edge of either clock, from a few
  // cycles after the resets are asserted until well after their release.
  int     samples;
  int     unknown_count [CONTROL_BITS];
  realtime first_unknown [CONTROL_BITS];
  logic   checking;

  initial begin
    samples  = 0;
    checking = 1'b0;
    foreach (unknown_count[i])
      unknown_count[i] = 0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
  end

  task automatic sample();
    if (!checking)
      return;
    samples++;
    for (int i = 0; i < CONTROL_BITS; i++) begin
      if ($isunknown(control[i])) begin
        if (unknown_count[i] == 0)
          first_unknown[i] = $realtime;
        unknown_count[i]++;
      end
    end
  endtask

  always @(negedge clk)
    sample();

  always @(negedge hclk)
    sample();

  initial begin
    int failures;

    wait (rst_n === 1'b1 && hresetn === 1'b1);
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);

    failures = 0;
    for (int i = CONTROL_BITS - 1; i >= 0; i--) begin
      if (unknown_count[i] == 0) begin
        $display("pass %s: known in %0d samples", control_name(i), samples);
      end else begin
        failures++;
        $display("FAIL %s: unknown in %0d of %0d samples, first at %0.3f ns, last value %b",
                 control_name(i), unknown_count[i], samples, first_unknown[i], control[i]);
      end
    end

    if (failures == 0) begin
      $display("RESET X PASS %0d control outputs", CONTROL_BITS);
    end else begin
      $display("RESET X FAIL %0d of %0d control outputs", failures, CONTROL_BITS);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
