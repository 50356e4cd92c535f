// ---------------------------------------------------------------------------
// castres_sequencer.sv : pass control and lane counters
// ---------------------------------------------------------------------------

module castres_sequencer
  import castres_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              pass_request,
  input  logic [1:0]        pass_request_kind,
  input  logic              grant,
  input  logic              packet_error,
  input  logic              write_dropped,
  input  logic [3:0]        weak_threshold,

  input  logic [3:0]        west_valid,
  input  logic              packet_word,

  input  logic [3:0]        table_done,
  input  logic              merge_done,
  input  logic              merge_held,
  input  logic              lanes_done,

  output logic              pass_start,
  output logic              pass_active,
  output logic              pass_window,
  output logic [1:0]        pass_kind,
  output logic              lanes_busy,

  output logic [3:0]        lane_accept,
  output logic [3:0][2:0]   lane_position,
  output logic [3:0][10:0]  lane_word,
  output logic [3:0]        lane_first,
  output logic [3:0]        lane_core,
  output logic [3:0]        lane_last,
  output logic [3:0]        lane_threshold,

  output logic              merge_start,
  output logic              hub_clock_enable,
  output logic              send_mark,
  output logic              send_status,
  output logic [4:0]        status_word
);

  // ---------------------------------------------------------------------
  // Lane geometry
  // ---------------------------------------------------------------------

  function automatic logic [13:0] lane_length(input int lane);
    case (lane)
      0:       return 14'(LANE0_LENGTH);
      1:       return 14'(LANE1_LENGTH);
      2:       return 14'(LANE2_LENGTH);
      default: return 14'(LANE3_LENGTH);
    endcase
  endfunction

  function automatic logic [13:0] core_begin(input int lane);
    return (lane == 0) ? 14'd0 : 14'(WARMUP_SAMPLES);
  endfunction

  // ---------------------------------------------------------------------
  // Pass phases
  // ---------------------------------------------------------------------

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_RUN,
    PHASE_MERGE,
    PHASE_FINISH,
    PHASE_MARK,
    PHASE_STATUS
  } phase_t;

  phase_t     phase_q;
  logic [1:0] active_q;
  logic [1:0] start_delay_q;
  logic       open_q;
  logic [3:0] done_q;
  logic [3:0] armed_q;
  logic       drop_q;
  logic       drop_event;
  logic       streaming;

  assign pass_start  = pass_request & ~grant & (phase_q == PHASE_IDLE);
  assign pass_active = (phase_q != PHASE_IDLE);

  // The status word reaches the east port a cycle after PHASE_STATUS, and a
  // west word is decoded a cycle after the port, so a packet whose escape
  // word comes up to the status word's cycle is decoded while the window
  // holds pass_active two cycles on. It opens with pass_start, for a packet
  // right behind the PASS packet.
  assign pass_window = pass_start | pass_active | (|active_q);
  assign streaming   = (pass_kind == PASS_REESTIMATE);

  // A table_done left over from the previous pass stays high until the
  // engine sees its first word, so a lane is armed only once its flag has
  // been seen low in this pass.
  assign merge_start = (phase_q == PHASE_RUN) & (&armed_q) & (&done_q);

  // The hub clock runs between passes for target writes, and again from
  // the cycle that starts the merge.
  assign hub_clock_enable = ~rst_n | (phase_q != PHASE_RUN) | merge_start;

  assign send_mark   = (phase_q == PHASE_MARK);
  assign send_status = (phase_q == PHASE_STATUS);
  assign status_word = {1'b0, merge_held, drop_q, pass_kind};
  assign drop_event  = packet_error | write_dropped | (pass_request & grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q        <= PHASE_IDLE;
      pass_kind      <= 2'd0;
      lane_threshold <= WEAK_THRESHOLD_RESET;
      start_delay_q  <= '0;
      open_q         <= 1'b0;
      done_q         <= '0;
      armed_q        <= '0;
      active_q       <= '0;
      drop_q         <= 1'b0;
    end else begin
      done_q        <= table_done;
      active_q      <= {active_q[0], pass_active};
      start_delay_q <= {start_delay_q[0], pass_start};

      if (pass_start) begin
        open_q <= 1'b0;
      end else if (start_delay_q[1]) begin
        open_q <= 1'b1;
      end

      if (pass_start) begin
        armed_q <= '0;
      end else begin
        armed_q <= armed_q | ~done_q;
      end

      if (send_status) begin
        drop_q <= drop_event;
      end else begin
        drop_q <= drop_q | drop_event;
      end

      case (phase_q)
        PHASE_IDLE: begin
          if (pass_start) begin
            phase_q        <= PHASE_RUN;
            pass_kind      <= pass_request_kind;
            lane_threshold <= weak_threshold;
          end
        end
        PHASE_RUN: begin
          if (merge_start) begin
            phase_q <= PHASE_MERGE;
          end
        end
        PHASE_MERGE: begin
          if (merge_done) begin
            phase_q <= PHASE_FINISH;
          end
        end
        PHASE_FINISH: begin
          if (lanes_done || streaming) begin
            phase_q <= PHASE_MARK;
          end
        end
        PHASE_MARK: begin
          phase_q <= PHASE_STATUS;
        end
        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Lane counters
  // ---------------------------------------------------------------------

  logic [3:0][13:0] index_q;
  logic [3:0]       running_q;

  assign lanes_busy = |running_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_first[lane]  = (index_q[lane] == 14'd0);
      lane_core[lane]   = (index_q[lane] >= core_begin(lane)) &&
                          (index_q[lane] < core_begin(lane) + 14'(CORE_BITS));
      lane_last[lane]   = (index_q[lane] == lane_length(lane) - 14'd1);
      lane_accept[lane] = open_q & running_q[lane] &
                          (streaming | (west_valid[lane] & ~((lane == 0) & packet_word)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q       <= '0;
      lane_position <= '0;
      lane_word     <= '0;
      running_q     <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pass_start) begin
          index_q[lane]       <= '0;
          lane_position[lane] <= '0;
          lane_word[lane]     <= '0;
          running_q[lane]     <= 1'b1;
        end else if (lane_accept[lane]) begin
          index_q[lane] <= index_q[lane] + 14'd1;
          if (lane_position[lane] == 3'd4) begin
            lane_position[lane] <= 3'd0;
            lane_word[lane]     <= lane_word[lane] + 11'd1;
          end else begin
            lane_position[lane] <= lane_position[lane] + 3'd1;
          end
          if (lane_last[lane]) begin
            running_q[lane] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
