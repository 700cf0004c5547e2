// stands in for a receive lane: the deframer's error pulses at any time, at least ERROR_GAP cycles apart
module meq_rx_lane (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_mark,
  input  logic        rx_skip,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        stat_clear,
  output logic        lock,
  output logic        lock_lost,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        wr_first,
  output logic        err_valid,
  output logic [7:0]  err_i,
  output logic [7:0]  err_q,
  output logic [7:0]  err_tag,
  output logic [3:0]  fifo_high
);

  localparam int GAP = `ERROR_GAP;

  // left undriven, so the check may choose them
  logic       offer;
  logic [7:0] offer_i;
  logic [7:0] offer_q;
  logic [7:0] offer_tag;

  logic [5:0] since;
  logic       send;

  assign send = offer && since >= 6'(GAP - 1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      err_valid <= 1'b0;
      since <= '1;
    end else begin
      err_valid <= send;
      if (send) begin
        since <= '0;
      end else if (since != '1) begin
        since <= since + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    err_i <= offer_i;
    err_q <= offer_q;
    err_tag <= offer_tag;
  end

  assign lock = 1'b0;
  assign lock_lost = 1'b0;
  assign wr_en = 1'b0;
  assign wr_addr = '0;
  assign wr_data = '0;
  assign wr_first = 1'b0;
  assign fifo_high = '0;

endmodule
