// core_clk, one edge at each step of the solver
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

endmodule
