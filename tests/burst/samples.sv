// samples at the same 8 phases of every frame, never on adjacent cycles, with samp_sync on the first
module sample_source (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_offer,
  input  logic [2:0] pattern_offer,
  output logic       samp_valid,
  output logic       samp_sync
);

  // sample i of a frame at phase 2i up to the pattern's sample and at 2i + 1 after it
  logic       started;
  logic [2:0] pattern;
  logic [4:0] phase;
  logic [7:0] frame;
  logic       hit;

  always_comb begin
    hit = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (phase == 5'((i <= int'(pattern)) ? 2 * i : 2 * i + 1)) begin
        hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      pattern <= pattern_offer;
      phase <= '0;
      frame <= '0;
    end else if (!started) begin
      started <= start_offer;
    end else if (phase == 5'd16) begin
      phase <= '0;
      frame <= frame + 1'b1;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign samp_valid = started && hit;
  assign samp_sync = started && phase == '0 && frame == '0;

endmodule
