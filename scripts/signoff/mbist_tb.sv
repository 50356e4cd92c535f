// ---------------------------------------------------------------------------
// mbist_tb.sv : March C- through the TAP on the final netlists
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_tb;

  localparam int    CHAINS       = 28;
  localparam int    MACROS       = 12;
  localparam int    RESET_CYCLES = 20;
  localparam int    GRANT_READS  = 20;
  localparam int    DONE_READS   = 100;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h0CA5_7001;

  // Stuck bits
  localparam int   BUFFER_FAULT      = 2;
  localparam int   BUFFER_FAULT_WORD = 1337;
  localparam int   BUFFER_FAULT_BIT  = 21;
  localparam logic BUFFER_STUCK      = 1'b0;
  localparam int   TABLE_FAULT       = 1;
  localparam int   TABLE_FAULT_TABLE = 1;
  localparam int   TABLE_FAULT_WORD  = 42;
  localparam int   TABLE_FAULT_BIT   = 57;
  localparam logic TABLE_STUCK       = 1'b1;

  // The shared ports, netlist, mission clocks, verdict and watchdog
  localparam string CHECK             = "mbist";
  localparam real   WATCHDOG_NS       = 400_000.0;
  localparam bit    MISSION_CLOCKS    = 1'b1;
  localparam real   TCK_PHASE_NS      = 7.3;
  localparam logic  RST_N_START       = 1'b1;
  localparam logic  TRST_N_START      = 1'b1;
  localparam logic  TEST_MODE_START   = 1'b0;
  localparam logic  SCAN_ENABLE_START = 1'b0;
  `include "top_harness.svh"

  // ---------------------------------------------------------------------
  // Clocks and cycle counts
  // ---------------------------------------------------------------------

  longint clk_cycles = 0;
  longint tck_cycles = 0;

  always @(posedge clk) clk_cycles++;
  always @(posedge tck) tck_cycles++;

  // ---------------------------------------------------------------------
  // Macros by fail bit
  // ---------------------------------------------------------------------

  // Fail bit k of status[13:2]: sample buffers 0 to 3, then engine e table t
  // at 4 + 2e + t.
  function automatic string macro_name(input int index);
    if (index < 4) begin
      return $sformatf("sample buffer %0d", index);
    end
    return $sformatf("engine %0d table %0d", (index - 4) / 2, (index - 4) % 2);
  endfunction

  function automatic string macro_list(input logic [MACROS-1:0] bits);
    string text;
    text = "";
    for (int index = 0; index < MACROS; index++) begin
      if (bits[index] === 1'b1) begin
        text = {text, text == "" ? "" : ", ", macro_name(index)};
      end else if (bits[index] !== 1'b0) begin
        text = {text, text == "" ? "" : ", ", macro_name(index), " unknown"};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  function automatic logic [MACROS-1:0] fault_bits(input string fault);
    case (fault)
      "none":   return '0;
      "buffer": return MACROS'(1) << BUFFER_FAULT;
      "table":  return MACROS'(1) << (4 + 2 * TABLE_FAULT + TABLE_FAULT_TABLE);
      default:  return 'x;
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Test access port
  // ---------------------------------------------------------------------

  logic [3:0] instruction = IR_IDCODE;
  longint     capture_clk;

  task automatic tap_step(input logic mode_select, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(input int steps);
    logic ignored;
    repeat (steps) tap_step(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle back to it, with the captured 0001 checked
  task automatic tap_instruction(input logic [3:0] code, output bit good);
    logic       ignored;
    logic [3:0] captured;

    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int position = 0; position < 4; position++) begin
      tap_step(position == 3, code[position], captured[position]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    instruction = code;
    good = captured === 4'b0001;
    if (!good) begin
      $display("step  instruction register captured %b, not 0001", captured);
    end
  endtask

  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic ignored;

    data_out = '0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    capture_clk = clk_cycles;
    for (int position = 0; position < length; position++) begin
      tap_step(position == length - 1, data_in[position], data_out[position]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic select(input logic [3:0] code, output bit good);
    good = 1'b1;
    if (instruction !== code) begin
      tap_instruction(code, good);
    end
  endtask

  task automatic write_control(input logic [2:0] value, output bit good);
    logic [31:0] ignored;
    select(IR_MBIST_CTRL, good);
    tap_data(3, 32'(value), ignored);
  endtask

  task automatic read_status(output logic [15:0] status, output bit good);
    logic [31:0] value;
    select(IR_MBIST_STATUS, good);
    tap_data(16, 32'h0, value);
    status = value[15:0];
  endtask

  // ---------------------------------------------------------------------
  // One run
  // ---------------------------------------------------------------------

  int failures = 0;

  function automatic void complain(input string text);
    $display("step  FAIL  %s", text);
    failures++;
  endfunction

  task automatic wait_grant(input logic expected);
    logic [15:0] status;
    bit          good;
    int          reads;

    reads = 0;
    do begin
      read_status(status, good);
      reads++;
    end while (good && status[0] !== expected && reads < GRANT_READS);
    if (status[0] === expected) begin
      $display("step  grant %b after %0d status reads, status 0x%04h", expected, reads, status);
    end else begin
      complain($sformatf("grant not %b after %0d status reads, status 0x%04h", expected, reads, status));
    end
  endtask

  // Start with the request held, then read the status until done is seen
  task automatic march(input logic invert, input logic [MACROS-1:0] expected, input string name);
    logic [15:0] status;
    bit          good;
    int          reads;
    longint      start_clk;
    longint      start_tck;
    longint      busy_clk;

    write_control({invert, 1'b0, 1'b1}, good);
    write_control({invert, 1'b1, 1'b1}, good);
    start_clk = clk_cycles;
    start_tck = tck_cycles;
    busy_clk = -1;

    reads = 0;
    do begin
      read_status(status, good);
      reads++;
      if (status[1] !== 1'b1) begin
        busy_clk = capture_clk - start_clk;
      end
    end while (good && status[1] !== 1'b1 && reads < DONE_READS);

    if (status[1] !== 1'b1) begin
      complain($sformatf("%s: done not seen after %0d status reads, status 0x%04h", name, reads, status));
    end else if (busy_clk < 0) begin
      complain($sformatf("%s: done already set at the first status read, status 0x%04h", name, status));
    end else begin
      $display("step  %s: done seen at status read %0d, between %0d and %0d clk cycles after the start (%0d TCK cycles)",
               name, reads, busy_clk, capture_clk - start_clk, tck_cycles - start_tck);
      if (status[0] !== 1'b1 || status[15:14] !== 2'b00) begin
        complain($sformatf("%s: status 0x%04h has grant clear or bits 15:14 set", name, status));
      end
      if (status[13:2] === expected) begin
        $display("step  %s: status 0x%04h, fail bits %s", name, status, macro_list(status[13:2]));
      end else begin
        complain($sformatf("%s: status 0x%04h, fail bits %s, expected %s", name, status,
                           macro_list(status[13:2]), macro_list(expected)));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Stuck bits
  // ---------------------------------------------------------------------

  string fault;
  string expectation;

  // March C- reads every word as 0 and as 1, so a stuck bit in any word is
  // found. The bit is held in the model's array of one instance.
  task automatic place_fault();
    case (fault)
      "buffer": begin
        force dut.\g_buffer[2].u_buffer_control.u_ram.u_macro .memory[BUFFER_FAULT_WORD][BUFFER_FAULT_BIT] = BUFFER_STUCK;
        $display("step  sample buffer %0d word %0d bit %0d stuck at %0d", BUFFER_FAULT, BUFFER_FAULT_WORD,
                 BUFFER_FAULT_BIT, BUFFER_STUCK);
      end
      "table": begin
        force dut.u_engine1.\u_statistics.u_table1.u_macro .memory[TABLE_FAULT_WORD][TABLE_FAULT_BIT] = TABLE_STUCK;
        $display("step  engine %0d table %0d word %0d bit %0d stuck at %0d", TABLE_FAULT, TABLE_FAULT_TABLE,
                 TABLE_FAULT_WORD, TABLE_FAULT_BIT, TABLE_STUCK);
      end
      default: ;
    endcase
  endtask

  // ---------------------------------------------------------------------
  // Reset, identification, runs
  // ---------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    logic [15:0] status;
    bit          good;

    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (!$value$plusargs("expect=%s", expectation)) begin
      expectation = fault;
    end
    if ($isunknown(fault_bits(fault)) || $isunknown(fault_bits(expectation))) begin
      $display("mbist  FAIL  unknown case: fault %s, expected %s", fault, expectation);
      $fatal(1, "unknown case");
    end
    $display("step  fault %s, expected fail bits: %s", fault, macro_list(fault_bits(expectation)));
    place_fault();

    // Both resets fall from high, so that the asynchronous ones see an edge.
    // trst_n rises first, then rst_n between two clk edges.
    #0.1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    trst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    tap_idle(2);

    tap_data(32, 32'h0, value);
    if (value === IDCODE_VALUE) begin
      $display("step  IDCODE 0x%08h after test reset", value);
    end else begin
      complain($sformatf("IDCODE read 0x%08h, expected 0x%08h", value, IDCODE_VALUE));
    end

    read_status(status, good);
    if (!good || status !== 16'h0000) begin
      complain($sformatf("status 0x%04h before the request, expected 0x0000", status));
    end

    if (failures == 0) begin
      write_control(3'b001, good);
      wait_grant(1'b1);
    end
    if (failures == 0) begin
      march(1'b0, fault_bits(expectation), "march");
    end
    if (failures == 0 && fault == "none") begin
      march(1'b1, '1, "inverted march");
    end
    if (failures == 0) begin
      write_control(3'b000, good);
      wait_grant(1'b0);
    end
    $display("step  %0d clk cycles and %0d TCK cycles in all", clk_cycles, tck_cycles);

    if (failures == 0) begin
      verdict(1'b1, $sformatf("fault %s: march done, fail bits %s as expected%s, %0d clk and %0d TCK cycles",
                              fault, macro_list(fault_bits(expectation)),
                              fault == "none" ? ", inverted march failed all 12 macros" : "", clk_cycles, tck_cycles));
    end else begin
      verdict(1'b0, $sformatf("fault %s, expected fail bits %s: failed steps %0d", fault,
                              macro_list(fault_bits(expectation)), failures));
    end
    $finish;
  end

endmodule
