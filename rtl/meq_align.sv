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

  // entry 3 is the local partial sum. The read is issued in cycle R (rd_en),
  // the macros return data late in R+1 and entry_* is registered after the
  // forwarding mux, valid in R+3.

  logic [3:0]       wr_en;
  logic [3:0][7:0]  wr_addr;
  logic [3:0][31:0] wr_data;
  logic [3:0][31:0] rd_data;
  logic [3:0][27:0] rd_data_q;
  logic [3:0]       fwd_now;
  logic [3:0][8:0]  written;
  logic [3:0]       clear;
  logic [3:0]       counted;
  logic [3:0]       written_now;
  logic [3:0][27:0] fwd_data;
  logic [3:0]       fwd_q1;
  logic [3:0]       fwd_q2;
  logic [3:0]       take_q1;
  logic [3:0]       take_q2;
  logic [1:0]       sym_high_q1;
  logic [1:0]       sym_high_q2;
  logic [3:0]       locked;
  logic [3:0]       first_write;

  // write ports
  // a partial sum in the resync cycle is an old one that the new timing would write
  // as symbol 1,021, over an entry that the old timing's last read may need
  assign wr_en = {psum_valid & psum_due & ~resync, lane_wr_en};
  assign wr_addr = {psum_sym[7:0], lane_wr_addr};
  assign wr_data = {{psum_sym[9:8], 4'b0, psum_i, psum_q}, lane_wr_data};

  meq_sram_256x32 u_align0 (
    .clk    (clk),
    .en0    (wr_en[0]),
    .we0    (1'b1),
    .addr0  (wr_addr[0]),
    .wdata0 (wr_data[0]),
    .rdata0 (),
    .en1    (rd_en),
    .addr1  (rd_sym[7:0]),
    .rdata1 (rd_data[0])
  );

  meq_sram_256x32 u_align1 (
    .clk    (clk),
    .en0    (wr_en[1]),
    .we0    (1'b1),
    .addr0  (wr_addr[1]),
    .wdata0 (wr_data[1]),
    .rdata0 (),
    .en1    (rd_en),
    .addr1  (rd_sym[7:0]),
    .rdata1 (rd_data[1])
  );

  meq_sram_256x32 u_align2 (
    .clk    (clk),
    .en0    (wr_en[2]),
    .we0    (1'b1),
    .addr0  (wr_addr[2]),
    .wdata0 (wr_data[2]),
    .rdata0 (),
    .en1    (rd_en),
    .addr1  (rd_sym[7:0]),
    .rdata1 (rd_data[2])
  );

  meq_sram_256x32 u_align_local (
    .clk    (clk),
    .en0    (wr_en[3]),
    .we0    (1'b1),
    .addr0  (wr_addr[3]),
    .wdata0 (wr_data[3]),
    .rdata0 (),
    .en1    (rd_en),
    .addr1  (rd_sym[7:0]),
    .rdata1 (rd_data[3])
  );

  // entries written since locking
  // each source writes symbols 0, 1, 2 and onwards from its first write after
  // locking, so until the count reaches 256 exactly the addresses below it hold
  // symbols of this lock. The local count starts at symbol 0, because old partial
  // sums still arrive for a few cycles after a resynchronization.
  assign locked = {synced, lane_lock};
  assign clear = {resync, ~lane_lock};
  assign first_write = {wr_en[3] & (psum_sym == 10'd0), lane_wr_en & lane_wr_first};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      counted[p] = first_write[p] | (wr_en[p] & (written[p] != 9'd0));
      fwd_now[p] = rd_en & wr_en[p] & (wr_addr[p] == rd_sym[7:0]);
      written_now[p] = fwd_now[p] ? counted[p] : ({1'b0, rd_sym[7:0]} < written[p]);
    end
  end

  // the local count clears at the end of the resync cycle, after the old timing's last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (clear[p]) begin
          written[p] <= '0;
        end else if (counted[p] && !written[p][8]) begin
          written[p] <= written[p] + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_q1 <= '0;
      fwd_q2 <= '0;
      take_q1 <= '0;
      take_q2 <= '0;
    end else begin
      fwd_q1 <= fwd_now;
      fwd_q2 <= fwd_q1;
      take_q1 <= locked & written_now;
      take_q2 <= take_q1;
    end
  end

  // forwarding
  // the macro leaves a read undefined when port 0 writes the same address in
  // that cycle, so the written entry is kept and replaces the read data.
  // each source's entry has its own clock gate as its only load enable, open in reset.
  for (genvar p = 0; p < 4; p++) begin : g_fwd
    logic        gate_enable;
    logic        fwd_gclk;
    logic [27:0] word;

    assign gate_enable = !rst_n | fwd_now[p];

    meq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (test_mode),
      .gclk        (fwd_gclk)
    );

    always_ff @(posedge fwd_gclk) begin
      word <= {wr_data[p][31:30], wr_data[p][25:0]};
    end

    assign fwd_data[p] = word;
  end

  // read data registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      rd_data_q[p] <= {rd_data[p][31:30], rd_data[p][25:0]};
    end
    sym_high_q1 <= rd_sym[9:8];
    sym_high_q2 <= sym_high_q1;
  end

  // entry select and index check
  // an entry that was never written may be unknown; it is only taken when
  // written since locking, and the combiner clears the sum when any take is low
  logic [3:0][27:0] entry;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      entry[p] = fwd_q2[p] ? fwd_data[p] : rd_data_q[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_take <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        entry_take[p] <= take_q2[p] & (entry[p][27:26] == sym_high_q2);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      entry_i[p] <= entry[p][25:13];
      entry_q[p] <= entry[p][12:0];
    end
  end

endmodule
