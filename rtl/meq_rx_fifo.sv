module meq_rx_fifo (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_mark,
  input  logic        rx_skip,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clear,
  input  logic        stat_clear,
  output logic        word_valid,
  output logic        word_mark,
  output logic [15:0] word_data,
  output logic [3:0]  fifo_high
);

  logic [15:0] pin_data;
  logic        pin_mark;
  logic        pin_skip;

  logic [3:0]  write_bin;
  logic [3:0]  write_bin_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_rx;
  logic        full;
  logic        write;
  logic [16:0] entry [8];

  logic [3:0]  write_gray_core;
  logic [3:0]  write_bin_core;
  logic [3:0]  read_bin;
  logic [3:0]  read_bin_next;
  logic [3:0]  read_gray;
  logic        available;
  logic [3:0]  occupancy;

  // pin registers
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pin_skip <= 1'b1;
    end else begin
      pin_skip <= rx_skip;
    end
  end

  always_ff @(posedge rx_clk) begin
    pin_mark <= rx_mark;
    pin_data <= rx_data;
  end

  // write side
  assign full = write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]};
  assign write = !pin_skip && !full;
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_bin <= 4'd0;
      write_gray <= 4'd0;
    end else if (write) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write) begin
      entry[write_bin[2:0]] <= {pin_mark, pin_data};
    end
  end

  // pointer crossings
  meq_sync #(.WIDTH(4)) u_read_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (read_gray),
    .q     (read_gray_rx)
  );

  meq_sync #(.WIDTH(4)) u_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // read side
  assign available = write_gray_core != read_gray;
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin <= 4'd0;
      read_gray <= 4'd0;
      word_valid <= 1'b0;
    end else if (core_clear) begin
      read_bin <= 4'd0;
      read_gray <= 4'd0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= available;
      if (available) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

  // entries are read only behind the synchronized write pointer
  always_ff @(posedge core_clk) begin
    if (available && !core_clear) begin
      {word_mark, word_data} <= entry[read_bin[2:0]];
    end
  end

  // occupancy statistics
  assign write_bin_core[3] = write_gray_core[3];
  assign write_bin_core[2] = write_bin_core[3] ^ write_gray_core[2];
  assign write_bin_core[1] = write_bin_core[2] ^ write_gray_core[1];
  assign write_bin_core[0] = write_bin_core[1] ^ write_gray_core[0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      occupancy <= 4'd0;
    end else if (core_clear) begin
      occupancy <= 4'd0;
    end else begin
      occupancy <= write_bin_core - read_bin;
    end
  end

  // a lane reset keeps the high-water mark, like the lock-loss count
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_high <= 4'd0;
    end else if (stat_clear) begin
      fifo_high <= 4'd0;
    end else if (occupancy > fifo_high) begin
      fifo_high <= occupancy;
    end
  end

endmodule
