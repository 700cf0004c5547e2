`timescale 1ns / 10ps

module top_tb;
  import meq_pkg::*;

  localparam real CORE_PERIOD = 9.412;
  localparam real RX_PERIOD = 16.0;
  localparam int  RESET_CYCLES = 40;

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic [2:0] rx_clk = '0;

  // ctl_clk is core_clk divided by two with rising edges aligned
  always begin
    #(CORE_PERIOD / 2.0);
    core_clk = 1'b1;
    ctl_clk = ~ctl_clk;
    #(CORE_PERIOD / 2.0);
    core_clk = 1'b0;
  end

  always #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;

  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic [2:0]  rx_rst_n = '0;
  logic        samp_valid = 1'b0;
  logic        samp_sync = 1'b0;
  logic [9:0]  samp_i = '0;
  logic [9:0]  samp_q = '0;
  logic [2:0][15:0] tx_data;
  logic [2:0]  tx_mark;
  logic [2:0]  tx_skip;
  logic        soft_valid;
  logic [13:0] soft_i;
  logic [13:0] soft_q;
  logic [15:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [15:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [15:0] scan_out;

  meq_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .rx_clk0       (rx_clk[0]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_data0      (16'h0),
    .rx_mark0      (1'b0),
    .rx_skip0      (1'b1),
    .rx_clk1       (rx_clk[1]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_data1      (16'h0),
    .rx_mark1      (1'b0),
    .rx_skip1      (1'b1),
    .rx_clk2       (rx_clk[2]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_data2      (16'h0),
    .rx_mark2      (1'b0),
    .rx_skip2      (1'b1),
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
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      errors++;
      $display("error: %s got %h expected %h", what, got, expected);
    end
  endtask

  // AXI4-Lite master, one access at a time
  // Handshakes are judged from the slave's outputs at the falling edge, which
  // hold until the next rising edge, and the bench drives just after it.
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    logic aw_done;
    logic w_done;
    logic b_done;
    @(posedge ctl_clk);
    #1;
    awaddr = addr;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    wvalid = 1'b1;
    bready = 1'b1;
    b_done = 1'b0;
    while (awvalid || wvalid || !b_done) begin
      @(negedge ctl_clk);
      aw_done = awvalid && awready;
      w_done = wvalid && wready;
      b_done = bvalid;
      resp = bresp;
      @(posedge ctl_clk);
      #1;
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
    end
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic ar_done;
    logic r_done;
    @(posedge ctl_clk);
    #1;
    araddr = addr;
    arvalid = 1'b1;
    rready = 1'b1;
    r_done = 1'b0;
    while (arvalid || !r_done) begin
      @(negedge ctl_clk);
      ar_done = arvalid && arready;
      r_done = rvalid;
      data = rdata;
      resp = rresp;
      @(posedge ctl_clk);
      #1;
      if (ar_done) arvalid = 1'b0;
    end
    rready = 1'b0;
  endtask

  // samples: 8 a frame at even phases, sync with the first of superframe symbol 0
  int cycle = 0;
  int phase = 0;
  int frame = 0;
  bit samples_on = 1'b0;
  int odd_pin_cycle [$];
  int psum_checked = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    #1;
    samp_valid = 1'b0;
    samp_sync = 1'b0;
    if (samples_on) begin
      if (phase < 16 && phase % 2 == 0) begin
        samp_valid = 1'b1;
        samp_sync = phase == 0 && frame % FRAMES == 0;
        samp_i = 10'($urandom);
        samp_q = 10'($urandom);
        if (phase % 4 == 2) odd_pin_cycle.push_back(cycle);
      end
      phase = phase == FRAME_CYCLES - 1 ? 0 : phase + 1;
      if (phase == 0) frame++;
    end
  end

  // the partial sum of each instance must be held at the top exactly
  // PSUM_LATENCY cycles after its odd sample was at the pins
  always @(negedge core_clk) begin
    if (core_rst_n && dut.psum_valid_r[0]) begin
      if (odd_pin_cycle.size() == 0) begin
        errors++;
        $display("error: partial sum without a sample");
      end else begin
        int pin;
        pin = odd_pin_cycle.pop_front();
        psum_checked++;
        if (cycle - pin != PSUM_LATENCY) begin
          errors++;
          $display("error: partial sum %0d cycles after its sample, expected %0d", cycle - pin, PSUM_LATENCY);
        end
      end
      if (dut.psum_valid_r != 4'hF) begin
        errors++;
        $display("error: partial sums of the four instances not aligned: %b", dut.psum_valid_r);
      end
    end
  end

  // transmit lanes
  int tx_words [3];
  int tx_marks [3];

  always @(posedge core_clk) begin
    for (int n = 0; n < 3; n++) begin
      if (core_rst_n && !tx_skip[n]) tx_words[n]++;
      if (core_rst_n && tx_mark[n]) tx_marks[n]++;
      if (tx_skip[n] && (tx_mark[n] || tx_data[n] != 0)) begin
        errors++;
        $display("error: lane %0d skip word with mark or data", n);
      end
    end
  end

  logic [31:0] value;
  logic [1:0]  resp;

  initial begin
    #200us;
    $display("FAIL: bench timed out");
    $finish;
  end

  initial begin
    for (int n = 0; n < 3; n++) begin
      tx_words[n] = 0;
      tx_marks[n] = 0;
    end

    // resets held for more than their minimum length
    repeat (RESET_CYCLES) @(posedge core_clk);
    if (awready || wready || arready || bvalid || rvalid) begin
      errors++;
      $display("error: AXI4-Lite ready or valid high during ctl reset");
    end
    #1;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    rx_rst_n = '1;

    // registers
    axi_read(16'h0000, value, resp);
    check("ID", {value, 30'(resp)}, {ID_CODE, ID_VERSION, 8'(TAPS), 30'(0)});
    axi_read(16'h0004, value, resp);
    check("CTRL reset value", value, 32'h0000_0A08);
    axi_write(16'h0004, 32'h0000_3510, 4'hF, resp);
    check("CTRL write response", 32'(resp), 32'(0));
    axi_read(16'h0004, value, resp);
    check("CTRL after write", value, 32'h0000_3510);
    axi_write(16'h0004, 32'h0000_0041, 4'hF, resp);
    check("CTRL READ_DELAY 65 response", 32'(resp), 32'(2));
    axi_write(16'h0004, 32'h0000_0001, 4'h3, resp);
    check("CTRL partial strobe response", 32'(resp), 32'(2));
    axi_read(16'h0004, value, resp);
    check("CTRL unchanged", value, 32'h0000_3510);
    axi_read(16'h000C, value, resp);
    check("unnamed address", {value, 30'(resp)}, {32'h0, 30'(2)});

    // samples and framing
    @(posedge core_clk);
    samples_on = 1'b1;
    repeat (FRAME_CYCLES * 40) @(posedge core_clk);

    axi_read(16'h0008, value, resp);
    check("STATUS", value, 32'h0000_00F8);

    // taps of stream 1
    axi_write(16'h1000 + 16'h0100 + 16'h000C, 32'h1234_ABCD, 4'hF, resp);
    check("tap write response", 32'(resp), 32'(0));
    axi_read(16'h1000 + 16'h0100 + 16'h000C, value, resp);
    check("tap read", {value, 30'(resp)}, {32'h1234_ABCD, 30'(0)});
    axi_read(16'h1000 + 16'h0300 + 16'(4 * TAPS), value, resp);
    check("tap beyond TAPS", {value, 30'(resp)}, {32'h0, 30'(2)});

    repeat (FRAME_CYCLES * 20) @(posedge core_clk);

    // a core reset: tap accesses fail until the taps are cleared
    samples_on = 1'b0;
    repeat (FRAME_CYCLES) @(posedge core_clk);
    odd_pin_cycle.delete();
    #1;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    axi_read(16'h1000, value, resp);
    check("tap read in core reset", 32'(resp), 32'(2));
    axi_write(16'h1000 + 16'h0100 + 16'h000C, 32'h5555_AAAA, 4'hF, resp);
    check("tap write in core reset", 32'(resp), 32'(2));
    axi_read(16'h0008, value, resp);
    check("STATUS in core reset", value, 32'h0);
    axi_read(16'h0004, value, resp);
    check("CTRL kept over core reset", value, 32'h0000_3510);
    #1;
    core_rst_n = 1'b1;
    axi_read(16'h0008, value, resp);
    check("STATUS while the taps clear", value, 32'h0);
    repeat (TAPS + 20) @(posedge core_clk);
    axi_read(16'h1000 + 16'h0100 + 16'h000C, value, resp);
    check("tap cleared by core reset", {value, 30'(resp)}, {32'h0, 30'(0)});

    $display("tx words %0d %0d %0d, marks %0d %0d %0d, partial sums checked %0d",
             tx_words[0], tx_words[1], tx_words[2], tx_marks[0], tx_marks[1], tx_marks[2], psum_checked);
    for (int n = 0; n < 3; n++) begin
      if (tx_words[n] < 8 * 40 || tx_marks[n] != 1) begin
        errors++;
        $display("error: lane %0d did not frame", n);
      end
    end
    if (psum_checked < 100) begin
      errors++;
      $display("error: too few partial sums");
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d", errors);
    $finish;
  end

endmodule
