// ---------------------------------------------------------------------------
// castres_merge_hub.sv : table merge, target update and broadcast
// ---------------------------------------------------------------------------

module castres_merge_hub
  import castres_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              merge_start,
  input  logic              merge_mode,
  input  logic [1:0]        blend_shift,
  input  logic [15:0]       variance_limit,

  input  logic              target_write,
  input  logic [4:0]        target_write_index,
  input  logic [7:0]        target_write_value,

  output logic              table_read,
  output logic [5:0]        table_addr,
  input  logic [3:0][63:0]  table_data,

  output logic              target_valid,
  output logic [4:0]        target_index,
  output logic [7:0]        target_value,

  output logic              merge_done,
  output logic              merge_held
);

  // ---------------------------------------------------------------------
  // Table readout
  // ---------------------------------------------------------------------

  // Entries are read as {0, p} then {1, p}, so the strong and weak
  // entries of one pattern arrive in consecutive cycles.
  logic       read_active_q;
  logic [5:0] read_count_q;
  logic [3:0] tag_valid_q;
  logic [3:0] tag_weak_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_count_q  <= '0;
      table_read    <= 1'b0;
      table_addr    <= '0;
      tag_valid_q   <= '0;
      tag_weak_q    <= '0;
    end else begin
      if (merge_start) begin
        read_active_q <= 1'b1;
        read_count_q  <= '0;
      end else if (read_active_q) begin
        read_count_q <= read_count_q + 6'd1;
        if (read_count_q == 6'd63) begin
          read_active_q <= 1'b0;
        end
      end

      table_read  <= read_active_q;
      table_addr  <= {read_count_q[0], read_count_q[5:1]};
      tag_valid_q <= {tag_valid_q[2:0], read_active_q};
      tag_weak_q  <= {tag_weak_q[2:0], read_count_q[0]};
    end
  end

  // ---------------------------------------------------------------------
  // Entry registers
  // ---------------------------------------------------------------------

  localparam int ENTRY_BITS = SQUARES_LSB + SQUARES_WIDTH;

  logic                       entry_valid_q;
  logic                       entry_weak_q;
  logic [3:0][ENTRY_BITS-1:0] entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= tag_valid_q[3];
    end
  end

  // Wide data registers below carry no reset, because only valid
  // entries and results are used. Entry bits above the sums of squares
  // are always zero and are not registered.
  always_ff @(posedge clk) begin
    if (tag_valid_q[3]) begin
      entry_weak_q <= tag_weak_q[3];
      for (int engine = 0; engine < LANES; engine++) begin
        entry_q[engine] <= table_data[engine][ENTRY_BITS-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Four-way add
  // ---------------------------------------------------------------------

  logic               use_entry;
  logic [15:0]        add_count;
  logic signed [21:0] add_sum;
  logic [25:0]        add_squares;

  assign use_entry = ~entry_weak_q | merge_mode;

  always_comb begin
    add_count   = '0;
    add_sum     = '0;
    add_squares = '0;
    for (int engine = 0; engine < LANES; engine++) begin
      add_count   = add_count + 16'(entry_q[engine][COUNT_LSB +: COUNT_WIDTH]);
      add_sum     = add_sum + 22'(signed'(entry_q[engine][SUM_LSB +: SUM_WIDTH]));
      add_squares = add_squares + 26'(entry_q[engine][SQUARES_LSB +: SQUARES_WIDTH]);
    end
  end

  logic               part_valid_q;
  logic               part_weak_q;
  logic [15:0]        part_count_q;
  logic signed [21:0] part_sum_q;
  logic [25:0]        part_squares_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid_q <= 1'b0;
    end else begin
      part_valid_q <= entry_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid_q) begin
      part_weak_q    <= entry_weak_q;
      part_count_q   <= use_entry ? add_count : '0;
      part_sum_q     <= use_entry ? add_sum : '0;
      part_squares_q <= use_entry ? add_squares : '0;
    end
  end

  // ---------------------------------------------------------------------
  // Pattern totals
  // ---------------------------------------------------------------------

  logic [15:0]        strong_count_q;
  logic signed [21:0] strong_sum_q;
  logic [25:0]        strong_squares_q;
  logic               total_valid_q;
  logic [4:0]         total_pattern_q;
  logic [16:0]        total_count_q;
  logic signed [22:0] total_sum_q;
  logic [26:0]        total_squares_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid_q   <= 1'b0;
      total_pattern_q <= '0;
    end else begin
      total_valid_q <= part_valid_q & part_weak_q;
      if (merge_start) begin
        total_pattern_q <= 5'd31;
      end else if (part_valid_q && part_weak_q) begin
        total_pattern_q <= total_pattern_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid_q && !part_weak_q) begin
      strong_count_q   <= part_count_q;
      strong_sum_q     <= part_sum_q;
      strong_squares_q <= part_squares_q;
    end
    if (part_valid_q && part_weak_q) begin
      total_count_q   <= 17'(strong_count_q) + 17'(part_count_q);
      total_sum_q     <= 23'(strong_sum_q) + 23'(part_sum_q);
      total_squares_q <= 27'(strong_squares_q) + 27'(part_squares_q);
    end
  end

  // ---------------------------------------------------------------------
  // Divider feed
  // ---------------------------------------------------------------------

  // The mean division goes in the cycle after the totals arrive and the
  // mean-square division in the next one, while the totals still hold.
  // The divider multiplies its dividend by 4, so 4|s| and 16q enter as
  // |s| and 4q.
  localparam int TAG_WIDTH = 8;

  // A pattern merged from fewer than MIN_COUNT samples keeps its target
  // (specification 2.2): with one to three samples the mean's error is of
  // the order of the blend's correction. The flag travels down the divider
  // in the tag bit read as quotient_zero and post_zero_q.
  localparam int MIN_COUNT = 4;

  logic                 square_next_q;
  logic                 feed_valid;
  logic [22:0]          sum_magnitude;
  logic [28:0]          feed_dividend;
  logic [TAG_WIDTH-1:0] feed_tag;
  logic                 few_count;

  assign sum_magnitude = total_sum_q[22] ? 23'(-total_sum_q) : 23'(total_sum_q);
  assign few_count     = (total_count_q < 17'(MIN_COUNT));
  assign feed_valid    = total_valid_q | square_next_q;
  assign feed_dividend = square_next_q ? {total_squares_q, 2'd0} : {6'd0, sum_magnitude};
  assign feed_tag      = {square_next_q, total_sum_q[22], few_count, total_pattern_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_next_q <= 1'b0;
    end else begin
      square_next_q <= total_valid_q;
    end
  end

  logic                 quotient_valid;
  logic [16:0]          quotient;
  logic                 quotient_overflow;
  logic [TAG_WIDTH-1:0] quotient_tag;

  castres_merge_divider #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (feed_valid),
    .dividend  (feed_dividend),
    .divisor   (total_count_q),
    .in_tag    (feed_tag),
    .out_valid (quotient_valid),
    .quotient  (quotient),
    .overflow  (quotient_overflow),
    .out_tag   (quotient_tag)
  );

  // ---------------------------------------------------------------------
  // Mean, mean square and blend
  // ---------------------------------------------------------------------

  logic              quotient_square;
  logic              quotient_negative;
  logic              quotient_zero;
  logic [4:0]        quotient_pattern;
  logic              above_127;
  logic              above_128;
  logic signed [7:0] mean;

  assign quotient_square   = quotient_tag[7];
  assign quotient_negative = quotient_tag[6];
  assign quotient_zero     = quotient_tag[5];
  assign quotient_pattern  = quotient_tag[4:0];
  assign above_127         = quotient_overflow | (quotient > 17'd127);
  assign above_128         = quotient_overflow | (quotient > 17'd128);

  always_comb begin
    if (quotient_negative) begin
      mean = above_128 ? 8'sh80 : -signed'(quotient[7:0]);
    end else begin
      mean = above_127 ? 8'sd127 : signed'(quotient[7:0]);
    end
  end

  logic signed [7:0] targets_q [PATTERNS];
  logic signed [7:0] mean_q;
  logic signed [7:0] old_target_q;

  always_ff @(posedge clk) begin
    if (quotient_valid && !quotient_square) begin
      mean_q       <= mean;
      old_target_q <= targets_q[quotient_pattern];
    end
  end

  logic signed [15:0] mean_wide;
  logic signed [8:0] blend_difference;
  logic signed [7:0] blend_step;
  logic signed [7:0] blend_sum;

  assign mean_wide        = 16'(mean_q);
  assign blend_difference = 9'(mean_q) - 9'(old_target_q);
  assign blend_step       = 8'(blend_difference >>> blend_shift);
  assign blend_sum        = old_target_q + blend_step;

  logic              post_valid_q;
  logic              post_zero_q;
  logic [4:0]        post_pattern_q;
  logic [15:0]       square_q;
  logic [14:0]       mean_square_q;
  logic signed [7:0] blended_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid_q <= 1'b0;
    end else begin
      post_valid_q <= quotient_valid & quotient_square;
    end
  end

  always_ff @(posedge clk) begin
    if (quotient_valid && quotient_square) begin
      post_zero_q    <= quotient_zero;
      post_pattern_q <= quotient_pattern;
      square_q       <= (quotient_overflow | quotient[16]) ? 16'hffff : quotient[15:0];
      mean_square_q  <= 15'(mean_wide * mean_wide);
      blended_q      <= blend_sum;
    end
  end

  // ---------------------------------------------------------------------
  // Hold rule and target copy
  // ---------------------------------------------------------------------

  // variance16 > limit is tested as square > mean^2 + limit, which also
  // covers the clamp of a negative variance at zero.
  logic              hold;
  logic signed [7:0] new_target;

  assign hold       = post_zero_q | (17'(square_q) > 17'(mean_square_q) + 17'(variance_limit));
  assign new_target = hold ? old_target_q : blended_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        targets_q[pattern] <= nominal_target(pattern);
      end
      target_valid <= 1'b0;
      target_index <= '0;
      target_value <= '0;
    end else begin
      target_valid <= 1'b0;
      if (post_valid_q) begin
        targets_q[post_pattern_q] <= new_target;
        target_valid              <= 1'b1;
        target_index              <= post_pattern_q;
        target_value              <= new_target;
      end else if (target_write) begin
        targets_q[target_write_index] <= target_write_value;
        target_valid                  <= 1'b1;
        target_index                  <= target_write_index;
        target_value                  <= target_write_value;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Merge result
  // ---------------------------------------------------------------------

  // The pass may end once the last target has passed the engines' input
  // and shadow registers, two cycles after the broadcast.
  logic [1:0] done_delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_delay_q <= '0;
      merge_done   <= 1'b0;
      merge_held   <= 1'b0;
    end else begin
      done_delay_q <= {done_delay_q[0], post_valid_q & (post_pattern_q == 5'(PATTERNS - 1))};
      merge_done   <= done_delay_q[1];
      if (merge_start) begin
        merge_held <= 1'b0;
      end else if (post_valid_q && hold) begin
        merge_held <= 1'b1;
      end
    end
  end

endmodule
