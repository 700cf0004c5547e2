`timescale 1ns/1ps

module meq_elastic_lane #(
  parameter int LANE = 0
) (
  input logic       window,

  input logic       rx_clk,
  input logic       rx_rst_n,
  input logic       pin_skip,
  input logic       full,
  input logic [3:0] write_bin,
  input logic [3:0] read_gray_rx,

  input logic       core_clk,
  input logic       core_clear,
  input logic       available,
  input logic [3:0] read_bin,
  input logic [3:0] write_bin_core,

  input logic       lock,
  input logic       lock_lost
);

  function automatic logic [3:0] binary(logic [3:0] gray);
    return gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3);
  endfunction

  // rx side
  int rx_min = 99;
  int rx_max = -1;
  longint rx_edges = 0;
  realtime rx_first = 0;
  realtime rx_last = 0;
  longint payload = 0;
  longint skips = 0;
  longint overflows = 0;

  // skip words between every eighth payload word, two at no offset
  int group_words = -1;
  int group_skips = 0;
  longint groups = 0;
  longint net = 0;
  longint inserted = 0;
  longint removed = 0;
  longint irregular = 0;

  always @(posedge rx_clk) begin
    int occupancy;
    if (window && rx_rst_n) begin
      occupancy = int'(4'(write_bin - binary(read_gray_rx)));
      if (occupancy < rx_min)
        rx_min = occupancy;
      if (occupancy > rx_max)
        rx_max = occupancy;
      if (rx_edges == 0)
        rx_first = $realtime;
      rx_last = $realtime;
      rx_edges++;

      if (pin_skip) begin
        skips++;
        if (group_words >= 0)
          group_skips++;
      end else begin
        payload++;
        if (full)
          overflows++;
        group_words++;
        if (group_words == 8) begin
          groups++;
          net += group_skips - 2;
          if (group_skips > 2)
            inserted++;
          if (group_skips < 2)
            removed++;
          if (group_skips < 1 || group_skips > 3)
            irregular++;
          group_words = 0;
          group_skips = 0;
        end else if (group_words == 0) begin
          group_skips = 0;
        end
      end
    end
  end

  // core side
  int core_min = 99;
  int core_max = -1;
  longint core_edges = 0;
  longint underflows = 0;
  longint unlocked = 0;
  longint lock_drops = 0;

  always @(posedge core_clk) begin
    int occupancy;
    if (window) begin
      core_edges++;
      if (!core_clear) begin
        occupancy = int'(4'(write_bin_core - read_bin));
        if (occupancy < core_min)
          core_min = occupancy;
        if (occupancy > core_max)
          core_max = occupancy;

        // the true write pointer, read across the domains, shows a read of an entry not yet written
        if (available && write_bin == read_bin)
          underflows++;
      end
      if (!lock)
        unlocked++;
      if (lock_lost)
        lock_drops++;
    end
  end

  always @(negedge window) begin
    if (rx_edges > 0 || core_edges > 0)
      $display("ELASTIC lane lane=%0d rx_edges=%0d rx_span_ps=%0d payload=%0d skips=%0d groups=%0d net=%0d inserted=%0d removed=%0d irregular=%0d rx_min=%0d rx_max=%0d core_min=%0d core_max=%0d overflows=%0d underflows=%0d unlocked=%0d lock_drops=%0d",
               LANE, rx_edges, longint'((rx_last - rx_first) * 1000.0), payload, skips, groups, net, inserted, removed,
               irregular, rx_min, rx_max, core_min, core_max, overflows, underflows, unlocked, lock_drops);
  end

endmodule

module meq_elastic_tb;

  meq_tb u_bench ();

  wire window = u_bench.elastic_window;
  wire core_clk = u_bench.core_clk;

  meq_elastic_lane #(.LANE(0)) u_lane0 (
    .window         (window),
    .rx_clk         (u_bench.dut.g_lane[0].u_lane.u_fifo.rx_clk),
    .rx_rst_n       (u_bench.dut.g_lane[0].u_lane.u_fifo.rx_rst_n),
    .pin_skip       (u_bench.dut.g_lane[0].u_lane.u_fifo.pin_skip),
    .full           (u_bench.dut.g_lane[0].u_lane.u_fifo.full),
    .write_bin      (u_bench.dut.g_lane[0].u_lane.u_fifo.write_bin),
    .read_gray_rx   (u_bench.dut.g_lane[0].u_lane.u_fifo.read_gray_rx),
    .core_clk       (core_clk),
    .core_clear     (u_bench.dut.g_lane[0].u_lane.u_fifo.core_clear),
    .available      (u_bench.dut.g_lane[0].u_lane.u_fifo.available),
    .read_bin       (u_bench.dut.g_lane[0].u_lane.u_fifo.read_bin),
    .write_bin_core (u_bench.dut.g_lane[0].u_lane.u_fifo.write_bin_core),
    .lock           (u_bench.dut.lane_lock[0]),
    .lock_lost      (u_bench.dut.lane_lost[0])
  );

  meq_elastic_lane #(.LANE(1)) u_lane1 (
    .window         (window),
    .rx_clk         (u_bench.dut.g_lane[1].u_lane.u_fifo.rx_clk),
    .rx_rst_n       (u_bench.dut.g_lane[1].u_lane.u_fifo.rx_rst_n),
    .pin_skip       (u_bench.dut.g_lane[1].u_lane.u_fifo.pin_skip),
    .full           (u_bench.dut.g_lane[1].u_lane.u_fifo.full),
    .write_bin      (u_bench.dut.g_lane[1].u_lane.u_fifo.write_bin),
    .read_gray_rx   (u_bench.dut.g_lane[1].u_lane.u_fifo.read_gray_rx),
    .core_clk       (core_clk),
    .core_clear     (u_bench.dut.g_lane[1].u_lane.u_fifo.core_clear),
    .available      (u_bench.dut.g_lane[1].u_lane.u_fifo.available),
    .read_bin       (u_bench.dut.g_lane[1].u_lane.u_fifo.read_bin),
    .write_bin_core (u_bench.dut.g_lane[1].u_lane.u_fifo.write_bin_core),
    .lock           (u_bench.dut.lane_lock[1]),
    .lock_lost      (u_bench.dut.lane_lost[1])
  );

  meq_elastic_lane #(.LANE(2)) u_lane2 (
    .window         (window),
    .rx_clk         (u_bench.dut.g_lane[2].u_lane.u_fifo.rx_clk),
    .rx_rst_n       (u_bench.dut.g_lane[2].u_lane.u_fifo.rx_rst_n),
    .pin_skip       (u_bench.dut.g_lane[2].u_lane.u_fifo.pin_skip),
    .full           (u_bench.dut.g_lane[2].u_lane.u_fifo.full),
    .write_bin      (u_bench.dut.g_lane[2].u_lane.u_fifo.write_bin),
    .read_gray_rx   (u_bench.dut.g_lane[2].u_lane.u_fifo.read_gray_rx),
    .core_clk       (core_clk),
    .core_clear     (u_bench.dut.g_lane[2].u_lane.u_fifo.core_clear),
    .available      (u_bench.dut.g_lane[2].u_lane.u_fifo.available),
    .read_bin       (u_bench.dut.g_lane[2].u_lane.u_fifo.read_bin),
    .write_bin_core (u_bench.dut.g_lane[2].u_lane.u_fifo.write_bin_core),
    .lock           (u_bench.dut.lane_lock[2]),
    .lock_lost      (u_bench.dut.lane_lost[2])
  );

  // alignment buffers, in symbols: the entries from the one being read to the newest written
  localparam int SOURCES = 4;
  localparam int SYMBOL_RING = 1024;

  logic [9:0] newest[SOURCES];
  bit written[SOURCES];
  int align_min[SOURCES];
  int align_max[SOURCES];
  longint align_reads[SOURCES];
  longint align_misses[SOURCES];
  longint read_cycles[$];
  longint core_cycle = 0;
  realtime core_first = 0;
  realtime core_last = 0;
  longint core_edges = 0;

  // write cycle of each lane's symbols, for the skew between lane 0 and lane 2
  longint write_cycle[3][SYMBOL_RING];
  longint skew_min = 64'h7FFF_FFFF_FFFF_FFFF;
  longint skew_max = -1;
  longint skew_pairs = 0;

  initial begin
    for (int p = 0; p < SOURCES; p++) begin
      written[p] = 1'b0;
      newest[p] = '0;
      align_min[p] = 1 << 20;
      align_max[p] = -(1 << 20);
      align_reads[p] = 0;
      align_misses[p] = 0;
    end
    for (int p = 0; p < 3; p++)
      for (int s = 0; s < SYMBOL_RING; s++)
        write_cycle[p][s] = -1;
  end

  function automatic int held(logic [9:0] last, logic [9:0] symbol);
    int difference;
    difference = int'(10'(last - symbol));
    if (difference >= SYMBOL_RING / 2)
      difference -= SYMBOL_RING;
    return difference + 1;
  endfunction

  always @(posedge core_clk) begin
    logic [9:0] symbol;
    int occupancy;
    longint span;
    core_cycle++;

    // a write in the read's own cycle is forwarded to it, so it counts as held
    for (int p = 0; p < 3; p++) begin
      if (u_bench.dut.u_align.lane_wr_en[p]) begin
        symbol = {u_bench.dut.u_align.lane_wr_data[p][31:30], u_bench.dut.u_align.lane_wr_addr[p]};
        newest[p] = symbol;
        written[p] = 1'b1;
        write_cycle[p][symbol] = core_cycle;
        if (window && p == 2 && write_cycle[0][symbol] >= 0) begin
          span = core_cycle - write_cycle[0][symbol];
          if (span < SYMBOL_RING * 2) begin
            skew_pairs++;
            if (span < skew_min)
              skew_min = span;
            if (span > skew_max)
              skew_max = span;
          end
        end
      end
    end
    if (u_bench.dut.u_align.wr_en[3]) begin
      newest[3] = u_bench.dut.u_align.psum_sym;
      written[3] = 1'b1;
    end

    if (window) begin
      if (core_edges == 0)
        core_first = $realtime;
      core_last = $realtime;
      core_edges++;
    end

    if (window && u_bench.dut.u_align.rd_en) begin
      for (int p = 0; p < SOURCES; p++) begin
        occupancy = written[p] ? held(newest[p], u_bench.dut.u_align.rd_sym) : 0;
        if (occupancy < align_min[p])
          align_min[p] = occupancy;
        if (occupancy > align_max[p])
          align_max[p] = occupancy;
        align_reads[p]++;
      end
      read_cycles.push_back(core_cycle);
    end

    // the take flags of a read are registered three cycles after it
    if (read_cycles.size() > 0 && read_cycles[0] == core_cycle - 3) begin
      void'(read_cycles.pop_front());
      for (int p = 0; p < SOURCES; p++)
        if (!u_bench.dut.u_align.entry_take[p])
          align_misses[p]++;
    end
  end

  // the last reads of the window are judged three cycles after it closes
  always @(negedge window) begin
    repeat (4) @(posedge core_clk);
    if (core_edges > 0) begin
      for (int p = 0; p < SOURCES; p++)
        $display("ELASTIC align source=%s reads=%0d min=%0d max=%0d misses=%0d",
                 (p == 3) ? "local" : $sformatf("lane%0d", p), align_reads[p], align_min[p], align_max[p],
                 align_misses[p]);
      $display("ELASTIC skew pairs=%0d min_cycles=%0d max_cycles=%0d", skew_pairs, skew_min, skew_max);
      $display("ELASTIC core edges=%0d span_ps=%0d", core_edges, longint'((core_last - core_first) * 1000.0));
    end
  end

endmodule
