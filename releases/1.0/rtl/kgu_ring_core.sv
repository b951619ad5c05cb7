// ============================================================================
// kgu_ring_core.sv
// Core side of the ring handover and configuration
// ============================================================================

module kgu_ring_core
  import kgu_pkg::*;
(
  input  logic                      clk,
  input  logic                      cfg_rst,
  input  logic                      scan_en,

  // Handover from the ring node
  input  logic                      req_toggle,
  output logic                      ack_toggle,
  input  logic [1:0]                hold_kind,
  input  logic [7:0]                hold_address,
  input  logic [2:0]                hold_word,
  input  logic [TPL_WORD_BITS-1:0]  hold_data,

  // Configuration
  output logic [PROFILES*SLOTS-1:0] lookup_enable,
  output logic [TIMEOUT_BITS-1:0]   timeout,
  output logic [DRAIN_BITS-1:0]     drain,

  // Template word write
  output logic                      tpl_wr_req,
  output logic [2:0]                tpl_wr_word,
  output logic [7:0]                tpl_wr_addr,
  output logic [TPL_WORD_BITS-1:0]  tpl_wr_data,
  input  logic                      tpl_wr_done
);

  // --------------------------------------------------------------------------
  // Line capture
  // --------------------------------------------------------------------------

  // The hold register is stable from before the request toggle changes until
  // the acknowledge returns, so one capture edge is safe.
  logic                     req_seen;
  logic                     line_valid;
  logic [1:0]               line_kind;
  logic                     capture;
  logic                     finish;
  logic                     line_clk;

  assign capture = (req_toggle != req_seen) & ~line_valid;
  assign finish  = line_valid & (~tpl_wr_req | tpl_wr_done);

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (capture | cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_kind   <= hold_kind;
    tpl_wr_addr <= hold_address;
    tpl_wr_word <= hold_word;
    tpl_wr_data <= hold_data;
  end

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      req_seen   <= 1'b0;
      line_valid <= 1'b0;
      tpl_wr_req <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if (capture) begin
        req_seen   <= req_toggle;
        line_valid <= 1'b1;
        tpl_wr_req <= hold_kind == LINE_TEMPLATE;
      end else if (finish) begin
        line_valid <= 1'b0;
        tpl_wr_req <= 1'b0;
      end
      ack_toggle <= ack_toggle ^ finish;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic apply;

  assign apply = line_valid & ~tpl_wr_req;

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      lookup_enable <= '0;
      timeout       <= TIMEOUT_DEFAULT;
      drain         <= DRAIN_DEFAULT;
    end else if (apply) begin
      for (int p = 0; p < PROFILES; p++) begin
        if (line_kind == LINE_ENABLE && tpl_wr_addr[PROFILE_BITS-1:0] == PROFILE_BITS'(p)) begin
          lookup_enable[SLOTS*p +: SLOTS] <= tpl_wr_data[SLOTS-1:0];
        end
      end
      if (line_kind == LINE_TIMEOUT) begin
        timeout <= tpl_wr_data[TIMEOUT_BITS-1:0];
      end
      if (line_kind == LINE_DRAIN) begin
        drain <= tpl_wr_data[DRAIN_BITS-1:0];
      end
    end
  end

endmodule
