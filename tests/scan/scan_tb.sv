`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 256;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_NS = 20.0;

  logic        clock;
  logic        core_rst_n;
  logic        ctl_rst_n;
  logic [2:0]  rx_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic [15:0] tx_data0;
  logic [15:0] tx_data1;
  logic [15:0] tx_data2;
  logic [2:0]  tx_mark;
  logic [2:0]  tx_skip;
  logic        soft_valid;
  logic [13:0] soft_i;
  logic [13:0] soft_q;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  // shift mode: every clock pin from one tester clock, functional inputs idle
  meq_top dut (
    .core_clk      (clock),
    .core_rst_n    (core_rst_n),
    .ctl_clk       (clock),
    .ctl_rst_n     (ctl_rst_n),
    .rx_clk0       (clock),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_data0      (16'h0),
    .rx_mark0      (1'b0),
    .rx_skip0      (1'b1),
    .rx_clk1       (clock),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_data1      (16'h0),
    .rx_mark1      (1'b0),
    .rx_skip1      (1'b1),
    .rx_clk2       (clock),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_data2      (16'h0),
    .rx_mark2      (1'b0),
    .rx_skip2      (1'b1),
    .tx_data0      (tx_data0),
    .tx_mark0      (tx_mark[0]),
    .tx_skip0      (tx_skip[0]),
    .tx_data1      (tx_data1),
    .tx_mark1      (tx_mark[1]),
    .tx_skip1      (tx_skip[1]),
    .tx_data2      (tx_data2),
    .tx_mark2      (tx_mark[2]),
    .tx_skip2      (tx_skip[2]),
    .samp_valid    (1'b0),
    .samp_sync     (1'b0),
    .samp_i        (10'h0),
    .samp_q        (10'h0),
    .soft_valid    (soft_valid),
    .soft_i        (soft_i),
    .soft_q        (soft_q),
    .s_axi_awaddr  (16'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // traced chains
  int expected_length[CHAINS];
  int expected_inversion[CHAINS];
  int lockups[CHAINS];
  int cycles;
  int failures;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int length;
    int latches;
    int inversion;
    for (int c = 0; c < CHAINS; c++)
      expected_length[c] = -1;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL: no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d", chain, length, latches, inversion) == 4) begin
      if (chain >= 0 && chain < CHAINS) begin
        expected_length[chain] = length;
        lockups[chain] = latches;
        expected_inversion[chain] = inversion;
      end
    end
    $fclose(file);
  endtask

  // pattern and what came back
  logic [CHAINS-1:0] pattern[MAX_CYCLES];
  logic [CHAINS-1:0] observed[MAX_CYCLES];

  task automatic make_pattern(int seed);
    logic [31:0] state[CHAINS];
    for (int c = 0; c < CHAINS; c++)
      state[c] = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h85EB_CA6B) ^ 32'(seed);
    for (int t = 0; t < MAX_CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        pattern[t][c] = state[c][7];
      end
    end
  endtask

  // smallest chain length that gives the pattern back over the whole window
  function automatic int measured_length(int chain, int inversion);
    bit match;
    for (int length = 1; length + EXTRA / 2 <= cycles; length++) begin
      match = 1'b1;
      for (int t = length - 1; t < cycles && match; t++)
        if (observed[t][chain] !== (pattern[t - length + 1][chain] ^ inversion[0]))
          match = 1'b0;
      if (match)
        return length;
    end
    return -1;
  endfunction

  initial begin
    int seed;
    int longest;
    int unknown;
    int length;
    int other;
    int mismatches;

    failures = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_chains();
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (expected_length[c] > longest)
        longest = expected_length[c];
    cycles = longest + EXTRA;
    if (longest <= 0 || cycles > MAX_CYCLES) begin
      $display("FAIL: traced lengths unusable (longest %0d)", longest);
      $finish;
    end
    make_pattern(seed);

    clock = 1'b0;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    rx_rst_n = 3'b111;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #(4 * HALF_NS);

    // shift
    for (int t = 0; t < cycles; t++) begin
      scan_in = pattern[t];
      #(HALF_NS);
      clock = 1'b1;
      #(HALF_NS / 2.0);
      observed[t] = scan_out;
      #(HALF_NS / 2.0);
      clock = 1'b0;
    end

    // check
    for (int c = 0; c < CHAINS; c++) begin
      unknown = 0;
      mismatches = 0;
      if (expected_length[c] > 0) begin
        for (int t = expected_length[c] - 1; t < cycles; t++) begin
          if ($isunknown(observed[t][c]))
            unknown++;
          else if (observed[t][c] != (pattern[t - expected_length[c] + 1][c] ^ expected_inversion[c][0]))
            mismatches++;
        end
      end
      length = measured_length(c, expected_inversion[c]);
      other = (length < 0) ? measured_length(c, 1 - expected_inversion[c]) : -1;
      $display("chain %2d: traced %4d flops, %0d lockup latches, measured %4d cycles, %0d mismatches and %0d unknown in %0d checked bits",
               c, expected_length[c], lockups[c], length, mismatches, unknown,
               expected_length[c] > 0 ? cycles - expected_length[c] + 1 : 0);
      if (expected_length[c] <= 0) begin
        $display("FAIL: chain %0d was not traced in the netlist", c);
        failures++;
      end else if (length < 0) begin
        if (other > 0)
          $display("FAIL: chain %0d gives the pattern back inverted after %0d cycles", c, other);
        else
          $display("FAIL: chain %0d never gives the pattern back", c);
        failures++;
      end else if (length != expected_length[c] || mismatches != 0 || unknown != 0) begin
        $display("FAIL: chain %0d measured %0d cycles against %0d traced flops", c, length, expected_length[c]);
        failures++;
      end
    end

    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
