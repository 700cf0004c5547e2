`timescale 1ns/1ps

module latency_tb;

  import meq_pkg::*;

  localparam int PEERS = 3;
  localparam int SUPERFRAME = FRAME_CYCLES * FRAMES;
  localparam int DELAYS = 4;
  localparam int MIN_MEASURED = 64;
  localparam int LANE_DELAY_NS = 30;
  localparam int SOFT_AFTER_READ = 5;

  logic core_clk;
  logic ctl_clk;
  logic core_rst_n;
  logic ctl_rst_n;
  logic rx_rst_n;

  logic [PEERS-1:0]       rx_clk;
  logic [PEERS-1:0][15:0] rx_data;
  logic [PEERS-1:0]       rx_mark;
  logic [PEERS-1:0]       rx_skip;
  logic [PEERS-1:0][15:0] tx_data;
  logic [PEERS-1:0]       tx_mark;
  logic [PEERS-1:0]       tx_skip;

  logic        samp_valid;
  logic        samp_sync;
  logic [9:0]  samp_i;
  logic [9:0]  samp_q;
  logic        soft_valid;
  logic [13:0] soft_i;
  logic [13:0] soft_q;

  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [15:0] scan_out;

  meq_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .rx_clk0       (rx_clk[0]),
    .rx_rst_n0     (rx_rst_n),
    .rx_data0      (rx_data[0]),
    .rx_mark0      (rx_mark[0]),
    .rx_skip0      (rx_skip[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_rst_n1     (rx_rst_n),
    .rx_data1      (rx_data[1]),
    .rx_mark1      (rx_mark[1]),
    .rx_skip1      (rx_skip[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_rst_n2     (rx_rst_n),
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
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  meq_tb_peer u_peer0 (.rx_clk(rx_clk[0]), .rx_data(rx_data[0]), .rx_mark(rx_mark[0]), .rx_skip(rx_skip[0]));
  meq_tb_peer u_peer1 (.rx_clk(rx_clk[1]), .rx_data(rx_data[1]), .rx_mark(rx_mark[1]), .rx_skip(rx_skip[1]));
  meq_tb_peer u_peer2 (.rx_clk(rx_clk[2]), .rx_data(rx_data[2]), .rx_mark(rx_mark[2]), .rx_skip(rx_skip[2]));

  meq_tb_axi u_axi (
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .awaddr    (s_axi_awaddr),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bresp     (s_axi_bresp),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .araddr    (s_axi_araddr),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready)
  );

  int limit;
  int errors;
  longint cycle;
  bit finished;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // clocks: ctl_clk toggles with every rising core edge, so their edges share a time step
  initial begin
    bit virtual_clock;
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    virtual_clock = 1'b0;
    while (!finished) begin
      #(4.706);
      virtual_clock = ~virtual_clock;
      if (virtual_clock) begin
        ctl_clk = ~ctl_clk;
        core_clk = 1'b1;
      end else begin
        core_clk = 1'b0;
      end
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // generator independent of the simulator's seed
  logic [31:0] noise;

  function automatic logic [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  // the peers' partial sums, one per symbol of the superframe, small enough that no sum saturates
  logic signed [12:0] peer_i[PEERS][SYMBOLS];
  logic signed [12:0] peer_q[PEERS][SYMBOLS];

  function automatic logic signed [12:0] small_value();
    return 13'($signed(12'(next_noise())) >>> 1);
  endfunction

  // frame reference: samples and peer frames, sample i of a frame at phase 2i or 2i+1
  localparam int GAP = 3;
  longint epoch_start;
  bit traffic_on;
  int peer_lead;

  function automatic int sample_phase(int index);
    return 2 * index + ((index > GAP) ? 1 : 0);
  endfunction

  function automatic longint floor_div(longint a, longint b);
    return (a >= 0) ? a / b : -((-a + b - 1) / b);
  endfunction

  always @(posedge core_clk) begin
    longint rel;
    longint frame;
    int phase;
    samp_valid <= 1'b0;
    samp_sync <= 1'b0;
    samp_i <= 10'(next_noise());
    samp_q <= 10'(next_noise());
    if (traffic_on) begin
      rel = cycle + 1 - epoch_start;
      frame = floor_div(rel, FRAME_CYCLES);
      phase = int'(rel - frame * FRAME_CYCLES);
      for (int i = 0; i < 8; i++) begin
        if (phase == sample_phase(i) && frame >= 0) begin
          samp_valid <= 1'b1;
          samp_sync <= (i == 0) && (frame % FRAMES == 0);
        end
      end
    end
  end

  // peer frames on the same reference, each word leaving at its framer slot and reaching the
  // pins one lane delay later; a lead of one frame lets the entries arrive in time at one frame
  // of read delay
  int word_at[2 * FRAME_CYCLES];

  initial begin
    for (int offset = 0; offset < 2 * FRAME_CYCLES; offset++)
      word_at[offset] = -1;
    word_at[sample_phase(1) + PSUM_LATENCY + 1] = 0;
    word_at[sample_phase(1) + PSUM_LATENCY + 2] = 1;
    word_at[sample_phase(3) + PSUM_LATENCY + 1] = 2;
    word_at[sample_phase(5) + PSUM_LATENCY + 1] = 3;
    word_at[sample_phase(5) + PSUM_LATENCY + 2] = 4;
    word_at[sample_phase(7) + PSUM_LATENCY + 1] = 5;
    word_at[sample_phase(7) + PSUM_LATENCY + 2] = 6;
    word_at[FRAME_CYCLES + READ_PHASE + 6] = 7;
  end

  function automatic logic [15:0] peer_word(int p, longint frame, int w, output logic mark);
    logic [111:0] field;
    int n;
    field = '0;
    field[7:0] = 8'((frame + 1 - 4) % FRAMES);
    for (int j = 0; j < 4; j++) begin
      n = int'((4 * frame + j) % SYMBOLS);
      field[8 + 26 * j +: 26] = {peer_i[p][n], peer_q[p][n]};
    end
    mark = (w == 0) && (frame % FRAMES == 0);
    if (w == 7)
      return 16'h0;
    return field[16 * w +: 16];
  endfunction

  function automatic void peer_push(int p, logic [15:0] data, logic mark, longint ready_ps);
    case (p)
      0: u_peer0.push(data, mark, ready_ps);
      1: u_peer1.push(data, mark, ready_ps);
      default: u_peer2.push(data, mark, ready_ps);
    endcase
  endfunction

  always @(posedge core_clk) begin
    longint rel;
    longint frame;
    longint now_ps;
    int offset;
    int word;
    logic mark;
    logic [15:0] data;
    if (traffic_on) begin
      now_ps = longint'($realtime * 1000.0);
      rel = cycle + 1 - epoch_start + peer_lead;
      for (longint back = 0; back < 2; back++) begin
        frame = floor_div(rel, FRAME_CYCLES) - back;
        offset = int'(rel - frame * FRAME_CYCLES);
        word = word_at[offset];
        if (word >= 0 && frame >= 0) begin
          for (int p = 0; p < PEERS; p++) begin
            data = peer_word(p, frame, word, mark);
            peer_push(p, data, mark, now_ps + longint'(LANE_DELAY_NS) * 1000);
          end
        end
      end
    end
  end

  // measurement
  // every error-symbol read of the alignment unit waits in a queue for its word 7 on the
  // transmit pins; both are sampled at the same core_clk edges, so the count is in cycles
  int delay_list[DELAYS];
  int measured[DELAYS];
  int worst[DELAYS];
  int best[DELAYS];
  int summed[DELAYS];
  int nonzero[DELAYS];
  int read_phase_bad;
  int word_phase_bad;
  bit armed;
  longint first_mark;

  longint pending_cycle[$];
  logic [7:0] pending_tag[$];
  int pending_delay[$];
  int pending_soft_valid[$];
  logic [15:0] pending_error[$];

  int word_index[PEERS];
  logic [7:0] frame_tag[PEERS];
  logic [15:0] word7_data[PEERS];
  longint word7_cycle[PEERS];

  function automatic int slice_error(int value);
    int decision;
    decision = ((value >>> 7) <<< 7) + 64;
    if (decision < -4032)
      decision = -4032;
    if (decision > 4032)
      decision = 4032;
    decision = value - decision;
    if (decision > 127)
      return 127;
    if (decision < -128)
      return -128;
    return decision;
  endfunction

  function automatic int delay_slot(int delay);
    for (int d = 0; d < DELAYS; d++)
      if (delay_list[d] == delay)
        return d;
    return -1;
  endfunction

  always @(posedge core_clk) begin
    int delay;
    int slot;
    int count;
    int expected_i;
    int expected_q;
    longint sum_i;
    longint sum_q;
    int n;

    // the read strobe of an error symbol
    if (dut.u_align.rd_en && dut.u_align.rd_sym[1:0] == 2'd0 && dut.synced) begin
      if (dut.u_frame_timer.phase != 5'd6)
        read_phase_bad++;
      if (!armed && first_mark >= 0 && cycle > first_mark + 2 * FRAME_CYCLES)
        armed = 1'b1;
      if (armed) begin
        delay = int'(8'(dut.u_frame_timer.frame - dut.u_align.rd_sym[9:2]));
        pending_cycle.push_back(cycle);
        pending_tag.push_back(dut.u_align.rd_sym[9:2]);
        pending_delay.push_back(delay);
        pending_soft_valid.push_back(-1);
        pending_error.push_back(16'h0);
      end
    end

    // soft output of the oldest waiting error symbol, at its pin phase
    for (int k = 0; k < pending_cycle.size(); k++) begin
      if (cycle == pending_cycle[k] + SOFT_AFTER_READ) begin
        pending_soft_valid[k] = soft_valid;
        if (soft_valid) begin
          expected_i = slice_error(int'($signed(soft_i)));
          expected_q = slice_error(int'($signed(soft_q)));
          pending_error[k] = {8'(expected_i), 8'(expected_q)};
          n = int'({pending_tag[k], 2'b00});
          sum_i = 0;
          sum_q = 0;
          for (int p = 0; p < PEERS; p++) begin
            sum_i += peer_i[p][n];
            sum_q += peer_q[p][n];
          end
          if ($signed(soft_i) != sum_i || $signed(soft_q) != sum_q)
            fail($sformatf("soft output of symbol %0d is %0d %0d, the peers' sums give %0d %0d", n,
                           $signed(soft_i), $signed(soft_q), sum_i, sum_q));
        end
      end
    end

    // word 7 on the transmit pins
    for (int p = 0; p < PEERS; p++) begin
      word7_cycle[p] = -1;
      if (tx_mark[p] && !tx_skip[p]) begin
        word_index[p] = 0;
        if (first_mark < 0)
          first_mark = cycle;
      end
      if (!tx_skip[p] && word_index[p] >= 0) begin
        if (word_index[p] == 0)
          frame_tag[p] = tx_data[p][7:0];
        if (word_index[p] == 7) begin
          word7_cycle[p] = cycle;
          word7_data[p] = tx_data[p];
        end
        word_index[p] = (word_index[p] + 1) % 8;
      end
    end
    if (word7_cycle[0] >= 0 || word7_cycle[1] >= 0 || word7_cycle[2] >= 0) begin
      for (int p = 1; p < PEERS; p++)
        if (word7_cycle[p] != word7_cycle[0] || word7_data[p] != word7_data[0] || frame_tag[p] != frame_tag[0])
          fail($sformatf("lane %0d sends word 7 %h (tag %0d) apart from lane 0's %h (tag %0d)", p,
                         word7_data[p], frame_tag[p], word7_data[0], frame_tag[0]));
      if (word7_cycle[0] >= 0 && armed) begin
        if (dut.u_frame_timer.phase != 5'(READ_PHASE + 6))
          word_phase_bad++;
        if (pending_cycle.size() == 0) begin
          fail($sformatf("error word %h with tag %0d on the pins with no error-symbol read waiting",
                         word7_data[0], frame_tag[0]));
        end else begin
          count = int'(cycle - pending_cycle[0]);
          slot = delay_slot(pending_delay[0]);
          if (frame_tag[0] != pending_tag[0])
            fail($sformatf("error word of the read of symbol %0d carries tag %0d", 4 * pending_tag[0], frame_tag[0]));
          if (count > limit)
            fail($sformatf("error of symbol %0d (read delay %0d) on the pins %0d cycles after its read, limit %0d",
                           4 * pending_tag[0], pending_delay[0], count, limit));
          if (pending_soft_valid[0] < 0)
            fail($sformatf("error of symbol %0d on the pins before its soft output", 4 * pending_tag[0]));
          else if (word7_data[0] != (pending_soft_valid[0] ? pending_error[0] : 16'h0))
            fail($sformatf("error word of symbol %0d is %h, its soft output gives %h", 4 * pending_tag[0],
                           word7_data[0], pending_soft_valid[0] ? pending_error[0] : 16'h0));
          if (slot >= 0) begin
            measured[slot]++;
            if (count > worst[slot])
              worst[slot] = count;
            if (count < best[slot])
              best[slot] = count;
            if (pending_soft_valid[0] > 0)
              summed[slot]++;
            if (pending_soft_valid[0] > 0 && word7_data[0] != 16'h0)
              nonzero[slot]++;
          end
          void'(pending_cycle.pop_front());
          void'(pending_tag.pop_front());
          void'(pending_delay.pop_front());
          void'(pending_soft_valid.pop_front());
          void'(pending_error.pop_front());
        end
      end
    end
    if (pending_cycle.size() > 0 && cycle - pending_cycle[0] > 2 * FRAME_CYCLES) begin
      fail($sformatf("no error word on the pins for the read of symbol %0d", 4 * pending_tag[0]));
      void'(pending_cycle.pop_front());
      void'(pending_tag.pop_front());
      void'(pending_delay.pop_front());
      void'(pending_soft_valid.pop_front());
      void'(pending_error.pop_front());
    end
  end

  // control
  task automatic write_ctrl(int delay);
    logic [1:0] response;
    int status;
    u_axi.write(16'h0004, {16'h0, 4'h0, 4'd10, 1'b0, 7'(delay)}, 4'hF, 0, response, status);
    if (status != 0 || response != 2'd0)
      fail($sformatf("CTRL write of read delay %0d: status %0d, response %0d", delay, status, response));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    finished = 1'b0;
    armed = 1'b0;
    traffic_on = 1'b0;
    first_mark = -1;
    read_phase_bad = 0;
    word_phase_bad = 0;
    noise = 32'h2545_F491;
    delay_list = '{1, 17, 63, 64};
    for (int d = 0; d < DELAYS; d++) begin
      measured[d] = 0;
      worst[d] = 0;
      best[d] = 1 << 30;
      summed[d] = 0;
      nonzero[d] = 0;
    end
    for (int p = 0; p < PEERS; p++) begin
      word_index[p] = -1;
      frame_tag[p] = '0;
      for (int n = 0; n < SYMBOLS; n++) begin
        peer_i[p][n] = small_value();
        peer_q[p][n] = small_value();
      end
    end
    if (!$value$plusargs("limit=%d", limit))
      limit = 7;
    $display("latency: limit %0d cycles, read delays %0d %0d %0d %0d", limit, delay_list[0], delay_list[1],
             delay_list[2], delay_list[3]);

    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    samp_valid = 1'b0;
    samp_sync = 1'b0;
    samp_i = '0;
    samp_q = '0;
    u_peer0.phase_ns = 1.3;
    u_peer1.phase_ns = 6.1;
    u_peer2.phase_ns = 11.7;
    u_peer0.running = 1'b1;
    u_peer1.running = 1'b1;
    u_peer2.running = 1'b1;
    wait_cycles(50);
    #1;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    wait_cycles(TAPS + 40);

    // each delay for three superframes: lanes relock, entries become live, and the rest is measured
    for (int d = 0; d < DELAYS; d++) begin
      write_ctrl(delay_list[d]);
      peer_lead = (delay_list[d] == 1) ? FRAME_CYCLES : 0;
      if (d == 0) begin
        @(posedge core_clk);
        epoch_start = cycle + 60;
        traffic_on = 1'b1;
      end
      wait_cycles(3 * SUPERFRAME);
    end
    wait_cycles(4 * FRAME_CYCLES);

    for (int d = 0; d < DELAYS; d++) begin
      $display("read delay %2d: %4d error words, %0d to %0d cycles from the alignment read to the pins, %4d summed, %4d nonzero",
               delay_list[d], measured[d], measured[d] > 0 ? best[d] : 0, worst[d], summed[d], nonzero[d]);
      if (measured[d] < MIN_MEASURED)
        fail($sformatf("read delay %0d: %0d measurements, fewer than %0d", delay_list[d], measured[d], MIN_MEASURED));
      if (nonzero[d] == 0)
        fail($sformatf("read delay %0d: no summed symbol with a nonzero error", delay_list[d]));
    end
    $display("error-symbol reads away from phase 6: %0d, error words away from phase %0d: %0d", read_phase_bad,
             READ_PHASE + 6, word_phase_bad);
    if (read_phase_bad != 0)
      fail($sformatf("%0d error-symbol reads away from phase 6", read_phase_bad));
    if (word_phase_bad != 0)
      fail($sformatf("%0d error words away from phase %0d", word_phase_bad, READ_PHASE + 6));
    finished = 1'b1;
    u_peer0.halted = 1'b1;
    u_peer1.halted = 1'b1;
    u_peer2.halted = 1'b1;
    if (errors == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

endmodule
