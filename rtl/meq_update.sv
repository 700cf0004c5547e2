module meq_update
  import meq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        err_valid_pin,
  input  logic                        hist_rvalid_pin,
  input  logic                        tap_req_pin,

  input  logic                        err_valid,
  input  logic [ERR_W-1:0]            err_i,
  input  logic [ERR_W-1:0]            err_q,
  input  logic [7:0]                  err_tag,

  input  logic                        hist_rvalid,
  input  logic [31:0]                 hist_rdata,

  input  logic                        tap_req,
  input  logic                        tap_write,
  input  logic [TAP_ADDR_W-1:0]       tap_addr,
  input  logic [31:0]                 tap_wdata,

  input  logic [3:0]                  cfg_mu_shift,
  input  logic                        cfg_adapt,

  output logic                        hist_req,
  output logic [9:0]                  hist_sym,
  output logic                        tap_ack,
  output logic                        tap_rdata_load,
  output logic [31:0]                 tap_rdata,
  output logic                        drop,
  output logic                        ready,

  output logic [TAPS-1:0][TAP_W-1:0]  tap_i,
  output logic [TAPS-1:0][TAP_W-1:0]  tap_q,

  output logic                        bank_en0,
  output logic                        bank_we0,
  output logic [7:0]                  bank_addr0,
  output logic [31:0]                 bank_wdata0,
  output logic                        bank_en1,
  output logic [7:0]                  bank_addr1,
  input  logic [31:0]                 bank_rdata1
);

  localparam int CONTEXTS = 4;
  localparam int BURST = HIST_BURST;
  localparam int COUNT_W = $clog2(BURST + 1);
  localparam int ENTRY_W = $clog2(BURST);
  localparam int PRODUCT_W = ERR_W + HIST_W;
  localparam int GRAD_W = PRODUCT_W + 1;
  localparam int DIFF_W = ACC_W + 3;
  localparam logic [TAP_ADDR_W-1:0] LAST_TAP = TAP_ADDR_W'(TAPS - 1);
  localparam logic signed [DIFF_W-1:0] ACC_HIGH = DIFF_W'((1 << (ACC_W - 1)) - 1);
  localparam logic signed [DIFF_W-1:0] ACC_LOW = -DIFF_W'(1 << (ACC_W - 1));

  // clock gate
  // the pin terms open the gate for the cycle in which a pulse sits in its input flop. every action
  // below is qualified by the enable, so a cycle with the gate closed changes nothing.
  logic gate_enable;
  logic active;
  logic work;
  logic gclk;

  assign active = gate_enable;

  // the gate is open during reset, so the gated flops are also reset at a clock edge. a reset that is
  // already low at power-up gives them no reset edge in a two-state simulation.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      gate_enable <= 1'b1;
    else
      gate_enable <= err_valid_pin | hist_rvalid_pin | tap_req_pin | work;

  meq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // state
  logic                  clear_on;
  logic [TAP_ADDR_W-1:0] clear_addr;
  logic                  tap_pending;
  logic [2:1]            read_wait;
  logic [4:1]            stage_valid;
  logic                  pass_on;
  logic                  pass_two;
  logic [TAP_ADDR_W-1:0] pass_tap;
  logic [3:0]            pass_shift;
  logic [1:0]            pass_size;
  logic [2:0]            total;
  logic [2:0]            unrequested;
  logic [1:0]            outstanding;
  logic [1:0]            alloc_ptr;
  logic [1:0]            request_ptr;
  logic [1:0]            receive_ptr;
  logic [1:0]            pass_ptr;
  logic [1:0]            pass_next_ptr;

  // error contexts, two queued and two in a pass
  logic [ERR_W-1:0]   ctx_err_i [CONTEXTS];
  logic [ERR_W-1:0]   ctx_err_q [CONTEXTS];
  logic [7:0]         ctx_tag [CONTEXTS];
  logic [31:0]        ctx_hist [CONTEXTS][BURST];
  logic [COUNT_W-1:0] ctx_count [CONTEXTS];

  assign ready = !clear_on;
  assign pass_size = pass_on ? (pass_two ? 2'd2 : 2'd1) : 2'd0;
  assign pass_next_ptr = pass_ptr + 2'd1;

  assign work = clear_on | tap_pending | pass_on | (|stage_valid) | (|read_wait) | (total != 3'd0);

  // boundary decisions
  logic boundary;
  logic tap_start;
  logic tap_write_start;
  logic tap_read_start;
  logic pass_start;

  assign boundary = ready & !pass_on & !(|stage_valid) & !(|read_wait);
  assign tap_start = active & boundary & tap_pending;
  assign tap_write_start = tap_start & tap_write;
  assign tap_read_start = tap_start & !tap_write;
  assign pass_start = active & boundary & !tap_pending & (total != 3'd0);

  // error queue
  logic [2:0] queued;
  logic       err_offer;
  logic       queue_full;
  logic       err_take;

  assign queued = total - {1'b0, pass_size};
  assign err_offer = active & err_valid & cfg_adapt & ((err_i != '0) | (err_q != '0));
  assign queue_full = (queued == 3'd2) & !pass_start;
  assign err_take = err_offer & !queue_full;
  assign drop = err_offer & queue_full;

  always_ff @(posedge gclk)
    if (err_take) begin
      ctx_err_i[alloc_ptr] <= err_i;
      ctx_err_q[alloc_ptr] <= err_q;
      ctx_tag[alloc_ptr] <= err_tag;
    end

  // history bursts
  logic receive;
  logic receive_last;

  assign hist_req = active & (unrequested != 3'd0) & (outstanding != 2'd2);
  assign hist_sym = {ctx_tag[request_ptr], 2'b00};
  assign receive = active & hist_rvalid & (outstanding != 2'd0);
  assign receive_last = receive & (ctx_count[receive_ptr] == COUNT_W'(BURST - 1));

  // one clock gate per history entry, its only load enable
  // every new gate is open while the reset is asserted, so that a reset that is low from power-up
  // still reaches its flops at a clock edge
  for (genvar n = 0; n < CONTEXTS * BURST; n++) begin : g_ctx_hist
    logic        gate_enable;
    logic        entry_gclk;
    logic [31:0] word;

    assign gate_enable = !rst_n | (receive & (receive_ptr == 2'(n / BURST)) & (ctx_count[n / BURST] == COUNT_W'(n % BURST)));

    meq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (test_mode),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk)
      word <= hist_rdata;

    assign ctx_hist[n / BURST][n % BURST] = word;
  end

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n)
      for (int c = 0; c < CONTEXTS; c++)
        ctx_count[c] <= '0;
    else begin
      if (err_take)
        ctx_count[alloc_ptr] <= '0;
      if (receive)
        ctx_count[receive_ptr] <= ctx_count[receive_ptr] + COUNT_W'(1);
    end

  // pass issue, one tap a cycle while the entries it needs are in
  logic [TAP_ADDR_W-2:0] entry;
  logic [ENTRY_W-1:0]    entry_index;
  logic                  have_first;
  logic                  have_second;
  logic                  issue;
  logic                  pass_end;

  assign entry = pass_tap[TAP_ADDR_W-1:1];
  assign have_first = ctx_count[pass_ptr] > COUNT_W'(entry);
  assign have_second = !pass_two | (ctx_count[pass_next_ptr] > COUNT_W'(entry));
  assign issue = active & pass_on & have_first & have_second;
  assign pass_end = issue & (pass_tap == LAST_TAP);

  // counters and pointers
  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      total <= '0;
      unrequested <= '0;
      outstanding <= '0;
      alloc_ptr <= '0;
      request_ptr <= '0;
      receive_ptr <= '0;
      pass_ptr <= '0;
    end else begin
      total <= total + 3'(err_take) - (pass_end ? 3'(pass_size) : 3'd0);
      unrequested <= unrequested + 3'(err_take) - 3'(hist_req);
      outstanding <= outstanding + 2'(hist_req) - 2'(receive_last);
      if (err_take)
        alloc_ptr <= alloc_ptr + 2'd1;
      if (hist_req)
        request_ptr <= request_ptr + 2'd1;
      if (receive_last)
        receive_ptr <= receive_ptr + 2'd1;
      if (pass_end)
        pass_ptr <= pass_ptr + pass_size;
    end

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      pass_on <= 1'b0;
      pass_two <= 1'b0;
      pass_tap <= '0;
      pass_shift <= '0;
    end else if (pass_start) begin
      pass_on <= 1'b1;
      pass_two <= total >= 3'd2;
      pass_tap <= '0;
      pass_shift <= cfg_mu_shift;
    end else if (issue) begin
      pass_tap <= pass_tap + TAP_ADDR_W'(1);
      if (pass_end)
        pass_on <= 1'b0;
    end

  // errors of the pass; a one-error pass runs the second gradient on zeros
  logic signed [ERR_W-1:0] pass_err_i [2];
  logic signed [ERR_W-1:0] pass_err_q [2];

  always_ff @(posedge gclk)
    if (pass_start) begin
      pass_err_i[0] <= ctx_err_i[pass_ptr];
      pass_err_q[0] <= ctx_err_q[pass_ptr];
      pass_err_i[1] <= (total >= 3'd2) ? ctx_err_i[pass_next_ptr] : '0;
      pass_err_q[1] <= (total >= 3'd2) ? ctx_err_q[pass_next_ptr] : '0;
    end

  // gradient pipeline
  // pipeline data registers carry no reset: stage_valid marks what they hold, and the second error's
  // sample is forced to zero in a one-error pass so that an unwritten context never reaches the bank.
  logic [31:0]                  first_word;
  logic [31:0]                  second_word;
  logic signed [HIST_W-1:0]     s1_r_i [2];
  logic signed [HIST_W-1:0]     s1_r_q [2];
  logic [TAP_ADDR_W-1:0]        s1_tap;
  logic signed [PRODUCT_W-1:0]  s2_ii [2];
  logic signed [PRODUCT_W-1:0]  s2_qq [2];
  logic signed [PRODUCT_W-1:0]  s2_qi [2];
  logic signed [PRODUCT_W-1:0]  s2_iq [2];
  logic [TAP_ADDR_W-1:0]        s2_tap;
  logic signed [GRAD_W-1:0]     s3_grad_i [2];
  logic signed [GRAD_W-1:0]     s3_grad_q [2];
  logic [TAP_ADDR_W-1:0]        s3_tap;
  logic signed [GRAD_W-1:0]     s4_step_i [2];
  logic signed [GRAD_W-1:0]     s4_step_q [2];
  logic [TAP_ADDR_W-1:0]        s4_tap;

  // an idle pass can point past the last entry of a burst
  assign entry_index = (entry < BURST) ? entry[ENTRY_W-1:0] : '0;
  assign first_word = ctx_hist[pass_ptr][entry_index];
  assign second_word = pass_two ? ctx_hist[pass_next_ptr][entry_index] : '0;

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:1], issue};

  // taps 2i and 2i+1 take the odd and the even sample of entry i
  always_ff @(posedge gclk) begin
    if (pass_tap[0]) begin
      s1_r_i[0] <= first_word[15:8];
      s1_r_q[0] <= first_word[7:0];
      s1_r_i[1] <= second_word[15:8];
      s1_r_q[1] <= second_word[7:0];
    end else begin
      s1_r_i[0] <= first_word[31:24];
      s1_r_q[0] <= first_word[23:16];
      s1_r_i[1] <= second_word[31:24];
      s1_r_q[1] <= second_word[23:16];
    end
    s1_tap <= pass_tap;
  end

  always_ff @(posedge gclk) begin
    for (int e = 0; e < 2; e++) begin
      s2_ii[e] <= pass_err_i[e] * s1_r_i[e];
      s2_qq[e] <= pass_err_q[e] * s1_r_q[e];
      s2_qi[e] <= pass_err_q[e] * s1_r_i[e];
      s2_iq[e] <= pass_err_i[e] * s1_r_q[e];
    end
    s2_tap <= s1_tap;
  end

  always_ff @(posedge gclk) begin
    for (int e = 0; e < 2; e++) begin
      s3_grad_i[e] <= GRAD_W'(s2_ii[e]) + GRAD_W'(s2_qq[e]);
      s3_grad_q[e] <= GRAD_W'(s2_qi[e]) - GRAD_W'(s2_iq[e]);
    end
    s3_tap <= s2_tap;
  end

  // step d = (g + 2^(s-1)) >>> s, written as a shift by s-1, an increment and a shift by one
  function automatic logic signed [GRAD_W-1:0] round_step(logic signed [GRAD_W-1:0] grad, logic [3:0] shift);
    logic signed [GRAD_W-1:0] partial;
    logic signed [GRAD_W-1:0] bumped;
    partial = grad >>> (shift - 4'd1);
    bumped = partial + GRAD_W'(1);
    if (shift == 4'd0)
      return grad;
    else
      return bumped >>> 1;
  endfunction

  always_ff @(posedge gclk) begin
    for (int e = 0; e < 2; e++) begin
      s4_step_i[e] <= round_step(s3_grad_i[e], pass_shift);
      s4_step_q[e] <= round_step(s3_grad_q[e], pass_shift);
    end
    s4_tap <= s3_tap;
  end

  // bank read data, registered on the edge after it appears
  logic [31:0] read_data;

  always_ff @(posedge gclk)
    read_data <= bank_rdata1;

  // tap accumulate, from the read register through the sum to the write port in one cycle
  logic signed [DIFF_W-1:0] diff_i;
  logic signed [DIFF_W-1:0] diff_q;
  logic [ACC_W-1:0]         new_i;
  logic [ACC_W-1:0]         new_q;

  assign diff_i = DIFF_W'($signed(read_data[31:16])) - DIFF_W'(s4_step_i[0]) - DIFF_W'(s4_step_i[1]);
  assign diff_q = DIFF_W'($signed(read_data[15:0])) - DIFF_W'(s4_step_q[0]) - DIFF_W'(s4_step_q[1]);

  always_comb begin
    if (diff_i > ACC_HIGH)
      new_i = ACC_HIGH[ACC_W-1:0];
    else if (diff_i < ACC_LOW)
      new_i = ACC_LOW[ACC_W-1:0];
    else
      new_i = diff_i[ACC_W-1:0];

    if (diff_q > ACC_HIGH)
      new_q = ACC_HIGH[ACC_W-1:0];
    else if (diff_q < ACC_LOW)
      new_q = ACC_LOW[ACC_W-1:0];
    else
      new_q = diff_q[ACC_W-1:0];
  end

  // bank ports
  // a pass reads tap k two cycles before it writes it, so a read and a write in one cycle always
  // name different entries. passes and tap accesses start only at a boundary with the pipeline empty,
  // so the next read of any entry comes at least one cycle after its last write.
  logic write_back;

  assign write_back = active & stage_valid[4];

  assign bank_en0 = (active & clear_on) | write_back | tap_write_start;
  assign bank_we0 = bank_en0;
  assign bank_addr0 = {3'b000, clear_on ? clear_addr : (stage_valid[4] ? s4_tap : tap_addr)};
  assign bank_wdata0 = stage_valid[4] ? {new_i, new_q} : (clear_on ? '0 : tap_wdata);

  assign bank_en1 = (active & stage_valid[2]) | tap_read_start;
  assign bank_addr1 = {3'b000, stage_valid[2] ? s2_tap : tap_addr};

  // tap registers, loaded with the bank, one clock gate per tap
  // a write-back and a tap write never meet, since a tap access starts only with the pipeline empty
  logic [TAP_W-1:0] tap_load_i;
  logic [TAP_W-1:0] tap_load_q;

  assign tap_load_i = write_back ? new_i[ACC_W-1:ACC_W-TAP_W] : tap_wdata[31:32-TAP_W];
  assign tap_load_q = write_back ? new_q[ACC_W-1:ACC_W-TAP_W] : tap_wdata[15:16-TAP_W];

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic             gate_enable;
    logic             tap_gclk;
    logic [TAP_W-1:0] value_i;
    logic [TAP_W-1:0] value_q;

    assign gate_enable = !rst_n | (write_back & (s4_tap == TAP_ADDR_W'(k))) | (tap_write_start & (tap_addr == TAP_ADDR_W'(k)));

    meq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (test_mode),
      .gclk        (tap_gclk)
    );

    always_ff @(posedge tap_gclk or negedge rst_n)
      if (!rst_n) begin
        value_i <= '0;
        value_q <= '0;
      end else begin
        value_i <= tap_load_i;
        value_q <= tap_load_q;
      end

    assign tap_i[k] = value_i;
    assign tap_q[k] = value_q;
  end

  // tap access
  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      tap_pending <= 1'b0;
      read_wait <= '0;
    end else begin
      if (tap_start)
        tap_pending <= 1'b0;
      else if (active & tap_req)
        tap_pending <= 1'b1;
      read_wait <= {read_wait[1], tap_read_start};
    end

  assign tap_ack = tap_write_start | (active & read_wait[2]);
  assign tap_rdata_load = active & read_wait[2];
  assign tap_rdata = read_data;

  // bank clear after reset
  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      clear_on <= 1'b1;
      clear_addr <= '0;
    end else if (active & clear_on) begin
      clear_addr <= clear_addr + TAP_ADDR_W'(1);
      if (clear_addr == LAST_TAP)
        clear_on <= 1'b0;
    end

endmodule
