// ============================================================================
// kgu_ring.sv
// Register ring node with its clock-domain crossings
// ============================================================================

module kgu_ring
  import kgu_pkg::*;
(
  // Ring clock domain
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      ring_in_valid,
  input  logic [RING_BITS-1:0]      ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_BITS-1:0]      ring_out_data,

  // Core clock domain
  input  logic                      clk,
  input  logic                      scan_en,
  output logic                      cfg_rst_early,
  output logic                      cfg_rst,
  output logic [PROFILES*SLOTS-1:0] lookup_enable,
  output logic [TIMEOUT_BITS-1:0]   timeout,
  output logic [DRAIN_BITS-1:0]     drain,
  output logic                      tpl_wr_req,
  output logic [2:0]                tpl_wr_word,
  output logic [7:0]                tpl_wr_addr,
  output logic [TPL_WORD_BITS-1:0]  tpl_wr_data,
  input  logic                      tpl_wr_done,
  input  logic [15:0]               drop_count_gray,
  input  logic [15:0]               timeout_count_gray
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  // The ring reset is synchronized into both clocks. The core copy asserts
  // within three clk cycles, long before the ring side clears its request
  // toggle, so the core never sees a toggle change outside its own reset.
  // cfg_rst_early runs one clk edge ahead of cfg_rst.
  logic ring_rst_sync_n;
  logic cfg_rst_sync_n;
  logic ring_rst;

  sync_2ff u_ring_reset_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (ring_rst_sync_n)
  );

  sync_2ff u_cfg_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (cfg_rst_sync_n)
  );

  assign ring_rst      = ~ring_rst_sync_n;
  assign cfg_rst_early = ~cfg_rst_sync_n;

  always_ff @(posedge clk) begin
    cfg_rst <= cfg_rst_early;
  end

  // --------------------------------------------------------------------------
  // Handshake and counter synchronizers
  // --------------------------------------------------------------------------

  logic                     req_toggle;
  logic                     req_toggle_sync;
  logic                     ack_toggle;
  logic                     ack_toggle_sync;
  logic [15:0]              drop_gray_sync;
  logic [15:0]              timeout_gray_sync;
  logic [1:0]               hold_kind;
  logic [7:0]               hold_address;
  logic [2:0]               hold_word;
  logic [TPL_WORD_BITS-1:0] hold_data;

  sync_2ff u_request_sync (
    .clk (clk),
    .rst (cfg_rst),
    .d   (req_toggle),
    .q   (req_toggle_sync)
  );

  sync_2ff u_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (ack_toggle),
    .q   (ack_toggle_sync)
  );

  sync_2ff #(
    .WIDTH (16)
  ) u_drop_count_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (drop_count_gray),
    .q   (drop_gray_sync)
  );

  sync_2ff #(
    .WIDTH (16)
  ) u_timeout_count_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (timeout_count_gray),
    .q   (timeout_gray_sync)
  );

  // --------------------------------------------------------------------------
  // Ring node and core side
  // --------------------------------------------------------------------------

  kgu_ring_node u_node (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .req_toggle         (req_toggle),
    .ack_toggle         (ack_toggle_sync),
    .hold_kind          (hold_kind),
    .hold_address       (hold_address),
    .hold_word          (hold_word),
    .hold_data          (hold_data),
    .drop_count_gray    (drop_gray_sync),
    .timeout_count_gray (timeout_gray_sync)
  );

  kgu_ring_core u_core (
    .clk           (clk),
    .cfg_rst       (cfg_rst),
    .scan_en       (scan_en),
    .req_toggle    (req_toggle_sync),
    .ack_toggle    (ack_toggle),
    .hold_kind     (hold_kind),
    .hold_address  (hold_address),
    .hold_word     (hold_word),
    .hold_data     (hold_data),
    .lookup_enable (lookup_enable),
    .timeout       (timeout),
    .drain         (drain),
    .tpl_wr_req    (tpl_wr_req),
    .tpl_wr_word   (tpl_wr_word),
    .tpl_wr_addr   (tpl_wr_addr),
    .tpl_wr_data   (tpl_wr_data),
    .tpl_wr_done   (tpl_wr_done)
  );

endmodule
