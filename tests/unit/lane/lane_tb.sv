`timescale 1ns / 10fs

module lane_tb;
  import meq_pkg::*;

  localparam real CORE_PERIOD = 9.412;
  localparam real RX_NOMINAL = 16.0;
  localparam real RESET_LENGTH = 320.0;

  typedef enum int {
    EV_LOCK,
    EV_LOST,
    EV_WRITE,
    EV_ERROR
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    logic [7:0]  addr;
    logic [31:0] data;
    logic        first;
    logic [7:0]  err_i;
    logic [7:0]  err_q;
    logic [7:0]  tag;
  } lane_event_t;

  // clocks
  real  rx_period;
  int   ppm;
  int   seed;
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;

  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    if (!$value$plusargs("ppm=%d", ppm)) ppm = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rx_period = RX_NOMINAL / (1.0 + real'(ppm) * 1.0e-6);
    #(3.3);
    forever #(rx_period / 2.0) rx_clk = ~rx_clk;
  end

  // device under test
  logic        rx_rst_n = 1'b0;
  logic [15:0] rx_data = '0;
  logic        rx_mark = 1'b0;
  logic        rx_skip = 1'b1;
  logic        core_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        stat_clear = 1'b0;
  logic        lock;
  logic        lock_lost;
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic        wr_first;
  logic        err_valid;
  logic [7:0]  err_i;
  logic [7:0]  err_q;
  logic [7:0]  err_tag;
  logic [3:0]  fifo_high;

  meq_rx_lane dut (.*);

  int errors = 0;
  int checked_writes = 0;
  int checked_errors = 0;
  int checked_locks = 0;
  int checked_losses = 0;
  int firsts_seen = 0;

  function automatic lane_event_t blank_event(event_kind_t kind);
    lane_event_t item;
    item.kind = kind;
    item.addr = '0;
    item.data = '0;
    item.first = 1'b0;
    item.err_i = '0;
    item.err_q = '0;
    item.tag = '0;
    return item;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("%t ERROR %s", $realtime, text);
  endfunction

  // reference model
  // works on the payload words as the peer puts them on the pins, and slices
  // each frame's 112-bit field as the lane frame defines it
  lane_event_t  expected[$];
  bit           model_on = 1'b0;
  bit           model_lock = 1'b0;
  int           model_word = 0;
  int           model_frame = 0;
  logic [7:0]   model_tag = '0;
  logic [111:0] model_field = '0;
  logic [103:0] model_sums = '0;
  bit           model_first = 1'b0;
  bit           model_clean = 1'b0;
  int           marks_unmodelled = 0;
  int           clean_sums = 0;

  function automatic void model_lost();
    lane_event_t item;
    item = blank_event(EV_LOST);
    expected.push_back(item);
    model_lock = 1'b0;
  endfunction

  function automatic void model_take(logic mark, logic [15:0] data, int sent_word, logic [103:0] sent_sums,
                                     bit disturbed);
    lane_event_t item;
    int sum;
    logic [25:0] psum;
    if (!model_on) begin
      if (mark) marks_unmodelled++;
      return;
    end
    if (!model_lock) begin
      if (!mark) return;
      model_lock = 1'b1;
      model_word = 0;
      model_frame = 0;
      model_first = 1'b1;
      item = blank_event(EV_LOCK);
      expected.push_back(item);
    end else if (mark != (model_word == 0 && model_frame == 0)) begin
      model_lost();
      return;
    end else if (model_word == 0 && data[7:0] != 8'(model_tag + 8'd1)) begin
      model_lost();
      return;
    end
    if (model_word == 0) begin
      model_tag = data[7:0];
      model_sums = sent_sums;
      model_clean = 1'b1;
    end
    if (disturbed || sent_word != model_word) model_clean = 1'b0;
    if (model_word < 7) model_field[16 * model_word +: 16] = data;
    case (model_word)
      2: sum = 0;
      3: sum = 1;
      5: sum = 2;
      6: sum = 3;
      default: sum = -1;
    endcase
    if (sum >= 0) begin
      psum = model_field[8 + 26 * sum +: 26];
      // an undisturbed frame must give back exactly what the peer put in it
      if (model_clean) begin
        clean_sums++;
        if (psum != model_sums[26 * sum +: 26]) begin
          fail($sformatf("model: sum %0d is %h, peer sent %h", sum, psum, model_sums[26 * sum +: 26]));
        end
      end
      item = blank_event(EV_WRITE);
      item.addr = 8'((model_frame % 64) * 4 + sum);
      item.data = {2'(model_frame / 64), 4'b0000, psum};
      item.first = model_first;
      model_first = 1'b0;
      expected.push_back(item);
    end
    if (model_word == 7) begin
      item = blank_event(EV_ERROR);
      item.err_i = data[15:8];
      item.err_q = data[7:0];
      item.tag = model_tag;
      expected.push_back(item);
    end
    model_word++;
    if (model_word == 8) begin
      model_word = 0;
      model_frame = (model_frame + 1) % 256;
    end
  endfunction

  // peer
  // sends 8 payload words per frame at 0.8 of the word rate, with one word in
  // ten held back at random, and random flags and data on its skip words
  int           peer_frame = 236;
  int           peer_word = 0;
  int           peer_tag_offset = 17;
  logic [15:0]  peer_words [8];
  logic [103:0] peer_sums = '0;
  bit           peer_disturbed = 1'b0;
  real          peer_credit = 0.0;
  int           peer_stall = 0;
  bit           peer_run = 1'b0;
  int           frames_sent = 0;
  int           marks_sent = 0;
  bit           req_misplaced_mark = 1'b0;
  bit           req_missing_mark = 1'b0;
  bit           req_drop = 1'b0;
  int           req_tag_step = 0;
  int           drop_left = 0;
  int           payload_words = 0;
  int           skip_words = 0;

  function automatic void peer_build_frame();
    logic [111:0] field;
    if (req_tag_step != 0) begin
      peer_tag_offset += req_tag_step;
      req_tag_step = 0;
    end
    for (int j = 0; j < 4; j++) begin
      peer_sums[26 * j +: 26] = 26'($urandom);
    end
    field = {peer_sums, 8'(peer_frame + peer_tag_offset)};
    for (int w = 0; w < 7; w++) begin
      peer_words[w] = field[16 * w +: 16];
    end
    peer_words[7] = 16'($urandom);
    peer_disturbed = 1'b0;
  endfunction

  always @(posedge rx_clk) begin
    bit send;
    bit sent;
    logic mark;
    #(3.0);
    send = 1'b0;
    sent = 1'b0;
    if (peer_run && peer_stall > 0) begin
      peer_stall--;
    end else if (peer_run) begin
      peer_credit += 0.8;
      if (peer_credit >= 1.0 && $urandom_range(9) != 0) begin
        peer_credit -= 1.0;
        send = 1'b1;
      end
    end
    while (send && !sent) begin
      if (peer_word == 0) peer_build_frame();
      mark = peer_word == 0 && peer_frame == 0;
      if (mark && req_missing_mark) begin
        mark = 1'b0;
        req_missing_mark = 1'b0;
        peer_disturbed = 1'b1;
      end
      if (peer_word == 3 && req_misplaced_mark) begin
        mark = 1'b1;
        req_misplaced_mark = 1'b0;
        peer_disturbed = 1'b1;
      end
      if (peer_word == 5 && req_drop) begin
        req_drop = 1'b0;
        drop_left = 8;
      end
      if (drop_left > 0) begin
        drop_left--;
        peer_disturbed = 1'b1;
      end else begin
        rx_skip <= 1'b0;
        rx_mark <= mark;
        rx_data <= peer_words[peer_word];
        if (mark) marks_sent++;
        payload_words++;
        model_take(mark, peer_words[peer_word], peer_word, peer_sums, peer_disturbed);
        sent = 1'b1;
      end
      peer_word++;
      if (peer_word == 8) begin
        peer_word = 0;
        peer_frame = (peer_frame + 1) % 256;
        frames_sent++;
      end
    end
    if (!sent) begin
      rx_skip <= 1'b1;
      rx_mark <= 1'($urandom);
      rx_data <= 16'($urandom);
      skip_words++;
    end
  end

  // monitor of the core-side outputs
  bit   checking = 1'b0;
  bit   reset_window = 1'b1;
  logic lock_prev = 1'b0;
  int   since_word = 0;
  int   last_loss_gap = -1;
  int   high_seen = 0;

  function automatic void compare(lane_event_t got);
    lane_event_t want;
    if (!checking) begin
      if (got.kind == EV_LOST) fail("lock_lost pulse during a reset");
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected %s", got.kind.name()));
      return;
    end
    want = expected.pop_front();
    if (want.kind != got.kind) begin
      fail($sformatf("got %s, expected %s", got.kind.name(), want.kind.name()));
      return;
    end
    case (got.kind)
      EV_LOCK: checked_locks++;
      EV_LOST: checked_losses++;
      EV_WRITE: begin
        checked_writes++;
        if (got.addr != want.addr || got.data != want.data || got.first != want.first) begin
          fail($sformatf("write %h %h first %b, expected %h %h first %b", got.addr, got.data, got.first,
                         want.addr, want.data, want.first));
        end
      end
      EV_ERROR: begin
        checked_errors++;
        if (got.err_i != want.err_i || got.err_q != want.err_q || got.tag != want.tag) begin
          fail($sformatf("error %h %h tag %h, expected %h %h tag %h", got.err_i, got.err_q, got.tag,
                         want.err_i, want.err_q, want.tag));
        end
      end
      default: ;
    endcase
  endfunction

  always @(negedge core_clk) begin
    lane_event_t got;
    if (dut.word_valid) since_word = 0;
    else since_word++;
    got = blank_event(EV_LOCK);
    if (lock && !lock_prev) begin
      got.kind = EV_LOCK;
      compare(got);
    end
    if (lock_lost) begin
      if (!(lock_prev && !lock)) fail("lock_lost without a fall of lock");
      last_loss_gap = since_word;
      got.kind = EV_LOST;
      compare(got);
    end
    if (lock_prev && !lock && !lock_lost && !reset_window) fail("lock fell without lock_lost");
    if (wr_first && !wr_en) fail("wr_first without wr_en");
    if (wr_en) begin
      if (!lock) fail("write while unlocked");
      if (wr_data[29:26] != 4'b0000) fail("entry bits 29:26 not zero");
      if (wr_first) firsts_seen++;
      got.kind = EV_WRITE;
      got.addr = wr_addr;
      got.data = wr_data;
      got.first = wr_first;
      compare(got);
    end
    if (err_valid) begin
      if (!lock) fail("error while unlocked");
      got.kind = EV_ERROR;
      got.err_i = err_i;
      got.err_q = err_q;
      got.tag = err_tag;
      compare(got);
    end
    if (int'(fifo_high) > high_seen) high_seen = int'(fifo_high);
    lock_prev = lock;
  end

  // crossing checks
  // a running core side must only ever see the write pointer step by one Gray
  // code, so a half-cleared pointer shows up here as a multi-bit step
  logic [3:0] write_sync_prev = '0;
  bit         core_run_prev = 1'b0;
  logic [3:0] read_sync_prev = '0;
  bit         rx_run_prev = 1'b0;
  int         gray_steps_core = 0;
  int         gray_steps_rx = 0;
  int         core_releases = 0;
  int         rx_high = 0;

  function automatic int ones(logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  function automatic logic [3:0] gray_to_bin(logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int b = 2; b >= 0; b--) bin[b] = bin[b + 1] ^ gray[b];
    return bin;
  endfunction

  always @(negedge core_clk) begin
    logic [3:0] depth;
    if (dut.core_run && core_run_prev) begin
      if (ones(dut.u_fifo.write_gray_core ^ write_sync_prev) > 1) begin
        fail($sformatf("core saw write pointer %b after %b", dut.u_fifo.write_gray_core, write_sync_prev));
      end
      if (dut.u_fifo.write_gray_core != write_sync_prev) gray_steps_core++;
      depth = gray_to_bin(dut.u_fifo.write_gray_core) - dut.u_fifo.read_bin;
      if (depth > 4'd8) fail($sformatf("core side occupancy %0d", depth));
    end
    if (dut.core_run && !core_run_prev) begin
      core_releases++;
      if (dut.u_fifo.write_gray != 4'd0 || dut.u_fifo.write_gray_core != 4'd0 || dut.u_fifo.read_gray != 4'd0) begin
        fail("core side released with a pointer not at zero");
      end
      if (dut.rx_reset_n && !test_mode) fail("rx side ran before the core side");
    end
    // a core edge that cleared the lane leaves the read side and deframer at rest
    if (!dut.core_run && (dut.u_fifo.read_bin != 4'd0 || dut.u_fifo.read_gray != 4'd0 || dut.word_valid || lock)) begin
      fail("core side not at rest after a clearing edge");
    end
    core_run_prev = dut.core_run;
    write_sync_prev = dut.u_fifo.write_gray_core;
  end

  always @(negedge rx_clk) begin
    logic [3:0] depth;
    if (dut.rx_reset_n && !test_mode && !dut.core_run) fail("rx side running while the core side is cleared");
    if (dut.rx_reset_n && rx_run_prev) begin
      if (ones(dut.u_fifo.read_gray_rx ^ read_sync_prev) > 1) begin
        fail($sformatf("rx saw read pointer %b after %b", dut.u_fifo.read_gray_rx, read_sync_prev));
      end
      if (dut.u_fifo.read_gray_rx != read_sync_prev) gray_steps_rx++;
      if (!dut.u_fifo.pin_skip && dut.u_fifo.full) fail("payload word lost to a full buffer");
      depth = dut.u_fifo.write_bin - gray_to_bin(dut.u_fifo.read_gray_rx);
      if (int'(depth) > rx_high) rx_high = int'(depth);
    end
    rx_run_prev = dut.rx_reset_n;
    read_sync_prev = dut.u_fifo.read_gray_rx;
  end

  // scenario helpers
  task automatic wait_frames(int count);
    int target;
    target = frames_sent + count;
    while (frames_sent < target) @(posedge rx_clk);
  endtask

  task automatic wait_mid_superframe();
    while (!(peer_frame >= 20 && peer_frame <= 200)) @(posedge rx_clk);
    @(negedge rx_clk);
  endtask

  task automatic wait_lock(string label);
    int limit;
    limit = frames_sent + 300;
    while (!lock && frames_sent < limit) @(posedge core_clk);
    if (!lock) fail($sformatf("%s: no lock within 300 frames", label));
  endtask

  task automatic wait_unlock(string label, int frames);
    int limit;
    limit = frames_sent + frames;
    while (lock && frames_sent < limit) @(posedge core_clk);
    if (lock) fail($sformatf("%s: lock held", label));
  endtask

  task automatic case_done(string label);
    $display("%t case %s done: %0d writes, %0d errors, %0d locks, %0d losses checked, %0d failures", $realtime,
             label, checked_writes, checked_errors, checked_locks, checked_losses, errors);
  endtask

  task automatic quiet_reset_start();
    checking = 1'b0;
    reset_window = 1'b1;
    model_on = 1'b0;
    model_lock = 1'b0;
    expected.delete();
  endtask

  task automatic quiet_reset_end();
    wait (dut.rx_reset_n === 1'b1);
    repeat (3) @(posedge rx_clk);
    @(negedge rx_clk);
    model_on = 1'b1;
    checking = 1'b1;
    @(negedge core_clk);
    reset_window = 1'b0;
  endtask

  task automatic check_cleared(string label);
    if (lock || wr_en || err_valid || lock_lost) fail($sformatf("%s: core outputs active in reset", label));
    if (dut.u_fifo.read_bin != 4'd0 || dut.u_fifo.write_bin != 4'd0) fail($sformatf("%s: pointers not cleared", label));
    if (dut.rx_reset_n) fail($sformatf("%s: rx side not in reset", label));
  endtask

  task automatic lane_reset(real offset);
    @(posedge core_clk);
    #(offset);
    quiet_reset_start();
    rx_rst_n = 1'b0;
    fork
      begin
        // the synchronizer takes two edges and the clear acts at the third
        for (int edges = 1; edges <= 3 && dut.core_run; edges++) @(posedge core_clk);
        #(0.1);
        if (dut.core_run) fail("lane reset: core side not cleared by the third core_clk edge");
        if (dut.rx_reset_n) fail("lane reset: rx side not in reset with the core side");
      end
    join_none
    #(RESET_LENGTH);
    check_cleared("lane reset");
    rx_rst_n = 1'b1;
    quiet_reset_end();
  endtask

  task automatic core_reset(real offset);
    @(posedge rx_clk);
    #(offset);
    quiet_reset_start();
    core_rst_n = 1'b0;
    #(1.0);
    if (fifo_high != 4'd0) fail("fifo_high not cleared by the core reset");
    #(RESET_LENGTH - 1.0);
    check_cleared("core reset");
    @(posedge core_clk);
    #(0.5);
    core_rst_n = 1'b1;
    quiet_reset_end();
  endtask

  initial begin
    #(5.0e6);
    fail("time-out");
    $fatal(1, "FAIL: time-out");
  end

  // scenario
  initial begin
    real offset;

    $timeformat(-9, 1, " ns", 12);
    peer_run = 1'b1;
    #(400.0);
    rx_rst_n = 1'b1;
    @(posedge core_clk);
    #(0.5);
    core_rst_n = 1'b1;
    quiet_reset_end();

    // lock and a superframe boundary
    wait_lock("start");
    wait_frames(300);
    if (firsts_seen != 1) fail($sformatf("%0d wr_first pulses after the first lock", firsts_seen));
    case_done("lock");

    // high-water mark
    if (fifo_high == 4'd0 || fifo_high > 4'd8) fail($sformatf("fifo_high %0d in traffic", fifo_high));
    @(negedge core_clk);
    stat_clear = 1'b1;
    @(negedge core_clk);
    stat_clear = 1'b0;
    if (fifo_high != 4'd0) fail("fifo_high not cleared by stat_clear");
    wait_frames(5);
    if (fifo_high == 4'd0) fail("fifo_high not rising again after stat_clear");
    case_done("stat_clear");

    // misplaced mark
    wait_mid_superframe();
    req_misplaced_mark = 1'b1;
    wait_unlock("misplaced mark", 4);
    wait_lock("misplaced mark");
    wait_frames(20);
    case_done("misplaced mark");

    // missing mark
    req_missing_mark = 1'b1;
    wait_unlock("missing mark", 300);
    if (peer_frame > 1) fail("missing mark: loss not at frame 0");
    wait_lock("missing mark");
    wait_frames(20);
    case_done("missing mark");

    // eight payload words lost
    wait_mid_superframe();
    req_drop = 1'b1;
    wait_unlock("lost words", 4);
    wait_lock("lost words");
    wait_frames(20);
    case_done("lost words");

    // short stop, under the watchdog
    wait_mid_superframe();
    while (peer_word != 3) @(posedge rx_clk);
    @(negedge rx_clk);
    peer_stall = 14;
    wait_frames(30);
    if (!lock) fail("short stop lost lock");
    case_done("short stop");

    // stopped lane
    wait_mid_superframe();
    while (peer_word != 4) @(posedge rx_clk);
    @(negedge rx_clk);
    peer_stall = 60;
    model_lost();
    wait_unlock("stopped lane", 10);
    @(negedge core_clk);
    if (last_loss_gap != LANE_WATCHDOG + 1) fail($sformatf("watchdog fired %0d cycles after the last word", last_loss_gap));
    wait_lock("stopped lane");
    wait_frames(20);
    case_done("stopped lane");

    // tag step from a read delay change
    wait_mid_superframe();
    req_tag_step = 3;
    wait_unlock("tag step", 4);
    wait_lock("tag step");
    wait_frames(20);
    case_done("tag step");

    // lane resets in mid-traffic at spread phases
    for (int i = 0; i < 6; i++) begin
      wait_mid_superframe();
      offset = 0.3 + 1.55 * real'(i);
      lane_reset(offset);
      wait_lock("lane reset");
      wait_frames(10);
    end
    case_done("lane resets");

    // core resets in mid-traffic
    for (int i = 0; i < 3; i++) begin
      wait_mid_superframe();
      offset = 0.7 + 5.1 * real'(i);
      core_reset(offset);
      wait_lock("core reset");
      wait_frames(10);
    end
    case_done("core resets");

    // test mode bypass
    wait_mid_superframe();
    quiet_reset_start();
    test_mode = 1'b1;
    #(1.0);
    rx_rst_n = 1'b0;
    #(0.1);
    if (dut.rx_reset_n !== 1'b0) fail("test mode: lane reset pin does not reach the rx side at once");
    @(posedge core_clk);
    #(0.1);
    if (lock || dut.core_run) fail("test mode: core side not cleared at the first edge");
    rx_rst_n = 1'b1;
    #(0.1);
    if (dut.rx_reset_n !== 1'b1) fail("test mode: rx side reset not released with the pin");
    core_rst_n = 1'b0;
    #(0.1);
    if (dut.rx_reset_n !== 1'b0) fail("test mode: core reset pin does not reach the rx side");
    #(RESET_LENGTH);
    @(posedge core_clk);
    #(0.5);
    core_rst_n = 1'b1;
    #(1.0);
    test_mode = 1'b0;
    quiet_reset_end();
    wait_lock("after test mode");
    wait_frames(10);
    case_done("test mode");

    // drain, which the watchdog ends
    @(negedge rx_clk);
    peer_run = 1'b0;
    model_lost();
    repeat (60) @(posedge core_clk);
    if (lock) fail("lock held after the peer stopped");
    if (expected.size() != 0) fail($sformatf("%0d expected events never came", expected.size()));
    if (marks_unmodelled != 0) fail($sformatf("%0d marks sent while the model was off", marks_unmodelled));
    if (gray_steps_core == 0 || gray_steps_rx == 0) fail("pointer checks never saw a step");

    $display("rx_clk period %.4f ns", rx_period);
    $display("ppm %0d seed %0d: %0d payload and %0d skip words, %0d frames, %0d marks", ppm, seed, payload_words,
             skip_words, frames_sent, marks_sent);
    $display("checked %0d writes (%0d against the sent sums), %0d errors, %0d locks, %0d losses, %0d releases",
             checked_writes, clean_sums, checked_errors, checked_locks, checked_losses, core_releases);
    $display("fifo_high largest %0d, rx-side occupancy largest %0d", high_seen, rx_high);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
