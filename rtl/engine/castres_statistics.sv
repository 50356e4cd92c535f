// ---------------------------------------------------------------------------
// castres_statistics.sv : ping-pong statistics tables with valid bits
// ---------------------------------------------------------------------------

module castres_statistics
  import castres_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pass_start,
  input  logic                   memory_inhibit,

  input  logic                   read_enable,
  input  logic [5:0]             read_address,
  output logic [TABLE_WIDTH-1:0] entry_data,

  input  logic                   write_enable,
  input  logic [5:0]             write_address,
  input  logic [TABLE_WIDTH-1:0] write_data,

  input  logic                   table_read,
  input  logic [5:0]             table_addr,
  output logic [TABLE_WIDTH-1:0] table_data,

  input  logic                   bist_enable,
  input  logic                   bist_read_enable,
  input  logic                   bist_write_enable,
  input  logic [5:0]             bist_address,
  input  logic [TABLE_WIDTH-1:0] bist_write_data,
  output logic [TABLE_WIDTH-1:0] bist_read_data [2]
);

  logic                   select_q;
  logic [TABLE_DEPTH-1:0] entry_valid_q [2];
  logic                   table_read_q;
  logic [5:0]             table_addr_q;
  logic                   port_read_enable;
  logic [5:0]             port_read_address;
  logic                   read_entry_valid_q;
  logic                   readout_q;
  logic [TABLE_WIDTH-1:0] ram_read_data [2];
  logic [TABLE_WIDTH-1:0] active_read_data;
  logic [TABLE_WIDTH-1:0] table_data_q;

  // ---------------------------------------------------------------------
  // Table select and valid bits
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
    end else if (pass_start) begin
      select_q <= ~select_q;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid_q[t] <= '0;
      end else if (select_q != 1'(t)) begin
        if (pass_start) begin
          entry_valid_q[t] <= '0;
        end
      end else if (write_enable) begin
        entry_valid_q[t][write_address] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read_q <= 1'b0;
    end else begin
      table_read_q <= table_read;
    end
  end

  always_ff @(posedge clk) begin
    table_addr_q <= table_addr;
  end

  // The accumulate keeps the read port, because a readout is only issued
  // once the table is done.
  assign port_read_enable  = read_enable | table_read_q;
  assign port_read_address = read_enable ? read_address : table_addr_q;

  always_ff @(posedge clk) begin
    if (port_read_enable) begin
      read_entry_valid_q <= entry_valid_q[select_q][port_read_address];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_q <= 1'b0;
    end else begin
      readout_q <= table_read_q & ~read_enable & ~bist_enable;
    end
  end

  // ---------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------

  logic                   ram_read_enable   [2];
  logic                   ram_write_enable  [2];
  logic [5:0]             ram_read_address;
  logic [5:0]             ram_write_address;
  logic [TABLE_WIDTH-1:0] ram_write_data;

  always_comb begin
    if (bist_enable) begin
      ram_read_enable[0]  = bist_read_enable;
      ram_read_enable[1]  = bist_read_enable;
      ram_write_enable[0] = bist_write_enable;
      ram_write_enable[1] = bist_write_enable;
      ram_read_address    = bist_address;
      ram_write_address   = bist_address;
      ram_write_data      = bist_write_data;
    end else begin
      ram_read_enable[0]  = port_read_enable & ~select_q;
      ram_read_enable[1]  = port_read_enable & select_q;
      ram_write_enable[0] = write_enable & ~select_q;
      ram_write_enable[1] = write_enable & select_q;
      ram_read_address    = port_read_address;
      ram_write_address   = write_address;
      ram_write_data      = write_data;
    end

    // No table access while the chains shift
    for (int t = 0; t < 2; t++) begin
      ram_read_enable[t]  = ram_read_enable[t] & ~memory_inhibit;
      ram_write_enable[t] = ram_write_enable[t] & ~memory_inhibit;
    end
  end

  castres_table_ram u_table0 (
    .read_clk     (clk),
    .read_enable  (ram_read_enable[0]),
    .read_addr    (ram_read_address),
    .read_data    (ram_read_data[0]),
    .write_clk    (clk),
    .write_enable (ram_write_enable[0]),
    .write_addr   (ram_write_address),
    .write_data   (ram_write_data)
  );

  castres_table_ram u_table1 (
    .read_clk     (clk),
    .read_enable  (ram_read_enable[1]),
    .read_addr    (ram_read_address),
    .read_data    (ram_read_data[1]),
    .write_clk    (clk),
    .write_enable (ram_write_enable[1]),
    .write_addr   (ram_write_address),
    .write_data   (ram_write_data)
  );

  assign bist_read_data[0] = ram_read_data[0];
  assign bist_read_data[1] = ram_read_data[1];

  // ---------------------------------------------------------------------
  // Entry data and readout register
  // ---------------------------------------------------------------------

  assign active_read_data = select_q ? ram_read_data[1] : ram_read_data[0];
  assign entry_data       = read_entry_valid_q ? active_read_data : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_data_q <= '0;
    end else if (readout_q) begin
      table_data_q <= entry_data;
    end
  end

  assign table_data = table_data_q;

endmodule
