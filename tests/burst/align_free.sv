// stands in for the alignment buffers: any entries, taken or not, in any cycle
module meq_align
  import meq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [2:0]                 lane_lock,
  input  logic [2:0]                 lane_wr_en,
  input  logic [2:0][7:0]            lane_wr_addr,
  input  logic [2:0][31:0]           lane_wr_data,
  input  logic [2:0]                 lane_wr_first,
  input  logic                       synced,
  input  logic                       resync,
  input  logic                       psum_valid,
  input  logic [PSUM_W-1:0]          psum_i,
  input  logic [PSUM_W-1:0]          psum_q,
  input  logic                       psum_due,
  input  logic [9:0]                 psum_sym,
  input  logic                       rd_en,
  input  logic [9:0]                 rd_sym,
  output logic [3:0][PSUM_W-1:0]     entry_i,
  output logic [3:0][PSUM_W-1:0]     entry_q,
  output logic [3:0]                 entry_take
);

  // left undriven, so the check may choose them
  logic [3:0][PSUM_W-1:0] any_i;
  logic [3:0][PSUM_W-1:0] any_q;
  logic [3:0]             any_take;

  always_ff @(posedge clk) begin
    entry_i <= any_i;
    entry_q <= any_q;
    entry_take <= any_take;
  end

endmodule
