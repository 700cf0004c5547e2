module meq_combiner
  import meq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   read_en,
  input  logic [9:0]             read_sym,

  output logic                   rd_en,
  output logic [9:0]             rd_sym,
  input  logic [3:0][PSUM_W-1:0] entry_i,
  input  logic [3:0][PSUM_W-1:0] entry_q,
  input  logic [3:0]             entry_take,

  output logic                   soft_valid,
  output logic [SOFT_W-1:0]      soft_i,
  output logic [SOFT_W-1:0]      soft_q,

  output logic                   err_valid,
  output logic [ERR_W-1:0]       err_i,
  output logic [ERR_W-1:0]       err_q,
  output logic [7:0]             err_tag
);

  // pipeline, with the read in cycle R at pin phase READ_PHASE - 1 + 4j:
  // R rd_en to the macros, R+3 entries, R+4 pair sums, R+5 soft on the pins,
  // R+6 error to the framers, whose output flops put it on the pins at R+7

  logic                 entry_due_q1;
  logic                 entry_due_q2;
  logic                 entry_due_q3;
  logic                 first_q1;
  logic                 first_q2;
  logic                 first_q3;
  logic                 first_q4;
  logic                 first_q5;
  logic                 sum_valid;
  logic [SOFT_W-1:0]    pair_low_i;
  logic [SOFT_W-1:0]    pair_high_i;
  logic [SOFT_W-1:0]    pair_low_q;
  logic [SOFT_W-1:0]    pair_high_q;
  logic [SOFT_W:0]      total_i;
  logic [SOFT_W:0]      total_q;
  logic [ERR_W-1:0]     slice_i;
  logic [ERR_W-1:0]     slice_q;

  function automatic logic [SOFT_W-1:0] sat14(input logic [SOFT_W:0] value);
    if (value[SOFT_W] != value[SOFT_W-1]) begin
      sat14 = {value[SOFT_W], {(SOFT_W - 1){~value[SOFT_W]}}};
    end else begin
      sat14 = value[SOFT_W-1:0];
    end
  endfunction

  // err = sat8(value - decision), with the decision the odd multiple of 64
  // nearest to the value and limited to -4032..4032
  function automatic logic [ERR_W-1:0] slicer(input logic [SOFT_W-1:0] value);
    logic signed [6:0]  level;
    logic signed [6:0]  level_limited;
    logic signed [SOFT_W+1:0] decision;
    logic signed [SOFT_W+1:0] diff;
    level = value[SOFT_W-1:7];
    if (level > 7'sd31) begin
      level_limited = 7'sd31;
    end else if (level < -7'sd32) begin
      level_limited = -7'sd32;
    end else begin
      level_limited = level;
    end
    decision = {{2{level_limited[6]}}, level_limited, 7'd64};
    diff = $signed({{2{value[SOFT_W-1]}}, value}) - decision;
    if (diff > 16'sd127) begin
      slicer = 8'sd127;
    end else if (diff < -16'sd128) begin
      slicer = -8'sd128;
    end else begin
      slicer = diff[ERR_W-1:0];
    end
  endfunction

  // read request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    rd_sym <= read_sym;
  end

  // the error belongs to the first read of a frame, symbol 4 x tag
  // The tag is taken at the read and passed on in R+3, since around a
  // resynchronization the next first read can follow in R+4, before the error
  // leaves in R+6. Each register's clock gate is its only load enable, open in reset.
  logic       read_tag_gate_enable;
  logic       read_tag_gclk;
  logic [7:0] read_tag;
  logic       tag_gate_enable;
  logic       tag_gclk;

  assign read_tag_gate_enable = !rst_n | (rd_en & (rd_sym[1:0] == 2'd0));
  assign tag_gate_enable = !rst_n | first_q3;

  meq_clock_gate u_read_tag_gate (
    .clk         (clk),
    .enable      (read_tag_gate_enable),
    .test_enable (test_mode),
    .gclk        (read_tag_gclk)
  );

  meq_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_gate_enable),
    .test_enable (test_mode),
    .gclk        (tag_gclk)
  );

  always_ff @(posedge read_tag_gclk) begin
    read_tag <= rd_sym[9:2];
  end

  always_ff @(posedge tag_gclk) begin
    err_tag <= read_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_due_q1 <= 1'b0;
      entry_due_q2 <= 1'b0;
      entry_due_q3 <= 1'b0;
      first_q1 <= 1'b0;
      first_q2 <= 1'b0;
      first_q3 <= 1'b0;
      first_q4 <= 1'b0;
      first_q5 <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      entry_due_q1 <= rd_en;
      entry_due_q2 <= entry_due_q1;
      entry_due_q3 <= entry_due_q2;
      first_q1 <= rd_en & (rd_sym[1:0] == 2'd0);
      first_q2 <= first_q1;
      first_q3 <= first_q2;
      first_q4 <= first_q3;
      first_q5 <= first_q4;
      sum_valid <= entry_due_q3 & (&entry_take);
    end
  end

  // pair sums
  always_ff @(posedge clk) begin
    pair_low_i <= {entry_i[0][PSUM_W-1], entry_i[0]} + {entry_i[1][PSUM_W-1], entry_i[1]};
    pair_high_i <= {entry_i[2][PSUM_W-1], entry_i[2]} + {entry_i[3][PSUM_W-1], entry_i[3]};
    pair_low_q <= {entry_q[0][PSUM_W-1], entry_q[0]} + {entry_q[1][PSUM_W-1], entry_q[1]};
    pair_high_q <= {entry_q[2][PSUM_W-1], entry_q[2]} + {entry_q[3][PSUM_W-1], entry_q[3]};
  end

  // soft output
  // the sums may hold unknown entries, so the output is cleared whenever a
  // take flag is low rather than relying on the entries themselves
  assign total_i = {pair_low_i[SOFT_W-1], pair_low_i} + {pair_high_i[SOFT_W-1], pair_high_i};
  assign total_q = {pair_low_q[SOFT_W-1], pair_low_q} + {pair_high_q[SOFT_W-1], pair_high_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      soft_i <= '0;
      soft_q <= '0;
    end else begin
      soft_valid <= sum_valid;
      soft_i <= sum_valid ? sat14(total_i) : '0;
      soft_q <= sum_valid ? sat14(total_q) : '0;
    end
  end

  // error
  assign slice_i = slicer(soft_i);
  assign slice_q = slicer(soft_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= first_q5;
    end
  end

  always_ff @(posedge clk) begin
    err_i <= soft_valid ? slice_i : '0;
    err_q <= soft_valid ? slice_q : '0;
  end

endmodule
