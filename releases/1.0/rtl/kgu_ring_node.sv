// ============================================================================
// kgu_ring_node.sv
// Register ring node on the ring clock
// ============================================================================

module kgu_ring_node
  import kgu_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     ring_rst,
  input  logic                     scan_en,

  // Ring
  input  logic                     ring_in_valid,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_BITS-1:0]     ring_out_data,

  // Handover to the core
  output logic                     req_toggle,
  input  logic                     ack_toggle,
  output logic [1:0]               hold_kind,
  output logic [7:0]               hold_address,
  output logic [2:0]               hold_word,
  output logic [TPL_WORD_BITS-1:0] hold_data,

  // Core counters, synchronized Gray code
  input  logic [15:0]              drop_count_gray,
  input  logic [15:0]              timeout_count_gray
);

  localparam logic [1:0] MODE_PASS  = 2'd0;
  localparam logic [1:0] MODE_WRITE = 2'd1;
  localparam logic [1:0] MODE_READ  = 2'd2;

  // --------------------------------------------------------------------------
  // Frame tracking
  // --------------------------------------------------------------------------

  logic        frame_active;
  logic [1:0]  frame_mode;
  logic [5:0]  words_left;
  logic [15:0] reg_address;

  logic [7:0]  hop_count;
  logic        is_read;
  logic        is_response;
  logic [5:0]  word_count;
  logic        header_word;
  logic        data_word;
  logic        write_strobe;

  assign hop_count    = ring_in_data[31:24];
  assign is_read      = ring_in_data[23];
  assign is_response  = ring_in_data[22];
  assign word_count   = ring_in_data[21:16];
  assign header_word  = ring_in_valid & ~frame_active;
  assign data_word    = ring_in_valid & frame_active;
  assign write_strobe = data_word & (frame_mode == MODE_WRITE);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      frame_active <= 1'b0;
      frame_mode   <= MODE_PASS;
      words_left   <= '0;
      reg_address  <= '0;
    end else if (header_word) begin
      frame_active <= word_count != '0;
      words_left   <= word_count;
      reg_address  <= ring_in_data[15:0];
      if (is_response || hop_count != '0) begin
        frame_mode <= MODE_PASS;
      end else if (is_read) begin
        frame_mode <= MODE_READ;
      end else begin
        frame_mode <= MODE_WRITE;
      end
    end else if (data_word) begin
      frame_active <= words_left != 6'd1;
      words_left   <= words_left - 1'b1;
      reg_address  <= reg_address + 1'b1;
    end else begin
      frame_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [TPL_WORD_BITS-1:0] line;
  logic [PROFILE_BITS-1:0]  enable_profile;
  logic [SLOTS-1:0]         enable_mask;
  logic [TIMEOUT_BITS-1:0]  timeout_value;
  logic [DRAIN_BITS-1:0]    drain_value;
  logic                     busy;

  assign busy = req_toggle ^ ack_toggle;

  for (genvar k = 0; k < 4; k++) begin : g_line
    logic                 line_write;
    logic                 line_clk;
    logic [RING_BITS-1:0] line_word;

    assign line_write = write_strobe & (reg_address == REG_LINE0 + 16'(k));

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (line_write | ring_rst),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (ring_rst) begin
        line_word <= '0;
      end else begin
        line_word <= ring_in_data;
      end
    end

    assign line[RING_BITS*k +: RING_BITS] = line_word;
  end

  // Handover writes while the previous handover is open are ignored, and so
  // leave the ring-side copies unchanged.
  logic template_write;
  logic enable_write;
  logic timeout_write;
  logic drain_write;
  logic handover;

  assign template_write = write_strobe & ~busy & (reg_address == REG_TEMPLATE_WRITE) & (ring_in_data[10:8] < 3'(TPL_WORDS));
  assign enable_write   = write_strobe & ~busy & (reg_address == REG_LOOKUP_ENABLE);
  assign timeout_write  = write_strobe & ~busy & (reg_address == REG_TIMEOUT);
  assign drain_write    = write_strobe & ~busy & (reg_address == REG_DRAIN);
  assign handover       = template_write | enable_write | timeout_write | drain_write;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      enable_profile <= '0;
      enable_mask    <= '0;
      timeout_value  <= TIMEOUT_DEFAULT;
      drain_value    <= DRAIN_DEFAULT;
      req_toggle     <= 1'b0;
    end else begin
      if (enable_write) begin
        enable_profile <= ring_in_data[13:8];
        enable_mask    <= ring_in_data[3:0];
      end
      if (timeout_write) begin
        timeout_value <= ring_in_data[TIMEOUT_BITS-1:0];
      end
      if (drain_write) begin
        drain_value <= ring_in_data[DRAIN_BITS-1:0];
      end
      req_toggle <= req_toggle ^ handover;
    end
  end

  // --------------------------------------------------------------------------
  // Hold register, stable until the acknowledge returns
  // --------------------------------------------------------------------------

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (handover | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (template_write) begin
      hold_kind    <= LINE_TEMPLATE;
      hold_address <= ring_in_data[7:0];
      hold_data    <= line;
    end else begin
      hold_kind    <= enable_write ? LINE_ENABLE : timeout_write ? LINE_TIMEOUT : LINE_DRAIN;
      hold_address <= {2'b00, ring_in_data[13:8]};
      hold_data    <= {{(TPL_WORD_BITS-16){1'b0}}, ring_in_data[15:0]};
    end
    hold_word <= ring_in_data[10:8];
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  logic [15:0]          drop_count;
  logic [15:0]          timeout_count;
  logic [RING_BITS-1:0] read_value;

  for (genvar i = 0; i < 16; i++) begin : g_gray
    assign drop_count[i]    = ^drop_count_gray[15:i];
    assign timeout_count[i] = ^timeout_count_gray[15:i];
  end

  always_comb begin
    case (reg_address)
      REG_LINE0:          read_value = line[31:0];
      REG_LINE0 + 16'd1:  read_value = line[63:32];
      REG_LINE0 + 16'd2:  read_value = line[95:64];
      REG_LINE0 + 16'd3:  read_value = line[127:96];
      REG_LOOKUP_ENABLE:  read_value = {18'd0, enable_profile, 4'd0, enable_mask};
      REG_TIMEOUT:        read_value = {18'd0, timeout_value};
      REG_DRAIN:          read_value = {16'd0, drain_value};
      REG_DROP_COUNT:     read_value = {16'd0, drop_count};
      REG_TIMEOUT_COUNT:  read_value = {16'd0, timeout_count};
      REG_STATUS:         read_value = {31'd0, busy};
      default:            read_value = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Ring output register
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (header_word) begin
      ring_out_valid <= is_response | hop_count != '0 | is_read;
      if (is_response) begin
        ring_out_data <= ring_in_data;
      end else if (hop_count != '0) begin
        ring_out_data <= {hop_count - 1'b1, ring_in_data[23:0]};
      end else if (is_read) begin
        ring_out_data <= {ring_in_data[31:23], 1'b1, ring_in_data[21:0]};
      end else begin
        ring_out_data <= '0;
      end
    end else if (data_word) begin
      ring_out_valid <= frame_mode != MODE_WRITE;
      if (frame_mode == MODE_READ) begin
        ring_out_data <= read_value;
      end else if (frame_mode == MODE_PASS) begin
        ring_out_data <= ring_in_data;
      end else begin
        ring_out_data <= '0;
      end
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
  end

endmodule
