`timescale 1ns / 1ps

module meq_fourstate_tb;

  localparam real CORE_HALF = 4.706;
  localparam real CTL_HALF  = 9.412;
  localparam real RESET_HOLD = 320.0;
  localparam int  FRAME_CYCLES = 17;
  localparam int  FRAMES_BEFORE_SYNC = 3;
  localparam int  FRAMES_AFTER_SYNC = 20;
  localparam int  REPORT_LIMIT = 20;

  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic [2:0]  rx_clk = '0;
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic [2:0]  rx_rst_n = '0;

  logic [15:0] rx_data [3];
  logic [2:0]  rx_mark;
  logic [2:0]  rx_skip;
  wire  [15:0] tx_data [3];
  wire  [2:0]  tx_mark;
  wire  [2:0]  tx_skip;

  logic        samp_valid = 1'b0;
  logic        samp_sync = 1'b0;
  logic [9:0]  samp_i = '0;
  logic [9:0]  samp_q = '0;
  wire         soft_valid;
  wire  [13:0] soft_i;
  wire  [13:0] soft_q;

  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  wire  [15:0] scan_out;

  meq_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .rx_clk0       (rx_clk[0]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_data0      (rx_data[0]),
    .rx_mark0      (rx_mark[0]),
    .rx_skip0      (rx_skip[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_data1      (rx_data[1]),
    .rx_mark1      (rx_mark[1]),
    .rx_skip1      (rx_skip[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_data2      (rx_data[2]),
    .rx_mark2      (rx_mark[2]),
    .rx_skip2      (rx_skip[2]),
    .tx_data0      (tx_data[0]),
    .tx_mark0      (tx_mark[0]),
    .tx_skip0      (tx_skip[0]),
    .tx_data1      (tx_data[1]),
    .tx_mark1      (tx_mark[1]),
    .tx_skip1      (tx_skip[1]),
    .tx_data2      (tx_data[2]),
    .tx_mark2      (tx_mark[2]),
    .tx_skip2      (tx_skip[2]),
    .samp_valid    (samp_valid),
    .samp_sync     (samp_sync),
    .samp_i        (samp_i),
    .samp_q        (samp_q),
    .soft_valid    (soft_valid),
    .soft_i        (soft_i),
    .soft_q        (soft_q),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // the memory models print every access
  defparam dut.u_align.u_align0.u_macro.VERBOSE = 0;
  defparam dut.u_align.u_align1.u_macro.VERBOSE = 0;
  defparam dut.u_align.u_align2.u_macro.VERBOSE = 0;
  defparam dut.u_align.u_align_local.u_macro.VERBOSE = 0;
  defparam dut.u_regressor.u_hist_even.u_macro.VERBOSE = 0;
  defparam dut.u_regressor.u_hist_odd.u_macro.VERBOSE = 0;
  defparam dut.g_stream[0].u_stream.u_tap_bank.u_macro.VERBOSE = 0;
  defparam dut.g_stream[1].u_stream.u_tap_bank.u_macro.VERBOSE = 0;
  defparam dut.g_stream[2].u_stream.u_tap_bank.u_macro.VERBOSE = 0;
  defparam dut.g_stream[3].u_stream.u_tap_bank.u_macro.VERBOSE = 0;

  // clocks
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(CTL_HALF) ctl_clk = ~ctl_clk;

  // lanes at -100, 0 and +100 ppm, each with its own phase
  initial begin
    #1.3;
    forever #7.999 rx_clk[0] = ~rx_clk[0];
  end

  initial begin
    #5.1;
    forever #8.000 rx_clk[1] = ~rx_clk[1];
  end

  initial begin
    #9.7;
    forever #8.001 rx_clk[2] = ~rx_clk[2];
  end

  // idle lanes
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    initial begin
      rx_data[lane] = '0;
      rx_mark[lane] = 1'b0;
      rx_skip[lane] = 1'b1;
    end

    always @(posedge rx_clk[lane]) begin
      rx_data[lane] <= #2.5 16'h0000;
      rx_mark[lane] <= #2.5 1'b0;
      rx_skip[lane] <= #2.5 1'b1;
    end
  end

  // checks
  realtime core_applied = -1.0;
  realtime ctl_applied = -1.0;
  bit      synced = 1'b0;
  bit      done = 1'b0;
  int      violations = 0;
  int      payload_words = 0;
  int      soft_symbols = 0;

  task automatic report(string what);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("%t fourstate: %s", $realtime, what);
  endtask

  always @(core_clk or ctl_clk or tx_skip or tx_mark or tx_data[0] or tx_data[1] or tx_data[2]
           or soft_valid or soft_i or soft_q or s_axi_awready or s_axi_wready or s_axi_bvalid
           or s_axi_arready or s_axi_rvalid) begin
    if (!done && core_applied >= 0.0) begin
      if ($isunknown(tx_skip))
        report($sformatf("tx_skip unknown: %b", tx_skip));
      if ($isunknown(tx_mark))
        report($sformatf("tx_mark unknown: %b", tx_mark));
      if ($isunknown(soft_valid))
        report("soft_valid unknown");
    end

    if (!done && ctl_applied >= 0.0) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        report($sformatf("AXI4-Lite control unknown: aw %b w %b b %b ar %b r %b", s_axi_awready,
                         s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end

    if (!done && synced) begin
      for (int lane = 0; lane < 3; lane++)
        if ($isunknown(tx_data[lane]))
          report($sformatf("tx_data%0d unknown after sync: %h", lane, tx_data[lane]));
      if ($isunknown({soft_i, soft_q}))
        report($sformatf("soft output unknown after sync: %h %h", soft_i, soft_q));
    end
  end

  // nothing but skip words before sync
  always @(posedge core_clk) begin
    if (!done) begin
      for (int lane = 0; lane < 3; lane++)
        payload_words += (tx_skip[lane] === 1'b0);
      soft_symbols += (soft_valid === 1'b1);
    end
    if (core_applied >= 0.0 && !synced) begin
      for (int lane = 0; lane < 3; lane++)
        if (tx_skip[lane] !== 1'b1 || tx_mark[lane] !== 1'b0 || tx_data[lane] !== 16'h0000)
          report($sformatf("lane %0d sends %b %b %h before sync", lane, tx_skip[lane],
                           tx_mark[lane], tx_data[lane]));
      if (soft_valid !== 1'b0)
        report("soft_valid before sync");
    end
  end

  // samples: eight a frame at the even phases, the last gap of three cycles
  logic [19:0] noise = 20'h5A3C1;

  task automatic send_frames(int frames, bit sync_first);
    for (int frame = 0; frame < frames; frame++) begin
      for (int phase = 0; phase < FRAME_CYCLES; phase++) begin
        @(negedge core_clk);
        noise = {noise[18:0], noise[19] ^ noise[16]};
        samp_valid = (phase % 2 == 0) && (phase < 16);
        samp_sync = sync_first && frame == 0 && phase == 0;
        samp_i = samp_valid ? noise[9:0] : '0;
        samp_q = samp_valid ? noise[19:10] : '0;
        if (samp_sync)
          synced = 1'b1;
      end
    end
    @(negedge core_clk);
    samp_valid = 1'b0;
    samp_sync = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address);
    @(negedge ctl_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do
      @(posedge ctl_clk);
    while (s_axi_arready !== 1'b1);
    @(negedge ctl_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1)
      @(posedge ctl_clk);
    if ($isunknown({s_axi_rdata, s_axi_rresp}))
      report($sformatf("read of %h returns %h %b", address, s_axi_rdata, s_axi_rresp));
    @(negedge ctl_clk);
  endtask

  // resets from time 0, released one domain at a time
  initial begin
    fork
      begin
        #(RESET_HOLD);
        core_applied = $realtime;
        ctl_applied = $realtime;
      end
      begin
        #(RESET_HOLD + 20.0);
        ctl_rst_n = 1'b1;
        #30.0;
        core_rst_n = 1'b1;
        #25.0;
        rx_rst_n[0] = 1'b1;
        #25.0;
        rx_rst_n[1] = 1'b1;
        #25.0;
        rx_rst_n[2] = 1'b1;
      end
    join

    repeat (60)
      @(posedge core_clk);
    send_frames(FRAMES_BEFORE_SYNC, 1'b0);
    send_frames(FRAMES_AFTER_SYNC, 1'b1);
    axi_read(16'h0008);
    repeat (20)
      @(posedge core_clk);
    done = 1'b1;

    if (!synced)
      report("no sync was sent");
    if (violations == 0) begin
      $display("fourstate: PASS (%0d frames after sync, %0d payload words sent, %0d soft symbols, %0.1f ns)",
               FRAMES_AFTER_SYNC, payload_words, soft_symbols, $realtime);
    end else begin
      $display("fourstate: FAIL (%0d violations)", violations);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule

// a register behind a clock gate whose enable is unknown still loads known data in simulation, so an
// unknown enable would hide unknown control state; every gate's enable is checked at its clock's edges
module meq_fourstate_gate_check (
  input logic clk,
  input logic enable
);

  always @(posedge clk)
    if (!meq_fourstate_tb.done && meq_fourstate_tb.core_applied >= 0.0 && $isunknown(enable))
      meq_fourstate_tb.report($sformatf("clock gate enable unknown in %m"));

endmodule

bind meq_clock_gate meq_fourstate_gate_check u_fourstate_check (.clk(clk), .enable(enable));
