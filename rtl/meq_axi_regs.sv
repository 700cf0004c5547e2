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

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [6:0] READ_DELAY_MIN = 7'd1;
  localparam logic [6:0] READ_DELAY_MAX = 7'd64;

  // clear of the registers that the core samples, at a ctl_clk edge only
  logic ctl_run;

  meq_sync u_ctl_clear (
    .clk   (ctl_clk),
    .rst_n (1'b1),
    .d     (ctl_rst_raw_n),
    .q     (ctl_run)
  );

  // core side: tap bridge, counters and status
  logic                 req_toggle;
  logic                 req_write;
  logic [1:0]           req_stream;
  logic [TAP_ADDR_W-1:0] req_addr;
  logic [31:0]          req_wdata;
  logic                 reply_toggle;
  logic [31:0]          reply_rdata;
  logic [2:0]           lane_clear_strobe;
  logic [3:0]           drop_clear_strobe;
  logic [2:0]           status_lane_lock;
  logic                 status_synced;
  logic [3:0]           status_taps_ready;
  logic [2:0][3:0]      status_fifo_high;
  logic [2:0][7:0]      lock_loss;
  logic [3:0][15:0]     drop_count;

  meq_axi_bridge u_bridge (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .core_rst_raw_n    (core_rst_raw_n),
    .ctl_rst_raw_n     (ctl_rst_raw_n),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_stream        (req_stream),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .reply_toggle      (reply_toggle),
    .reply_rdata       (reply_rdata),
    .lane_clear_strobe (lane_clear_strobe),
    .drop_clear_strobe (drop_clear_strobe),
    .adapt_en          (adapt_en),
    .lane_lock         (lane_lock),
    .lane_lost         (lane_lost),
    .fifo_high         (fifo_high),
    .synced            (synced),
    .taps_ready        (taps_ready),
    .drop_age          (drop_age),
    .drop_queue        (drop_queue),
    .lane_stat_clear   (lane_stat_clear),
    .status_lane_lock  (status_lane_lock),
    .status_synced     (status_synced),
    .status_taps_ready (status_taps_ready),
    .status_fifo_high  (status_fifo_high),
    .lock_loss         (lock_loss),
    .drop_count        (drop_count),
    .tap_req           (tap_req),
    .tap_write         (tap_write),
    .tap_addr          (tap_addr),
    .tap_wdata         (tap_wdata),
    .tap_ack           (tap_ack),
    .tap_rdata         (tap_rdata)
  );

  // address decode
  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_ID,
    TARGET_CTRL,
    TARGET_STATUS,
    TARGET_LANE,
    TARGET_DROP,
    TARGET_TAP
  } target_t;

  function automatic target_t decode(input logic [15:0] addr);
    if (addr[15:12] == 4'h1) begin
      if (addr[11:10] == 2'b00 && addr[1:0] == 2'b00 && addr[7:2] < 6'(TAPS)) begin
        return TARGET_TAP;
      end
      return TARGET_NONE;
    end
    case (addr)
      16'h0000: return TARGET_ID;
      16'h0004: return TARGET_CTRL;
      16'h0008: return TARGET_STATUS;
      16'h0010, 16'h0014, 16'h0018: return TARGET_LANE;
      16'h0020, 16'h0024, 16'h0028, 16'h002C: return TARGET_DROP;
      default: return TARGET_NONE;
    endcase
  endfunction

  // write and read address, write data, one of each held
  logic        aw_held;
  logic [15:0] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [15:0] ar_addr;
  logic        tap_busy;
  logic        tap_is_write;
  logic        start_write;
  logic        start_read;
  target_t     write_target;
  target_t     read_target;

  // one access at a time, and a waiting write goes before a waiting read
  assign start_write = aw_held && w_held && !tap_busy && !s_axi_bvalid && !s_axi_rvalid;
  assign start_read = ar_held && !aw_held && !w_held && !tap_busy && !s_axi_bvalid && !s_axi_rvalid;
  assign write_target = decode(aw_addr);
  assign read_target = decode(ar_addr);

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_held <= 1'b1;
        s_axi_awready <= 1'b0;
      end else if (start_write) begin
        aw_held <= 1'b0;
        s_axi_awready <= 1'b1;
      end else begin
        s_axi_awready <= !aw_held;
      end

      if (s_axi_wvalid && s_axi_wready) begin
        w_held <= 1'b1;
        s_axi_wready <= 1'b0;
      end else if (start_write) begin
        w_held <= 1'b0;
        s_axi_wready <= 1'b1;
      end else begin
        s_axi_wready <= !w_held;
      end

      if (s_axi_arvalid && s_axi_arready) begin
        ar_held <= 1'b1;
        s_axi_arready <= 1'b0;
      end else if (start_read) begin
        ar_held <= 1'b0;
        s_axi_arready <= 1'b1;
      end else begin
        s_axi_arready <= !ar_held;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_addr <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // write outcome
  logic write_strobe_ok;
  logic write_delay_ok;
  logic write_ctrl;
  logic write_clear;
  logic write_tap;
  logic read_tap;
  logic launch;

  assign write_strobe_ok = w_strb == 4'hF;
  assign write_delay_ok = w_data[6:0] >= READ_DELAY_MIN && w_data[6:0] <= READ_DELAY_MAX;
  assign write_ctrl = start_write && write_strobe_ok && write_target == TARGET_CTRL && write_delay_ok;
  assign write_clear = start_write && write_strobe_ok && (write_target == TARGET_LANE || write_target == TARGET_DROP);
  assign write_tap = start_write && write_strobe_ok && write_target == TARGET_TAP && status_taps_ready[aw_addr[9:8]];
  assign read_tap = start_read && read_target == TARGET_TAP && status_taps_ready[ar_addr[9:8]];
  assign launch = write_tap || read_tap;

  // read data of the plain registers
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (ar_addr[5:2])
      4'h0: read_value = {ID_CODE, ID_VERSION, 8'(TAPS)};
      4'h1: read_value = {16'b0, adapt_en, mu_shift, 1'b0, read_delay};
      4'h2: read_value = {24'b0, status_taps_ready, status_synced, status_lane_lock};
      4'h4: read_value = {20'b0, status_fifo_high[0], lock_loss[0]};
      4'h5: read_value = {20'b0, status_fifo_high[1], lock_loss[1]};
      4'h6: read_value = {20'b0, status_fifo_high[2], lock_loss[2]};
      4'h8: read_value = {16'b0, drop_count[0]};
      4'h9: read_value = {16'b0, drop_count[1]};
      4'hA: read_value = {16'b0, drop_count[2]};
      4'hB: read_value = {16'b0, drop_count[3]};
      default: read_value = '0;
    endcase
  end

  // responses and the wait for the core
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      tap_busy <= 1'b0;
      tap_is_write <= 1'b0;
    end else begin
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      if (start_write) begin
        if (write_tap) begin
          tap_busy <= 1'b1;
          tap_is_write <= 1'b1;
        end else begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= (write_ctrl || write_clear || (write_strobe_ok && (write_target == TARGET_ID || write_target == TARGET_STATUS))) ? OKAY : SLVERR;
        end
      end

      if (start_read) begin
        if (read_tap) begin
          tap_busy <= 1'b1;
          tap_is_write <= 1'b0;
        end else begin
          s_axi_rvalid <= 1'b1;
          if (read_target == TARGET_NONE || read_target == TARGET_TAP) begin
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= '0;
          end else begin
            s_axi_rresp <= OKAY;
            s_axi_rdata <= read_value;
          end
        end
      end

      // a core reset or tap clear during the access ends it with SLVERR
      if (tap_busy) begin
        if (!status_taps_ready[req_stream] || reply_toggle == req_toggle) begin
          tap_busy <= 1'b0;
          if (tap_is_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= status_taps_ready[req_stream] ? OKAY : SLVERR;
          end else begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= status_taps_ready[req_stream] ? OKAY : SLVERR;
            s_axi_rdata <= status_taps_ready[req_stream] ? reply_rdata : '0;
          end
        end
      end
    end
  end

  // registers that the core samples
  always_ff @(posedge ctl_clk) begin
    if (!ctl_run) begin
      read_delay <= 7'd8;
      mu_shift <= 4'hA;
      adapt_en <= 4'h0;
      req_toggle <= 1'b0;
      lane_clear_strobe <= '0;
      drop_clear_strobe <= '0;
    end else begin
      if (write_ctrl) begin
        read_delay <= w_data[6:0];
        mu_shift <= w_data[11:8];
        adapt_en <= w_data[15:12];
      end
      if (launch) begin
        req_toggle <= !req_toggle;
      end
      for (int n = 0; n < 3; n++) begin
        lane_clear_strobe[n] <= write_clear && aw_addr[5:2] == 4'(4 + n);
      end
      for (int s = 0; s < 4; s++) begin
        drop_clear_strobe[s] <= write_clear && aw_addr[5:2] == 4'(8 + s);
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (write_tap) begin
      req_write <= 1'b1;
      req_stream <= aw_addr[9:8];
      req_addr <= aw_addr[2 +: TAP_ADDR_W];
      req_wdata <= w_data;
    end else if (read_tap) begin
      req_write <= 1'b0;
      req_stream <= ar_addr[9:8];
      req_addr <= ar_addr[2 +: TAP_ADDR_W];
    end
  end

endmodule
