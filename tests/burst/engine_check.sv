module burst_engine_check (
  input logic            core_clk,
  input logic            write_offer,
  input logic [3:0]      request_offer,
  input logic [3:0][7:0] tag_offer
);

  localparam int SPACING = `REQUEST_SPACING;
  localparam int SPACING_LOCAL = `LOCAL_SPACING;

  logic       rst_n;
  logic [2:0] reset_count = '0;

  // reset for four cycles
  always_ff @(posedge core_clk) begin
    if (reset_count != 3'd4) begin
      reset_count <= reset_count + 1'b1;
    end
  end

  assign rst_n = reset_count == 3'd4;

  // second samples at least four cycles apart, each of the next symbol
  logic       write_take;
  logic [9:0] write_symbol;
  logic [2:0] write_since;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_take <= 1'b0;
      write_symbol <= '0;
      write_since <= '1;
    end else begin
      write_take <= write_offer && write_since >= 3'd3;
      if (write_offer && write_since >= 3'd3) begin
        write_symbol <= write_symbol + 1'b1;
        write_since <= '0;
      end else if (write_since != '1) begin
        write_since <= write_since + 1'b1;
      end
    end
  end

  // requests of each unit at least its spacing apart, each burst from a symbol 4n
  logic [3:0]      hist_req;
  logic [3:0][9:0] hist_sym;
  logic [3:0][5:0] since;
  logic [3:0]      send;

  for (genvar u = 0; u < 4; u++) begin : g_unit
    localparam int GAP = (u == 3) ? SPACING_LOCAL : SPACING;

    assign send[u] = request_offer[u] && since[u] >= 6'(GAP - 1);

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        hist_req[u] <= 1'b0;
        hist_sym[u] <= '0;
        since[u] <= '1;
      end else begin
        hist_req[u] <= send[u];
        if (send[u]) begin
          hist_sym[u] <= {tag_offer[u], 2'b00};
          since[u] <= '0;
        end else if (since[u] != '1) begin
          since[u] <= since[u] + 1'b1;
        end
      end
    end
  end

  meq_regressor u_regressor (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .samp_take    (write_take),
    .samp_odd     (1'b1),
    .samp_sym     (write_symbol),
    .samp_i       ('0),
    .samp_q       ('0),
    .resync       (1'b0),
    .err_in_valid ('0),
    .err_in_i     ('0),
    .err_in_q     ('0),
    .err_in_tag   ('0),
    .err_valid    (),
    .err_i        (),
    .err_q        (),
    .err_tag      (),
    .drop         (),
    .hist_req     (hist_req),
    .hist_sym     (hist_sym),
    .hist_rvalid  (),
    .hist_rdata   ()
  );

  // engine 0 queues a burst
  always_comb cover (rst_n && u_regressor.g_waiting[0].gate_enable);

endmodule
