// ============================================================================
// kgu_join_state.sv
// Slot state of every context and lookup slot
// ============================================================================

module kgu_join_state
  import kgu_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst,
  input  logic                          scan_en,

  input  logic                          issue_valid,
  input  logic [CONTEXT_BITS-1:0]       issue_context,
  input  logic [SLOT_BITS-1:0]          issue_slot,
  input  logic                          issue_generation_lsb,

  input  logic                          answer_valid,
  input  logic [CONTEXT_BITS-1:0]       answer_context,
  input  logic [SLOT_BITS-1:0]          answer_slot,
  input  logic [1:0]                    answer_outcome,

  input  logic [CONTEXTS-1:0]           head_select,
  input  logic [SLOTS-1:0]              head_free,

  input  logic [CONTEXT_BITS-1:0]       tag_context,
  input  logic [SLOT_BITS-1:0]          tag_slot,
  output logic                          tag_pending,
  output logic                          tag_generation_lsb,

  output logic [SLOTS-1:0]              head_answered,
  output logic [SLOTS-1:0][1:0]         head_outcome
);

  // --------------------------------------------------------------------------
  // Entry encoding
  // --------------------------------------------------------------------------

  // Bit 2 is set while the slot is pending, and bit 0 then holds the
  // generation's low bit. An answered slot keeps its res_status outcome code
  // in bits 1:0, and a free slot is all zero. The low bit is enough because
  // a pending request of context c belongs either to the last packet that
  // issued on c or to the one before it, and these differ in that bit.
  localparam int ENTRIES    = CONTEXTS * SLOTS;
  localparam int INDEX_BITS = CONTEXT_BITS + SLOT_BITS;

  logic [INDEX_BITS-1:0] issue_index;
  logic [INDEX_BITS-1:0] answer_index;
  logic [2:0]            issue_word;
  logic [2:0]            answer_word;

  assign issue_index  = {issue_context, issue_slot};
  assign answer_index = {answer_context, answer_slot};

  // Reset writes the free code through the same enables
  assign issue_word  = core_rst ? 3'b000 : {2'b10, issue_generation_lsb};
  assign answer_word = core_rst ? 3'b000 : {1'b0, answer_outcome};

  // --------------------------------------------------------------------------
  // State entries
  // --------------------------------------------------------------------------

  logic [2:0] state [ENTRIES];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      localparam int INDEX = c * SLOTS + s;

      logic       issue_hit;
      logic       answer_hit;
      logic       free_hit;
      logic       entry_clk;
      logic [2:0] entry_q;

      assign issue_hit  = issue_valid & (issue_index == INDEX_BITS'(INDEX));
      assign answer_hit = answer_valid & (answer_index == INDEX_BITS'(INDEX));
      assign free_hit   = head_select[c] & head_free[s];

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (issue_hit | answer_hit | free_hit | core_rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // Issue and answer never address one entry in the same cycle
      always_ff @(posedge entry_clk) begin
        entry_q <= ({3{issue_hit}} & issue_word) | ({3{answer_hit}} & answer_word);
      end

      assign state[INDEX] = entry_q;
    end
  end

  // --------------------------------------------------------------------------
  // Tag check read
  // --------------------------------------------------------------------------

  logic [INDEX_BITS-1:0] tag_index;

  assign tag_index          = {tag_context, tag_slot};
  assign tag_pending        = state[tag_index][2];
  assign tag_generation_lsb = state[tag_index][0];

  // --------------------------------------------------------------------------
  // Head read
  // --------------------------------------------------------------------------

  // The head context is one-hot, so the read is an AND-OR tree without a
  // decoder in front of it
  logic [SLOTS-1:0][2:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        head_entry[s] = head_entry[s] | ({3{head_select[c]}} & state[c * SLOTS + s]);
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_head
    assign head_answered[s] = ~head_entry[s][2] & (head_entry[s][1] | head_entry[s][0]);
    assign head_outcome[s]  = head_entry[s][1:0];
  end

endmodule
