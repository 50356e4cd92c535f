// ---------------------------------------------------------------------------
// castres_engine.sv : segment engine partition
// ---------------------------------------------------------------------------

module castres_engine
  import castres_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_enable,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out,

  output logic                          lane_ready,
  input  logic                          lane_valid,
  input  logic [SAMPLE_WIDTH-1:0]       lane_sample,
  input  logic                          lane_decision,
  input  logic [MAGNITUDE_WIDTH-1:0]    lane_magnitude,
  input  logic                          lane_first,
  input  logic                          lane_core,
  input  logic                          lane_last,
  input  logic                          lane_tail,
  input  logic [MAGNITUDE_WIDTH-1:0]    lane_threshold,

  output logic                          llr_valid,
  output logic [LLR_WIDTH-1:0]          llr_value,

  input  logic                          table_read,
  input  logic [5:0]                    table_addr,
  output logic [TABLE_WIDTH-1:0]        table_data,
  output logic                          table_done,

  input  logic                          target_valid,
  input  logic [4:0]                    target_index,
  input  logic [TARGET_WIDTH-1:0]       target_value,

  input  logic                          mbist_enable,
  input  logic                          mbist_start,
  input  logic                          mbist_invert,
  output logic                          mbist_done,
  output logic [1:0]                    mbist_fail
);

  logic                       engine_clk;
  logic                       engine_rst_n;
  logic                       lane_ready_q;

  // Lane words and steps
  logic                       word_valid;
  logic [SAMPLE_WIDTH-1:0]    word_sample;
  logic                       word_decision;
  logic [MAGNITUDE_WIDTH-1:0] word_magnitude;
  logic                       word_first;
  logic                       word_core;
  logic                       word_last;
  logic [MAGNITUDE_WIDTH-1:0] threshold;
  logic                       step_valid;
  logic                       step_tail;

  // Accumulate
  logic                       request_valid;
  logic [5:0]                 request_address;
  logic [SAMPLE_WIDTH-1:0]    request_sample;
  logic                       pending;
  logic [TABLE_WIDTH-1:0]     entry_data;
  logic                       write_enable;
  logic [5:0]                 write_address;
  logic [TABLE_WIDTH-1:0]     write_data;

  // Detector
  logic [TARGET_WIDTH-1:0]    targets [PATTERNS];
  logic                       metric_valid;
  logic [8:0]                 metric [PATTERNS];
  logic [STATES-1:0]          metric_first;
  logic                       metric_core;
  logic [LLR_WIDTH-1:0]       metric_apriori;
  logic                       decision_valid;
  logic [STATES-1:0]          decision;
  logic [3:0]                 delta [STATES];
  logic                       decision_first;
  logic                       decision_core;
  logic [LLR_WIDTH-1:0]       decision_apriori;
  logic                       output_bit;
  logic [3:0]                 output_reliability;

  // Memory BIST
  logic                       bist_enable;
  logic                       bist_read_enable;
  logic                       bist_write_enable;
  logic [5:0]                 bist_address;
  logic [TABLE_WIDTH-1:0]     bist_write_data;
  logic [TABLE_WIDTH-1:0]     bist_read_data [2];

  // ---------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------

  castres_clock_mux u_clock_mux (
    .clk_func (clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (engine_clk)
  );

  castres_reset_sync u_reset_sync (
    .clk       (engine_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (engine_rst_n)
  );

  // The tables are held idle while the chains shift.
  logic memory_inhibit;

  assign memory_inhibit = test_mode & scan_enable;

  always_ff @(posedge engine_clk) begin
    if (!engine_rst_n) begin
      lane_ready_q <= 1'b0;
    end else begin
      lane_ready_q <= 1'b1;
    end
  end

  assign lane_ready = lane_ready_q;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ---------------------------------------------------------------------
  // Lane input and accumulate
  // ---------------------------------------------------------------------

  castres_lane_input u_lane_input (
    .clk            (engine_clk),
    .rst_n          (engine_rst_n),
    .lane_valid     (lane_valid),
    .lane_sample    (lane_sample),
    .lane_decision  (lane_decision),
    .lane_magnitude (lane_magnitude),
    .lane_first     (lane_first),
    .lane_core      (lane_core),
    .lane_last      (lane_last),
    .lane_tail      (lane_tail),
    .lane_threshold (lane_threshold),
    .word_valid     (word_valid),
    .word_sample    (word_sample),
    .word_decision  (word_decision),
    .word_magnitude (word_magnitude),
    .word_first     (word_first),
    .word_core      (word_core),
    .word_last      (word_last),
    .threshold      (threshold),
    .step_valid     (step_valid),
    .step_tail      (step_tail)
  );

  castres_word_buffer u_word_buffer (
    .clk             (engine_clk),
    .rst_n           (engine_rst_n),
    .word_valid      (word_valid),
    .word_sample     (word_sample),
    .word_decision   (word_decision),
    .word_magnitude  (word_magnitude),
    .word_first      (word_first),
    .word_core       (word_core),
    .word_last       (word_last),
    .threshold       (threshold),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_sample  (request_sample),
    .pending         (pending)
  );

  castres_accumulate u_accumulate (
    .clk             (engine_clk),
    .rst_n           (engine_rst_n),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_sample  (request_sample),
    .pending         (pending),
    .word_valid      (word_valid),
    .word_first      (word_first),
    .word_core       (word_core),
    .word_last       (word_last),
    .entry_data      (entry_data),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .table_done      (table_done)
  );

  castres_statistics u_statistics (
    .clk               (engine_clk),
    .rst_n             (engine_rst_n),
    .pass_start        (word_first),
    .memory_inhibit    (memory_inhibit),
    .read_enable       (request_valid),
    .read_address      (request_address),
    .entry_data        (entry_data),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .table_read        (table_read),
    .table_addr        (table_addr),
    .table_data        (table_data),
    .bist_enable       (bist_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .bist_read_data    (bist_read_data)
  );

  // ---------------------------------------------------------------------
  // Detector
  // ---------------------------------------------------------------------

  castres_targets u_targets (
    .clk          (engine_clk),
    .rst_n        (engine_rst_n),
    .scan_enable  (scan_enable),
    .target_valid (target_valid),
    .target_index (target_index),
    .target_value (target_value),
    .pass_start   (word_first),
    .targets      (targets)
  );

  castres_branch_metric u_branch_metric (
    .clk            (engine_clk),
    .rst_n          (engine_rst_n),
    .scan_enable    (scan_enable),
    .step_valid     (step_valid),
    .step_tail      (step_tail),
    .step_sample    (word_sample),
    .step_decision  (word_decision),
    .step_magnitude (word_magnitude),
    .step_first     (word_first),
    .step_core      (word_core),
    .targets        (targets),
    .metric_valid   (metric_valid),
    .metric         (metric),
    .metric_first   (metric_first),
    .metric_core    (metric_core),
    .metric_apriori (metric_apriori)
  );

  castres_acs u_acs (
    .clk              (engine_clk),
    .rst_n            (engine_rst_n),
    .scan_enable      (scan_enable),
    .metric_valid     (metric_valid),
    .metric           (metric),
    .metric_first     (metric_first),
    .metric_core      (metric_core),
    .metric_apriori   (metric_apriori),
    .decision_valid   (decision_valid),
    .decision         (decision),
    .delta            (delta),
    .decision_first   (decision_first),
    .decision_core    (decision_core),
    .decision_apriori (decision_apriori)
  );

  castres_register_exchange u_register_exchange (
    .clk                (engine_clk),
    .scan_enable        (scan_enable),
    .decision_valid     (decision_valid),
    .decision           (decision),
    .delta              (delta),
    .output_bit         (output_bit),
    .output_reliability (output_reliability)
  );

  castres_llr_output u_llr_output (
    .clk                (engine_clk),
    .rst_n              (engine_rst_n),
    .scan_enable        (scan_enable),
    .decision_valid     (decision_valid),
    .decision_first     (decision_first),
    .decision_core      (decision_core),
    .decision_apriori   (decision_apriori),
    .output_bit         (output_bit),
    .output_reliability (output_reliability),
    .llr_valid          (llr_valid),
    .llr_value          (llr_value)
  );

  // ---------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------

  castres_engine_mbist u_mbist (
    .clk               (engine_clk),
    .rst_n             (engine_rst_n),
    .scan_enable       (scan_enable),
    .mbist_enable      (mbist_enable),
    .mbist_start       (mbist_start),
    .mbist_invert      (mbist_invert),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .bist_enable       (bist_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .bist_read_data    (bist_read_data)
  );

endmodule
