// ---------------------------------------------------------------------------
// castres_rte.sv : Castres-RTE top level
// ---------------------------------------------------------------------------

module castres_rte
  import castres_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [3:0]             west_valid,
  input  logic [23:0]            west_sample,
  input  logic [19:0]            west_llr,
  output logic [3:0]             east_valid,
  output logic [19:0]            east_llr,

  input  logic                   test_mode,
  input  logic                   scan_enable,
  input  logic                   scan_clk_top,
  input  logic                   scan_clk_engine0,
  input  logic                   scan_clk_engine1,
  input  logic                   scan_clk_engine2,
  input  logic                   scan_clk_engine3,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   trst_n
);

  // ---------------------------------------------------------------------
  // Clock root, reset and scan outputs
  // ---------------------------------------------------------------------

  localparam int ENGINE_CHAIN_COUNT = LANES * ENGINE_SCAN_CHAINS;

  logic                   clk_root;
  logic                   rst_n_sync;
  logic                   memory_inhibit;
  logic [SCAN_CHAINS-1:0] chain_out;

  // The top's own chains are tied low here and connected by stitching.
  assign chain_out[SCAN_CHAINS-1:ENGINE_CHAIN_COUNT] = '0;

  castres_test_control u_test_control (
    .clk            (clk),
    .scan_clk_top   (scan_clk_top),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .clk_root       (clk_root),
    .rst_n_sync     (rst_n_sync),
    .memory_inhibit (memory_inhibit),
    .chain_out      (chain_out),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------
  // West lanes and packets
  // ---------------------------------------------------------------------

  logic [3:0]  engine_ready;
  logic [3:0]  lane_valid;
  logic [23:0] lane_sample;
  logic [19:0] lane_llr;
  logic        packet_word;
  logic        write_valid;
  logic        write_in_pass;
  logic        pass_window;
  logic [3:0]  write_address;
  logic [15:0] write_data;
  logic        packet_error;

  castres_west_input u_west_input (
    .clk           (clk_root),
    .rst_n         (rst_n_sync),
    .west_valid    (west_valid),
    .west_sample   (west_sample),
    .west_llr      (west_llr),
    .engines_ready (&engine_ready),
    .pass_window   (pass_window),
    .lane_valid    (lane_valid),
    .lane_sample   (lane_sample),
    .lane_llr      (lane_llr),
    .packet_word   (packet_word),
    .write_valid   (write_valid),
    .write_in_pass (write_in_pass),
    .write_address (write_address),
    .write_data    (write_data),
    .packet_error  (packet_error)
  );

  logic [3:0]  weak_threshold;
  logic [1:0]  blend_shift;
  logic [15:0] variance_limit;
  logic        merge_mode;
  logic        pass_request;
  logic [1:0]  pass_request_kind;
  logic        target_write;
  logic [4:0]  target_write_index;
  logic [7:0]  target_write_value;
  logic        write_dropped;
  logic        pass_active;

  castres_config u_config (
    .clk            (clk_root),
    .rst_n          (rst_n_sync),
    .write_valid    (write_valid),
    .write_in_pass  (write_in_pass),
    .write_address  (write_address),
    .write_data     (write_data),
    .weak_threshold (weak_threshold),
    .blend_shift    (blend_shift),
    .variance_limit (variance_limit),
    .merge_mode     (merge_mode),
    .pass_request   (pass_request),
    .pass_kind      (pass_request_kind),
    .target_write   (target_write),
    .target_index   (target_write_index),
    .target_value   (target_write_value),
    .write_dropped  (write_dropped)
  );

  // ---------------------------------------------------------------------
  // Pass sequencer
  // ---------------------------------------------------------------------

  logic             grant;
  logic [3:0]       table_done;
  logic             merge_done;
  logic             merge_held;
  logic             lanes_done;
  logic             pass_start;
  logic [1:0]       pass_kind;
  logic             lanes_busy;
  logic [3:0]       lane_accept;
  logic [3:0][2:0]  lane_position;
  logic [3:0][10:0] lane_word;
  logic [3:0]       lane_first;
  logic [3:0]       lane_core;
  logic [3:0]       lane_last;
  logic [3:0]       lane_threshold;
  logic             merge_start;
  logic             hub_clock_enable;
  logic             send_mark;
  logic             send_status;
  logic [4:0]       status_word;

  castres_sequencer u_sequencer (
    .clk               (clk_root),
    .rst_n             (rst_n_sync),
    .pass_request      (pass_request),
    .pass_request_kind (pass_request_kind),
    .grant             (grant),
    .packet_error      (packet_error),
    .write_dropped     (write_dropped),
    .weak_threshold    (weak_threshold),
    .west_valid        (lane_valid),
    .packet_word       (packet_word),
    .table_done        (table_done),
    .merge_done        (merge_done),
    .merge_held        (merge_held),
    .lanes_done        (lanes_done),
    .pass_start        (pass_start),
    .pass_active       (pass_active),
    .pass_window       (pass_window),
    .pass_kind         (pass_kind),
    .lanes_busy        (lanes_busy),
    .lane_accept       (lane_accept),
    .lane_position     (lane_position),
    .lane_word         (lane_word),
    .lane_first        (lane_first),
    .lane_core         (lane_core),
    .lane_last         (lane_last),
    .lane_threshold    (lane_threshold),
    .merge_start       (merge_start),
    .hub_clock_enable  (hub_clock_enable),
    .send_mark         (send_mark),
    .send_status       (send_status),
    .status_word       (status_word)
  );

  // ---------------------------------------------------------------------
  // MBIST
  // ---------------------------------------------------------------------

  logic [2:0]       tap_control;
  logic [15:0]      tap_status;
  logic             engine_mbist_start;
  logic             engine_mbist_invert;
  logic [3:0]       engine_mbist_done;
  logic [7:0]       engine_mbist_fail;
  logic             buffer_start;
  logic             buffer_invert;
  logic             buffer_done;
  logic [3:0]       buffer_fail;
  logic             buffer_busy;

  castres_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_control (tap_control),
    .mbist_status  (tap_status)
  );

  castres_mbist_control u_mbist_control (
    .clk           (clk_root),
    .rst_n         (rst_n_sync),
    .tck           (tck),
    .tap_control   (tap_control),
    .tap_status    (tap_status),
    .pass_busy     (pass_active | pass_start | lanes_busy),
    .grant         (grant),
    .engine_start  (engine_mbist_start),
    .engine_invert (engine_mbist_invert),
    .engine_done   (engine_mbist_done),
    .engine_fail   (engine_mbist_fail),
    .buffer_start  (buffer_start),
    .buffer_invert (buffer_invert),
    .buffer_done   (buffer_done),
    .buffer_fail   (buffer_fail)
  );

  logic            bist_clk;
  logic            bist_ram_enable;
  logic            bist_ram_write_enable;
  logic [10:0]     bist_ram_addr;
  logic [38:0]     bist_ram_write_data;
  logic [3:0][38:0] buffer_read_data;

  // The clock stays on until the controller is idle, so that a falling
  // grant can still return it to idle.
  castres_clock_gate u_bist_clock_gate (
    .clk         (clk_root),
    .enable      (grant | buffer_busy | ~rst_n_sync),
    .test_enable (scan_enable),
    .gated_clk   (bist_clk)
  );

  castres_buffer_mbist u_buffer_mbist (
    .clk              (bist_clk),
    .rst_n            (rst_n_sync),
    .enable           (grant),
    .start            (buffer_start),
    .invert           (buffer_invert),
    .ram_enable       (bist_ram_enable),
    .ram_write_enable (bist_ram_write_enable),
    .ram_addr         (bist_ram_addr),
    .ram_write_data   (bist_ram_write_data),
    .read_data        (buffer_read_data),
    .busy             (buffer_busy),
    .done             (buffer_done),
    .fail             (buffer_fail)
  );

  // ---------------------------------------------------------------------
  // Sample buffers and lane alignment
  // ---------------------------------------------------------------------

  logic [3:0]       align_valid;
  logic [3:0][5:0]  align_sample;
  logic [3:0]       align_decision;
  logic [3:0][3:0]  align_magnitude;
  logic [3:0]       align_first;
  logic [3:0]       align_core;
  logic [3:0]       align_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_buffer
    localparam int LENGTH = (lane == 0) ? LANE0_LENGTH :
                            (lane == 1) ? LANE1_LENGTH :
                            (lane == 2) ? LANE2_LENGTH : LANE3_LENGTH;

    castres_buffer_control #(
      .LENGTH (LENGTH)
    ) u_buffer_control (
      .clk               (clk_root),
      .rst_n             (rst_n_sync),
      .pass_start        (pass_start),
      .pass_kind         (pass_kind),
      .accept            (lane_accept[lane]),
      .position          (lane_position[lane]),
      .word              (lane_word[lane]),
      .first             (lane_first[lane]),
      .core              (lane_core[lane]),
      .last              (lane_last[lane]),
      .live_sample       (lane_sample[6*lane +: 6]),
      .live_llr          (lane_llr[5*lane +: 5]),
      .lane_valid        (align_valid[lane]),
      .lane_sample       (align_sample[lane]),
      .lane_decision     (align_decision[lane]),
      .lane_magnitude    (align_magnitude[lane]),
      .lane_first        (align_first[lane]),
      .lane_core         (align_core[lane]),
      .lane_last         (align_last[lane]),
      .memory_inhibit    (memory_inhibit),
      .bist_select       (grant),
      .bist_enable       (bist_ram_enable),
      .bist_write_enable (bist_ram_write_enable),
      .bist_addr         (bist_ram_addr),
      .bist_write_data   (bist_ram_write_data),
      .read_data         (buffer_read_data[lane])
    );
  end

  // ---------------------------------------------------------------------
  // Merge hub
  // ---------------------------------------------------------------------

  logic             hub_clk;
  logic             table_read;
  logic [5:0]       table_addr;
  logic [3:0][63:0] table_data;
  logic             target_valid;
  logic [4:0]       target_index;
  logic [7:0]       target_value;

  castres_clock_gate u_hub_clock_gate (
    .clk         (clk_root),
    .enable      (hub_clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (hub_clk)
  );

  castres_merge_hub u_merge_hub (
    .clk                (hub_clk),
    .rst_n              (rst_n_sync),
    .merge_start        (merge_start),
    .merge_mode         (merge_mode),
    .blend_shift        (blend_shift),
    .variance_limit     (variance_limit),
    .target_write       (target_write),
    .target_write_index (target_write_index),
    .target_write_value (target_write_value),
    .table_read         (table_read),
    .table_addr         (table_addr),
    .table_data         (table_data),
    .target_valid       (target_valid),
    .target_index       (target_index),
    .target_value       (target_value),
    .merge_done         (merge_done),
    .merge_held         (merge_held)
  );

  // ---------------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------------

  // Lane 3 has no successor, so its last word always starts the tail.

  logic [3:0]  llr_valid;
  logic [19:0] llr_value;

  castres_engine u_engine0 (
    .clk            (clk),
    .scan_clk       (scan_clk_engine0),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[0 +: ENGINE_SCAN_CHAINS]),
    .scan_out       (chain_out[0 +: ENGINE_SCAN_CHAINS]),
    .lane_ready     (engine_ready[0]),
    .lane_valid     (align_valid[0]),
    .lane_sample    (align_sample[0]),
    .lane_decision  (align_decision[0]),
    .lane_magnitude (align_magnitude[0]),
    .lane_first     (align_first[0]),
    .lane_core      (align_core[0]),
    .lane_last      (align_last[0]),
    .lane_tail      (1'b0),
    .lane_threshold (lane_threshold),
    .llr_valid      (llr_valid[0]),
    .llr_value      (llr_value[5*0 +: 5]),
    .table_read     (table_read),
    .table_addr     (table_addr),
    .table_data     (table_data[0]),
    .table_done     (table_done[0]),
    .target_valid   (target_valid),
    .target_index   (target_index),
    .target_value   (target_value),
    .mbist_enable   (grant),
    .mbist_start    (engine_mbist_start),
    .mbist_invert   (engine_mbist_invert),
    .mbist_done     (engine_mbist_done[0]),
    .mbist_fail     (engine_mbist_fail[2*0 +: 2])
  );

  castres_engine u_engine1 (
    .clk            (clk),
    .scan_clk       (scan_clk_engine1),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out       (chain_out[ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .lane_ready     (engine_ready[1]),
    .lane_valid     (align_valid[1]),
    .lane_sample    (align_sample[1]),
    .lane_decision  (align_decision[1]),
    .lane_magnitude (align_magnitude[1]),
    .lane_first     (align_first[1]),
    .lane_core      (align_core[1]),
    .lane_last      (align_last[1]),
    .lane_tail      (1'b0),
    .lane_threshold (lane_threshold),
    .llr_valid      (llr_valid[1]),
    .llr_value      (llr_value[5*1 +: 5]),
    .table_read     (table_read),
    .table_addr     (table_addr),
    .table_data     (table_data[1]),
    .table_done     (table_done[1]),
    .target_valid   (target_valid),
    .target_index   (target_index),
    .target_value   (target_value),
    .mbist_enable   (grant),
    .mbist_start    (engine_mbist_start),
    .mbist_invert   (engine_mbist_invert),
    .mbist_done     (engine_mbist_done[1]),
    .mbist_fail     (engine_mbist_fail[2*1 +: 2])
  );

  castres_engine u_engine2 (
    .clk            (clk),
    .scan_clk       (scan_clk_engine2),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[2*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out       (chain_out[2*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .lane_ready     (engine_ready[2]),
    .lane_valid     (align_valid[2]),
    .lane_sample    (align_sample[2]),
    .lane_decision  (align_decision[2]),
    .lane_magnitude (align_magnitude[2]),
    .lane_first     (align_first[2]),
    .lane_core      (align_core[2]),
    .lane_last      (align_last[2]),
    .lane_tail      (1'b0),
    .lane_threshold (lane_threshold),
    .llr_valid      (llr_valid[2]),
    .llr_value      (llr_value[5*2 +: 5]),
    .table_read     (table_read),
    .table_addr     (table_addr),
    .table_data     (table_data[2]),
    .table_done     (table_done[2]),
    .target_valid   (target_valid),
    .target_index   (target_index),
    .target_value   (target_value),
    .mbist_enable   (grant),
    .mbist_start    (engine_mbist_start),
    .mbist_invert   (engine_mbist_invert),
    .mbist_done     (engine_mbist_done[2]),
    .mbist_fail     (engine_mbist_fail[2*2 +: 2])
  );

  castres_engine u_engine3 (
    .clk            (clk),
    .scan_clk       (scan_clk_engine3),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[3*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out       (chain_out[3*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .lane_ready     (engine_ready[3]),
    .lane_valid     (align_valid[3]),
    .lane_sample    (align_sample[3]),
    .lane_decision  (align_decision[3]),
    .lane_magnitude (align_magnitude[3]),
    .lane_first     (align_first[3]),
    .lane_core      (align_core[3]),
    .lane_last      (align_last[3]),
    .lane_tail      (align_last[3]),
    .lane_threshold (lane_threshold),
    .llr_valid      (llr_valid[3]),
    .llr_value      (llr_value[5*3 +: 5]),
    .table_read     (table_read),
    .table_addr     (table_addr),
    .table_data     (table_data[3]),
    .table_done     (table_done[3]),
    .target_valid   (target_valid),
    .target_index   (target_index),
    .target_value   (target_value),
    .mbist_enable   (grant),
    .mbist_start    (engine_mbist_start),
    .mbist_invert   (engine_mbist_invert),
    .mbist_done     (engine_mbist_done[3]),
    .mbist_fail     (engine_mbist_fail[2*3 +: 2])
  );

  // ---------------------------------------------------------------------
  // East lanes
  // ---------------------------------------------------------------------

  castres_east_output u_east_output (
    .clk         (clk_root),
    .rst_n       (rst_n_sync),
    .llr_valid   (llr_valid),
    .llr_value   (llr_value),
    .pass_start  (pass_start),
    .pass_kind   (pass_kind),
    .send_mark   (send_mark),
    .send_status (send_status),
    .status_word (status_word),
    .east_valid  (east_valid),
    .east_llr    (east_llr),
    .lanes_done  (lanes_done)
  );

endmodule
