module meq_frame_timer
  import meq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       samp_valid_r,
  input  logic       samp_sync_r,
  input  logic [6:0] read_delay,

  output logic       synced,
  output logic       resync,
  output logic [4:0] phase,
  output logic [7:0] frame,

  output logic       samp_take,
  output logic       samp_odd,
  output logic [9:0] samp_sym,

  output logic       psum_due,
  output logic [9:0] psum_sym,

  output logic       read_en,
  output logic [9:0] read_sym,
  output logic [7:0] tag_next
);

  // phase and frame are the pin phase and frame of the current cycle, so the
  // sample in the input register was at the pins at phase - 1

  logic       expect_sync;
  logic       restart;
  logic [4:0] phase_next;
  logic [7:0] frame_next;
  logic       odd_q;
  logic [9:0] sym_q;
  logic [6:0] delay_next;
  logic [7:0] read_frame;
  logic [1:0] psum_slot;
  logic       psum_window;
  logic [1:0] read_slot;
  logic       read_window;

  // sync check
  assign restart = samp_valid_r & samp_sync_r & ~expect_sync;

  always_comb begin
    if (restart) begin
      // the sync sample was at phase 0 in the previous cycle
      phase_next = 5'd2;
      frame_next = 8'd0;
    end else if (!synced) begin
      phase_next = 5'd0;
      frame_next = 8'd0;
    end else if (phase == 5'(FRAME_CYCLES - 1)) begin
      phase_next = 5'd0;
      frame_next = frame + 8'd1;
    end else begin
      phase_next = phase + 5'd1;
      frame_next = frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      resync <= 1'b0;
      phase <= '0;
      frame <= '0;
      expect_sync <= 1'b0;
    end else begin
      synced <= synced | restart;
      resync <= restart;
      phase <= phase_next;
      frame <= frame_next;
      expect_sync <= (synced | restart) & (phase_next == 5'd1) & (frame_next == 8'd0);
    end
  end

  // sample symbol and parity
  // sample i of a frame is at pin phase 2i or 2i+1, so phase[3:2] is its
  // symbol in the frame and phase[1] its parity
  always_ff @(posedge clk) begin
    odd_q <= phase[1];
    sym_q <= {frame, phase[3:2]};
  end

  assign samp_take = samp_valid_r & (synced | samp_sync_r);
  assign samp_odd = odd_q & ~restart;
  assign samp_sym = restart ? 10'd0 : sym_q;

  // partial sum slots
  // symbol 4k+j is ready at pin phase 14+4j or 15+4j counted from frame k
  always_comb begin
    psum_window = 1'b1;
    psum_slot = 2'd0;
    case (phase_next)
      5'd14, 5'd15: psum_slot = 2'd0;
      5'd1, 5'd2: psum_slot = 2'd1;
      5'd5, 5'd6: psum_slot = 2'd2;
      5'd9, 5'd10: psum_slot = 2'd3;
      default: psum_window = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_due <= 1'b0;
    end else begin
      psum_due <= (synced | restart) & psum_window;
    end
  end

  // frame_next - 1, taken from frame so that the decrement runs beside the restart logic
  logic [7:0] frame_before;

  always_comb begin
    if (restart || !synced) begin
      frame_before = 8'hFF;
    end else if (phase == 5'(FRAME_CYCLES - 1)) begin
      frame_before = frame;
    end else begin
      frame_before = frame - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    psum_sym[1:0] <= psum_slot;
    if (psum_slot == 2'd0) begin
      psum_sym[9:2] <= frame_next;
    end else begin
      psum_sym[9:2] <= frame_before;
    end
  end

  // read delay and tag
  // the delay for frame F is taken at phase 0 of frame F-1, so that the tag
  // sent in word 0 during frame F-1 names the error read in frame F
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_next <= '0;
      tag_next <= '0;
      read_frame <= '0;
    end else if (restart) begin
      delay_next <= read_delay;
      tag_next <= 8'd0 - {1'b0, read_delay};
    end else begin
      if (phase == 5'd0) begin
        delay_next <= read_delay;
      end
      if (phase == 5'd3) begin
        read_frame <= tag_next;
      end
      if (phase == 5'd4) begin
        tag_next <= frame + 8'd1 - {1'b0, delay_next};
      end
    end
  end

  // read schedule
  // The read runs one cycle ahead of READ_PHASE, which times the soft output and
  // the error word, because the alignment entries take a register after forwarding.
  // read_en leads the read by one more cycle, because the combiner registers it.
  // The read of slot 3 falls into phase 1 of the next frame.
  localparam int READ_START = READ_PHASE - 1;

  always_comb begin
    read_window = 1'b1;
    read_slot = 2'd0;
    case (phase_next)
      5'(READ_START - 1): read_slot = 2'd0;
      5'(READ_START + 3): read_slot = 2'd1;
      5'(READ_START + 7): read_slot = 2'd2;
      5'(READ_START + 11 - FRAME_CYCLES): read_slot = 2'd3;
      default: read_window = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
    end else begin
      read_en <= (synced | restart) & read_window;
    end
  end

  always_ff @(posedge clk) begin
    read_sym <= {read_frame, read_slot};
  end

endmodule
