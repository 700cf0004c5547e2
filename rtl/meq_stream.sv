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

endmodule
