// The regressor's RTL beside the cycle model of its history-port arbitration (grant_model.c): random
// requests of the four units, each with at most two bursts outstanding as an update unit keeps them, and
// random history writes; the grants (grant_q) must agree in every cycle.
module grant_cosim_tb;
  import meq_pkg::*;

  localparam int BURST_LENGTH = HIST_BURST;

  import "DPI-C" function void grant_model_reset();
  import "DPI-C" function int grant_model_step(input int hist_req, input int sym0, input int sym1,
                                               input int sym2, input int sym3, input int write_next,
                                               input int write_odd_next);

  logic            clk = 1'b0;
  logic            rst_n = 1'b1;
  logic            samp_take = 1'b0;
  logic            samp_odd = 1'b0;
  logic [9:0]      samp_sym = '0;
  logic [3:0]      hist_req = '0;
  logic [3:0][9:0] hist_sym = '0;
  logic [3:0]      hist_rvalid;
  logic [3:0][31:0] hist_rdata;
  logic [3:0]      err_valid;
  logic [3:0]      drop;
  logic [3:0][7:0] err_i;
  logic [3:0][7:0] err_q;
  logic [3:0][7:0] err_tag;

  meq_regressor dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .samp_take    (samp_take),
    .samp_odd     (samp_odd),
    .samp_sym     (samp_sym),
    .samp_i       ('0),
    .samp_q       ('0),
    .resync       (1'b0),
    .err_in_valid ('0),
    .err_in_i     ('0),
    .err_in_q     ('0),
    .err_in_tag   ('0),
    .err_valid    (err_valid),
    .err_i        (err_i),
    .err_q        (err_q),
    .err_tag      (err_tag),
    .drop         (drop),
    .hist_req     (hist_req),
    .hist_sym     (hist_sym),
    .hist_rvalid  (hist_rvalid),
    .hist_rdata   (hist_rdata)
  );

  // the macro models print every access unless told not to
  defparam dut.u_hist_even.u_macro.VERBOSE = 0;
  defparam dut.u_hist_odd.u_macro.VERBOSE = 0;

  int cycles;
  int request_percent;
  int sample_percent;
  int outstanding [4];
  int returned [4];
  int model_grant;
  int expected;
  int mismatches;
  int grant_cycles;
  int write_cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100000;
    if (!$value$plusargs("request_percent=%d", request_percent)) request_percent = 20;
    if (!$value$plusargs("sample_percent=%d", sample_percent)) sample_percent = 50;
    for (int u = 0; u < 4; u++) begin
      outstanding[u] = 0;
      returned[u] = 0;
    end
    mismatches = 0;
    grant_cycles = 0;
    write_cycles = 0;
    expected = 0;
    grant_model_reset();
    #1 rst_n = 1'b0;
    #4 rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // inputs of this cycle, clock low
      for (int u = 0; u < 4; u++) begin
        hist_req[u] = outstanding[u] < 2 && ($urandom % 100) < request_percent;
        hist_sym[u] = {8'($urandom), 2'b00};
        if (hist_req[u])
          outstanding[u]++;
      end
      samp_take = ($urandom % 100) < sample_percent;
      samp_odd = $urandom % 2;
      samp_sym = 10'($urandom);
      #1;
      // grant_q now holds the grants of the last cycle
      if (dut.grant_q != 4'(expected)) begin
        mismatches++;
        if (mismatches <= 5)
          $display("MISMATCH cycle %0d: RTL granted %b, the model %b", cycle, dut.grant_q, 4'(expected));
      end
      if (dut.grant_q != 4'b0000)
        grant_cycles++;
      model_grant = grant_model_step(int'(hist_req), int'(hist_sym[0]), int'(hist_sym[1]), int'(hist_sym[2]),
                                     int'(hist_sym[3]), int'(samp_take & samp_odd), int'(samp_sym[0]));
      if (samp_take & samp_odd)
        write_cycles++;
      expected = model_grant;
      #4 clk = 1'b1;
      #1;
      for (int u = 0; u < 4; u++)
        if (hist_rvalid[u]) begin
          returned[u]++;
          if (returned[u] == BURST_LENGTH) begin
            returned[u] = 0;
            outstanding[u]--;
          end
        end
      #4 clk = 1'b0;
    end
    $display("cycles %0d, cycles with grants %0d, writes %0d, mismatches %0d", cycles, grant_cycles, write_cycles,
             mismatches);
    if (mismatches != 0 || grant_cycles == 0)
      $error("GRANT COSIM FAIL");
    else
      $display("GRANT COSIM PASS");
    $finish;
  end
endmodule
