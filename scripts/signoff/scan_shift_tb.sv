// ---------------------------------------------------------------------------
// scan_shift_tb.sv : scan chains shifted with every macro idle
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
  localparam real   SETTLE_TIME  = 0.1;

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

  // MACROS, MACRO_NAME, MACRO_MASTER, MACRO_CLOCK, MACRO_PIN and the nets
  // macro_clock and macro_enable of every macro in the netlists
  `include "macro_pins.svh"

  localparam int BUFFERS    = 4;
  localparam int TABLES     = 8;
  localparam int NAME_WIDTH = 44;

  // ---------------------------------------------------------------------
  // Macro pins at the shift edges
  // ---------------------------------------------------------------------

  bit   shifting;
  int   clock_rises   [MACROS][2];
  int   rises_before  [MACROS][2];
  logic enable_held   [MACROS][2];
  int   pin_edges     [MACROS][2];
  int   pin_high      [MACROS][2];
  int   pin_unknown   [MACROS][2];
  bit   macro_groups  [MACROS][GROUPS];
  int   macro_edges   [MACROS];
  int   macro_active  [MACROS];
  int   macro_unknown [MACROS];
  int   macro_filling [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    for (genvar pin = 0; pin < 2; pin++) begin : g_pin
      always @(posedge macro_clock[macro][pin]) begin
        if (shifting) begin
          clock_rises[macro][pin]++;
        end
      end
    end
  end

  // The sample buffer ignores we_in while ce_in is low, so its we_in is
  // reported as a write select and does not count.
  function automatic bit enables_macro(input int macro, input int pin);
    return MACRO_PIN[macro][pin] != "we_in";
  endfunction

  // Held just before a shift clock rises, as the macros see them at that
  // edge
  task automatic hold_macro_pins();
    enable_held = macro_enable;
    rises_before = clock_rises;
  endtask

  // An unknown enable counts as active at every edge, the first
  // LONGEST_CHAIN included, while the chains still fill. An enable gated by
  // test_mode and scan_enable is known from the first edge whatever the
  // flops hold, and an unknown one follows flops that may power up either
  // way.
  task automatic judge_macro_pins(input int group, input int shift);
    for (int macro = 0; macro < MACROS; macro++) begin
      bit rose;
      bit high;
      bit unknown;
      rose = 1'b0;
      high = 1'b0;
      unknown = 1'b0;
      for (int pin = 0; pin < 2; pin++) begin
        if (clock_rises[macro][pin] != rises_before[macro][pin]) begin
          rose = 1'b1;
          pin_edges[macro][pin]++;
          if (enable_held[macro][pin] === 1'b1) begin
            pin_high[macro][pin]++;
            high |= enables_macro(macro, pin);
          end else if (enable_held[macro][pin] !== 1'b0) begin
            pin_unknown[macro][pin]++;
            unknown |= enables_macro(macro, pin);
          end
        end
      end
      if (rose) begin
        macro_edges[macro]++;
        macro_groups[macro][group] = 1'b1;
        macro_active[macro] += high | unknown;
        if (unknown && !high) begin
          macro_unknown[macro]++;
          macro_filling[macro] += shift < LONGEST_CHAIN;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Shift groups
  // ---------------------------------------------------------------------

  // Group 0 is the top on scan_clk_top, group k + 1 engine k. Each rises
  // k ns after the top, as in shift mode.
  function automatic int group_of(input int chain);
    return chain < 24 ? chain / 6 + 1 : 0;
  endfunction

  function automatic string clock_name(input int group);
    return group == 0 ? "scan_clk_top" : $sformatf("scan_clk_engine%0d", group - 1);
  endfunction

  task automatic pulse(input int group, input int shift);
    hold_macro_pins();
    case (group)
      0: scan_clk_top = 1'b1;
      1: scan_clk_engine0 = 1'b1;
      2: scan_clk_engine1 = 1'b1;
      3: scan_clk_engine2 = 1'b1;
      default: scan_clk_engine3 = 1'b1;
    endcase
    // The netlist settles within the time step, and nothing else moves
    // before SETTLE_TIME has passed.
    #(SETTLE_TIME);
    judge_macro_pins(group, shift);
    #(HIGH_TIME - SETTLE_TIME);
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
      pulse(group, shift);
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

  // Every clock pin of a macro rises once at each edge of one shift clock
  // and at no other time, or some edge of the macro went unjudged.
  function automatic string clock_fault(input int macro);
    int groups;
    groups = 0;
    for (int group = 0; group < GROUPS; group++) begin
      groups += macro_groups[macro][group];
    end
    for (int pin = 0; pin < 2; pin++) begin
      if (groups != 1 || pin_edges[macro][pin] != SHIFTS + 1 || clock_rises[macro][pin] != SHIFTS + 1) begin
        return $sformatf("%s rose %0d times in shift and at %0d edges of %0d shift clocks, expected once at each of the %0d edges of one",
                         MACRO_CLOCK[macro][pin], clock_rises[macro][pin], pin_edges[macro][pin], groups, SHIFTS + 1);
      end
    end
    return "";
  endfunction

  function automatic string macro_clock_name(input int macro);
    for (int group = 0; group < GROUPS; group++) begin
      if (macro_groups[macro][group]) begin
        return clock_name(group);
      end
    end
    return "no shift clock";
  endfunction

  function automatic string pin_counts(input int macro);
    string text;
    text = "";
    for (int pin = 0; pin < 2; pin++) begin
      text = {text, pin > 0 ? ", " : "", enables_macro(macro, pin) ? "" : "write select ",
              $sformatf("%s %0d high and %0d unknown", MACRO_PIN[macro][pin], pin_high[macro][pin], pin_unknown[macro][pin])};
    end
    return text;
  endfunction

  task automatic macro_line(input int macro, input bit passed, input string text);
    string name;
    name = MACRO_NAME[macro];
    while (name.len() < NAME_WIDTH) begin
      name = {name, " "};
    end
    $display("macro %s  %s  %s, %s", name, passed ? "PASS" : "FAIL", MACRO_MASTER[macro], text);
  endtask

  initial begin
    int failed_chains;
    int failed_macros;
    int buffers;
    int tables;
    bit all_found;
    int shortest;
    int longest;

    shifting = 1'b1;
    fork
      shift_group(0, 0.0);
      shift_group(1, 1.0);
      shift_group(2, 2.0);
      shift_group(3, 3.0);
      shift_group(4, 4.0);
    join
    shifting = 1'b0;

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

    // One line a macro, then its masters counted against the design's
    failed_macros = 0;
    buffers = 0;
    tables = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      string fault;
      buffers += MACRO_MASTER[macro] == "fakeram7_2048x39";
      tables += MACRO_MASTER[macro] == "fakeregfile_64x64";
      fault = clock_fault(macro);
      if (fault != "") begin
        macro_line(macro, 1'b0, fault);
        failed_macros++;
      end else if (macro_active[macro] > 0) begin
        macro_line(macro, 1'b0, $sformatf("%0d of %0d edges of %s active, %0d of them unknown and %0d of those in the first %0d (%s)",
                                          macro_active[macro], macro_edges[macro], macro_clock_name(macro), macro_unknown[macro],
                                          macro_filling[macro], LONGEST_CHAIN, pin_counts(macro)));
        failed_macros++;
      end else begin
        macro_line(macro, 1'b1, $sformatf("0 of %0d edges of %s active (%s)", macro_edges[macro], macro_clock_name(macro),
                                          pin_counts(macro)));
      end
    end
    all_found = buffers == BUFFERS && tables == TABLES && MACROS == BUFFERS + TABLES;
    $display("macros  %s  %0d fakeram7_2048x39 and %0d fakeregfile_64x64 of %0d macros in the netlists, %0d and %0d expected",
             all_found ? "PASS" : "FAIL", buffers, tables, MACROS, BUFFERS, TABLES);

    if (failed_chains == 0 && failed_macros == 0 && all_found) begin
      verdict(1'b1, $sformatf("%0d chains of %0d to %0d flops shifted %0d times on clocks 1 ns apart, %0d alternating and at least %0d random bits out of each, %0d macros idle at every edge",
                              CHAINS, shortest, longest, SHIFTS + 1, ALTERNATING, SHIFTS + 1 - longest - ALTERNATING, MACROS));
    end else begin
      verdict(1'b0, $sformatf("%0d of %0d chains did not deliver their pattern, %0d of %0d macros enabled or unjudged in shift%s",
                              failed_chains, CHAINS, failed_macros, MACROS,
                              all_found ? "" : $sformatf(", the netlists hold %0d macros, not %0d", MACROS, BUFFERS + TABLES)));
    end
    $finish;
  end

endmodule
