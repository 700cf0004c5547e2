`timescale 1ns/1ps

module tb_stream;
  import meq_pkg::*;

  localparam int PIN_TO_PSUM = 8;
  localparam int READY_LIMIT = TAPS + 8;

  logic                  core_clk = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  samp_valid = 1'b0;
  logic                  samp_odd = 1'b0;
  logic [SAMPLE_W-1:0]   samp_i = '0;
  logic [SAMPLE_W-1:0]   samp_q = '0;
  logic                  psum_valid;
  logic [PSUM_W-1:0]     psum_i;
  logic [PSUM_W-1:0]     psum_q;
  logic                  err_valid = 1'b0;
  logic [ERR_W-1:0]      err_i = '0;
  logic [ERR_W-1:0]      err_q = '0;
  logic [7:0]            err_tag = '0;
  logic                  hist_req;
  logic [9:0]            hist_sym;
  logic                  hist_rvalid = 1'b0;
  logic [31:0]           hist_rdata = '0;
  logic                  tap_req = 1'b0;
  logic                  tap_write = 1'b0;
  logic [TAP_ADDR_W-1:0] tap_addr = '0;
  logic [31:0]           tap_wdata = '0;
  logic                  tap_ack;
  logic [31:0]           tap_rdata;
  logic [3:0]            cfg_mu_shift = 4'd6;
  logic                  cfg_adapt = 1'b0;
  logic                  stat_drop;
  logic                  stat_ready;
  logic [2:0]            scan_out;

  always #4.706 core_clk = ~core_clk;

  meq_stream dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (3'b000),
    .scan_out     (scan_out),
    .samp_valid   (samp_valid),
    .samp_odd     (samp_odd),
    .samp_i       (samp_i),
    .samp_q       (samp_q),
    .psum_valid   (psum_valid),
    .psum_i       (psum_i),
    .psum_q       (psum_q),
    .err_valid    (err_valid),
    .err_i        (err_i),
    .err_q        (err_q),
    .err_tag      (err_tag),
    .hist_req     (hist_req),
    .hist_sym     (hist_sym),
    .hist_rvalid  (hist_rvalid),
    .hist_rdata   (hist_rdata),
    .tap_req      (tap_req),
    .tap_write    (tap_write),
    .tap_addr     (tap_addr),
    .tap_wdata    (tap_wdata),
    .tap_ack      (tap_ack),
    .tap_rdata    (tap_rdata),
    .cfg_mu_shift (cfg_mu_shift),
    .cfg_adapt    (cfg_adapt),
    .stat_drop    (stat_drop),
    .stat_ready   (stat_ready)
  );

  int failures = 0;
  int checks = 0;
  int cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // inputs change just after the edge, as from a flop at the top
  task automatic tick(int count = 1);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  // golden taps
  logic signed [15:0] gold_i [TAPS];
  logic signed [15:0] gold_q [TAPS];

  function automatic logic signed [15:0] sat16(longint value);
    if (value > 32767)
      return 16'sd32767;
    if (value < -32768)
      return -16'sd32768;
    return 16'(value);
  endfunction

  // history, one random entry a symbol
  logic [31:0] history [1024];

  function automatic void apply_error(int ei, int eq, int tag, int shift);
    int n;
    n = 4 * tag;
    for (int k = 0; k < TAPS; k++) begin
      logic [31:0] word;
      int ri, rq, gi, gq, di, dq;
      word = history[(n - k / 2) & 1023];
      if (k % 2 == 0) begin
        ri = $signed(word[31:24]);
        rq = $signed(word[23:16]);
      end else begin
        ri = $signed(word[15:8]);
        rq = $signed(word[7:0]);
      end
      gi = ei * ri + eq * rq;
      gq = eq * ri - ei * rq;
      if (shift == 0) begin
        di = gi;
        dq = gq;
      end else begin
        di = (gi + (1 << (shift - 1))) >>> shift;
        dq = (gq + (1 << (shift - 1))) >>> shift;
      end
      gold_i[k] = sat16(longint'(gold_i[k]) - di);
      gold_q[k] = sat16(longint'(gold_q[k]) - dq);
    end
  endfunction

  // samples and the expected partial sums
  bit samples_on = 1'b0;
  bit psum_exact = 1'b0;
  int gap_after = 3;
  int sample_count = 0;
  logic signed [SAMPLE_W-1:0] x_i [$];
  logic signed [SAMPLE_W-1:0] x_q [$];
  int expect_cycle [$];
  logic [PSUM_W-1:0] expect_i [$];
  logic [PSUM_W-1:0] expect_q [$];
  bit expect_exact [$];
  int psum_seen = 0;
  int sample_range = 512;

  function automatic logic [PSUM_W-1:0] limit13(longint value);
    longint scaled;
    scaled = (value + 512) >>> 10;
    if (scaled > 4095)
      scaled = 4095;
    if (scaled < -4096)
      scaled = -4096;
    return PSUM_W'(scaled);
  endfunction

  task automatic sample_driver();
    int phase;
    phase = 0;
    forever begin
      bit now;
      int index;
      now = 1'b0;
      index = 0;
      for (int s = 0; s < 8; s++)
        if (phase == 2 * s + (s > gap_after ? 1 : 0)) begin
          now = 1'b1;
          index = s;
        end
      if (samples_on && now) begin
        logic signed [SAMPLE_W-1:0] vi, vq;
        vi = SAMPLE_W'($urandom_range(2 * sample_range - 1) - sample_range);
        vq = SAMPLE_W'($urandom_range(2 * sample_range - 1) - sample_range);
        samp_valid = 1'b1;
        samp_odd = index[0];
        samp_i = vi;
        samp_q = vq;
        x_i.push_front(vi);
        x_q.push_front(vq);
        sample_count++;
        if (index[0]) begin
          longint re, im;
          re = 0;
          im = 0;
          for (int k = 0; k < TAPS; k++) begin
            longint wi, wq, si, sq;
            wi = gold_i[k] >>> 4;
            wq = gold_q[k] >>> 4;
            si = (k < x_i.size()) ? longint'(x_i[k]) : 0;
            sq = (k < x_q.size()) ? longint'(x_q[k]) : 0;
            re += wi * si - wq * sq;
            im += wi * sq + wq * si;
          end
          expect_cycle.push_back(cycle + PIN_TO_PSUM);
          expect_i.push_back(limit13(re));
          expect_q.push_back(limit13(im));
          expect_exact.push_back(psum_exact);
        end
        if (x_i.size() > TAPS) begin
          void'(x_i.pop_back());
          void'(x_q.pop_back());
        end
      end else begin
        samp_valid = 1'b0;
        samp_odd = 1'b0;
        samp_i = SAMPLE_W'($urandom);
        samp_q = SAMPLE_W'($urandom);
      end
      phase = (phase == 16) ? 0 : phase + 1;
      tick();
    end
  endtask

  always @(posedge core_clk) begin
    #0.5;
    if (psum_valid) begin
      psum_seen++;
      if (expect_cycle.size() == 0)
        check(1'b0, "partial sum without a sample");
      else begin
        int when;
        bit exact;
        logic [PSUM_W-1:0] want_i, want_q;
        when = expect_cycle.pop_front();
        want_i = expect_i.pop_front();
        want_q = expect_q.pop_front();
        exact = expect_exact.pop_front();
        check(when == cycle, $sformatf("partial sum at cycle %0d, expected at %0d", cycle, when));
        if (exact)
          check(psum_i == want_i && psum_q == want_q,
                $sformatf("partial sum %0d,%0d expected %0d,%0d", $signed(psum_i), $signed(psum_q),
                          $signed(want_i), $signed(want_q)));
      end
    end else if (expect_cycle.size() != 0 && expect_cycle[0] < cycle)
      check(1'b0, "partial sum missing");
  end

  // history responder, bursts in request order
  int request_sym [$];
  int request_cycle [$];
  bit hist_hold = 1'b0;
  int hist_delay_min = 4;
  int hist_delay_max = 10;
  int hist_gap_max = 1;
  int requests = 0;
  int bursts_done = 0;

  always @(posedge core_clk) begin
    #0.5;
    if (hist_req) begin
      request_sym.push_back(hist_sym);
      request_cycle.push_back(cycle);
      requests++;
      check(requests - bursts_done <= 2, "more than two bursts outstanding");
    end
  end

  task automatic hist_responder();
    forever begin
      int sym, delay;
      while (request_sym.size() == 0 || hist_hold)
        tick();
      sym = request_sym.pop_front();
      delay = $urandom_range(hist_delay_max, hist_delay_min);
      while (cycle < request_cycle[0] + delay)
        tick();
      void'(request_cycle.pop_front());
      for (int e = 0; e < HIST_BURST; e++) begin
        hist_rvalid = 1'b1;
        hist_rdata = history[(sym - e) & 1023];
        tick();
        hist_rvalid = 1'b0;
        hist_rdata = $urandom;
        if (e == HIST_BURST - 1)
          bursts_done++;
        tick($urandom_range(hist_gap_max));
      end
    end
  endtask

  // no unknown on an output once the reset has been applied
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    #0.5;
    if (!core_rst_n)
      reset_seen = 1'b1;
    if (reset_seen && $isunknown({psum_valid, psum_i, psum_q, hist_req, hist_sym, tap_ack, tap_rdata,
                                  stat_drop, stat_ready, scan_out}))
      check(1'b0, "unknown on an output");
  end

  // drops and acks
  int drops = 0;
  int acks = 0;

  always @(posedge core_clk) begin
    #0.5;
    if (stat_drop)
      drops++;
    if (tap_ack)
      acks++;
  end

  // errors sent, applied to the golden taps once their drop pulse could have been seen
  int pend_i [$];
  int pend_q [$];
  int pend_tag [$];
  int pend_shift [$];
  int pend_cycle [$];
  int drop_cycle [$];

  always @(posedge core_clk) begin
    #0.5;
    if (stat_drop)
      drop_cycle.push_back(cycle - 2);
  end

  function automatic void settle();
    while (pend_i.size() != 0) begin
      bit dropped;
      dropped = 1'b0;
      foreach (drop_cycle[d])
        if (drop_cycle[d] == pend_cycle[0])
          dropped = 1'b1;
      if (!dropped)
        apply_error(pend_i[0], pend_q[0], pend_tag[0], pend_shift[0]);
      void'(pend_i.pop_front());
      void'(pend_q.pop_front());
      void'(pend_tag.pop_front());
      void'(pend_shift.pop_front());
      void'(pend_cycle.pop_front());
    end
    drop_cycle.delete();
  endfunction

  // error port
  task automatic send_error(int ei, int eq, int tag);
    if (cfg_adapt && (ei != 0 || eq != 0)) begin
      pend_i.push_back(ei);
      pend_q.push_back(eq);
      pend_tag.push_back(tag);
      pend_shift.push_back(cfg_mu_shift);
      pend_cycle.push_back(cycle);
    end
    err_valid = 1'b1;
    err_i = ERR_W'(ei);
    err_q = ERR_W'(eq);
    err_tag = 8'(tag);
    tick();
    err_valid = 1'b0;
    err_i = ERR_W'($urandom);
    err_q = ERR_W'($urandom);
    err_tag = 8'($urandom);
  endtask

  // tap port
  task automatic tap_access(bit write, int index, logic [31:0] data, output logic [31:0] result,
                            output int wait_cycles);
    int start;
    tap_req = 1'b1;
    tap_write = write;
    tap_addr = TAP_ADDR_W'(index);
    tap_wdata = data;
    start = cycle;
    tick();
    tap_req = 1'b0;
    tap_write = 1'($urandom);
    tap_addr = TAP_ADDR_W'($urandom);
    tap_wdata = $urandom;
    while (!tap_ack) begin
      tick();
      if (cycle - start > 400) begin
        check(1'b0, "no tap_ack");
        break;
      end
    end
    result = tap_rdata;
    wait_cycles = cycle - start;
    tick();
  endtask

  task automatic tap_write_word(int index, logic [31:0] data);
    logic [31:0] unused;
    int wait_cycles;
    tap_access(1'b1, index, data, unused, wait_cycles);
    settle();
    gold_i[index] = data[31:16];
    gold_q[index] = data[15:0];
  endtask

  task automatic check_taps(string when);
    settle();
    for (int k = 0; k < TAPS; k++) begin
      logic [31:0] word;
      int wait_cycles;
      tap_access(1'b0, k, '0, word, wait_cycles);
      check(word == {gold_i[k], gold_q[k]},
            $sformatf("%s: tap %0d reads %08x, expected %04x%04x", when, k, word, gold_i[k], gold_q[k]));
    end
  endtask

  task automatic load_random_taps(int range);
    for (int k = 0; k < TAPS; k++) begin
      logic [15:0] ai, aq;
      ai = 16'($urandom_range(2 * range - 1) - range);
      aq = 16'($urandom_range(2 * range - 1) - range);
      tap_write_word(k, {ai, aq});
    end
  endtask

  task automatic reset_and_clear();
    int waited;
    core_rst_n = 1'b0;
    tick(4);
    check(!stat_ready && !psum_valid && !hist_req && !tap_ack && !stat_drop, "outputs low in reset");
    core_rst_n = 1'b1;
    waited = 0;
    while (!stat_ready && waited < 100) begin
      tick();
      waited++;
    end
    check(waited <= READY_LIMIT, $sformatf("stat_ready after %0d cycles", waited));
    for (int k = 0; k < TAPS; k++) begin
      gold_i[k] = '0;
      gold_q[k] = '0;
    end
  endtask

  task automatic quiet(int count);
    tick(count);
    check(request_sym.size() == 0 && !hist_rvalid, "history traffic still open");
  endtask

  task automatic error_stream(int count, int spacing, int zero_share);
    for (int e = 0; e < count; e++) begin
      int ei, eq, tag;
      tag = $urandom_range(255);
      if ($urandom_range(99) < zero_share) begin
        ei = 0;
        eq = 0;
      end else begin
        ei = $urandom_range(255) - 128;
        eq = $urandom_range(255) - 128;
      end
      send_error(ei, eq, tag);
      tick(spacing - 1);
    end
  endtask

  initial begin
    int wait_cycles;
    int count_before;
    logic [31:0] word;

    for (int n = 0; n < 1024; n++)
      history[n] = $urandom;
    if ($value$plusargs("gap=%d", gap_after))
      $display("sample gap after sample %0d", gap_after);

    fork
      sample_driver();
      hist_responder();
    join_none

    // reset, clear and tap access
    reset_and_clear();
    check_taps("after reset");
    load_random_taps(32768);
    check_taps("after load");

    // a second reset clears the bank
    reset_and_clear();
    check_taps("after second reset");

    // filter against the golden sums, small taps then large ones that saturate
    load_random_taps(4096);
    x_i.delete();
    x_q.delete();
    psum_exact = 1'b1;
    samples_on = 1'b1;
    tick(17 * 30);
    psum_exact = 1'b0;
    load_random_taps(32768);
    tick(20);
    psum_exact = 1'b1;
    tick(17 * 30);
    sample_range = 64;
    tick(17 * 10);
    sample_range = 512;

    // adaptation with samples running, one error a frame
    psum_exact = 1'b0;
    load_random_taps(4096);
    cfg_adapt = 1'b1;
    for (int shift = 4; shift < 16; shift++) begin
      cfg_mu_shift = 4'(shift);
      tick(2);
      error_stream(6, 17, 10);
      quiet(120);
      check_taps($sformatf("after errors at shift %0d", cfg_mu_shift));
    end
    check(drops == 0, $sformatf("%0d errors dropped at one a frame", drops));

    // bursts of errors two cycles apart, history slow
    cfg_mu_shift = 4'd7;
    hist_delay_min = 10;
    hist_delay_max = 30;
    hist_gap_max = 4;
    count_before = drops;
    send_error(5, -7, 17);
    tick(3);
    send_error(-100, 3, 200);
    tick(1);
    send_error(77, 77, 0);
    quiet(300);
    check_taps("after close errors");
    hist_delay_min = 4;
    hist_delay_max = 10;
    hist_gap_max = 1;

    // filter on adapted taps
    tick(20);
    psum_exact = 1'b1;
    tick(17 * 20);
    psum_exact = 1'b0;

    // zero errors and errors with adaptation off are not queued
    count_before = requests;
    send_error(0, 0, 9);
    tick(16);
    cfg_adapt = 1'b0;
    tick(2);
    error_stream(6, 17, 0);
    quiet(60);
    check(requests == count_before, "a zero or disabled error asked for history");
    check(drops == 0, "a zero or disabled error was dropped");
    check_taps("after ignored errors");
    cfg_adapt = 1'b1;
    tick(2);

    // queue full: one pass waits for history, two queue, the rest drop
    cfg_mu_shift = 4'd5;
    tick(2);
    hist_hold = 1'b1;
    count_before = drops;
    send_error(10, 20, 1);
    tick(5);
    send_error(-30, 40, 2);
    tick(5);
    send_error(50, -60, 3);
    tick(5);
    send_error(70, 80, 4);
    tick(5);
    send_error(-90, -100, 5);
    tick(5);
    check(drops - count_before == 2, $sformatf("%0d drops with the queue full, expected 2", drops - count_before));
    hist_hold = 1'b0;
    quiet(200);
    check_taps("after queue full");

    // update, then write: a write waits for the pass in progress
    count_before = acks;
    hist_hold = 1'b1;
    send_error(-45, 99, 33);
    tick(10);
    fork
      begin
        tap_access(1'b1, 3, 32'h1234_8765, word, wait_cycles);
      end
      begin
        tick(40);
        check(acks == count_before, "tap write served during a pass");
        hist_hold = 1'b0;
      end
    join
    settle();
    gold_i[3] = 16'h1234;
    gold_q[3] = 16'h8765;
    check(wait_cycles > 40, "tap write did not wait for the pass");
    quiet(100);
    check_taps("after write behind a pass");

    // a read waits for the pass and returns the word after it
    hist_hold = 1'b1;
    send_error(61, -17, 90);
    tick(8);
    fork
      begin
        tap_access(1'b0, 6, '0, word, wait_cycles);
      end
      begin
        tick(30);
        hist_hold = 1'b0;
      end
    join
    settle();
    check(word == {gold_i[6], gold_q[6]}, $sformatf("read behind a pass %08x, expected %04x%04x", word,
                                                      gold_i[6], gold_q[6]));
    quiet(100);

    // accumulator saturation, one error a pass
    cfg_mu_shift = 4'd0;
    tick(2);
    for (int k = 0; k < TAPS; k++)
      tap_write_word(k, (k % 2 == 0) ? 32'h7FF0_8010 : 32'h8010_7FF0);
    for (int e = 0; e < 6; e++) begin
      int ei, eq, tag;
      ei = (e % 2 == 0) ? 127 : -128;
      eq = (e % 3 == 0) ? -128 : 127;
      tag = $urandom_range(255);
      cfg_mu_shift = 4'(e % 4);
      tick(2);
      send_error(ei, eq, tag);
      quiet(80);
    end
    check_taps("after saturation");

    // sustained errors with tap traffic
    psum_exact = 1'b0;
    cfg_mu_shift = 4'd9;
    load_random_taps(4096);
    tick(2);
    count_before = drops;
    fork
      error_stream(40, 17, 0);
      begin
        tick(50);
        for (int r = 0; r < 8; r++) begin
          tap_access(1'b0, $urandom_range(TAPS - 1), '0, word, wait_cycles);
          check(wait_cycles <= 2 * (TAPS + 8) + 8 + 2 * HIST_BURST, $sformatf("tap read waited %0d cycles", wait_cycles));
          tick(40);
        end
      end
    join
    quiet(150);
    check(drops == count_before, $sformatf("%0d errors dropped in the sustained run", drops - count_before));
    check_taps("after sustained errors");

    tick(20);
    psum_exact = 1'b1;
    tick(17 * 10);
    samples_on = 1'b0;
    tick(20);
    check(expect_cycle.size() == 0, "partial sums still expected");
    check(psum_seen > 100, $sformatf("only %0d partial sums", psum_seen));

    $display("TAPS %0d: %0d checks, %0d failures, %0d partial sums, %0d requests, %0d drops, %0d acks",
             TAPS, checks, failures, psum_seen, requests, drops, acks);
    if (failures != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
