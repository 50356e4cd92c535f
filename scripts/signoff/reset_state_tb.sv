// ---------------------------------------------------------------------------
// reset_state_tb.sv : outputs of the netlist known after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_state_tb;

  localparam int CHAINS        = 28;
  localparam int RESET_CYCLES  = 20;
  localparam int SETTLE_CYCLES = 5;
  localparam int CHECK_CYCLES  = 400;

  // The shared ports, netlist, mission clocks, verdict and watchdog
  localparam string CHECK             = "reset state";
  localparam real   WATCHDOG_NS       = 100_000.0;
  localparam bit    MISSION_CLOCKS    = 1'b1;
  localparam real   TCK_PHASE_NS      = 0.0;
  localparam logic  RST_N_START       = 1'b0;
  localparam logic  TRST_N_START      = 1'b0;
  localparam logic  TEST_MODE_START   = 1'b0;
  localparam logic  SCAN_ENABLE_START = 1'b0;
  `include "top_harness.svh"

  // ---------------------------------------------------------------------
  // Outputs by name
  // ---------------------------------------------------------------------

  int unknown_samples [string];
  int wrong_samples   [string];
  int samples;

  task automatic judge_known(input string name, input logic [63:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        string key;
        key = $sformatf("%s[%0d]", name, bit_index);
        if (!unknown_samples.exists(key)) begin
          unknown_samples[key] = 0;
        end
        unknown_samples[key]++;
      end
    end
  endtask

  task automatic judge_zero(input string name, input logic [63:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] === 1'b1) begin
        string key;
        key = $sformatf("%s[%0d]", name, bit_index);
        if (!wrong_samples.exists(key)) begin
          wrong_samples[key] = 0;
        end
        wrong_samples[key]++;
      end
    end
  endtask

  // Idle after reset: no lane is valid and the scan outputs are forced low.
  task automatic sample_outputs();
    judge_known("east_valid", 64'(east_valid), 4);
    judge_known("east_llr", 64'(east_llr), 20);
    judge_known("scan_out", 64'(scan_out), CHAINS);
    judge_known("tdo", 64'(tdo), 1);
    judge_zero("east_valid", 64'(east_valid), 4);
    judge_zero("east_llr", 64'(east_llr), 20);
    judge_zero("scan_out", 64'(scan_out), CHAINS);
    samples++;
  endtask

  // ---------------------------------------------------------------------
  // Reset, then the idle block
  // ---------------------------------------------------------------------

  initial begin
    int failures;

    // Both resets asserted at power-up; the TAP leaves its reset with tms high
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Sampled at the falling edge, half a cycle after the outputs change
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      sample_outputs();
    end

    failures = 0;
    foreach (unknown_samples[key]) begin
      $display("UNKNOWN %s in %0d of %0d samples", key, unknown_samples[key], samples);
      failures++;
    end
    foreach (wrong_samples[key]) begin
      $display("NOT ZERO %s in %0d of %0d samples", key, wrong_samples[key], samples);
      failures++;
    end

    if (failures == 0) begin
      verdict(1'b1, $sformatf("east_valid[3:0], east_llr[19:0], scan_out[%0d:0] and tdo known over %0d cycles after reset",
                              CHAINS - 1, samples));
    end else begin
      verdict(1'b0, $sformatf("%0d output bits unknown or not idle over %0d cycles after reset", failures, samples));
    end
    $finish;
  end

endmodule
