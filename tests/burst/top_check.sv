module burst_top_check (
  input logic       start_offer,
  input logic [2:0] pattern_offer
);

  logic       core_clk;
  logic       core_rst_n;
  logic       samp_valid;
  logic       samp_sync;
  logic [2:0] reset_count = '0;

  formal_clock u_clock (
    .clk (core_clk)
  );

  // core reset for four cycles
  always_ff @(posedge core_clk) begin
    if (reset_count != 3'd4) begin
      reset_count <= reset_count + 1'b1;
    end
  end

  assign core_rst_n = reset_count == 3'd4;

  sample_source u_samples (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start_offer   (start_offer),
    .pattern_offer (pattern_offer),
    .samp_valid    (samp_valid),
    .samp_sync     (samp_sync)
  );

  meq_top u_top (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ctl_clk       (1'b0),
    .ctl_rst_n     (core_rst_n),
    .rx_clk0       (1'b0),
    .rx_rst_n0     (1'b1),
    .rx_data0      ('0),
    .rx_mark0      (1'b0),
    .rx_skip0      (1'b1),
    .rx_clk1       (1'b0),
    .rx_rst_n1     (1'b1),
    .rx_data1      ('0),
    .rx_mark1      (1'b0),
    .rx_skip1      (1'b1),
    .rx_clk2       (1'b0),
    .rx_rst_n2     (1'b1),
    .rx_data2      ('0),
    .rx_mark2      (1'b0),
    .rx_skip2      (1'b1),
    .tx_data0      (),
    .tx_mark0      (),
    .tx_skip0      (),
    .tx_data1      (),
    .tx_mark1      (),
    .tx_skip1      (),
    .tx_data2      (),
    .tx_mark2      (),
    .tx_skip2      (),
    .samp_valid    (samp_valid),
    .samp_sync     (samp_sync),
    .samp_i        ('0),
    .samp_q        ('0),
    .soft_valid    (),
    .soft_i        (),
    .soft_q        (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // engine 0 queues a burst
  always_comb cover (u_top.core_rst_sync_n && u_top.u_regressor.g_waiting[0].gate_enable);

endmodule
