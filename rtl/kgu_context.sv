// ============================================================================
// kgu_context.sv
// Context store: packet metadata and issue word
// ============================================================================

module kgu_context (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_context,
  input  logic [63:0] write_meta,
  input  logic [63:0] write_issue_word,
  input  logic        read_enable,
  input  logic [7:0]  read_context,
  output logic [63:0] read_meta,
  output logic [63:0] read_issue_word
);

  // --------------------------------------------------------------------------
  // Macro select
  // --------------------------------------------------------------------------

  // Contexts 0 to 127 live in macro 0, contexts 128 to 255 in macro 1
  logic [1:0] write_select;
  logic [1:0] read_select;
  logic       read_half;

  assign write_select[0] = write_enable & ~write_context[7];
  assign write_select[1] = write_enable &  write_context[7];
  assign read_select[0]  = read_enable  & ~read_context[7];
  assign read_select[1]  = read_enable  &  read_context[7];

  always_ff @(posedge clk) begin
    read_half <= read_context[7];
  end

  // --------------------------------------------------------------------------
  // Metadata and issue word macros
  // --------------------------------------------------------------------------

  logic [63:0] meta_data  [2];
  logic [63:0] issue_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_half
    sram_1r1w_128x64 u_meta (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_select[m]),
      .read_address  (read_context[6:0]),
      .read_data     (meta_data[m]),
      .write_enable  (write_select[m]),
      .write_address (write_context[6:0]),
      .write_data    (write_meta)
    );

    sram_1r1w_128x64 u_issue (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_select[m]),
      .read_address  (read_context[6:0]),
      .read_data     (issue_data[m]),
      .write_enable  (write_select[m]),
      .write_address (write_context[6:0]),
      .write_data    (write_issue_word)
    );
  end

  assign read_meta       = read_half ? meta_data[1]  : meta_data[0];
  assign read_issue_word = read_half ? issue_data[1] : issue_data[0];

endmodule
