// ============================================================================
// galliwasp_kgu.sv
// Galliwasp-KGU top level
// ============================================================================

module galliwasp_kgu
  import kgu_pkg::*;
#(
  parameter int WINDOW_BYTES = kgu_pkg::WINDOW_BYTES_DEFAULT
) (
  // Core clock and reset
  input  logic                    clk,
  input  logic                    rst_n,

  // Header input
  input  logic                    hdr_valid,
  output logic                    hdr_ready,
  input  logic [8*BEAT_BYTES-1:0] hdr_data,
  input  logic                    hdr_first,
  input  logic                    hdr_last,
  input  logic [META_BITS-1:0]    hdr_meta,
  input  logic [PROFILE_BITS-1:0] hdr_profile,

  // Lookup requests
  output logic                    req_valid,
  input  logic                    req_ready,
  output logic [REQ_BITS-1:0]     req_data,

  // Lookup responses
  input  logic                    rsp_valid,
  input  logic [RSP_BITS-1:0]     rsp_data,

  // Merged results
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [RES_BITS-1:0]     res_data,
  output logic [RES_STATUS_BITS-1:0] res_status,

  // Register ring
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in_valid,
  input  logic [RING_BITS-1:0]    ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_BITS-1:0]    ring_out_data,

  // Scan
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  // --------------------------------------------------------------------------
  // Core reset synchronizer
  // --------------------------------------------------------------------------

  // The synchronizer output runs one edge ahead of core_rst, so that
  // intake's ready register is low in every reset cycle.
  logic core_rst_sync_n;
  logic core_rst_early;
  logic core_rst;

  sync_2ff u_core_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (core_rst_sync_n)
  );

  assign core_rst_early = ~core_rst_sync_n;

  always_ff @(posedge clk) begin
    core_rst <= core_rst_early;
  end

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic                      cfg_rst_early;
  logic                      cfg_rst;
  logic [PROFILES*SLOTS-1:0] lookup_enable;
  logic [TIMEOUT_BITS-1:0]   timeout;
  logic [DRAIN_BITS-1:0]     drain;
  logic                      draining;
  logic [15:0]               drop_count_gray;
  logic [15:0]               timeout_count_gray;

  logic                      tpl_wr_req;
  logic [2:0]                tpl_wr_word;
  logic [7:0]                tpl_wr_addr;
  logic [TPL_WORD_BITS-1:0]  tpl_wr_data;
  logic                      tpl_wr_done;
  logic                      tpl_wr_wait;

  logic                      tok_valid;
  logic                      tok_empty;
  logic [SLOT_BITS-1:0]      tok_slot;
  logic                      tok_first;
  logic                      tok_last;
  logic [PROFILE_BITS-1:0]   tok_profile;
  logic [META_BITS-1:0]      tok_meta;
  logic [SLOTS-1:0]          tok_mask;
  logic [8*WINDOW_BYTES-1:0] window;
  logic                      token_credit;

  logic                      line_valid;
  logic                      line_empty;
  logic [SLOT_BITS-1:0]      line_slot;
  logic                      line_first;
  logic                      line_last;
  logic [PROFILE_BITS-1:0]   line_profile;
  logic [META_BITS-1:0]      line_meta;
  logic [SLOTS-1:0]          line_mask;
  logic [TPL_BITS-1:0]       tpl_line;

  logic                      key_valid;
  logic                      key_empty;
  logic [SLOT_BITS-1:0]      key_slot;
  logic                      key_first;
  logic                      key_last;
  logic [PROFILE_BITS-1:0]   key_profile;
  logic [META_BITS-1:0]      key_meta;
  logic [SLOTS-1:0]          key_mask;
  logic [KEY_BITS-1:0]       key;
  logic [TYPE_BITS-1:0]      key_type;
  logic [TARGET_BITS-1:0]    key_target;

  logic                      issue_valid;
  logic [CONTEXT_BITS-1:0]   issue_context;
  logic [SLOT_BITS-1:0]      issue_slot;
  logic [GEN_BITS-1:0]       issue_generation;
  logic                      issue_last;
  logic [SLOTS-1:0][TIME_BITS-1:0] issue_times;
  logic                      done_valid;
  logic [CONTEXT_BITS-1:0]   done_context;
  logic [GEN_BITS-1:0]       done_generation;
  logic [META_BITS-1:0]      done_meta;
  logic [63:0]               done_issue_word;
  logic                      head_advance;
  logic [SLOTS-1:0]          head_slot_done;
  logic                      head_words_done;

  // --------------------------------------------------------------------------
  // Register ring node
  // --------------------------------------------------------------------------

  kgu_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .clk                (clk),
    .scan_en            (scan_en),
    .cfg_rst_early      (cfg_rst_early),
    .cfg_rst            (cfg_rst),
    .lookup_enable      (lookup_enable),
    .timeout            (timeout),
    .drain              (drain),
    .tpl_wr_req         (tpl_wr_req),
    .tpl_wr_word        (tpl_wr_word),
    .tpl_wr_addr        (tpl_wr_addr),
    .tpl_wr_data        (tpl_wr_data),
    .tpl_wr_done        (tpl_wr_done),
    .drop_count_gray    (drop_count_gray),
    .timeout_count_gray (timeout_count_gray)
  );

  // --------------------------------------------------------------------------
  // Header intake
  // --------------------------------------------------------------------------

  kgu_intake #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_intake (
    .clk           (clk),
    .core_rst      (core_rst),
    .rst_early     (core_rst_early | cfg_rst_early),
    .scan_en       (scan_en),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_first     (hdr_first),
    .hdr_last      (hdr_last),
    .hdr_meta      (hdr_meta),
    .hdr_profile   (hdr_profile),
    .lookup_enable (lookup_enable),
    .token_credit  (token_credit),
    .tpl_wr_wait   (tpl_wr_wait),
    .draining      (draining),
    .tok_valid     (tok_valid),
    .tok_empty     (tok_empty),
    .tok_slot      (tok_slot),
    .tok_first     (tok_first),
    .tok_last      (tok_last),
    .tok_profile   (tok_profile),
    .tok_meta      (tok_meta),
    .tok_mask      (tok_mask),
    .window        (window)
  );

  // --------------------------------------------------------------------------
  // Template store
  // --------------------------------------------------------------------------

  kgu_template u_template (
    .clk          (clk),
    .core_rst     (core_rst),
    .cfg_rst      (cfg_rst),
    .scan_en      (scan_en),
    .tok_valid    (tok_valid),
    .tok_empty    (tok_empty),
    .tok_slot     (tok_slot),
    .tok_first    (tok_first),
    .tok_last     (tok_last),
    .tok_profile  (tok_profile),
    .tok_meta     (tok_meta),
    .tok_mask     (tok_mask),
    .tpl_wr_req   (tpl_wr_req),
    .tpl_wr_word  (tpl_wr_word),
    .tpl_wr_addr  (tpl_wr_addr),
    .tpl_wr_data  (tpl_wr_data),
    .tpl_wr_done  (tpl_wr_done),
    .tpl_wr_wait  (tpl_wr_wait),
    .line_valid   (line_valid),
    .line_empty   (line_empty),
    .line_slot    (line_slot),
    .line_first   (line_first),
    .line_last    (line_last),
    .line_profile (line_profile),
    .line_meta    (line_meta),
    .line_mask    (line_mask),
    .tpl_line     (tpl_line)
  );

  // --------------------------------------------------------------------------
  // Key crossbar
  // --------------------------------------------------------------------------

  kgu_xbar #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_xbar (
    .clk          (clk),
    .core_rst     (core_rst),
    .window       (window),
    .line_valid   (line_valid),
    .line_empty   (line_empty),
    .line_slot    (line_slot),
    .line_first   (line_first),
    .line_last    (line_last),
    .line_profile (line_profile),
    .line_meta    (line_meta),
    .line_mask    (line_mask),
    .tpl_line     (tpl_line),
    .key_valid    (key_valid),
    .key_empty    (key_empty),
    .key_slot     (key_slot),
    .key_first    (key_first),
    .key_last     (key_last),
    .key_profile  (key_profile),
    .key_meta     (key_meta),
    .key_mask     (key_mask),
    .key          (key),
    .key_type     (key_type),
    .key_target   (key_target)
  );

  // --------------------------------------------------------------------------
  // Output valids in reset
  // --------------------------------------------------------------------------

  // The units clear their valid registers at the edge at which core_rst acts.
  // The valids are masked one cycle earlier, so that no request or result
  // transfers at that edge.
  logic format_req_valid;
  logic join_res_valid;

  assign req_valid = format_req_valid & ~core_rst;
  assign res_valid = join_res_valid & ~core_rst;

  // --------------------------------------------------------------------------
  // Request formatter
  // --------------------------------------------------------------------------

  kgu_format u_format (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .key_valid        (key_valid),
    .key_empty        (key_empty),
    .key_slot         (key_slot),
    .key_first        (key_first),
    .key_last         (key_last),
    .key_profile      (key_profile),
    .key_meta         (key_meta),
    .key_mask         (key_mask),
    .key              (key),
    .key_type         (key_type),
    .key_target       (key_target),
    .token_credit     (token_credit),
    .req_valid        (format_req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .issue_valid      (issue_valid),
    .issue_context    (issue_context),
    .issue_slot       (issue_slot),
    .issue_generation (issue_generation),
    .issue_last       (issue_last),
    .issue_times      (issue_times),
    .done_valid       (done_valid),
    .done_context     (done_context),
    .done_generation  (done_generation),
    .done_meta        (done_meta),
    .done_issue_word  (done_issue_word),
    .head_advance     (head_advance),
    .head_slot_done   (head_slot_done),
    .head_words_done  (head_words_done)
  );

  // --------------------------------------------------------------------------
  // Join unit with result banks and context store
  // --------------------------------------------------------------------------

  kgu_join u_join (
    .clk                (clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .res_valid          (join_res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .res_status         (res_status),
    .timeout            (timeout),
    .drain              (drain),
    .draining           (draining),
    .drop_count_gray    (drop_count_gray),
    .timeout_count_gray (timeout_count_gray),
    .issue_valid        (issue_valid),
    .issue_context      (issue_context),
    .issue_slot         (issue_slot),
    .issue_generation   (issue_generation),
    .issue_last         (issue_last),
    .issue_times        (issue_times),
    .done_valid         (done_valid),
    .done_context       (done_context),
    .done_generation    (done_generation),
    .done_meta          (done_meta),
    .done_issue_word    (done_issue_word),
    .head_advance       (head_advance),
    .head_slot_done     (head_slot_done),
    .head_words_done    (head_words_done)
  );

endmodule
