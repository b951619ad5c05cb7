// ============================================================================
// kgu_xbar.sv
// Key byte-select crossbar, three pipeline stages
// ============================================================================

module kgu_xbar
  import kgu_pkg::*;
#(
  parameter int WINDOW_BYTES = 64
) (
  input  logic                      clk,
  input  logic                      core_rst,

  // Header window of the token at the stage 1 edge
  input  logic [8*WINDOW_BYTES-1:0] window,

  // Template line and its token
  input  logic                      line_valid,
  input  logic                      line_empty,
  input  logic [SLOT_BITS-1:0]      line_slot,
  input  logic                      line_first,
  input  logic                      line_last,
  input  logic [PROFILE_BITS-1:0]   line_profile,
  input  logic [META_BITS-1:0]      line_meta,
  input  logic [SLOTS-1:0]          line_mask,
  input  logic [TPL_BITS-1:0]       tpl_line,

  // Key to the request formatter
  output logic                      key_valid,
  output logic                      key_empty,
  output logic [SLOT_BITS-1:0]      key_slot,
  output logic                      key_first,
  output logic                      key_last,
  output logic [PROFILE_BITS-1:0]   key_profile,
  output logic [META_BITS-1:0]      key_meta,
  output logic [SLOTS-1:0]          key_mask,
  output logic [KEY_BITS-1:0]       key,
  output logic [TYPE_BITS-1:0]      key_type,
  output logic [TARGET_BITS-1:0]    key_target
);

  localparam int GROUP_BYTES = 16;
  localparam int GROUPS      = WINDOW_BYTES / GROUP_BYTES;

  // A window that is not whole groups would read its last bytes as zero
  if (WINDOW_BYTES % GROUP_BYTES != 0 || WINDOW_BYTES < 48 || WINDOW_BYTES > 96) begin : g_window_size
    $fatal(1, "WINDOW_BYTES of %0d is not supported: use 48, 64, 80 or 96", WINDOW_BYTES);
  end

  // --------------------------------------------------------------------------
  // Window as eight bit planes
  // --------------------------------------------------------------------------

  logic [WINDOW_BYTES-1:0] plane [8];

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_plane
    for (genvar byte_index = 0; byte_index < WINDOW_BYTES; byte_index++) begin : g_byte
      assign plane[bit_index][byte_index] = window[8*byte_index+bit_index];
    end
  end

  // --------------------------------------------------------------------------
  // Template fields and select decode
  // --------------------------------------------------------------------------

  logic [SRC_BITS-1:0]    source      [KEY_BYTES];
  logic [7:0]             byte_mask   [KEY_BYTES];
  logic [GROUP_BYTES-1:0] low_select  [KEY_BYTES];
  logic [GROUPS-1:0]      group_select[KEY_BYTES];

  // A source at or beyond WINDOW_BYTES matches no group, so its byte reads zero.
  for (genvar i = 0; i < KEY_BYTES; i++) begin : g_decode
    assign source[i]     = tpl_line[TPL_FIELD_BITS*i +: SRC_BITS];
    assign byte_mask[i]  = tpl_line[TPL_FIELD_BITS*i+SRC_BITS +: 8];
    assign low_select[i] = GROUP_BYTES'(1) << source[i][3:0];
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_select[i][g] = source[i][SRC_BITS-1:4] == (SRC_BITS-4)'(g);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: one of sixteen bytes in every group
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0] stage1_bits  [KEY_BYTES][8];
  logic [GROUPS-1:0] stage1_group [KEY_BYTES];
  logic [7:0]        stage1_mask  [KEY_BYTES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < KEY_BYTES; i++) begin
      for (int b = 0; b < 8; b++) begin
        for (int g = 0; g < GROUPS; g++) begin
          stage1_bits[i][b][g] <= |(plane[b][GROUP_BYTES*g +: GROUP_BYTES] & low_select[i]);
        end
      end
      stage1_group[i] <= group_select[i];
      stage1_mask[i]  <= byte_mask[i];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: group select
  // --------------------------------------------------------------------------

  logic [7:0] stage2_byte [KEY_BYTES];
  logic [7:0] stage2_mask [KEY_BYTES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < KEY_BYTES; i++) begin
      for (int b = 0; b < 8; b++) begin
        stage2_byte[i][b] <= |(stage1_bits[i][b] & stage1_group[i]);
      end
      stage2_mask[i] <= stage1_mask[i];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: bit mask and key register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int i = 0; i < KEY_BYTES; i++) begin
      key[8*i +: 8] <= stage2_byte[i] & stage2_mask[i];
    end
  end

  // --------------------------------------------------------------------------
  // Token pipeline beside the selectors
  // --------------------------------------------------------------------------

  logic [2:0]                 valid_pipe;
  logic                       stage1_empty;
  logic [SLOT_BITS-1:0]       stage1_slot;
  logic                       stage1_first;
  logic                       stage1_last;
  logic [PROFILE_BITS-1:0]    stage1_profile;
  logic [META_BITS-1:0]       stage1_meta;
  logic [SLOTS-1:0]           stage1_lookups;
  logic [TYPE_BITS-1:0]       stage1_type;
  logic [TARGET_BITS-1:0]     stage1_target;
  logic                       stage2_empty;
  logic [SLOT_BITS-1:0]       stage2_slot;
  logic                       stage2_first;
  logic                       stage2_last;
  logic [PROFILE_BITS-1:0]    stage2_profile;
  logic [META_BITS-1:0]       stage2_meta;
  logic [SLOTS-1:0]           stage2_lookups;
  logic [TYPE_BITS-1:0]       stage2_type;
  logic [TARGET_BITS-1:0]     stage2_target;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], line_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage1_empty   <= line_empty;
    stage1_slot    <= line_slot;
    stage1_first   <= line_first;
    stage1_last    <= line_last;
    stage1_profile <= line_profile;
    stage1_meta    <= line_meta;
    stage1_lookups <= line_mask;
    stage1_type    <= tpl_line[TPL_TYPE_LSB +: TYPE_BITS];
    stage1_target  <= tpl_line[TPL_TARGET_LSB +: TARGET_BITS];

    stage2_empty   <= stage1_empty;
    stage2_slot    <= stage1_slot;
    stage2_first   <= stage1_first;
    stage2_last    <= stage1_last;
    stage2_profile <= stage1_profile;
    stage2_meta    <= stage1_meta;
    stage2_lookups <= stage1_lookups;
    stage2_type    <= stage1_type;
    stage2_target  <= stage1_target;

    key_empty      <= stage2_empty;
    key_slot       <= stage2_slot;
    key_first      <= stage2_first;
    key_last       <= stage2_last;
    key_profile    <= stage2_profile;
    key_meta       <= stage2_meta;
    key_mask       <= stage2_lookups;
    key_type       <= stage2_type;
    key_target     <= stage2_target;
  end

  assign key_valid = valid_pipe[2];

endmodule
