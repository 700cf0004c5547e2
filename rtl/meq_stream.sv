module meq_stream
  import meq_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [2:0]            scan_in,
  output logic [2:0]            scan_out,

  input  logic                  samp_valid,
  input  logic                  samp_odd,
  input  logic [SAMPLE_W-1:0]   samp_i,
  input  logic [SAMPLE_W-1:0]   samp_q,

  output logic                  psum_valid,
  output logic [PSUM_W-1:0]     psum_i,
  output logic [PSUM_W-1:0]     psum_q,

  input  logic                  err_valid,
  input  logic [ERR_W-1:0]      err_i,
  input  logic [ERR_W-1:0]      err_q,
  input  logic [7:0]            err_tag,

  output logic                  hist_req,
  output logic [9:0]            hist_sym,
  input  logic                  hist_rvalid,
  input  logic [31:0]           hist_rdata,

  input  logic                  tap_req,
  input  logic                  tap_write,
  input  logic [TAP_ADDR_W-1:0] tap_addr,
  input  logic [31:0]           tap_wdata,
  output logic                  tap_ack,
  output logic [31:0]           tap_rdata,

  input  logic [3:0]            cfg_mu_shift,
  input  logic                  cfg_adapt,
  output logic                  stat_drop,
  output logic                  stat_ready
);

  // input registers
  logic                  samp_valid_r;
  logic                  samp_odd_r;
  logic [SAMPLE_W-1:0]   samp_i_r;
  logic [SAMPLE_W-1:0]   samp_q_r;
  logic                  err_valid_r;
  logic [ERR_W-1:0]      err_i_r;
  logic [ERR_W-1:0]      err_q_r;
  logic [7:0]            err_tag_r;
  logic                  hist_rvalid_r;
  logic [31:0]           hist_rdata_r;
  logic                  tap_req_r;
  logic                  tap_write_r;
  logic [TAP_ADDR_W-1:0] tap_addr_r;
  logic [31:0]           tap_wdata_r;
  logic [3:0]            cfg_mu_shift_r;
  logic                  cfg_adapt_r;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      samp_valid_r <= 1'b0;
      samp_odd_r <= 1'b0;
      samp_i_r <= '0;
      samp_q_r <= '0;
      err_valid_r <= 1'b0;
      err_i_r <= '0;
      err_q_r <= '0;
      err_tag_r <= '0;
      hist_rvalid_r <= 1'b0;
      hist_rdata_r <= '0;
      tap_req_r <= 1'b0;
      cfg_mu_shift_r <= '0;
      cfg_adapt_r <= 1'b0;
    end else begin
      samp_valid_r <= samp_valid;
      samp_odd_r <= samp_odd;
      samp_i_r <= samp_i;
      samp_q_r <= samp_q;
      err_valid_r <= err_valid;
      err_i_r <= err_i;
      err_q_r <= err_q;
      err_tag_r <= err_tag;
      hist_rvalid_r <= hist_rvalid;
      hist_rdata_r <= hist_rdata;
      tap_req_r <= tap_req;
      cfg_mu_shift_r <= cfg_mu_shift;
      cfg_adapt_r <= cfg_adapt;
    end

  // the request fields load with tap_req and so hold the access until it is served
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      tap_write_r <= 1'b0;
      tap_addr_r <= '0;
      tap_wdata_r <= '0;
    end else if (tap_req) begin
      tap_write_r <= tap_write;
      tap_addr_r <= tap_addr;
      tap_wdata_r <= tap_wdata;
    end

  // filter
  logic [TAPS-1:0][TAP_W-1:0] tap_i;
  logic [TAPS-1:0][TAP_W-1:0] tap_q;
  logic                       psum_done;
  logic [PSUM_W-1:0]          psum_i_next;
  logic [PSUM_W-1:0]          psum_q_next;

  meq_filter u_filter (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .samp_valid_pin (samp_valid),
    .samp_valid     (samp_valid_r),
    .samp_odd       (samp_odd_r),
    .samp_i         (samp_i_r),
    .samp_q         (samp_q_r),
    .tap_i          (tap_i),
    .tap_q          (tap_q),
    .psum_done      (psum_done),
    .psum_i         (psum_i_next),
    .psum_q         (psum_q_next)
  );

  // update
  logic        hist_req_next;
  logic [9:0]  hist_sym_next;
  logic        tap_ack_next;
  logic        tap_rdata_load;
  logic [31:0] tap_rdata_next;
  logic        drop_next;
  logic        ready_next;
  logic        bank_en0;
  logic        bank_we0;
  logic [7:0]  bank_addr0;
  logic [31:0] bank_wdata0;
  logic [31:0] bank_rdata0;
  logic        bank_en1;
  logic [7:0]  bank_addr1;
  logic [31:0] bank_rdata1;

  meq_update u_update (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .err_valid_pin   (err_valid),
    .hist_rvalid_pin (hist_rvalid),
    .tap_req_pin     (tap_req),
    .err_valid       (err_valid_r),
    .err_i           (err_i_r),
    .err_q           (err_q_r),
    .err_tag         (err_tag_r),
    .hist_rvalid     (hist_rvalid_r),
    .hist_rdata      (hist_rdata_r),
    .tap_req         (tap_req_r),
    .tap_write       (tap_write_r),
    .tap_addr        (tap_addr_r),
    .tap_wdata       (tap_wdata_r),
    .cfg_mu_shift    (cfg_mu_shift_r),
    .cfg_adapt       (cfg_adapt_r),
    .hist_req        (hist_req_next),
    .hist_sym        (hist_sym_next),
    .tap_ack         (tap_ack_next),
    .tap_rdata_load  (tap_rdata_load),
    .tap_rdata       (tap_rdata_next),
    .drop            (drop_next),
    .ready           (ready_next),
    .tap_i           (tap_i),
    .tap_q           (tap_q),
    .bank_en0        (bank_en0),
    .bank_we0        (bank_we0),
    .bank_addr0      (bank_addr0),
    .bank_wdata0     (bank_wdata0),
    .bank_en1        (bank_en1),
    .bank_addr1      (bank_addr1),
    .bank_rdata1     (bank_rdata1)
  );

  // tap bank
  meq_sram_256x32 u_tap_bank (
    .clk    (core_clk),
    .en0    (bank_en0),
    .we0    (bank_we0),
    .addr0  (bank_addr0),
    .wdata0 (bank_wdata0),
    .rdata0 (bank_rdata0),
    .en1    (bank_en1),
    .addr1  (bank_addr1),
    .rdata1 (bank_rdata1)
  );

  // output registers
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      psum_valid <= 1'b0;
      psum_i <= '0;
      psum_q <= '0;
      hist_req <= 1'b0;
      hist_sym <= '0;
      tap_ack <= 1'b0;
      tap_rdata <= '0;
      stat_drop <= 1'b0;
      stat_ready <= 1'b0;
    end else begin
      psum_valid <= psum_done;
      if (psum_done) begin
        psum_i <= psum_i_next;
        psum_q <= psum_q_next;
      end
      hist_req <= hist_req_next;
      if (hist_req_next)
        hist_sym <= hist_sym_next;
      tap_ack <= tap_ack_next;
      if (tap_rdata_load)
        tap_rdata <= tap_rdata_next;
      stat_drop <= drop_next;
      stat_ready <= ready_next;
    end

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
