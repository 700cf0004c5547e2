`timescale 1ns / 10ps

module regressor_tb;
  import meq_pkg::*;

  localparam int FRAMES_RUN = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #5 clk = ~clk;

  logic                  samp_take;
  logic                  samp_odd;
  logic [9:0]            samp_sym;
  logic [SAMPLE_W-1:0]   samp_i;
  logic [SAMPLE_W-1:0]   samp_q;
  logic                  resync;
  logic [3:0]            err_in_valid;
  logic [3:0][ERR_W-1:0] err_in_i;
  logic [3:0][ERR_W-1:0] err_in_q;
  logic [3:0][7:0]       err_in_tag;
  logic [3:0]            err_valid;
  logic [3:0][ERR_W-1:0] err_i;
  logic [3:0][ERR_W-1:0] err_q;
  logic [3:0][7:0]       err_tag;
  logic [3:0]            drop;
  logic [3:0]            hist_req;
  logic [3:0][9:0]       hist_sym;
  logic [3:0]            hist_rvalid;
  logic [3:0][31:0]      hist_rdata;

  meq_regressor dut (.*);

  // model of the history and of the age check
  // model_hist is kept by slot and model_symbol by the symbol of the timing that wrote it
  logic [31:0] model_hist [SYMBOLS];
  logic [31:0] model_symbol [SYMBOLS];
  logic [15:0] model_even;
  logic        model_write_valid;
  logic [9:0]  model_write_sym;
  logic [9:0]  model_write_slot;
  logic [31:0] model_write_data;
  logic [9:0]  model_newest;
  int          model_written;
  int          model_last_slot;
  int          model_base;
  int          errors;
  int          checked_words;
  int          checked_errors;
  int          dropped;

  function automatic logic [7:0] round8(input logic [9:0] x);
    int value;
    value = ($signed(x) + 2) >>> 2;
    if (value > 127) value = 127;
    return 8'(value);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      model_write_valid <= 1'b0;
      model_written <= 0;
      model_newest <= '0;
      model_last_slot <= -1;
      model_base <= 0;
    end else begin
      model_write_valid <= samp_take && samp_odd;
      if (samp_take && !samp_odd) model_even <= {round8(samp_i), round8(samp_q)};
      if (samp_take && samp_odd) begin
        model_write_sym <= samp_sym;
        model_write_slot <= 10'(int'(samp_sym) + model_base);
        model_write_data <= {round8(samp_i), round8(samp_q), model_even};
      end
      if (model_write_valid) begin
        model_newest <= model_write_sym;
        model_last_slot <= int'(model_write_slot);
        model_hist[model_write_slot] <= model_write_data;
        model_symbol[model_write_sym] <= model_write_data;
      end
      // new timing from the first multiple of four after the newest slot written
      if (resync) model_base <= (model_last_slot + 4) & (SYMBOLS - 4);
      if (resync) model_written <= 0;
      else if (model_write_valid && model_written < SYMBOLS) model_written <= model_written + 1;
    end
  end

  // expected outcome of each error, two cycles after it is taken
  // a passed error carries the tag of its symbol's slot
  logic [3:0]       expect_pass [2];
  logic [3:0]       expect_valid [2];
  logic [3:0][23:0] expect_word [2];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      int age;
      age = (int'(model_newest) - 4 * int'(err_in_tag[s])) & (SYMBOLS - 1);
      expect_pass[0][s] <= age + HIST_BURST <= model_written && age <= HIST_MAX_AGE;
      expect_word[0][s] <= {err_in_i[s], err_in_q[s], 8'(int'(err_in_tag[s]) + model_base / 4)};
    end
    expect_valid[0] <= rst_n ? err_in_valid : '0;
    expect_pass[1] <= expect_pass[0];
    expect_valid[1] <= expect_valid[0];
    expect_word[1] <= expect_word[0];
    if (rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if (expect_valid[1][s]) begin
          checked_errors++;
          if (err_valid[s] !== expect_pass[1][s] || drop[s] !== !expect_pass[1][s]) begin
            errors++;
            $display("error: stream %0d pass %b valid %b drop %b", s, expect_pass[1][s], err_valid[s], drop[s]);
          end
          if (err_valid[s] && {err_i[s], err_q[s], err_tag[s]} !== expect_word[1][s]) begin
            errors++;
            $display("error: stream %0d passed %h expected %h", s, {err_i[s], err_q[s], err_tag[s]}, expect_word[1][s]);
          end
          if (drop[s]) dropped++;
        end else if (err_valid[s] || drop[s]) begin
          errors++;
          $display("error: stream %0d spurious output", s);
        end
      end
    end
  end

  // bursts: each unit keeps a list of the slots and words still owed
  int          owed [4][$];
  logic [31:0] owed_word [4][$];
  int          outstanding [4];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int u = 0; u < 4; u++) begin
        if (hist_rvalid[u]) begin
          if (owed[u].size() == 0) begin
            errors++;
            $display("error: unit %0d unexpected history word", u);
          end else begin
            int slot;
            logic [31:0] word;
            slot = owed[u].pop_front();
            word = owed_word[u].pop_front();
            checked_words++;
            if (hist_rdata[u] !== word) begin
              errors++;
              $display("error: unit %0d slot %0d got %h expected %h", u, slot, hist_rdata[u], word);
            end
          end
        end
      end
    end
  end

  // errors passed around the resynchronization of frame 300, and their bursts
  // Each is taken in a cycle from phase 2 to 5, the last one in the resync cycle, and its
  // burst is asked for once the new timing has written symbols 0 to 14. The age-768 error
  // asks for its burst some 235 new symbols on, a few writes before its oldest entry is overwritten.
  localparam int KEPT = 5;
  localparam int KEPT_STREAM [KEPT] = '{0, 1, 2, 3, 0};
  localparam int KEPT_PHASE [KEPT] = '{2, 3, 4, 5, 5};
  localparam int KEPT_TAG [KEPT] = '{1, 2, 3, 0, 108};
  localparam int KEPT_FRAME [KEPT] = '{304, 304, 304, 304, 359};

  logic [31:0] kept_word [KEPT][HIST_BURST];
  logic [7:0]  kept_tag [KEPT];
  bit          kept_passed [KEPT];
  int          kept_words;

  function automatic bit quiet_frame(input int f);
    return (f >= 296 && f < 306) || (f >= 356 && f < 362);
  endfunction

  // stimulus
  int phase;
  int frame;
  int burst_count [4];
  int sym_base;

  initial begin
    samp_take = 0;
    samp_odd = 0;
    samp_sym = 0;
    samp_i = 0;
    samp_q = 0;
    resync = 0;
    err_in_valid = '0;
    err_in_i = '0;
    err_in_q = '0;
    err_in_tag = '0;
    hist_req = '0;
    hist_sym = '0;
    errors = 0;
    sym_base = 0;
    checked_words = 0;
    checked_errors = 0;
    dropped = 0;
    kept_words = 0;
    for (int u = 0; u < 4; u++) burst_count[u] = 0;
    for (int k = 0; k < KEPT; k++) kept_passed[k] = 0;
    if ($test$plusargs("waiting_open")) begin
      force dut.g_waiting[0].gate_enable = 1'b1;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    if ($test$plusargs("waiting_closed")) begin
      force dut.g_waiting[0].gate_enable = 1'b0;
    end

    for (frame = 0; frame < FRAMES_RUN; frame++) begin
      for (phase = 0; phase < FRAME_CYCLES; phase++) begin
        @(negedge clk);
        samp_take = phase < 16 && phase % 2 == 0;
        samp_odd = phase % 4 == 2;
        // restart the symbol count as the frame timer does at a resynchronization,
        // at a symbol that puts the room limit on a whole error symbol
        if (frame == 300 && phase == 4) sym_base = ((1 - HIST_BURST) & 3) - (frame * 4 + 1);
        if (frame == 450 && phase == 4) sym_base = ((2 - HIST_BURST) & 3) - (frame * 4 + 1);
        // two resynchronizations with no write between them, which must leave the base alone
        if (frame == 520 && phase == 4) sym_base = -(frame * 4 + 1);
        if (frame == 520 && phase == 6) samp_take = 0;
        if (frame == 520 && phase == 8) sym_base = -(frame * 4 + 2);
        samp_sym = 10'((sym_base + frame * 4 + phase / 4) & (SYMBOLS - 1));
        samp_i = 10'($urandom);
        samp_q = 10'($urandom);
        if (phase == 0 && frame % 128 == 0) begin
          samp_i = 10'h1FF;
          samp_q = 10'h200;
        end
        resync = ((frame == 300 || frame == 450 || frame == 520) && phase == 5) || (frame == 520 && phase == 9);

        err_in_valid = '0;
        for (int s = 0; s < 4; s++) begin
          if ($urandom_range(0, 7) == 0) begin
            err_in_valid[s] = 1'b1;
            err_in_i[s] = 8'($urandom);
            err_in_q[s] = 8'($urandom);
            err_in_tag[s] = 8'(frame - $urandom_range(0, 200));
          end
        end

        // errors at the edges of the age check: W and the age limit
        if ($urandom_range(0, 3) == 0) begin
          err_in_valid[0] = 1'b1;
          err_in_tag[0] = 8'((int'(model_newest) - model_written + HIST_BURST + $urandom_range(0, 4) - 1) >>> 2);
        end
        if ($urandom_range(0, 3) == 0) begin
          err_in_valid[1] = 1'b1;
          err_in_tag[1] = 8'((int'(model_newest) - HIST_MAX_AGE + $urandom_range(0, 8) - 4) >>> 2);
        end

        // kept errors: the symbol's words as the old timing wrote them, and the slot tag
        for (int k = 0; k < KEPT; k++) begin
          int s;
          s = KEPT_STREAM[k];
          if (frame == 300 && phase == KEPT_PHASE[k]) begin
            err_in_valid[s] = 1'b1;
            err_in_i[s] = 8'($urandom_range(1, 255));
            err_in_q[s] = 8'($urandom);
            err_in_tag[s] = 8'(KEPT_TAG[k]);
            for (int e = 0; e < HIST_BURST; e++) kept_word[k][e] = model_symbol[(4 * KEPT_TAG[k] - e) & (SYMBOLS - 1)];
          end
          if (frame == 300 && phase == KEPT_PHASE[k] + 2 && err_valid[s]) begin
            kept_passed[k] = 1;
            kept_tag[k] = err_tag[s];
          end
        end

        hist_req = '0;
        for (int u = 0; u < 4; u++) begin
          outstanding[u] = (owed[u].size() + HIST_BURST - 1) / HIST_BURST;
          if (model_written > 40 && !quiet_frame(frame) && outstanding[u] < 2 && $urandom_range(0, 3) == 0) begin
            int slot;
            slot = (model_last_slot - $urandom_range(4, 30)) & (SYMBOLS - 1);
            hist_req[u] = 1'b1;
            hist_sym[u] = 10'(slot);
            for (int k = 0; k < HIST_BURST; k++) begin
              owed[u].push_back((slot - k) & (SYMBOLS - 1));
              owed_word[u].push_back(model_hist[(slot - k) & (SYMBOLS - 1)]);
            end
            burst_count[u]++;
          end
        end
        for (int k = 0; k < KEPT; k++) begin
          int u;
          u = KEPT_STREAM[k];
          if (frame == KEPT_FRAME[k] && phase == 0) begin
            if (!kept_passed[k]) begin
              errors++;
              $display("error: kept error %0d was not passed", k);
            end else begin
              hist_req[u] = 1'b1;
              hist_sym[u] = {kept_tag[k], 2'b00};
              for (int e = 0; e < HIST_BURST; e++) begin
                owed[u].push_back((4 * kept_tag[k] - e) & (SYMBOLS - 1));
                owed_word[u].push_back(kept_word[k][e]);
              end
              kept_words += HIST_BURST;
              burst_count[u]++;
            end
          end
        end
      end
    end

    @(negedge clk);
    samp_take = 0;
    err_in_valid = '0;
    hist_req = '0;
    repeat (200) @(posedge clk);
    for (int u = 0; u < 4; u++) begin
      if (owed[u].size() != 0) begin
        errors++;
        $display("error: unit %0d still owed %0d words", u, owed[u].size());
      end
    end
    $display("bursts %0d %0d %0d %0d, words %0d (%0d kept over a resync), errors checked %0d, dropped %0d",
             burst_count[0], burst_count[1], burst_count[2], burst_count[3], checked_words, kept_words,
             checked_errors, dropped);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d", errors);
    $finish;
  end

endmodule
