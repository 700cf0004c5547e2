module meq_regressor
  import meq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        samp_take,
  input  logic                        samp_odd,
  input  logic [9:0]                  samp_sym,
  input  logic [SAMPLE_W-1:0]         samp_i,
  input  logic [SAMPLE_W-1:0]         samp_q,
  input  logic                        resync,

  input  logic [3:0]                  err_in_valid,
  input  logic [3:0][ERR_W-1:0]       err_in_i,
  input  logic [3:0][ERR_W-1:0]       err_in_q,
  input  logic [3:0][7:0]             err_in_tag,
  output logic [3:0]                  err_valid,
  output logic [3:0][ERR_W-1:0]       err_i,
  output logic [3:0][ERR_W-1:0]       err_q,
  output logic [3:0][7:0]             err_tag,
  output logic [3:0]                  drop,

  input  logic [3:0]                  hist_req,
  input  logic [3:0][9:0]             hist_sym,
  output logic [3:0]                  hist_rvalid,
  output logic [3:0][31:0]            hist_rdata
);

  localparam int COUNT_W = $clog2(HIST_BURST + 1);
  localparam int ROOM_W = 12;
  localparam logic signed [ROOM_W-1:0] ROOM_EMPTY = ROOM_W'(-HIST_BURST);
  localparam logic signed [ROOM_W-1:0] ROOM_FULL = ROOM_W'(SYMBOLS - HIST_BURST);

  // (x + 2) >>> 2 limited to 8 bits, which bit 0 of x cannot change
  function automatic logic [HIST_W-1:0] round_sample(input logic [SAMPLE_W-1:1] x);
    if (x[SAMPLE_W-1:2] == 8'h7F && x[1]) begin
      return 8'h7F;
    end
    return x[SAMPLE_W-1:2] + HIST_W'(x[1]);
  endfunction

  // history write stage
  logic [HIST_W-1:0] even_i;
  logic [HIST_W-1:0] even_q;
  logic              write_valid;
  logic [9:0]        write_sym;
  logic [31:0]       write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= samp_take && samp_odd;
    end
  end

  // the even sample and the write word each have a clock gate as their only load enable, open in reset
  logic even_gate_enable;
  logic even_gclk;
  logic write_gate_enable;
  logic write_gclk;

  assign even_gate_enable = !rst_n | (samp_take & !samp_odd);
  assign write_gate_enable = !rst_n | (samp_take & samp_odd);

  meq_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_gate_enable),
    .test_enable (test_mode),
    .gclk        (even_gclk)
  );

  meq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_gate_enable),
    .test_enable (test_mode),
    .gclk        (write_gclk)
  );

  always_ff @(posedge even_gclk) begin
    even_i <= round_sample(samp_i[SAMPLE_W-1:1]);
    even_q <= round_sample(samp_q[SAMPLE_W-1:1]);
  end

  always_ff @(posedge write_gclk) begin
    write_sym <= samp_sym;
    write_data <= {round_sample(samp_i[SAMPLE_W-1:1]), round_sample(samp_q[SAMPLE_W-1:1]), even_i, even_q};
  end

  // newest symbol and room for bursts
  // room is W - ceil(TAPS/2), so a burst ending at age a is complete when a <= room
  logic [9:0]               newest;
  logic signed [ROOM_W-1:0] room;
  logic signed [ROOM_W-1:0] room_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '1;
      room <= ROOM_EMPTY;
      room_last <= ROOM_EMPTY;
    end else begin
      if (resync) begin
        newest <= '1;
      end else if (write_valid) begin
        newest <= write_sym;
      end
      if (resync) begin
        room <= ROOM_EMPTY;
      end else if (write_valid && room != ROOM_FULL) begin
        room <= room + 1'b1;
      end
      room_last <= room;
    end
  end

  // slot base of the timing, in fours
  // A resynchronization moves the base past the newest slot written, so that the new timing
  // overwrites the oldest entries first and a burst owed to the old timing still reads its own
  // symbol. newest is all ones until the timing writes, which keeps the base where it is.
  logic [7:0] base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else if (resync) begin
      base <= newest[9:2] + base + 8'd1;
    end
  end

  // age check, stage 1
  logic [3:0]            check_valid;
  logic [3:0][9:0]       check_age;
  logic [3:0][ERR_W-1:0] check_i;
  logic [3:0][ERR_W-1:0] check_q;
  logic [3:0][7:0]       check_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= err_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      check_age[s] <= newest - {err_in_tag[s], 2'b00};
      check_i[s] <= err_in_i[s];
      check_q[s] <= err_in_q[s];
      check_tag[s] <= err_in_tag[s] + base;
    end
  end

  // age check, stage 2 against the room of the same cycle as the age
  logic [3:0] check_pass;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      check_pass[s] = $signed({2'b00, check_age[s]}) <= room_last && check_age[s] <= 10'(HIST_MAX_AGE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= '0;
      drop <= '0;
    end else begin
      err_valid <= check_valid & check_pass;
      drop <= check_valid & ~check_pass;
    end
  end

  always_ff @(posedge clk) begin
    err_i <= check_i;
    err_q <= check_q;
    err_tag <= check_tag;
  end

  // burst engines, one per update unit, with one burst waiting
  // an engine follows its grants one cycle late, from grant_q
  logic [3:0]               active;
  logic [3:0][9:0]          current;
  logic [3:0][COUNT_W-1:0]  count;
  logic [3:0]               last;
  logic [3:0]               waiting;
  logic [3:0][9:0]          waiting_sym;
  logic [3:0]               grant_q;
  logic [3:0]               done;

  assign done = grant_q & last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      waiting <= '0;
    end else begin
      for (int u = 0; u < 4; u++) begin
        if (active[u] && !done[u]) begin
          if (hist_req[u]) begin
            waiting[u] <= 1'b1;
          end
        end else if (waiting[u]) begin
          active[u] <= 1'b1;
          waiting[u] <= hist_req[u];
        end else begin
          active[u] <= hist_req[u];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      if (active[u] && !done[u]) begin
        if (grant_q[u]) begin
          current[u] <= current[u] - 1'b1;
          count[u] <= count[u] + 1'b1;
          last[u] <= count[u] == COUNT_W'(HIST_BURST - 2);
        end
      end else if (waiting[u]) begin
        current[u] <= waiting_sym[u];
        count[u] <= '0;
        last[u] <= 1'b0;
      end else begin
        current[u] <= hist_sym[u];
        count[u] <= '0;
        last[u] <= 1'b0;
      end
    end
  end

  // the waiting burst of each engine, loaded through its own clock gate, open in reset
  for (genvar u = 0; u < 4; u++) begin : g_waiting
    logic       gate_enable;
    logic       waiting_gclk;
    logic [9:0] symbol;

    assign gate_enable = !rst_n | ((active[u] & !done[u]) ? hist_req[u] : waiting[u]);

    meq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (test_mode),
      .gclk        (waiting_gclk)
    );

    always_ff @(posedge waiting_gclk) begin
      symbol <= hist_sym[u];
    end

    assign waiting_sym[u] = symbol;
  end

  // requests as the engines will stand after the grants of the last cycle
  // A unit granted in the last cycle asks for current - 1, which flips its buffer.
  // One that took the last entry of its burst sits out a cycle.
  logic [1:0][3:0] request;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      request[0][u] = active[u] && !done[u] && !(current[u][0] ^ grant_q[u]);
      request[1][u] = active[u] && !done[u] && (current[u][0] ^ grant_q[u]);
    end
  end

  // round-robin grant, two ports a buffer, one while port 0 writes
  // The first unit in turn gets port 1 and the second port 0. turn is one-hot, and
  // unit v is ahead of unit u when the turn lies after u, up to and including v.
  logic [1:0][3:0] turn;
  logic [1:0][3:0] turn_next;
  logic [1:0]      writing;
  logic [1:0][3:0] pick1;
  logic [1:0][3:0] pick0;

  assign writing[0] = write_valid && !write_sym[0];
  assign writing[1] = write_valid && write_sym[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [3:0] newest_pick;
      for (int u = 0; u < 4; u++) begin
        logic [2:0] ahead;
        for (int d = 1; d < 4; d++) begin
          logic turn_between;
          turn_between = 1'b0;
          for (int k = 1; k <= d; k++) begin
            turn_between = turn_between | turn[b][(u + k) % 4];
          end
          ahead[d - 1] = request[b][(u + d) % 4] & turn_between;
        end
        pick1[b][u] = request[b][u] & (ahead == 3'b000);
        pick0[b][u] = request[b][u] & !writing[b] & (^ahead) & !(&ahead);
      end
      newest_pick = (pick0[b] != 4'b0000) ? pick0[b] : pick1[b];
      turn_next[b] = (newest_pick != 4'b0000) ? {newest_pick[2:0], newest_pick[3]} : turn[b];
    end
  end

  // grant registers
  logic [1:0][3:0] port1_select;
  logic [1:0][3:0] port0_select;
  logic [1:0]      writing_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= {4'b0001, 4'b0001};
      grant_q <= '0;
      port1_select <= '0;
      port0_select <= '0;
      writing_q <= '0;
    end else begin
      turn <= turn_next;
      grant_q <= pick1[0] | pick0[0] | pick1[1] | pick0[1];
      port1_select <= pick1;
      port0_select <= pick0;
      writing_q <= writing;
    end
  end

  // port registers of both buffers, one cycle after the grant
  // The write waits a cycle as well, so that it meets the grant that saw it.
  // write_sym and write_data hold until the next odd sample, at least four cycles on.
  // The base changes at the end of the resync cycle, one cycle after the old timing's last
  // write address and two before the new timing's first.
  logic [1:0]       port0_en;
  logic [1:0]       port0_we;
  logic [1:0][8:0]  port0_addr;
  logic [1:0][1:0]  port0_owner;
  logic [31:0]      port0_wdata;
  logic [1:0]       port1_en;
  logic [1:0][8:0]  port1_addr;
  logic [1:0][1:0]  port1_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_en <= '0;
      port0_we <= '0;
      port1_en <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        port0_en[b] <= writing_q[b] | (port0_select[b] != 4'b0000);
        port1_en[b] <= port1_select[b] != 4'b0000;
      end
      port0_we <= writing_q;
    end
  end

  always_ff @(posedge clk) begin
    port0_wdata <= write_data;
    for (int b = 0; b < 2; b++) begin
      logic [8:0] read0_addr;
      logic [8:0] read1_addr;
      logic [1:0] read0_owner;
      logic [1:0] read1_owner;
      read0_addr = '0;
      read1_addr = '0;
      read0_owner = '0;
      read1_owner = '0;
      for (int u = 0; u < 4; u++) begin
        read0_addr = read0_addr | ({9{port0_select[b][u]}} & current[u][9:1]);
        read1_addr = read1_addr | ({9{port1_select[b][u]}} & current[u][9:1]);
        read0_owner = read0_owner | ({2{port0_select[b][u]}} & 2'(u));
        read1_owner = read1_owner | ({2{port1_select[b][u]}} & 2'(u));
      end
      port0_addr[b] <= writing_q[b] ? {write_sym[9:2] + base, write_sym[1]} : read0_addr;
      port0_owner[b] <= read0_owner;
      port1_addr[b] <= read1_addr;
      port1_owner[b] <= read1_owner;
    end
  end

  // history buffers
  logic [1:0][31:0] port0_rdata;
  logic [1:0][31:0] port1_rdata;

  meq_sram_512x32 u_hist_even (
    .clk    (clk),
    .en0    (port0_en[0]),
    .we0    (port0_we[0]),
    .addr0  (port0_addr[0]),
    .wdata0 (port0_wdata),
    .rdata0 (port0_rdata[0]),
    .en1    (port1_en[0]),
    .addr1  (port1_addr[0]),
    .rdata1 (port1_rdata[0])
  );

  meq_sram_512x32 u_hist_odd (
    .clk    (clk),
    .en0    (port0_en[1]),
    .we0    (port0_we[1]),
    .addr0  (port0_addr[1]),
    .wdata0 (port0_wdata),
    .rdata0 (port0_rdata[1]),
    .en1    (port1_en[1]),
    .addr1  (port1_addr[1]),
    .rdata1 (port1_rdata[1])
  );

  // read tracking: macro cycle, then the data register
  // read ports in the order even port 0, even port 1, odd port 0, odd port 1
  logic [3:0]       macro_valid;
  logic [3:0][1:0]  macro_owner;
  logic [3:0]       data_valid;
  logic [3:0][1:0]  data_owner;
  logic [3:0][31:0] data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= '0;
      data_valid <= '0;
    end else begin
      macro_valid <= {port1_en[1], port0_en[1] && !port0_we[1], port1_en[0], port0_en[0] && !port0_we[0]};
      data_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_owner <= {port1_owner[1], port0_owner[1], port1_owner[0], port0_owner[0]};
    data_owner <= macro_owner;
    data <= {port1_rdata[1], port0_rdata[1], port1_rdata[0], port0_rdata[0]};
  end

  // return to the units, at most one port a unit in each cycle
  logic [3:0]       return_valid;
  logic [3:0][31:0] return_data;

  always_comb begin
    return_valid = '0;
    return_data = '0;
    for (int u = 0; u < 4; u++) begin
      for (int p = 0; p < 4; p++) begin
        if (data_valid[p] && data_owner[p] == 2'(u)) begin
          return_valid[u] = 1'b1;
          return_data[u] = return_data[u] | data[p];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_rvalid <= '0;
    end else begin
      hist_rvalid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    hist_rdata <= return_data;
  end

endmodule
