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

  logic       lane_run_sync;
  logic       core_clear;
  logic       core_run;
  logic       rx_reset_source;
  logic       rx_reset_n;
  logic       word_valid;
  logic       word_mark;
  logic [15:0] word_data;

  // core side clear
  // the lane reset only clears the core side synchronously, so no running
  // core flop sees an asynchronous change; in test mode the pin acts directly
  meq_sync #(.WIDTH(1)) u_lane_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_rst_n),
    .q     (lane_run_sync)
  );

  assign core_clear = test_mode ? !rx_rst_n : !lane_run_sync;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_run <= 1'b0;
    end else begin
      core_run <= !core_clear;
    end
  end

  // rx side reset
  // the rx side follows the core side into reset and leaves it two rx_clk
  // cycles after it, so both pointers are zero before either side runs
  assign rx_reset_source = test_mode ? (rx_rst_n && core_rst_n) : core_run;

  meq_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_reset_source),
    .test_mode (test_mode),
    .rst_n_out (rx_reset_n)
  );

  meq_rx_fifo u_fifo (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_reset_n),
    .rx_data    (rx_data),
    .rx_mark    (rx_mark),
    .rx_skip    (rx_skip),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_clear (core_clear),
    .stat_clear (stat_clear),
    .word_valid (word_valid),
    .word_mark  (word_mark),
    .word_data  (word_data),
    .fifo_high  (fifo_high)
  );

  meq_deframer u_deframer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .clear      (core_clear),
    .word_valid (word_valid),
    .word_mark  (word_mark),
    .word_data  (word_data),
    .lock       (lock),
    .lock_lost  (lock_lost),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_first   (wr_first),
    .err_valid  (err_valid),
    .err_i      (err_i),
    .err_q      (err_q),
    .err_tag    (err_tag)
  );

endmodule
