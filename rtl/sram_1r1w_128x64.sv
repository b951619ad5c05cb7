// ============================================================================
// sram_1r1w_128x64.sv
// One-read one-write 128x64 register file macro wrapper
// ============================================================================

module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // --------------------------------------------------------------------------
  // Macro clock gates
  // --------------------------------------------------------------------------

  // Each clock pin sees an edge only in a cycle in which its port reads or
  // writes. The macro holds its read data while not read, and every user
  // takes the data only in the cycle after a read. The macro holds no reset
  // state, so the gates take no reset term; scan_en clocks the macro on
  // every shift cycle.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  // Whole-word writes only, so every mask bit is set. The port enables stay
  // on the macro, as the gates only remove edges in which it does nothing.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
