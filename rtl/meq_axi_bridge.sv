module meq_axi_bridge
  import meq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_rst_raw_n,
  input  logic                        ctl_rst_raw_n,

  input  logic                        req_toggle,
  input  logic                        req_write,
  input  logic [1:0]                  req_stream,
  input  logic [TAP_ADDR_W-1:0]       req_addr,
  input  logic [31:0]                 req_wdata,
  output logic                        reply_toggle,
  output logic [31:0]                 reply_rdata,

  input  logic [2:0]                  lane_clear_strobe,
  input  logic [3:0]                  drop_clear_strobe,
  input  logic [3:0]                  adapt_en,

  input  logic [2:0]                  lane_lock,
  input  logic [2:0]                  lane_lost,
  input  logic [2:0][3:0]             fifo_high,
  input  logic                        synced,
  input  logic [3:0]                  taps_ready,
  input  logic [3:0]                  drop_age,
  input  logic [3:0]                  drop_queue,

  output logic [2:0]                  lane_stat_clear,
  output logic [2:0]                  status_lane_lock,
  output logic                        status_synced,
  output logic [3:0]                  status_taps_ready,
  output logic [2:0][3:0]             status_fifo_high,
  output logic [2:0][7:0]             lock_loss,
  output logic [3:0][15:0]            drop_count,

  output logic [3:0]                  tap_req,
  output logic                        tap_write,
  output logic [TAP_ADDR_W-1:0]       tap_addr,
  output logic [31:0]                 tap_wdata,
  input  logic [3:0]                  tap_ack,
  input  logic [3:0][31:0]            tap_rdata
);

  // Registers that ctl_clk samples are cleared only at a core_clk edge, from
  // synchronized copies of the raw resets, and have no asynchronous reset.
  logic core_run;
  logic ctl_run;

  meq_sync u_core_clear (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_raw_n),
    .q     (core_run)
  );

  meq_sync u_ctl_seen (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ctl_rst_raw_n),
    .q     (ctl_run)
  );

  // status copies
  always_ff @(posedge clk) begin
    if (!core_run) begin
      status_lane_lock <= '0;
      status_synced <= 1'b0;
      status_taps_ready <= '0;
      status_fifo_high <= '0;
    end else begin
      status_lane_lock <= lane_lock;
      status_synced <= synced;
      status_taps_ready <= taps_ready;
      status_fifo_high <= fifo_high;
    end
  end

  // clearing writes, one core cycle each
  logic [2:0] lane_strobe_seen;
  logic [3:0] drop_strobe_seen;
  logic [3:0] drop_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_strobe_seen <= '0;
      drop_strobe_seen <= '0;
      lane_stat_clear <= '0;
      drop_clear <= '0;
    end else begin
      lane_strobe_seen <= lane_clear_strobe;
      drop_strobe_seen <= drop_clear_strobe;
      lane_stat_clear <= lane_clear_strobe & ~lane_strobe_seen;
      drop_clear <= drop_clear_strobe & ~drop_strobe_seen;
    end
  end

  // counters, a clearing write wins over an increment
  logic [3:0][1:0]  drop_step;
  logic [3:0][16:0] drop_sum;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      drop_step[s] = 2'(drop_age[s] && adapt_en[s]) + 2'(drop_queue[s]);
      drop_sum[s] = {1'b0, drop_count[s]} + 17'(drop_step[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      lock_loss <= '0;
      drop_count <= '0;
    end else begin
      for (int n = 0; n < 3; n++) begin
        if (lane_stat_clear[n]) begin
          lock_loss[n] <= '0;
        end else if (lane_lost[n] && lock_loss[n] != 8'hFF) begin
          lock_loss[n] <= lock_loss[n] + 1'b1;
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (drop_clear[s]) begin
          drop_count[s] <= '0;
        end else if (drop_sum[s][16]) begin
          drop_count[s] <= 16'hFFFF;
        end else begin
          drop_count[s] <= drop_sum[s][15:0];
        end
      end
    end
  end

  // Tap access. A request is pending while req_toggle differs from taken.
  // While either reset is seen, taken and reply_toggle follow req_toggle, so
  // no request survives a reset and no stale reply matches a later request.
  // An access that already reached a partition when the ctl reset came
  // completes there and its acknowledge is discarded, because the toggle that
  // the ctl side waits for is only ever set from the access it started.
  logic absorb;
  logic taken;
  logic busy;
  logic discard;
  logic start;
  logic ack;
  logic [31:0] ack_rdata;

  assign absorb = !core_run || !ctl_run;
  assign start = !absorb && !busy && req_toggle != taken;
  assign ack = |tap_ack;

  always_comb begin
    ack_rdata = '0;
    for (int s = 0; s < 4; s++) begin
      if (tap_ack[s]) begin
        ack_rdata = ack_rdata | tap_rdata[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (absorb) begin
      taken <= req_toggle;
      reply_toggle <= req_toggle;
    end else begin
      if (start) begin
        taken <= req_toggle;
      end
      if (ack && busy && !discard) begin
        reply_toggle <= taken;
        reply_rdata <= ack_rdata;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      discard <= 1'b0;
    end else if (!core_run) begin
      busy <= 1'b0;
      discard <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (ack) begin
      busy <= 1'b0;
      discard <= 1'b0;
    end else if (busy && !ctl_run) begin
      discard <= 1'b1;
    end
  end

  // request to the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_req <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        tap_req[s] <= start && req_stream == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tap_write <= req_write;
      tap_addr <= req_addr;
      tap_wdata <= req_wdata;
    end
  end

endmodule
