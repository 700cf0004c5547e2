module meq_deframer
  import meq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,

  input  logic        word_valid,
  input  logic        word_mark,
  input  logic [15:0] word_data,

  output logic        lock,
  output logic        lock_lost,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        wr_first,
  output logic        err_valid,
  output logic [7:0]  err_i,
  output logic [7:0]  err_q,
  output logic [7:0]  err_tag
);

  localparam int IDLE_W = $clog2(LANE_WATCHDOG);
  localparam logic [IDLE_W-1:0] IDLE_LAST = IDLE_W'(LANE_WATCHDOG - 1);

  logic [2:0]        word_index;
  logic [7:0]        frame_index;
  logic [7:0]        tag;
  logic [23:0]       pending;
  logic [IDLE_W-1:0] idle_count;
  logic              first_pending;
  logic [1:0]        wr_sym_high;
  logic [25:0]       wr_psum;

  logic              frame_start;
  logic              mark_fault;
  logic              tag_fault;
  logic              watchdog_fault;
  logic              lose;
  logic              accept;
  logic              write;

  // word checks
  // an unlocked deframer holds both indices at zero, so a mark it accepts is
  // taken as word 0 of frame 0 by the same path as a locked word
  assign frame_start = word_index == 3'd0 && frame_index == 8'd0;
  assign mark_fault = word_mark != frame_start;
  assign tag_fault = word_index == 3'd0 && word_data[7:0] != tag + 8'd1;
  assign watchdog_fault = !word_valid && idle_count == IDLE_LAST;

  assign lose = lock && (word_valid ? (mark_fault || tag_fault) : watchdog_fault);
  assign accept = word_valid && (lock ? !(mark_fault || tag_fault) : word_mark);
  assign write = accept && (word_index == 3'd2 || word_index == 3'd3 || word_index == 3'd5 || word_index == 3'd6);

  // lock and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= 1'b0;
      lock_lost <= 1'b0;
      wr_en <= 1'b0;
      wr_first <= 1'b0;
      err_valid <= 1'b0;
      word_index <= 3'd0;
      frame_index <= 8'd0;
      idle_count <= '0;
      first_pending <= 1'b0;
    end else if (clear) begin
      lock <= 1'b0;
      lock_lost <= 1'b0;
      wr_en <= 1'b0;
      wr_first <= 1'b0;
      err_valid <= 1'b0;
      word_index <= 3'd0;
      frame_index <= 8'd0;
      idle_count <= '0;
      first_pending <= 1'b0;
    end else begin
      lock_lost <= lose;
      wr_en <= write;
      wr_first <= write && first_pending;
      err_valid <= accept && word_index == 3'd7;

      if (word_valid) begin
        idle_count <= '0;
      end else if (idle_count != IDLE_LAST) begin
        idle_count <= idle_count + 1'b1;
      end

      if (lose) begin
        lock <= 1'b0;
        word_index <= 3'd0;
        frame_index <= 8'd0;
      end else if (accept) begin
        word_index <= word_index + 3'd1;
        if (word_index == 3'd7) begin
          frame_index <= frame_index + 8'd1;
        end
      end

      if (accept && !lock) begin
        lock <= 1'b1;
        first_pending <= 1'b1;
      end else if (write) begin
        first_pending <= 1'b0;
      end
    end
  end

  // tag, partial sums and error, each with a clock gate as its only load enable, open in reset
  logic tag_gate_enable;
  logic tag_gclk;
  logic psum_gate_enable;
  logic psum_gclk;
  logic err_gate_enable;
  logic err_gclk;

  assign tag_gate_enable = !rst_n | (accept & (word_index == 3'd0));
  assign psum_gate_enable = !rst_n | write;
  assign err_gate_enable = !rst_n | (accept & (word_index == 3'd7));

  meq_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_gate_enable),
    .test_enable (test_mode),
    .gclk        (tag_gclk)
  );

  meq_clock_gate u_psum_gate (
    .clk         (clk),
    .enable      (psum_gate_enable),
    .test_enable (test_mode),
    .gclk        (psum_gclk)
  );

  meq_clock_gate u_err_gate (
    .clk         (clk),
    .enable      (err_gate_enable),
    .test_enable (test_mode),
    .gclk        (err_gclk)
  );

  always_ff @(posedge tag_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= 8'd0;
    end else begin
      tag <= word_data[7:0];
    end
  end

  always_ff @(posedge psum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= 8'd0;
      wr_sym_high <= 2'd0;
      wr_psum <= 26'd0;
    end else begin
      wr_sym_high <= frame_index[7:6];
      case (word_index)
        3'd2: begin
          wr_addr <= {frame_index[5:0], 2'd0};
          wr_psum <= {word_data[1:0], pending[23:0]};
        end
        3'd3: begin
          wr_addr <= {frame_index[5:0], 2'd1};
          wr_psum <= {word_data[11:0], pending[13:0]};
        end
        3'd5: begin
          wr_addr <= {frame_index[5:0], 2'd2};
          wr_psum <= {word_data[5:0], pending[19:0]};
        end
        default: begin
          wr_addr <= {frame_index[5:0], 2'd3};
          wr_psum <= {word_data, pending[9:0]};
        end
      endcase
    end
  end

  always_ff @(posedge err_gclk or negedge rst_n) begin
    if (!rst_n) begin
      err_i <= 8'd0;
      err_q <= 8'd0;
    end else begin
      err_i <= word_data[15:8];
      err_q <= word_data[7:0];
    end
  end

  // bits of a partial sum that started in an earlier word
  always_ff @(posedge clk) begin
    if (accept) begin
      case (word_index)
        3'd0: pending[7:0] <= word_data[15:8];
        3'd1: pending[23:8] <= word_data;
        3'd2: pending[13:0] <= word_data[15:2];
        3'd3: pending[3:0] <= word_data[15:12];
        3'd4: pending[19:4] <= word_data;
        3'd5: pending[9:0] <= word_data[15:6];
        default: begin
        end
      endcase
    end
  end

  assign wr_data = {wr_sym_high, 4'b0000, wr_psum};
  assign err_tag = tag;

endmodule
