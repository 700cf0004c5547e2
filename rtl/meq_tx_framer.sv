module meq_tx_framer
  import meq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              synced,
  input  logic              resync,
  input  logic              psum_valid,
  input  logic [PSUM_W-1:0] psum_i,
  input  logic [PSUM_W-1:0] psum_q,
  input  logic              psum_due,
  input  logic [9:0]        psum_sym,
  input  logic [7:0]        tag_next,
  input  logic              err_valid,
  input  logic [ERR_W-1:0]  err_i,
  input  logic [ERR_W-1:0]  err_q,

  output logic [15:0]       tx_data,
  output logic              tx_mark,
  output logic              tx_skip
);

  // slot 0 completes words 0 and 1, slot 1 word 2, slot 2 words 3 and 4 and
  // slot 3 words 5 and 6. The second word of a pair goes out in the next
  // cycle, and word 7 follows with the error.

  localparam logic [2:0] WAIT_ERROR = 3'd4;

  logic [2:0]  expect_slot;
  logic        take;
  logic        start;
  logic [1:0]  slot;
  logic        second_pending;
  logic [15:0] second_word;
  logic [11:0] carry;
  logic        send_first;
  logic        send_error;
  logic [15:0] first_word;

  assign slot = psum_sym[1:0];
  assign take = psum_valid & psum_due;
  assign start = take & (slot == 2'd0);

  // a new frame may start at any slot 0, so a frame that lost a word is
  // abandoned rather than blocking the lane
  assign send_first = ~second_pending & (start | (take & (expect_slot == {1'b0, slot})));
  assign send_error = ~second_pending & ~send_first & err_valid & (expect_slot == WAIT_ERROR);

  always_comb begin
    case (slot)
      2'd0: first_word = {psum_q[7:0], tag_next};
      2'd1: first_word = {psum_i[0], psum_q, carry[1:0]};
      2'd2: first_word = {psum_q[3:0], carry[11:0]};
      default: first_word = {psum_q[9:0], carry[5:0]};
    endcase
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_slot <= '0;
      second_pending <= 1'b0;
    end else if (!synced || resync) begin
      expect_slot <= '0;
      second_pending <= 1'b0;
    end else begin
      if (send_first) begin
        expect_slot <= {1'b0, slot} + 3'd1;
        second_pending <= (slot != 2'd1);
      end else begin
        second_pending <= 1'b0;
        if (send_error) begin
          expect_slot <= '0;
        end
      end
    end
  end

  // bits held for the next word
  always_ff @(posedge clk) begin
    if (send_first) begin
      case (slot)
        2'd0: begin
          carry[1:0] <= psum_i[12:11];
        end
        2'd1: begin
          carry[11:0] <= psum_i[12:1];
        end
        2'd2: begin
          carry[5:0] <= psum_i[12:7];
        end
        default: begin
        end
      endcase
    end
  end

  // the second word's clock gate is its only load enable, open in reset
  logic second_gate_enable;
  logic second_gclk;

  assign second_gate_enable = !rst_n | (send_first & (slot != 2'd1));

  meq_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_gate_enable),
    .test_enable (test_mode),
    .gclk        (second_gclk)
  );

  always_ff @(posedge second_gclk) begin
    case (slot)
      2'd0: second_word <= {psum_i[10:0], psum_q[12:8]};
      2'd2: second_word <= {psum_i[6:0], psum_q[12:4]};
      default: second_word <= {psum_i, psum_q[12:10]};
    endcase
  end

  // output flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_mark <= 1'b0;
      tx_skip <= 1'b1;
    end else if (!synced || resync) begin
      tx_data <= '0;
      tx_mark <= 1'b0;
      tx_skip <= 1'b1;
    end else if (second_pending) begin
      tx_data <= second_word;
      tx_mark <= 1'b0;
      tx_skip <= 1'b0;
    end else if (send_first) begin
      tx_data <= first_word;
      tx_mark <= start & (psum_sym[9:2] == 8'd0);
      tx_skip <= 1'b0;
    end else if (send_error) begin
      tx_data <= {err_i, err_q};
      tx_mark <= 1'b0;
      tx_skip <= 1'b0;
    end else begin
      tx_data <= '0;
      tx_mark <= 1'b0;
      tx_skip <= 1'b1;
    end
  end

endmodule
