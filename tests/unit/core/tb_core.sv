`timescale 1ns / 1ps

module tb_core;
  import meq_pkg::*;

  // settings

  int run_cycles;
  int gap;
  int delay_first;
  int delay_second;
  int delay_change_at;
  int resync_at;
  int lat_base [3];
  int lock_from [3];
  int drop_at [3];
  int relock_from [3];
  int step_lane;
  int step_start;
  int step_period;
  int step_max;
  string mutation;

  // clock, reset and stimulus

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #5 clk = ~clk;

  logic              samp_valid = 1'b0;
  logic              samp_sync = 1'b0;
  logic              samp_valid_r;
  logic              samp_sync_r;
  logic [6:0]        read_delay = 7'd8;
  logic [3:0]        psum_valid = '0;
  logic [3:0][12:0]  psum_i = '0;
  logic [3:0][12:0]  psum_q = '0;
  logic [2:0]        lane_lock = '0;
  logic [2:0]        lane_wr_en = '0;
  logic [2:0][7:0]   lane_wr_addr = '0;
  logic [2:0][31:0]  lane_wr_data = '0;
  logic [2:0]        lane_wr_first = '0;

  // input register of the top
  always_ff @(posedge clk) begin
    samp_valid_r <= samp_valid;
    samp_sync_r <= samp_sync;
  end

  // units under test

  logic             synced;
  logic             resync;
  logic [4:0]       phase;
  logic [7:0]       frame;
  logic             samp_take;
  logic             samp_odd;
  logic [9:0]       samp_sym;
  logic             psum_due;
  logic [9:0]       psum_sym;
  logic             read_en;
  logic [9:0]       read_sym;
  logic [7:0]       tag_next;
  logic             rd_en;
  logic [9:0]       rd_sym;
  logic [3:0][12:0] entry_i;
  logic [3:0][12:0] entry_q;
  logic [3:0]       entry_take;
  logic             soft_valid;
  logic [13:0]      soft_i;
  logic [13:0]      soft_q;
  logic             err_valid;
  logic [7:0]       err_i;
  logic [7:0]       err_q;
  logic [7:0]       err_tag;
  logic [2:0][15:0] tx_data;
  logic [2:0]       tx_mark;
  logic [2:0]       tx_skip;

  meq_frame_timer u_frame_timer (
    .clk          (clk),
    .rst_n        (rst_n),
    .samp_valid_r (samp_valid_r),
    .samp_sync_r  (samp_sync_r),
    .read_delay   (read_delay),
    .synced       (synced),
    .resync       (resync),
    .phase        (phase),
    .frame        (frame),
    .samp_take    (samp_take),
    .samp_odd     (samp_odd),
    .samp_sym     (samp_sym),
    .psum_due     (psum_due),
    .psum_sym     (psum_sym),
    .read_en      (read_en),
    .read_sym     (read_sym),
    .tag_next     (tag_next)
  );

  meq_align u_align (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lane_lock     (lane_lock),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_addr  (lane_wr_addr),
    .lane_wr_data  (lane_wr_data),
    .lane_wr_first (lane_wr_first),
    .synced        (synced),
    .resync        (resync),
    .psum_valid    (psum_valid[3]),
    .psum_i        (psum_i[3]),
    .psum_q        (psum_q[3]),
    .psum_due      (psum_due),
    .psum_sym      (psum_sym),
    .rd_en         (rd_en),
    .rd_sym        (rd_sym),
    .entry_i       (entry_i),
    .entry_q       (entry_q),
    .entry_take    (entry_take)
  );

  meq_combiner u_combiner (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read_en    (read_en),
    .read_sym   (read_sym),
    .rd_en      (rd_en),
    .rd_sym     (rd_sym),
    .entry_i    (entry_i),
    .entry_q    (entry_q),
    .entry_take (entry_take),
    .soft_valid (soft_valid),
    .soft_i     (soft_i),
    .soft_q     (soft_q),
    .err_valid  (err_valid),
    .err_i      (err_i),
    .err_q      (err_q),
    .err_tag    (err_tag)
  );

  for (genvar p = 0; p < 3; p++) begin : g_framer
    meq_tx_framer u_framer (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .synced     (synced),
      .resync     (resync),
      .psum_valid (psum_valid[p]),
      .psum_i     (psum_i[p]),
      .psum_q     (psum_q[p]),
      .psum_due   (psum_due),
      .psum_sym   (psum_sym),
      .tag_next   (tag_next),
      .err_valid  (err_valid),
      .err_i      (err_i),
      .err_q      (err_q),
      .tx_data    (tx_data[p]),
      .tx_mark    (tx_mark[p]),
      .tx_skip    (tx_skip[p])
    );
  end

  // reference model, counted in pin cycles

  typedef struct {
    bit synced;
    int phase;
    int frame;
    int serial;
    int first;
  } timeline_t;

  typedef struct {
    int cycle;
    int n;
    int salt;
    int epoch;
    int serial;
  } ready_t;

  typedef struct {
    int lane;
    int cycle;
    int n;
    int salt;
  } lane_write_t;

  typedef struct {
    bit written;
    bit [1:0] index;
    bit [12:0] i;
    bit [12:0] q;
  } entry_t;

  typedef struct {
    bit valid;
    bit [13:0] i;
    bit [13:0] q;
  } soft_t;

  typedef struct {
    bit valid;
    bit [7:0] i;
    bit [7:0] q;
    bit [7:0] tag;
  } err_t;

  typedef struct {
    bit word;
    bit [15:0] data;
    bit mark;
    bit old_epoch;
  } tx_t;

  typedef struct {
    bit take;
    bit odd;
    bit [9:0] sym;
  } samp_t;

  timeline_t   current;
  timeline_t   previous;
  bit          previous_valid;
  int          restart_cycle;
  int          epoch;
  int          src_phase;
  int          src_frame;
  bit          resync_done;
  bit          last_sample;
  int          delay_of [int];
  ready_t      ready_queue [$];
  lane_write_t lane_queue [$];
  entry_t      memory [4 * 256];
  bit          lane_locked [3];
  int          lane_next_lock [3];
  bit          local_counting;
  soft_t       exp_soft [];
  err_t        exp_err [];
  tx_t         exp_tx [];
  samp_t       exp_samp [];

  int errors;
  int checks;
  int count_soft_valid;
  int count_soft_masked_index;
  int count_forwarded;
  int count_forwarded_valid;
  int count_err_nonzero;
  int count_err_words;
  int count_marks;
  int count_restarts;
  int count_masked_unwritten;
  int count_clamp_high;
  int count_clamp_low;
  int count_sat;
  int count_words;

  function automatic int unsigned mix(int unsigned x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // partial sums of every size, with the extremes and small values frequent
  function automatic bit [12:0] part_value(int p, int n, int salt, int part);
    int unsigned x;
    int value;
    x = mix(n * 4 + p + salt * 8191 + part * 1000003);
    case (x % 5)
      0: value = int'(x >> 8) % 8192 - 4096;
      1: value = (x[8] ? 4095 : -4096);
      default: value = int'(x >> 8) % 1601 - 800;
    endcase
    return value[12:0];
  endfunction

  function automatic int sat(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic int signed13(bit [12:0] value);
    return int'({{19{value[12]}}, value});
  endfunction

  function automatic int floor_div(int a, int b);
    int q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) begin
      q = q - 1;
    end
    return q;
  endfunction

  // slicer as the specification writes it
  function automatic int slice_error(int value);
    int decision;
    decision = floor_div(value, 128) * 128 + 64;
    if (decision > 4032) begin
      decision = 4032;
    end
    if (decision < -4032) begin
      decision = -4032;
    end
    return sat(value - decision, 8);
  endfunction

  function automatic int mod(int a, int b);
    return ((a % b) + b) % b;
  endfunction

  function automatic int lane_latency(int p, int cycle);
    int extra;
    extra = 0;
    if (p == step_lane && cycle >= step_start) begin
      extra = (cycle - step_start) / step_period;
      if (extra > step_max) begin
        extra = step_max;
      end
    end
    return lat_base[p] + extra;
  endfunction

  function automatic void advance(ref timeline_t t);
    if (t.synced) begin
      t.phase = t.phase + 1;
      if (t.phase == FRAME_CYCLES) begin
        t.phase = 0;
        t.frame = (t.frame + 1) % FRAMES;
        t.serial = t.serial + 1;
      end
    end
  endfunction

  function automatic int tx_slot(int p, int cycle);
    return p * (run_cycles + 64) + cycle;
  endfunction

  function automatic void expect_tx(int p, int cycle, bit [15:0] data, bit mark, bit old_epoch);
    // an old frame loses its words from the third cycle after the restart
    if (old_epoch && cycle > restart_cycle + 2) begin
      return;
    end
    if (cycle < run_cycles + 64) begin
      exp_tx[tx_slot(p, cycle)] = '{1'b1, data, mark, old_epoch};
    end
  endfunction

  // one pin cycle of the model: pins, top flops, lanes and the expected outputs
  task automatic model_cycle(int cycle);
    bit sample;
    bit sync;
    int index;
    timeline_t t;
    bit restart;

    // source timeline, with one jump for the resynchronization case
    src_phase = src_phase + 1;
    if (src_phase == FRAME_CYCLES) begin
      src_phase = 0;
      src_frame = (src_frame + 1) % FRAMES;
    end
    if (!resync_done && resync_at >= 0 && cycle >= resync_at && !last_sample && !(src_frame == 0 && src_phase == 0)) begin
      src_phase = 0;
      src_frame = 0;
      resync_done = 1'b1;
    end
    sample = 1'b0;
    index = 0;
    for (int i = 0; i < 8; i++) begin
      if (src_phase == 2 * i + (i >= gap ? 1 : 0)) begin
        sample = 1'b1;
        index = i;
      end
    end
    sync = sample && index == 0 && src_frame == 0;
    last_sample = sample;
    samp_valid = sample;
    samp_sync = sync;

    read_delay = 7'((delay_change_at >= 0 && cycle >= delay_change_at) ? delay_second : delay_first);

    // frame timing as the pins see it
    advance(current);
    if (previous_valid) begin
      advance(previous);
    end
    restart = sync && !(current.synced && current.phase == 0 && current.frame == 0);
    if (restart) begin
      if (current.synced) begin
        previous = current;
        previous_valid = 1'b1;
        count_restarts++;
      end
      current.synced = 1'b1;
      current.phase = 0;
      current.frame = 0;
      current.serial = current.serial + 1000;
      current.first = current.serial;
      restart_cycle = cycle;
      epoch++;
      // old words after the restart are not sent
      for (int p = 0; p < 3; p++) begin
        for (int c = cycle + 3; c < run_cycles + 64; c++) begin
          exp_tx[tx_slot(p, c)] = '{default: 0};
        end
      end
    end
    if (previous_valid && cycle > restart_cycle + 2) begin
      previous_valid = 1'b0;
    end

    // read delay of each frame
    if (current.synced && cycle == restart_cycle + 1) begin
      delay_of[current.first] = int'(read_delay);
      delay_of[current.first + 1] = int'(read_delay);
    end else if (current.synced && current.phase == 0 && cycle != restart_cycle) begin
      delay_of[current.serial + 1] = int'(read_delay);
    end

    // samples in the input register one cycle later
    if (sample && current.synced) begin
      exp_samp[cycle + 1].take = 1'b1;
      exp_samp[cycle + 1].odd = index[0];
      exp_samp[cycle + 1].sym = 10'(current.frame * 4 + index / 2);
      if (index[0]) begin
        ready_t r;
        r.cycle = cycle + PSUM_LATENCY;
        r.n = current.frame * 4 + index / 2;
        r.salt = current.serial / 256;
        r.epoch = epoch;
        r.serial = current.serial;
        ready_queue.push_back(r);
      end
    end

    // lock changes
    for (int p = 0; p < 3; p++) begin
      if (lane_locked[p] && cycle == drop_at[p]) begin
        lane_locked[p] = 1'b0;
        lane_next_lock[p] = relock_from[p];
      end
    end

    // partial sums ready: top flops, local write, lane traffic and words
    psum_valid = '0;
    psum_i = '0;
    psum_q = '0;
    while (ready_queue.size() > 0 && ready_queue[0].cycle == cycle) begin
      ready_t r;
      int j;
      int m;
      bit [12:0] value_i [4];
      bit [12:0] value_q [4];
      bit allowed;
      r = ready_queue.pop_front();
      j = r.n % 4;
      m = r.n / 4;
      for (int p = 0; p < 4; p++) begin
        value_i[p] = part_value(p, r.n, r.salt, 0);
        value_q[p] = part_value(p, r.n, r.salt, 1);
        psum_valid[p] = 1'b1;
        psum_i[p] = value_i[p];
        psum_q[p] = value_q[p];
      end
      // the local count runs from the first symbol 0 of the timing, and old sums
      // are not written once the restart reaches the buffers
      if (r.n == 0 && r.epoch == epoch) begin
        local_counting = 1'b1;
      end
      if (r.epoch == epoch || cycle < restart_cycle + 2) begin
        memory[3 * 256 + r.n % 256] = '{local_counting, 2'(r.n / 256), value_i[3], value_q[3]};
      end
      for (int p = 0; p < 3; p++) begin
        lane_write_t w;
        w.lane = p;
        w.cycle = cycle + lane_latency(p, cycle);
        w.n = r.n;
        w.salt = r.salt;
        lane_queue.push_back(w);
      end
      // words go out in the cycle after they are complete; old frames stop at the restart
      allowed = (r.epoch == epoch);
      if (r.epoch != epoch) begin
        allowed = (cycle + 1 <= restart_cycle + 2);
      end
      if (allowed) begin
        for (int p = 0; p < 3; p++) begin
          bit [111:0] field;
          bit [7:0] tag;
          tag = 8'(m + 1 - delay_of[r.serial + (j == 0 ? 1 : 0)]);
          field = '0;
          field[7:0] = tag;
          field[33:8] = {value_i[p], value_q[p]};
          case (j)
            0: begin
              expect_tx(p, cycle + 1, field[15:0], m == 0, r.epoch != epoch);
              expect_tx(p, cycle + 2, field[31:16], 1'b0, r.epoch != epoch);
            end
            1: begin
              bit [111:0] f;
              f = '0;
              f[33:8] = {part_value(p, r.n - 1, r.salt, 0), part_value(p, r.n - 1, r.salt, 1)};
              f[59:34] = {value_i[p], value_q[p]};
              expect_tx(p, cycle + 1, f[47:32], 1'b0, r.epoch != epoch);
            end
            2: begin
              bit [111:0] f;
              f = '0;
              f[59:34] = {part_value(p, r.n - 1, r.salt, 0), part_value(p, r.n - 1, r.salt, 1)};
              f[85:60] = {value_i[p], value_q[p]};
              expect_tx(p, cycle + 1, f[63:48], 1'b0, r.epoch != epoch);
              expect_tx(p, cycle + 2, f[79:64], 1'b0, r.epoch != epoch);
            end
            default: begin
              bit [111:0] f;
              f = '0;
              f[85:60] = {part_value(p, r.n - 1, r.salt, 0), part_value(p, r.n - 1, r.salt, 1)};
              f[111:86] = {value_i[p], value_q[p]};
              expect_tx(p, cycle + 1, f[95:80], 1'b0, r.epoch != epoch);
              expect_tx(p, cycle + 2, f[111:96], 1'b0, r.epoch != epoch);
            end
          endcase
        end
      end
    end

    // lane writes
    lane_wr_en = '0;
    lane_wr_first = '0;
    lane_wr_addr = '0;
    lane_wr_data = '0;
    for (int k = lane_queue.size() - 1; k >= 0; k--) begin
      if (lane_queue[k].cycle < cycle) begin
        $error("bench: lane %0d writes two symbols in one cycle", lane_queue[k].lane);
        errors++;
        lane_queue.delete(k);
      end
    end
    for (int p = 0; p < 3; p++) begin
      int found;
      found = -1;
      for (int k = 0; k < lane_queue.size(); k++) begin
        if (lane_queue[k].lane == p && lane_queue[k].cycle == cycle) begin
          if (found >= 0) begin
            $error("bench: lane %0d writes two symbols in one cycle", p);
            errors++;
          end
          found = k;
        end
      end
      if (found >= 0) begin
        lane_write_t w;
        bit first;
        w = lane_queue[found];
        lane_queue.delete(found);
        first = 1'b0;
        if (!lane_locked[p] && lane_next_lock[p] >= 0 && cycle >= lane_next_lock[p] && w.n == 0) begin
          lane_locked[p] = 1'b1;
          first = 1'b1;
          // entries of an earlier lock count as unwritten
          for (int a = 0; a < 256; a++) begin
            memory[p * 256 + a].written = 1'b0;
          end
        end
        if (lane_locked[p]) begin
          bit [12:0] value_i;
          bit [12:0] value_q;
          value_i = part_value(p, w.n, w.salt, 0);
          value_q = part_value(p, w.n, w.salt, 1);
          lane_wr_en[p] = 1'b1;
          lane_wr_first[p] = first;
          lane_wr_addr[p] = 8'(w.n % 256);
          lane_wr_data[p] = {2'(w.n / 256), 4'b0, value_i, value_q};
          memory[p * 256 + w.n % 256] = '{1'b1, 2'(w.n / 256), value_i, value_q};
        end
      end
      lane_lock[p] = lane_locked[p];
    end

    // the local entries count as unwritten after the old timing's last read
    if (cycle == restart_cycle + 3 || !current.synced) begin
      local_counting = 1'b0;
      for (int a = 0; a < 256; a++) begin
        memory[3 * 256 + a].written = 1'b0;
      end
    end

    // reads: the timeline in force until the restart reaches the read request
    if (previous_valid && cycle <= restart_cycle + 2) begin
      t = previous;
    end else begin
      t = current;
    end
    if (t.synced) begin
      int j;
      int serial;
      int frame_index;
      j = -1;
      if (t.phase == READ_PHASE - 1) j = 0;
      if (t.phase == READ_PHASE + 3) j = 1;
      if (t.phase == READ_PHASE + 7) j = 2;
      if (t.phase == READ_PHASE + 11 - FRAME_CYCLES && t.serial > t.first) j = 3;
      if (j >= 0) begin
        int n;
        int delay;
        bit all;
        int sum_i;
        int sum_q;
        soft_t s;
        serial = (j == 3) ? t.serial - 1 : t.serial;
        frame_index = (j == 3) ? mod(t.frame - 1, FRAMES) : t.frame;
        delay = delay_of[serial];
        n = mod(frame_index - delay, FRAMES) * 4 + j;
        all = 1'b1;
        sum_i = 0;
        sum_q = 0;
        for (int p = 0; p < 4; p++) begin
          entry_t e;
          e = memory[p * 256 + n % 256];
          if (p < 3 && !lane_locked[p]) begin
            all = 1'b0;
          end else if (!e.written) begin
            all = 1'b0;
            if (p < 3) begin
              count_masked_unwritten++;
            end
          end else if (e.index != 2'(n / 256)) begin
            all = 1'b0;
          end
          sum_i += signed13(e.i);
          sum_q += signed13(e.q);
          if (p < 3 && lane_wr_en[p] && lane_wr_addr[p] == 8'(n % 256)) begin
            count_forwarded++;
          end
        end
        s = '{default: 0};
        if (all) begin
          s.valid = 1'b1;
          s.i = 14'(sat(sum_i, 14));
          s.q = 14'(sat(sum_q, 14));
          if (sum_i != sat(sum_i, 14) || sum_q != sat(sum_q, 14)) begin
            count_sat++;
          end
          if (sat(sum_i, 14) >= 4096) count_clamp_high++;
          if (sat(sum_i, 14) < -4096) count_clamp_low++;
          for (int p = 0; p < 3; p++) begin
            if (lane_wr_en[p] && lane_wr_addr[p] == 8'(n % 256)) begin
              count_forwarded_valid++;
            end
          end
        end
        exp_soft[cycle + 5] = s;
        if (j == 0) begin
          err_t e;
          e.valid = 1'b1;
          e.i = s.valid ? 8'(slice_error(int'($signed(s.i)))) : 8'd0;
          e.q = s.valid ? 8'(slice_error(int'($signed(s.q)))) : 8'd0;
          e.tag = 8'(n / 4);
          exp_err[cycle + 6] = e;
          // word 7 of the previous frame, if that frame was sent
          if (t.serial > t.first && !(previous_valid && cycle <= restart_cycle + 2)) begin
            for (int p = 0; p < 3; p++) begin
              expect_tx(p, cycle + 7, {e.i, e.q}, 1'b0, 1'b0);
            end
          end
        end
      end
    end
  endtask

  task automatic check_cycle(int cycle);
    bit bad;
    checks++;
    bad = 1'b0;
    if (samp_take !== exp_samp[cycle].take || (exp_samp[cycle].take && (samp_odd !== exp_samp[cycle].odd || samp_sym !== exp_samp[cycle].sym))) begin
      $display("cycle %0d: samples take %b odd %b sym %0d, expected %b %b %0d", cycle, samp_take, samp_odd, samp_sym,
               exp_samp[cycle].take, exp_samp[cycle].odd, exp_samp[cycle].sym);
      bad = 1'b1;
    end
    if (soft_valid !== exp_soft[cycle].valid || soft_i !== exp_soft[cycle].i || soft_q !== exp_soft[cycle].q) begin
      $display("cycle %0d: soft %b %0d %0d, expected %b %0d %0d", cycle, soft_valid, $signed(soft_i), $signed(soft_q),
               exp_soft[cycle].valid, $signed(exp_soft[cycle].i), $signed(exp_soft[cycle].q));
      bad = 1'b1;
    end
    if (soft_valid === 1'b1) begin
      count_soft_valid++;
    end
    if (err_valid !== exp_err[cycle].valid || (err_valid === 1'b1 && (err_i !== exp_err[cycle].i || err_q !== exp_err[cycle].q || err_tag !== exp_err[cycle].tag))) begin
      $display("cycle %0d: error %b %0d %0d tag %0d, expected %b %0d %0d tag %0d", cycle, err_valid, $signed(err_i), $signed(err_q), err_tag,
               exp_err[cycle].valid, $signed(exp_err[cycle].i), $signed(exp_err[cycle].q), exp_err[cycle].tag);
      bad = 1'b1;
    end
    if (err_valid === 1'b1 && (err_i != 0 || err_q != 0)) begin
      count_err_nonzero++;
    end
    for (int p = 0; p < 3; p++) begin
      tx_t e;
      e = exp_tx[tx_slot(p, cycle)];
      if (tx_skip[p] !== !e.word || tx_data[p] !== (e.word ? e.data : 16'd0) || tx_mark[p] !== (e.word && e.mark)) begin
        $display("cycle %0d: lane %0d skip %b data %h mark %b, expected skip %b data %h mark %b", cycle, p, tx_skip[p], tx_data[p], tx_mark[p],
                 !e.word, e.data, e.mark);
        bad = 1'b1;
      end
      if (tx_skip[p] === 1'b0) begin
        count_words++;
      end
      if (tx_mark[p] === 1'b1) begin
        count_marks++;
      end
    end
    if (bad) begin
      errors++;
      if (errors > 20) begin
        $display("too many mismatches");
        $finish;
      end
    end
  endtask

  function automatic int arg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) begin
      return value;
    end
    return fallback;
  endfunction

  initial begin
    run_cycles = arg_int("cycles", 40000);
    gap = arg_int("gap", 5);
    delay_first = arg_int("delay", 8);
    delay_second = arg_int("delay2", delay_first);
    delay_change_at = arg_int("delay_change_at", -1);
    resync_at = arg_int("resync_at", -1);
    for (int p = 0; p < 3; p++) begin
      lat_base[p] = arg_int($sformatf("lat%0d", p), 17 * delay_first - 12 - 2 * p);
      lock_from[p] = arg_int($sformatf("lock%0d", p), 0);
      drop_at[p] = arg_int($sformatf("drop%0d", p), -1);
      relock_from[p] = arg_int($sformatf("relock%0d", p), -1);
    end
    step_lane = arg_int("step_lane", -1);
    step_start = arg_int("step_start", 0);
    step_period = arg_int("step_period", 68);
    step_max = arg_int("step_max", 12);
    if (!$value$plusargs("mutation=%s", mutation)) begin
      mutation = "";
    end

    exp_soft = new[run_cycles + 64];
    exp_err = new[run_cycles + 64];
    exp_samp = new[run_cycles + 64];
    exp_tx = new[3 * (run_cycles + 64)];
    for (int p = 0; p < 3; p++) begin
      lane_next_lock[p] = lock_from[p];
    end

    // the source starts a few frames before its superframe boundary
    src_phase = 4;
    src_frame = 250;
    current = '{default: 0};
    previous = '{default: 0};
    restart_cycle = -100;

    // checks that must fail: each breaks one mechanism of the units
    if (mutation == "forward") begin
      force u_align.fwd_q2 = '0;
    end
    if (mutation == "gate") begin
      force u_align.entry_take = 4'hf;
    end
    if (mutation == "index") begin
      force u_align.entry_take = u_align.take_q2;
    end
    if (mutation == "written") begin
      force u_align.written_now = 4'hf;
    end
    if (mutation == "local_clear") begin
      force u_align.locked = {u_align.synced & ~u_align.resync, u_align.lane_lock};
    end
    if (mutation == "local_start") begin
      force u_align.first_write = {u_align.wr_en[3], u_align.lane_wr_en & u_align.lane_wr_first};
    end
    if (mutation == "forward_open") begin
      force u_align.g_fwd[0].gate_enable = 1'b1;
      force u_align.g_fwd[1].gate_enable = 1'b1;
      force u_align.g_fwd[2].gate_enable = 1'b1;
      force u_align.g_fwd[3].gate_enable = 1'b1;
    end

    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      @(posedge clk);
      #1;
      rst_n = (cycle >= 3);
      if (mutation == "forward_closed" && cycle == 3) begin
        force u_align.g_fwd[0].gate_enable = 1'b0;
        force u_align.g_fwd[1].gate_enable = 1'b0;
        force u_align.g_fwd[2].gate_enable = 1'b0;
        force u_align.g_fwd[3].gate_enable = 1'b0;
      end
      model_cycle(cycle);
      @(negedge clk);
      check_cycle(cycle);
    end

    $display("settings: gap %0d delay %0d then %0d at %0d, resync at %0d, lanes lat %0d %0d %0d lock %0d %0d %0d drop %0d %0d %0d relock %0d %0d %0d step lane %0d mutation '%s'",
             gap, delay_first, delay_second, delay_change_at, resync_at, lat_base[0], lat_base[1], lat_base[2],
             lock_from[0], lock_from[1], lock_from[2], drop_at[0], drop_at[1], drop_at[2],
             relock_from[0], relock_from[1], relock_from[2], step_lane, mutation);
    $display("cycles checked %0d, soft valid %0d (saturated %0d, above 4096 %0d, below -4096 %0d), nonzero errors %0d",
             checks, count_soft_valid, count_sat, count_clamp_high, count_clamp_low, count_err_nonzero);
    $display("words %0d, marks %0d, restarts %0d, same-cycle lane reads %0d (%0d summed), lane entries masked as unwritten since locking %0d",
             count_words, count_marks, count_restarts, count_forwarded, count_forwarded_valid, count_masked_unwritten);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d mismatching cycles", errors);
    end
    $finish;
  end

endmodule
