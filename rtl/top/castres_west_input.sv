// ---------------------------------------------------------------------------
// castres_west_input.sv : west lane registers and packet decoder
// ---------------------------------------------------------------------------

module castres_west_input
  import castres_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  west_valid,
  input  logic [23:0] west_sample,
  input  logic [19:0] west_llr,
  input  logic        engines_ready,
  input  logic        pass_window,

  output logic [3:0]  lane_valid,
  output logic [23:0] lane_sample,
  output logic [19:0] lane_llr,
  output logic        packet_word,

  output logic        write_valid,
  output logic        write_in_pass,
  output logic [3:0]  write_address,
  output logic [15:0] write_data,
  output logic        packet_error
);

  // ---------------------------------------------------------------------
  // Lane registers
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid  <= '0;
      lane_sample <= '0;
      lane_llr    <= '0;
    end else begin
      lane_valid  <= west_valid;
      lane_sample <= west_sample;
      lane_llr    <= west_llr;
    end
  end

  // ---------------------------------------------------------------------
  // Release after reset
  // ---------------------------------------------------------------------

  // The synchronized reset releases after the second edge, so the third
  // stage here opens the lanes for the word sampled at the fifth edge.
  logic [1:0] release_q;
  logic       ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= '0;
      ready     <= 1'b0;
    end else begin
      release_q <= {release_q[0], 1'b1};
      ready     <= release_q[1] & engines_ready;
    end
  end

  // ---------------------------------------------------------------------
  // Packet framing on lane 0
  // ---------------------------------------------------------------------

  localparam logic [1:0] FRAME_IDLE = 2'd0;
  localparam logic [1:0] FRAME_LAST = 2'd3;

  logic [1:0]  frame_q;
  logic [1:0]  rest_q;
  logic        in_pass_q;
  logic [19:0] payload_q;
  logic        in_packet;
  logic        word_valid;
  logic [9:0]  word_payload;
  logic        escape;
  logic [20:0] checked;

  assign word_valid   = lane_valid[0];
  assign word_payload = {lane_llr[3:0], lane_sample[5:0]};
  assign escape       = ready & word_valid & (lane_llr[4:0] == ESCAPE_CODE);
  assign in_packet    = (frame_q != FRAME_IDLE) | (rest_q != 2'd0);
  assign packet_word  = in_packet ? word_valid : escape;
  assign checked      = {word_payload[0], payload_q};

  // A packet is judged by the cycle of its escape word at the port: it
  // belongs to the pass while pass_window is high at its decode. A cut
  // packet keeps its remaining cycles as packet words in rest_q, so that
  // none of them is taken as a sample, but an escape word among them starts
  // a new packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_q       <= FRAME_IDLE;
      rest_q        <= '0;
      in_pass_q     <= 1'b0;
      payload_q     <= '0;
      write_valid   <= 1'b0;
      write_in_pass <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      packet_error  <= 1'b0;
    end else begin
      write_valid  <= 1'b0;
      packet_error <= 1'b0;

      if (frame_q == FRAME_IDLE) begin
        if (escape) begin
          frame_q   <= frame_q + 2'd1;
          rest_q    <= '0;
          in_pass_q <= pass_window;
        end else if (rest_q != 2'd0) begin
          rest_q <= rest_q - 2'd1;
        end
      end else if (!word_valid || lane_llr[4]) begin
        frame_q      <= FRAME_IDLE;
        rest_q       <= FRAME_LAST - frame_q;
        packet_error <= 1'b1;
      end else if (frame_q == FRAME_LAST) begin
        frame_q <= FRAME_IDLE;
        if (^checked) begin
          packet_error <= 1'b1;
        end else begin
          write_valid   <= 1'b1;
          write_in_pass <= in_pass_q;
          write_address <= payload_q[3:0];
          write_data    <= payload_q[19:4];
        end
      end else begin
        frame_q <= frame_q + 2'd1;
        if (frame_q == 2'd1) begin
          payload_q[9:0] <= word_payload;
        end else begin
          payload_q[19:10] <= word_payload;
        end
      end
    end
  end

endmodule
