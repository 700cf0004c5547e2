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

endmodule
