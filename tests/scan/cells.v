module sky130_fd_sc_hd__sdfxtp_1 (output reg Q, input CLK, input D, input SCD, input SCE);
  always @(posedge CLK)
    Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfxtp_2 (output reg Q, input CLK, input D, input SCD, input SCE);
  always @(posedge CLK)
    Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfxtp_4 (output reg Q, input CLK, input D, input SCD, input SCE);
  always @(posedge CLK)
    Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfrtp_1 (output reg Q, input CLK, input D, input SCD, input SCE, input RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfrtp_2 (output reg Q, input CLK, input D, input SCD, input SCE, input RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfrtp_4 (output reg Q, input CLK, input D, input SCD, input SCE, input RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfstp_1 (output reg Q, input CLK, input D, input SCD, input SCE, input SET_B);
  always @(posedge CLK or negedge SET_B)
    if (!SET_B)
      Q <= 1'b1;
    else
      Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfstp_2 (output reg Q, input CLK, input D, input SCD, input SCE, input SET_B);
  always @(posedge CLK or negedge SET_B)
    if (!SET_B)
      Q <= 1'b1;
    else
      Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfstp_4 (output reg Q, input CLK, input D, input SCD, input SCE, input SET_B);
  always @(posedge CLK or negedge SET_B)
    if (!SET_B)
      Q <= 1'b1;
    else
      Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__dlxtn_1 (output reg Q, input D, input GATE_N);
  always @*
    if (!GATE_N)
      Q = D;
endmodule

module sky130_fd_sc_hd__dlxtn_2 (output reg Q, input D, input GATE_N);
  always @*
    if (!GATE_N)
      Q = D;
endmodule

module sky130_fd_sc_hd__dlxtn_4 (output reg Q, input D, input GATE_N);
  always @*
    if (!GATE_N)
      Q = D;
endmodule

module sky130_fd_sc_hd__sdlclkp_1 (output GCLK, input SCE, input GATE, input CLK);
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (output GCLK, input SCE, input GATE, input CLK);
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (output GCLK, input SCE, input GATE, input CLK);
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
