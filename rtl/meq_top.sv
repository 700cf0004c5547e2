module meq_top
  import meq_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [15:0] rx_data0,
  input  logic        rx_mark0,
  input  logic        rx_skip0,
  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [15:0] rx_data1,
  input  logic        rx_mark1,
  input  logic        rx_skip1,
  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [15:0] rx_data2,
  input  logic        rx_mark2,
  input  logic        rx_skip2,

  output logic [15:0] tx_data0,
  output logic        tx_mark0,
  output logic        tx_skip0,
  output logic [15:0] tx_data1,
  output logic        tx_mark1,
  output logic        tx_skip1,
  output logic [15:0] tx_data2,
  output logic        tx_mark2,
  output logic        tx_skip2,

  input  logic        samp_valid,
  input  logic        samp_sync,
  input  logic [9:0]  samp_i,
  input  logic [9:0]  samp_q,

  output logic        soft_valid,
  output logic [13:0] soft_i,
  output logic [13:0] soft_q,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Cycles from a sample at the pins to the partial sum in the partition's
  // output register. The top adds flops after its boundary register so that
  // the partial sum reaches the framer exactly PSUM_LATENCY cycles after the
  // sample's pin cycle.
  localparam int STREAM_PSUM_CYCLE = 10;
  localparam int PSUM_PAD = PSUM_LATENCY - STREAM_PSUM_CYCLE - 1;

  // resets
  logic core_rst_sync_n;
  logic ctl_rst_sync_n;

  meq_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  meq_reset_sync u_ctl_rst (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ctl_rst_sync_n)
  );

  // sample input registers
  logic                samp_valid_r;
  logic                samp_sync_r;
  logic [SAMPLE_W-1:0] samp_i_r;
  logic [SAMPLE_W-1:0] samp_q_r;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      samp_valid_r <= 1'b0;
      samp_sync_r <= 1'b0;
    end else begin
      samp_valid_r <= samp_valid;
      samp_sync_r <= samp_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    samp_i_r <= samp_i;
    samp_q_r <= samp_q;
  end

  // frame timer
  logic       synced;
  logic       resync;
  logic       samp_take;
  logic       samp_odd;
  logic [9:0] samp_sym;
  logic       psum_due;
  logic [9:0] psum_sym;
  logic       read_en;
  logic [9:0] read_sym;
  logic [7:0] tag_next;
  logic [6:0] read_delay;
  logic [3:0] mu_shift;
  logic [3:0] adapt_en;

  meq_frame_timer u_frame_timer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .samp_valid_r (samp_valid_r),
    .samp_sync_r  (samp_sync_r),
    .read_delay   (read_delay),
    .synced       (synced),
    .resync       (resync),
    .phase        (),
    .frame        (),
    .samp_take    (samp_take),
    .samp_odd     (samp_odd),
    .samp_sym     (samp_sym),
    .psum_due     (psum_due),
    .psum_sym     (psum_sym),
    .read_en      (read_en),
    .read_sym     (read_sym),
    .tag_next     (tag_next)
  );

  // receive lanes
  logic [2:0]       rx_clk;
  logic [2:0]       rx_rst_n;
  logic [2:0][15:0] rx_data;
  logic [2:0]       rx_mark;
  logic [2:0]       rx_skip;
  logic [2:0]       lane_lock;
  logic [2:0]       lane_lost;
  logic [2:0]       lane_wr_en;
  logic [2:0][7:0]  lane_wr_addr;
  logic [2:0][31:0] lane_wr_data;
  logic [2:0]       lane_wr_first;
  logic [2:0][3:0]  lane_fifo_high;
  logic [2:0]       lane_stat_clear;
  logic [3:0]       err_in_valid;
  logic [3:0][7:0]  err_in_i;
  logic [3:0][7:0]  err_in_q;
  logic [3:0][7:0]  err_in_tag;

  assign rx_clk = {rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data = {rx_data2, rx_data1, rx_data0};
  assign rx_mark = {rx_mark2, rx_mark1, rx_mark0};
  assign rx_skip = {rx_skip2, rx_skip1, rx_skip0};

  for (genvar n = 0; n < 3; n++) begin : g_lane
    meq_rx_lane u_lane (
      .rx_clk     (rx_clk[n]),
      .rx_rst_n   (rx_rst_n[n]),
      .rx_data    (rx_data[n]),
      .rx_mark    (rx_mark[n]),
      .rx_skip    (rx_skip[n]),
      .core_clk   (core_clk),
      .core_rst_n (core_rst_sync_n),
      .test_mode  (test_mode),
      .stat_clear (lane_stat_clear[n]),
      .lock       (lane_lock[n]),
      .lock_lost  (lane_lost[n]),
      .wr_en      (lane_wr_en[n]),
      .wr_addr    (lane_wr_addr[n]),
      .wr_data    (lane_wr_data[n]),
      .wr_first   (lane_wr_first[n]),
      .err_valid  (err_in_valid[n]),
      .err_i      (err_in_i[n]),
      .err_q      (err_in_q[n]),
      .err_tag    (err_in_tag[n]),
      .fifo_high  (lane_fifo_high[n])
    );
  end

  // partition ports, top side
  logic [3:0]                        part_samp_valid;
  logic [3:0]                        part_samp_odd;
  logic [3:0][SAMPLE_W-1:0]          part_samp_i;
  logic [3:0][SAMPLE_W-1:0]          part_samp_q;
  logic [3:0]                        part_psum_valid;
  logic [3:0][PSUM_W-1:0]            part_psum_i;
  logic [3:0][PSUM_W-1:0]            part_psum_q;
  logic [3:0]                        part_err_valid;
  logic [3:0][ERR_W-1:0]             part_err_i;
  logic [3:0][ERR_W-1:0]             part_err_q;
  logic [3:0][7:0]                   part_err_tag;
  logic [3:0]                        part_hist_req;
  logic [3:0][9:0]                   part_hist_sym;
  logic [3:0]                        part_hist_rvalid;
  logic [3:0][31:0]                  part_hist_rdata;
  logic [3:0]                        part_tap_req;
  logic [3:0]                        part_tap_write;
  logic [3:0][TAP_ADDR_W-1:0]        part_tap_addr;
  logic [3:0][31:0]                  part_tap_wdata;
  logic [3:0]                        part_tap_ack;
  logic [3:0][31:0]                  part_tap_rdata;
  logic [3:0][3:0]                   part_mu_shift;
  logic [3:0]                        part_adapt;
  logic [3:0]                        part_stat_drop;
  logic [3:0]                        part_stat_ready;

  // top-side boundary registers
  logic [3:0]                        psum_valid_b;
  logic [3:0][PSUM_W-1:0]            psum_i_b;
  logic [3:0][PSUM_W-1:0]            psum_q_b;
  logic [3:0]                        hist_req_b;
  logic [3:0][9:0]                   hist_sym_b;
  logic [3:0]                        tap_ack_b;
  logic [3:0][31:0]                  tap_rdata_b;
  logic [3:0]                        stat_drop_b;
  logic [3:0]                        stat_ready_b;

  logic [3:0]                        reg_err_valid;
  logic [3:0][ERR_W-1:0]             reg_err_i;
  logic [3:0][ERR_W-1:0]             reg_err_q;
  logic [3:0][7:0]                   reg_err_tag;
  logic [3:0]                        drop_age;
  logic [3:0]                        reg_hist_rvalid;
  logic [3:0][31:0]                  reg_hist_rdata;
  logic [3:0]                        tap_req;
  logic                              tap_write;
  logic [TAP_ADDR_W-1:0]             tap_addr;
  logic [31:0]                       tap_wdata;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      part_samp_valid <= '0;
      part_err_valid <= '0;
      part_hist_rvalid <= '0;
      part_tap_req <= '0;
      part_adapt <= '0;
      psum_valid_b <= '0;
      hist_req_b <= '0;
      tap_ack_b <= '0;
      stat_drop_b <= '0;
      stat_ready_b <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        part_samp_valid[p] <= samp_take;
        part_adapt[p] <= adapt_en[p];
      end
      part_err_valid <= reg_err_valid;
      part_hist_rvalid <= reg_hist_rvalid;
      part_tap_req <= tap_req;
      psum_valid_b <= part_psum_valid;
      hist_req_b <= part_hist_req;
      tap_ack_b <= part_tap_ack;
      stat_drop_b <= part_stat_drop;
      stat_ready_b <= part_stat_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      part_samp_odd[p] <= samp_odd;
      part_samp_i[p] <= samp_i_r;
      part_samp_q[p] <= samp_q_r;
      part_tap_write[p] <= tap_write;
      part_tap_addr[p] <= tap_addr;
      part_tap_wdata[p] <= tap_wdata;
      part_mu_shift[p] <= mu_shift;
    end
    part_err_i <= reg_err_i;
    part_err_q <= reg_err_q;
    part_err_tag <= reg_err_tag;
    part_hist_rdata <= reg_hist_rdata;
    psum_i_b <= part_psum_i;
    psum_q_b <= part_psum_q;
    hist_sym_b <= part_hist_sym;
    tap_rdata_b <= part_tap_rdata;
  end

  // streams
  for (genvar p = 0; p < 4; p++) begin : g_stream
    logic stream_rst_n;

    // each partition gets its own reset synchronizer beside its pins, because the
    // shared one's buffer tree missed the partitions' recovery time
    meq_reset_sync u_stream_rst (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (stream_rst_n)
    );

    meq_stream u_stream (
      .core_clk     (core_clk),
      .core_rst_n   (stream_rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .scan_in      (scan_in[3*p +: 3]),
      .scan_out     (scan_out[3*p +: 3]),
      .samp_valid   (part_samp_valid[p]),
      .samp_odd     (part_samp_odd[p]),
      .samp_i       (part_samp_i[p]),
      .samp_q       (part_samp_q[p]),
      .psum_valid   (part_psum_valid[p]),
      .psum_i       (part_psum_i[p]),
      .psum_q       (part_psum_q[p]),
      .err_valid    (part_err_valid[p]),
      .err_i        (part_err_i[p]),
      .err_q        (part_err_q[p]),
      .err_tag      (part_err_tag[p]),
      .hist_req     (part_hist_req[p]),
      .hist_sym     (part_hist_sym[p]),
      .hist_rvalid  (part_hist_rvalid[p]),
      .hist_rdata   (part_hist_rdata[p]),
      .tap_req      (part_tap_req[p]),
      .tap_write    (part_tap_write[p]),
      .tap_addr     (part_tap_addr[p]),
      .tap_wdata    (part_tap_wdata[p]),
      .tap_ack      (part_tap_ack[p]),
      .tap_rdata    (part_tap_rdata[p]),
      .cfg_mu_shift (part_mu_shift[p]),
      .cfg_adapt    (part_adapt[p]),
      .stat_drop    (part_stat_drop[p]),
      .stat_ready   (part_stat_ready[p])
    );
  end

  assign scan_out[15:12] = '0;

  // partial sum padding up to the ready cycle
  logic [PSUM_PAD:0][3:0]             psum_valid_pipe;
  logic [PSUM_PAD:0][3:0][PSUM_W-1:0] psum_i_pipe;
  logic [PSUM_PAD:0][3:0][PSUM_W-1:0] psum_q_pipe;
  logic [3:0]                         psum_valid_r;
  logic [3:0][PSUM_W-1:0]             psum_i_r;
  logic [3:0][PSUM_W-1:0]             psum_q_r;

  assign psum_valid_pipe[0] = psum_valid_b;
  assign psum_i_pipe[0] = psum_i_b;
  assign psum_q_pipe[0] = psum_q_b;

  for (genvar k = 1; k <= PSUM_PAD; k++) begin : g_psum_pad
    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        psum_valid_pipe[k] <= '0;
      end else begin
        psum_valid_pipe[k] <= psum_valid_pipe[k - 1];
      end
    end

    always_ff @(posedge core_clk) begin
      psum_i_pipe[k] <= psum_i_pipe[k - 1];
      psum_q_pipe[k] <= psum_q_pipe[k - 1];
    end
  end

  assign psum_valid_r = psum_valid_pipe[PSUM_PAD];
  assign psum_i_r = psum_i_pipe[PSUM_PAD];
  assign psum_q_r = psum_q_pipe[PSUM_PAD];

  // alignment and combining
  logic [3:0][PSUM_W-1:0] entry_i;
  logic [3:0][PSUM_W-1:0] entry_q;
  logic [3:0]             entry_take;
  logic                   align_rd_en;
  logic [9:0]             align_rd_sym;
  logic                   comb_err_valid;
  logic [ERR_W-1:0]       comb_err_i;
  logic [ERR_W-1:0]       comb_err_q;
  logic [7:0]             comb_err_tag;

  meq_align u_align (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .lane_lock     (lane_lock),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_addr  (lane_wr_addr),
    .lane_wr_data  (lane_wr_data),
    .lane_wr_first (lane_wr_first),
    .synced        (synced),
    .resync        (resync),
    .psum_valid    (psum_valid_r[3]),
    .psum_i        (psum_i_r[3]),
    .psum_q        (psum_q_r[3]),
    .psum_due      (psum_due),
    .psum_sym      (psum_sym),
    .rd_en         (align_rd_en),
    .rd_sym        (align_rd_sym),
    .entry_i       (entry_i),
    .entry_q       (entry_q),
    .entry_take    (entry_take)
  );

  meq_combiner u_combiner (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .read_en    (read_en),
    .read_sym   (read_sym),
    .rd_en      (align_rd_en),
    .rd_sym     (align_rd_sym),
    .entry_i    (entry_i),
    .entry_q    (entry_q),
    .entry_take (entry_take),
    .soft_valid (soft_valid),
    .soft_i     (soft_i),
    .soft_q     (soft_q),
    .err_valid  (comb_err_valid),
    .err_i      (comb_err_i),
    .err_q      (comb_err_q),
    .err_tag    (comb_err_tag)
  );

  assign err_in_valid[3] = comb_err_valid;
  assign err_in_i[3] = comb_err_i;
  assign err_in_q[3] = comb_err_q;
  assign err_in_tag[3] = comb_err_tag;

  // transmit framers
  logic [2:0][15:0] tx_data;
  logic [2:0]       tx_mark;
  logic [2:0]       tx_skip;

  for (genvar n = 0; n < 3; n++) begin : g_framer
    meq_tx_framer u_framer (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .test_mode  (test_mode),
      .synced     (synced),
      .resync     (resync),
      .psum_valid (psum_valid_r[n]),
      .psum_i     (psum_i_r[n]),
      .psum_q     (psum_q_r[n]),
      .psum_due   (psum_due),
      .psum_sym   (psum_sym),
      .tag_next   (tag_next),
      .err_valid  (comb_err_valid),
      .err_i      (comb_err_i),
      .err_q      (comb_err_q),
      .tx_data    (tx_data[n]),
      .tx_mark    (tx_mark[n]),
      .tx_skip    (tx_skip[n])
    );
  end

  assign {tx_data2, tx_data1, tx_data0} = tx_data;
  assign {tx_mark2, tx_mark1, tx_mark0} = tx_mark;
  assign {tx_skip2, tx_skip1, tx_skip0} = tx_skip;

  // history and error path
  meq_regressor u_regressor (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .samp_take    (samp_take),
    .samp_odd     (samp_odd),
    .samp_sym     (samp_sym),
    .samp_i       (samp_i_r),
    .samp_q       (samp_q_r),
    .resync       (resync),
    .err_in_valid (err_in_valid),
    .err_in_i     (err_in_i),
    .err_in_q     (err_in_q),
    .err_in_tag   (err_in_tag),
    .err_valid    (reg_err_valid),
    .err_i        (reg_err_i),
    .err_q        (reg_err_q),
    .err_tag      (reg_err_tag),
    .drop         (drop_age),
    .hist_req     (hist_req_b),
    .hist_sym     (hist_sym_b),
    .hist_rvalid  (reg_hist_rvalid),
    .hist_rdata   (reg_hist_rdata)
  );

  // register file
  meq_axi_regs u_regs (
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_sync_n),
    .ctl_rst_raw_n   (ctl_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_rst_raw_n  (core_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .read_delay      (read_delay),
    .mu_shift        (mu_shift),
    .adapt_en        (adapt_en),
    .lane_lock       (lane_lock),
    .lane_lost       (lane_lost),
    .fifo_high       (lane_fifo_high),
    .lane_stat_clear (lane_stat_clear),
    .synced          (synced),
    .taps_ready      (stat_ready_b),
    .drop_age        (drop_age),
    .drop_queue      (stat_drop_b),
    .tap_req         (tap_req),
    .tap_write       (tap_write),
    .tap_addr        (tap_addr),
    .tap_wdata       (tap_wdata),
    .tap_ack         (tap_ack_b),
    .tap_rdata       (tap_rdata_b)
  );

endmodule
