// ============================================================================
// sram_sp_256x128.sv
// Single-port 256x128 SRAM macro wrapper
// ============================================================================

module sram_sp_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // --------------------------------------------------------------------------
  // Macro clock gate
  // --------------------------------------------------------------------------

  // The clock pin sees an edge only in a cycle in which the macro reads or
  // writes. The macro holds its read data while not enabled, and every user
  // takes the data only in the cycle after a read. The macro holds no reset
  // state, so the gate takes no reset term; scan_en clocks the macro on
  // every shift cycle.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  // The chip enable stays on the macro, as the gate only removes edges in
  // which it does nothing.
  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
