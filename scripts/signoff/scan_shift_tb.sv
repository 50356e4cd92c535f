// ---------------------------------------------------------------------------
// scan_shift_tb.sv : known patterns through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 28;
  localparam int GROUPS = 5;

  // CHAIN_LENGTH, CHAIN_PARITY and LONGEST_CHAIN of the traced netlist
  `include "chain_constants.svh"

  // Alternating data fills the longest chain, random data follows and fills
  // it again, and the last LONGEST_CHAIN shifts bring both out of every chain.
  localparam int    EXTRA_SHIFTS = 128;
  localparam int    LEAST_BITS   = 32;
  localparam int    ALTERNATING  = LONGEST_CHAIN;
  localparam int    SHIFTS       = ALTERNATING + LONGEST_CHAIN + EXTRA_SHIFTS + LONGEST_CHAIN;
  localparam real   PERIOD       = 5.0;
  localparam real   HIGH_TIME    = 2.5;
  localparam real   SETUP_TIME   = 0.5;
  localparam real   STROBE_TIME  = 0.6;

  // The shared ports, netlist, verdict and watchdog; clk and tck stay low.
  localparam string CHECK             = "scan shift";
  localparam real   WATCHDOG_NS       = PERIOD * (SHIFTS + 20) + 1000.0;
  localparam bit    MISSION_CLOCKS    = 1'b0;
  localparam real   TCK_PHASE_NS      = 0.0;
  localparam logic  RST_N_START       = 1'b1;
  localparam logic  TRST_N_START      = 1'b0;
  localparam logic  TEST_MODE_START   = 1'b1;
  localparam logic  SCAN_ENABLE_START = 1'b1;
  `include "top_harness.svh"

  // ---------------------------------------------------------------------
  // Shift groups
  // ---------------------------------------------------------------------

  // Group 0 is the top on scan_clk_top, group k + 1 engine k. Each rises
  // k ns after the top, as in shift mode.
  function automatic int group_of(input int chain);
    return chain < 24 ? chain / 6 + 1 : 0;
  endfunction

  task automatic pulse(input int group);
    case (group)
      0: scan_clk_top = 1'b1;
      1: scan_clk_engine0 = 1'b1;
      2: scan_clk_engine1 = 1'b1;
      3: scan_clk_engine2 = 1'b1;
      default: scan_clk_engine3 = 1'b1;
    endcase
    #(HIGH_TIME);
    case (group)
      0: scan_clk_top = 1'b0;
      1: scan_clk_engine0 = 1'b0;
      2: scan_clk_engine1 = 1'b0;
      3: scan_clk_engine2 = 1'b0;
      default: scan_clk_engine3 = 1'b0;
    endcase
  endtask

  // ---------------------------------------------------------------------
  // Patterns and samples
  // ---------------------------------------------------------------------

  logic pattern [CHAINS][SHIFTS];
  logic sampled [CHAINS][SHIFTS + 1];

  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state = next_state(state);
        pattern[chain][shift] = shift < ALTERNATING ? 1'(shift % 2) : state[7];
      end
    end
  end

  // One group's shifts: sample its outputs, set its inputs, pulse its clock.
  task automatic shift_group(input int group, input real offset);
    #(offset);
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      #(PERIOD - STROBE_TIME - HIGH_TIME);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (group_of(chain) == group) begin
          sampled[chain][shift] = scan_out[chain];
        end
      end
      #(STROBE_TIME - SETUP_TIME);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (group_of(chain) == group) begin
          scan_in[chain] = shift < SHIFTS ? pattern[chain][shift] : 1'b0;
        end
      end
      #(SETUP_TIME);
      pulse(group);
    end
  endtask

  // ---------------------------------------------------------------------
  // Run and judge
  // ---------------------------------------------------------------------

  // A sample taken before shift n holds the bit that went in L shifts
  // earlier, inverted when the chain's parity is odd. The count stops at
  // limit.
  function automatic int mismatches(input int chain, input int length, input logic parity,
                                    input int limit = SHIFTS + 1);
    int count;
    count = 0;
    for (int shift = length; shift <= SHIFTS && count < limit; shift++) begin
      if (sampled[chain][shift] !== (pattern[chain][shift - length] ^ parity)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int failed_chains;
    int shortest;
    int longest;

    fork
      shift_group(0, 0.0);
      shift_group(1, 1.0);
      shift_group(2, 2.0);
      shift_group(3, 3.0);
      shift_group(4, 4.0);
    join

    failed_chains = 0;
    shortest = SHIFTS;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      length = CHAIN_LENGTH[chain];
      if (length < 1 || length > LONGEST_CHAIN) begin
        $display("chain %0d  FAIL  no traced length", chain);
        failed_chains++;
        continue;
      end
      shortest = length < shortest ? length : shortest;
      longest = length > longest ? length : longest;
      wrong = mismatches(chain, length, CHAIN_PARITY[chain]);
      if (wrong == 0) begin
        $display("chain %0d  PASS  %0d flops, parity %0d, %0d alternating and %0d random bits arrived", chain,
                 length, CHAIN_PARITY[chain], ALTERNATING, SHIFTS + 1 - length - ALTERNATING);
      end else begin
        int found_length;
        int found_parity;
        found_length = -1;
        found_parity = 0;
        // Only lengths that leave enough bits to compare are tried.
        for (int guess = 1; guess <= SHIFTS + 1 - LEAST_BITS && found_length < 0; guess++) begin
          for (int parity = 0; parity < 2 && found_length < 0; parity++) begin
            if (mismatches(chain, guess, 1'(parity), 1) == 0) begin
              found_length = guess;
              found_parity = parity;
            end
          end
        end
        if (found_length > 0) begin
          $display("chain %0d  FAIL  %0d of %0d bits wrong; the output follows %0d flops with parity %0d, not %0d with parity %0d",
                   chain, wrong, SHIFTS + 1 - length, found_length, found_parity, length, CHAIN_PARITY[chain]);
        end else begin
          $display("chain %0d  FAIL  %0d of %0d bits wrong or unknown; no length matches the output",
                   chain, wrong, SHIFTS + 1 - length);
        end
        failed_chains++;
      end
    end

    if (failed_chains == 0) begin
      verdict(1'b1, $sformatf("%0d chains of %0d to %0d flops shifted %0d times on clocks 1 ns apart, %0d alternating and at least %0d random bits out of each",
                              CHAINS, shortest, longest, SHIFTS + 1, ALTERNATING, SHIFTS + 1 - longest - ALTERNATING));
    end else begin
      verdict(1'b0, $sformatf("%0d of %0d chains did not deliver their pattern", failed_chains, CHAINS));
    end
    $finish;
  end

endmodule
