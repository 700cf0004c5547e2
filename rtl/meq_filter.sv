module meq_filter
  import meq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  input  logic                            samp_valid_pin,
  input  logic                            samp_valid,
  input  logic                            samp_odd,
  input  logic [SAMPLE_W-1:0]             samp_i,
  input  logic [SAMPLE_W-1:0]             samp_q,

  input  logic [TAPS-1:0][TAP_W-1:0]      tap_i,
  input  logic [TAPS-1:0][TAP_W-1:0]      tap_q,

  output logic                            psum_done,
  output logic [PSUM_W-1:0]               psum_i,
  output logic [PSUM_W-1:0]               psum_q
);

  localparam int N = TAPS_PER_CYCLE;
  localparam int SLOTS = 3 * N;
  localparam int HALF = (N + 1) / 2;
  localparam int SAMPLE_PAIR_W = 2 * SAMPLE_W;
  localparam int TAP_PAIR_W = 2 * TAP_W;
  localparam int PROD_W = SAMPLE_W + TAP_W;
  localparam int SUM_W = 27;
  localparam int SCALED_W = SUM_W - FILTER_SHIFT;
  localparam logic signed [SCALED_W-1:0] LIMIT_HIGH = SCALED_W'((1 << (PSUM_W - 1)) - 1);
  localparam logic signed [SCALED_W-1:0] LIMIT_LOW = -SCALED_W'(1 << (PSUM_W - 1));

  // symbol control
  logic       start;
  logic [6:1] busy;
  logic       gate_enable;
  logic       gclk;

  assign start = samp_valid & samp_odd;

  // the pin term opens the gate for the cycle in which the sample sits in the input flop. the gate is
  // open during reset, so the gated flops are also reset at a clock edge.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      gate_enable <= 1'b1;
    else
      gate_enable <= samp_valid_pin | start | (|busy[5:1]);

  meq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n)
      busy <= '0;
    else
      busy <= {busy[5:1], start};

  // sample window, newest first
  // the window's own clock gate is its only load enable. it is open while the reset is asserted, so that
  // a reset that is low from power-up still reaches the window at a clock edge.
  logic [TAPS-1:0][SAMPLE_PAIR_W-1:0] window;
  logic [TAPS-1:0][SAMPLE_PAIR_W-1:0] window_shift;
  logic [TAPS-1:0][SAMPLE_PAIR_W-1:0] window_next;
  logic                               window_gate_enable;
  logic                               window_gclk;

  assign window_shift = {window[TAPS-2:0], samp_i, samp_q};
  assign window_next = samp_valid ? window_shift : window;
  assign window_gate_enable = !rst_n | samp_valid;

  meq_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_gate_enable),
    .test_enable (test_mode),
    .gclk        (window_gclk)
  );

  always_ff @(posedge window_gclk or negedge rst_n)
    if (!rst_n)
      window <= '0;
    else
      window <= window_shift;

  // operand slots
  // slots 0 to N-1 follow the window between symbols and so serve taps 1 to N in the start cycle.
  // at the start the slots load tap 0 and taps N+1 up, then move down by N slots each cycle.
  logic [SLOTS-1:0][SAMPLE_PAIR_W-1:0] operand;
  logic [SLOTS-1:0][SAMPLE_PAIR_W-1:0] operand_start;

  always_comb
    for (int p = 0; p < SLOTS; p++)
      if (p == 0)
        operand_start[p] = {samp_i, samp_q};
      else if (N + p < TAPS)
        operand_start[p] = window[N + p - 1];
      else
        operand_start[p] = '0;

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n)
      operand <= '0;
    else if (start)
      operand <= operand_start;
    else if (busy[1] | busy[2])
      operand[2*N-1:0] <= operand[SLOTS-1:N];
    else
      operand[N-1:0] <= window_next[N-1:0];

  // coefficient slots, one set ahead of the operands
  logic [3:0][N-1:0][TAP_PAIR_W-1:0] coeff_set;
  logic [N-1:0][TAP_PAIR_W-1:0]      coeff;
  logic [1:0]                        coeff_select;

  always_comb
    for (int j = 0; j < N; j++) begin
      coeff_set[0][j] = {tap_i[j + 1], tap_q[j + 1]};
      for (int s = 1; s < 4; s++) begin
        int p;
        p = (s - 1) * N + j;
        if (p == 0)
          coeff_set[s][j] = {tap_i[0], tap_q[0]};
        else if (N + p < TAPS)
          coeff_set[s][j] = {tap_i[N + p], tap_q[N + p]};
        else
          coeff_set[s][j] = '0;
      end
    end

  always_comb
    if (start)
      coeff_select = 2'd1;
    else if (busy[1])
      coeff_select = 2'd2;
    else if (busy[2])
      coeff_select = 2'd3;
    else
      coeff_select = 2'd0;

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n)
      coeff <= '0;
    else
      coeff <= coeff_set[coeff_select];

  // products
  // products, partial sums and the accumulator load in every open cycle and carry no reset: the busy
  // bits mark the cycles in which they hold a symbol, and the accumulator restarts at each symbol.
  logic signed [PROD_W-1:0] prod_ii [N];
  logic signed [PROD_W-1:0] prod_qq [N];
  logic signed [PROD_W-1:0] prod_iq [N];
  logic signed [PROD_W-1:0] prod_qi [N];

  always_ff @(posedge gclk)
    for (int j = 0; j < N; j++) begin
      prod_ii[j] <= $signed(operand[j][SAMPLE_PAIR_W-1:SAMPLE_W]) * $signed(coeff[j][TAP_PAIR_W-1:TAP_W]);
      prod_qq[j] <= $signed(operand[j][SAMPLE_W-1:0]) * $signed(coeff[j][TAP_W-1:0]);
      prod_iq[j] <= $signed(operand[j][SAMPLE_PAIR_W-1:SAMPLE_W]) * $signed(coeff[j][TAP_W-1:0]);
      prod_qi[j] <= $signed(operand[j][SAMPLE_W-1:0]) * $signed(coeff[j][TAP_PAIR_W-1:TAP_W]);
    end

  // partial sums, two halves of the slots
  logic signed [SUM_W-1:0] part_re [2];
  logic signed [SUM_W-1:0] part_im [2];
  logic signed [SUM_W-1:0] part_re_next [2];
  logic signed [SUM_W-1:0] part_im_next [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      part_re_next[h] = '0;
      part_im_next[h] = '0;
    end
    for (int j = 0; j < N; j++) begin
      part_re_next[j / HALF] = part_re_next[j / HALF] + SUM_W'(prod_ii[j]) - SUM_W'(prod_qq[j]);
      part_im_next[j / HALF] = part_im_next[j / HALF] + SUM_W'(prod_iq[j]) + SUM_W'(prod_qi[j]);
    end
  end

  always_ff @(posedge gclk)
    for (int h = 0; h < 2; h++) begin
      part_re[h] <= part_re_next[h];
      part_im[h] <= part_im_next[h];
    end

  // accumulator, seeded with the rounding constant
  logic signed [SUM_W-1:0] acc_re;
  logic signed [SUM_W-1:0] acc_im;
  logic signed [SUM_W-1:0] seed_re;
  logic signed [SUM_W-1:0] seed_im;

  assign seed_re = busy[2] ? SUM_W'(1 << (FILTER_SHIFT - 1)) : acc_re;
  assign seed_im = busy[2] ? SUM_W'(1 << (FILTER_SHIFT - 1)) : acc_im;

  always_ff @(posedge gclk) begin
    acc_re <= seed_re + part_re[0] + part_re[1];
    acc_im <= seed_im + part_im[0] + part_im[1];
  end

  // scale and limit
  logic signed [SCALED_W-1:0] scaled_re;
  logic signed [SCALED_W-1:0] scaled_im;

  assign scaled_re = acc_re[SUM_W-1:FILTER_SHIFT];
  assign scaled_im = acc_im[SUM_W-1:FILTER_SHIFT];

  always_comb begin
    if (scaled_re > LIMIT_HIGH)
      psum_i = LIMIT_HIGH[PSUM_W-1:0];
    else if (scaled_re < LIMIT_LOW)
      psum_i = LIMIT_LOW[PSUM_W-1:0];
    else
      psum_i = scaled_re[PSUM_W-1:0];

    if (scaled_im > LIMIT_HIGH)
      psum_q = LIMIT_HIGH[PSUM_W-1:0];
    else if (scaled_im < LIMIT_LOW)
      psum_q = LIMIT_LOW[PSUM_W-1:0];
    else
      psum_q = scaled_im[PSUM_W-1:0];
  end

  assign psum_done = busy[6];

endmodule
