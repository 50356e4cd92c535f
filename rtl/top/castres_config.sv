// ---------------------------------------------------------------------------
// castres_config.sv : configuration registers
// ---------------------------------------------------------------------------

module castres_config
  import castres_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic        write_in_pass,
  input  logic [3:0]  write_address,
  input  logic [15:0] write_data,

  output logic [3:0]  weak_threshold,
  output logic [1:0]  blend_shift,
  output logic [15:0] variance_limit,
  output logic        merge_mode,

  output logic        pass_request,
  output logic [1:0]  pass_kind,
  output logic        target_write,
  output logic [4:0]  target_index,
  output logic [7:0]  target_value,
  output logic        write_dropped
);

  logic accepted;

  assign accepted      = write_valid & ~write_in_pass;
  assign write_dropped = write_valid & write_in_pass;

  // ---------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------

  assign pass_kind    = write_data[1:0];
  assign pass_request = accepted & (write_address == REG_PASS) & (pass_kind != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_write <= 1'b0;
      target_index <= '0;
      target_value <= '0;
    end else begin
      target_write <= accepted & (write_address == REG_TARGET_WRITE);
      target_index <= write_data[12:8];
      target_value <= write_data[7:0];
    end
  end

  // ---------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weak_threshold <= WEAK_THRESHOLD_RESET;
      blend_shift    <= BLEND_SHIFT_RESET;
      variance_limit <= VARIANCE_LIMIT_RESET;
      merge_mode     <= MERGE_MODE_RESET;
    end else if (accepted) begin
      case (write_address)
        REG_WEAK_THRESHOLD: weak_threshold <= write_data[3:0];
        REG_BLEND_SHIFT:    blend_shift    <= write_data[1:0];
        REG_VARIANCE_LIMIT: variance_limit <= write_data;
        REG_MERGE_MODE:     merge_mode     <= write_data[0];
        default:            ;
      endcase
    end
  end

endmodule
