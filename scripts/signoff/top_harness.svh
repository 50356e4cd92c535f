// ---------------------------------------------------------------------------
// top_harness.svh : the top's ports, the netlist under test, its clocks,
// the verdict and the watchdog, shared by the benches of the final netlists
// ---------------------------------------------------------------------------

// Included inside the module of reset_state_tb, scan_shift_tb and mbist_tb,
// each of which sets before it:
//   CHECK           the check's name, which starts its verdict lines
//   CHAINS          the top's scan chains
//   WATCHDOG_NS     the time after which the run fails
//   MISSION_CLOCKS  whether clk and tck run
//   TCK_PHASE_NS    the time of tck's first edge after zero
//   RST_N_START, TRST_N_START, TEST_MODE_START, SCAN_ENABLE_START
//                   those ports' values at time zero

  logic              clk = 1'b0;
  logic              rst_n = RST_N_START;
  logic [3:0]        west_valid = '0;
  logic [23:0]       west_sample = '0;
  logic [19:0]       west_llr = '0;
  logic [3:0]        east_valid;
  logic [19:0]       east_llr;
  logic              test_mode = TEST_MODE_START;
  logic              scan_enable = SCAN_ENABLE_START;
  logic              scan_clk_top = 1'b0;
  logic              scan_clk_engine0 = 1'b0;
  logic              scan_clk_engine1 = 1'b0;
  logic              scan_clk_engine2 = 1'b0;
  logic              scan_clk_engine3 = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              tck = 1'b0;
  logic              tms = 1'b1;
  logic              tdi = 1'b0;
  logic              tdo;
  logic              trst_n = TRST_N_START;

  castres_rte dut (.*);

  // clk at 1 GHz, and tck at 25 MHz from TCK_PHASE_NS on; an odd phase keeps
  // tck's edges off those of clk.
  if (MISSION_CLOCKS) begin : g_mission_clocks
    always #0.5 clk = ~clk;

    initial begin
      #(TCK_PHASE_NS);
      forever #20.0 tck = ~tck;
    end
  end

  // The run's last line: the check's name, PASS or FAIL, and what was seen.
  // A failure is also an error of the simulator.
  task automatic verdict(input bit passed, input string text);
    $display("%s  %s  %s", CHECK, passed ? "PASS" : "FAIL", text);
    if (!passed) begin
      $error("%s failed", CHECK);
    end
  endtask

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("%s  FAIL  watchdog expired at %0t", CHECK, $time);
    $fatal(1, "watchdog");
  end
