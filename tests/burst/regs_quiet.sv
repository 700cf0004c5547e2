// stands in for the register file: CTRL written once before the run, every stream adapting, no tap access
module meq_axi_regs
  import meq_pkg::*;
(
  input  logic                        ctl_clk,
  input  logic                        ctl_rst_n,
  input  logic                        ctl_rst_raw_n,
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        core_rst_raw_n,
  input  logic [15:0]                 s_axi_awaddr,
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  output logic [1:0]                  s_axi_bresp,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  input  logic [15:0]                 s_axi_araddr,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [6:0]                  read_delay,
  output logic [3:0]                  mu_shift,
  output logic [3:0]                  adapt_en,
  input  logic [2:0]                  lane_lock,
  input  logic [2:0]                  lane_lost,
  input  logic [2:0][3:0]             fifo_high,
  output logic [2:0]                  lane_stat_clear,
  input  logic                        synced,
  input  logic [3:0]                  taps_ready,
  input  logic [3:0]                  drop_age,
  input  logic [3:0]                  drop_queue,
  output logic [3:0]                  tap_req,
  output logic                        tap_write,
  output logic [TAP_ADDR_W-1:0]       tap_addr,
  output logic [31:0]                 tap_wdata,
  input  logic [3:0]                  tap_ack,
  input  logic [3:0][31:0]            tap_rdata
);

  // left undriven, so the check may choose them
  logic [6:0] any_delay;
  logic [3:0] any_shift;
  logic       loaded;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      loaded <= 1'b0;
    end else if (!loaded) begin
      loaded <= 1'b1;
      read_delay <= any_delay;
      mu_shift <= any_shift;
    end
  end

  assign adapt_en = 4'b1111;
  assign tap_req = '0;
  assign tap_write = 1'b0;
  assign tap_addr = '0;
  assign tap_wdata = '0;
  assign lane_stat_clear = '0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bresp = '0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = '0;
  assign s_axi_rvalid = 1'b0;

endmodule
