// ============================================================================
// kgu_template.sv
// Template store: five single-port SRAMs and line register
// ============================================================================

module kgu_template
  import kgu_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst,
  input  logic                     cfg_rst,
  input  logic                     scan_en,

  // Lookup tokens from intake
  input  logic                     tok_valid,
  input  logic                     tok_empty,
  input  logic [SLOT_BITS-1:0]     tok_slot,
  input  logic                     tok_first,
  input  logic                     tok_last,
  input  logic [PROFILE_BITS-1:0]  tok_profile,
  input  logic [META_BITS-1:0]     tok_meta,
  input  logic [SLOTS-1:0]         tok_mask,

  // Template word writes from the register ring
  input  logic                     tpl_wr_req,
  input  logic [2:0]               tpl_wr_word,
  input  logic [7:0]               tpl_wr_addr,
  input  logic [TPL_WORD_BITS-1:0] tpl_wr_data,
  output logic                     tpl_wr_done,
  output logic                     tpl_wr_wait,

  // Template line and its token to the crossbar
  output logic                     line_valid,
  output logic                     line_empty,
  output logic [SLOT_BITS-1:0]     line_slot,
  output logic                     line_first,
  output logic                     line_last,
  output logic [PROFILE_BITS-1:0]  line_profile,
  output logic [META_BITS-1:0]     line_meta,
  output logic [SLOTS-1:0]         line_mask,
  output logic [TPL_BITS-1:0]      tpl_line
);

  // --------------------------------------------------------------------------
  // SRAM port sharing
  // --------------------------------------------------------------------------

  // A ring write takes a cycle without a token. The done flag blocks a second
  // write of the same word while the ring side lowers its request.
  logic       read_enable;
  logic       write_select;
  logic [7:0] ram_address;

  assign read_enable  = tok_valid & ~tok_empty;
  assign write_select = tpl_wr_req & ~tok_valid & ~tpl_wr_done;
  assign ram_address  = write_select ? tpl_wr_addr : {tok_profile, tok_slot};
  assign tpl_wr_wait  = tpl_wr_req & ~tpl_wr_done;

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      tpl_wr_done <= 1'b0;
    end else begin
      tpl_wr_done <= write_select;
    end
  end

  // --------------------------------------------------------------------------
  // Template SRAMs, word k in SRAM k
  // --------------------------------------------------------------------------

  logic [TPL_BITS-1:0] read_line;

  for (genvar k = 0; k < TPL_WORDS; k++) begin : g_ram
    logic word_write;

    assign word_write = write_select & (tpl_wr_word == 3'(k));

    sram_sp_256x128 u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (read_enable | word_write),
      .write_enable (word_write),
      .address      (ram_address),
      .write_data   (tpl_wr_data),
      .read_data    (read_line[TPL_WORD_BITS*k +: TPL_WORD_BITS])
    );
  end

  // --------------------------------------------------------------------------
  // Token beside the read
  // --------------------------------------------------------------------------

  logic                    read_valid;
  logic                    read_empty;
  logic [SLOT_BITS-1:0]    read_slot;
  logic                    read_first;
  logic                    read_last;
  logic [PROFILE_BITS-1:0] read_profile;
  logic [META_BITS-1:0]    read_meta;
  logic [SLOTS-1:0]        read_mask;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      read_valid <= tok_valid;
      line_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_empty   <= tok_empty;
    read_slot    <= tok_slot;
    read_first   <= tok_first;
    read_last    <= tok_last;
    read_profile <= tok_profile;
    read_meta    <= tok_meta;
    read_mask    <= tok_mask;

    line_empty   <= read_empty;
    line_slot    <= read_slot;
    line_first   <= read_first;
    line_last    <= read_last;
    line_profile <= read_profile;
    line_meta    <= read_meta;
    line_mask    <= read_mask;
  end

  // --------------------------------------------------------------------------
  // Template line register beside the macros
  // --------------------------------------------------------------------------

  logic line_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      ((read_valid & ~read_empty) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    tpl_line <= read_line;
  end

endmodule
