// ============================================================================
// kgu_intake.sv
// Header intake, window buffers and lookup tokens
// ============================================================================

module kgu_intake
  import kgu_pkg::*;
#(
  parameter int WINDOW_BYTES = 64
) (
  input  logic                      clk,
  input  logic                      core_rst,
  input  logic                      rst_early,
  input  logic                      scan_en,

  // Header beats
  input  logic                      hdr_valid,
  output logic                      hdr_ready,
  input  logic [8*BEAT_BYTES-1:0]   hdr_data,
  input  logic                      hdr_first,
  input  logic                      hdr_last,
  input  logic [META_BITS-1:0]      hdr_meta,
  input  logic [PROFILE_BITS-1:0]   hdr_profile,

  // Configuration and flow control
  input  logic [PROFILES*SLOTS-1:0] lookup_enable,
  input  logic                      token_credit,
  input  logic                      tpl_wr_wait,
  input  logic                      draining,

  // Lookup tokens to the template store
  output logic                      tok_valid,
  output logic                      tok_empty,
  output logic [SLOT_BITS-1:0]      tok_slot,
  output logic                      tok_first,
  output logic                      tok_last,
  output logic [PROFILE_BITS-1:0]   tok_profile,
  output logic [META_BITS-1:0]      tok_meta,
  output logic [SLOTS-1:0]          tok_mask,

  // Window read by crossbar stage 1
  output logic [8*WINDOW_BYTES-1:0] window
);

  localparam int SLICES      = (WINDOW_BYTES + BEAT_BYTES - 1) / BEAT_BYTES;
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic                      header_open;
  logic [1:0]                beat_count;
  logic                      fill_pointer;
  logic                      start_pointer;
  logic [1:0]                buffer_full;
  logic [1:0]                queued;
  logic                      ready_state;
  logic [1:0]                last_count;
  logic                      last_spacing_ok;
  logic                      start_hold;
  logic [CREDIT_BITS-1:0]    credit_count;
  logic [SLOTS-1:0]          remaining;
  logic                      table_pending;
  logic                      token_empty;
  logic [SLOT_BITS-1:0]      token_slot;
  logic                      token_last;
  logic [SLOTS-1:0]          token_mask;
  logic                      token_buffer;
  logic                      issue_last;
  logic                      issue_buffer;

  logic [PROFILE_BITS-1:0]   info_profile [2];
  logic [META_BITS-1:0]      info_meta    [2];
  logic [SLOTS-1:0]          info_mask    [2];
  logic [8*WINDOW_BYTES-1:0] buffer_data  [2];

  logic                      last_ready;
  logic                      beat_accept;
  logic                      first_accept;
  logic                      next_accept;
  logic                      header_done;
  logic [1:0]                release_now;
  logic [1:0]                release_next;
  logic [1:0]                free_next;
  logic                      ready_stay;
  logic                      ready_move;
  logic                      mask_load;
  logic                      mask_buffer;
  logic [SLOTS-1:0]          table_mask;
  logic [SLOTS-1:0]          table_lowest;
  logic [SLOTS-1:0]          remaining_now;
  logic                      engine_idle;
  logic                      credit_ok;
  logic                      start_ready;
  logic                      stored_start;
  logic                      direct_ready;
  logic                      token_next;
  logic [SLOTS-1:0]          stored_mask;
  logic [SLOTS-1:0]          stored_lowest;
  logic [SLOTS-1:0]          stored_rest;
  logic [SLOTS-1:0]          base_mask;
  logic [SLOTS-1:0]          base_lowest;
  logic [SLOTS-1:0]          base_rest;
  logic                      base_launch;
  logic                      direct_start;
  logic                      packet_start;
  logic                      launch;
  logic                      use_inputs;
  logic [CREDIT_BITS-1:0]    credit_kept;
  logic [CREDIT_BITS-1:0]    credit_used;

  // --------------------------------------------------------------------------
  // Beat handshake
  // --------------------------------------------------------------------------

  // A last beat is held off until four cycles after the previous accepted
  // last beat, so every packet can start on the edge of its last beat. Both
  // terms are registers, leaving one gate from hdr_last to hdr_ready.
  assign hdr_ready = ready_state & (~hdr_last | last_spacing_ok);

  // The accepts repeat that gate with hdr_last folded in, so the port's gate
  // drives the port alone and header_done skips it.
  assign last_ready   = ready_state & last_spacing_ok;
  assign beat_accept  = hdr_valid & (hdr_last ? last_ready : ready_state);
  assign first_accept = beat_accept & hdr_first;
  assign next_accept  = beat_accept & ~hdr_first & header_open;
  assign header_done  = hdr_valid & hdr_last & last_ready & (hdr_first | header_open);

  // A buffer takes beats again from the edge at which its last token's window
  // is copied into the read register, so ready looks one edge ahead. The next
  // fill buffer is the other one when a header completes now.
  for (genvar b = 0; b < 2; b++) begin : g_full
    assign release_now[b]  = issue_last & (issue_buffer == 1'(b));
    assign release_next[b] = tok_valid & tok_last & (token_buffer == 1'(b));
    assign free_next[b]    = ~(buffer_full[b] & ~release_now[b]) | release_next[b];
  end

  assign ready_stay = free_next[fill_pointer];
  assign ready_move = free_next[~fill_pointer];

  // rst_early is high from one edge before either reset reaches intake until
  // one edge before it ends, so ready is low in every reset cycle.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      ready_state <= 1'b0;
    end else begin
      ready_state <= ~draining & (header_done ? ready_move : ready_stay);
    end
  end

  // Last beat spacing
  always_ff @(posedge clk) begin
    if (core_rst) begin
      last_count      <= '0;
      last_spacing_ok <= 1'b1;
    end else begin
      if (header_done) begin
        last_count <= 2'd3;
      end else if (last_count != '0) begin
        last_count <= last_count - 1'b1;
      end
      last_spacing_ok <= ~header_done & (last_count <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      header_open  <= 1'b0;
      beat_count   <= '0;
      fill_pointer <= 1'b0;
    end else begin
      if (first_accept) begin
        header_open <= ~hdr_last;
        beat_count  <= 2'd1;
      end else if (next_accept) begin
        header_open <= ~hdr_last;
        beat_count  <= beat_count + {1'b0, beat_count != 2'(MAX_BEATS)};
      end
      if (header_done) begin
        fill_pointer <= ~fill_pointer;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window buffers
  // --------------------------------------------------------------------------

  // Slice s holds window bytes 32s to 32s+31. The first beat writes slice 0
  // and clears the others, so unsent bytes read zero.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int BYTES = (WINDOW_BYTES - BEAT_BYTES*s < BEAT_BYTES) ? WINDOW_BYTES - BEAT_BYTES*s : BEAT_BYTES;

      logic               slice_write;
      logic               slice_clk;
      logic [8*BYTES-1:0] slice_data;
      logic [8*BYTES-1:0] slice_q;

      if (s == 0) begin : g_head
        assign slice_write = first_accept & (fill_pointer == 1'(b));
        assign slice_data  = hdr_data[8*BYTES-1:0];
      end else begin : g_tail
        assign slice_write = (first_accept | (next_accept & (beat_count == 2'(s)))) & (fill_pointer == 1'(b));
        assign slice_data  = hdr_first ? '0 : hdr_data[8*BYTES-1:0];
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slice_write | core_rst),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice_q <= slice_data;
      end

      assign buffer_data[b][8*BEAT_BYTES*s +: 8*BYTES] = slice_q;
    end
  end

  always_ff @(posedge clk) begin
    window <= issue_buffer ? buffer_data[1] : buffer_data[0];
  end

  // --------------------------------------------------------------------------
  // Packet capture and buffer state
  // --------------------------------------------------------------------------

  // Profile and metadata are registered on every edge and copied into the
  // fill buffer's fields one edge after its first beat, with the mask read
  // from the table. This keeps the late header handshake off the wide
  // enables and the profile input off the table multiplexer. A packet that
  // starts at that edge takes the same mask straight from the table.
  logic [PROFILE_BITS-1:0] profile_in_q;
  logic [META_BITS-1:0]    meta_in_q;
  logic [PROFILE_BITS-1:0] start_profile;
  logic [SLOTS-1:0]        loaded_mask;
  logic                    start_loads;

  always_ff @(posedge clk) begin
    profile_in_q <= hdr_profile;
    meta_in_q    <= hdr_meta;
  end

  for (genvar b = 0; b < 2; b++) begin : g_info
    always_ff @(posedge clk) begin
      if (mask_load && mask_buffer == 1'(b)) begin
        info_profile[b] <= profile_in_q;
        info_meta[b]    <= meta_in_q;
        info_mask[b]    <= loaded_mask;
      end
    end
  end

  assign loaded_mask   = lookup_enable[SLOTS*profile_in_q +: SLOTS];
  assign start_loads   = mask_load & (mask_buffer == start_pointer);
  assign start_profile = start_loads ? profile_in_q : info_profile[start_pointer];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mask_load   <= 1'b0;
      mask_buffer <= 1'b0;
    end else begin
      mask_load   <= first_accept;
      mask_buffer <= fill_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      buffer_full <= '0;
      queued      <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (header_done && fill_pointer == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (release_now[b]) begin
          buffer_full[b] <= 1'b0;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (header_done && fill_pointer == 1'(b) && !direct_ready) begin
          queued[b] <= 1'b1;
        end else if (stored_start && start_pointer == 1'(b)) begin
          queued[b] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Token engine
  // --------------------------------------------------------------------------

  // With nothing queued the fill and start pointers agree, so a header that
  // completes now can start on the same edge. Every launch choice is made from
  // registers first and the late header handshake selects at the end. A
  // one-beat header that starts on the edge of its beat reads the table from
  // the token register in the next cycle, the edge at which the mask is taken.
  assign table_mask    = lookup_enable[SLOTS*tok_profile +: SLOTS];
  assign table_lowest  = table_mask & (~table_mask + 1'b1);
  assign remaining_now = table_pending ? table_mask & ~table_lowest : remaining;

  assign tok_empty = table_pending ? table_mask == '0 : token_empty;
  assign tok_slot  = table_pending ? lowest_slot(table_mask) : token_slot;
  assign tok_last  = table_pending ? table_mask == table_lowest : token_last;
  assign tok_mask  = table_pending ? table_mask : token_mask;

  // The table is read only in the cycle after a start, while start_hold holds
  // the next start, so the start decision uses the stored remainder. Starts
  // are at least two cycles apart, twice as often as last beats can come, so
  // a packet that started late lets the packets behind it start on time.
  assign engine_idle  = remaining_now == '0;
  assign credit_ok    = (credit_count != '0) | token_credit;
  assign start_ready  = (remaining == '0) & ~start_hold & credit_ok & ~tpl_wr_wait;
  assign stored_start = queued[start_pointer] & start_ready;
  assign direct_ready = ~queued[start_pointer] & start_ready;
  assign token_next   = ~engine_idle & credit_ok;

  assign stored_mask   = start_loads ? loaded_mask : info_mask[start_pointer];
  assign stored_lowest = stored_mask & (~stored_mask + 1'b1);
  assign stored_rest   = stored_mask & ~stored_lowest;
  assign base_mask     = stored_start ? stored_mask : remaining_now;
  assign base_lowest   = base_mask & (~base_mask + 1'b1);
  assign base_rest     = base_mask & ~base_lowest;
  assign base_launch   = stored_start | token_next;

  assign direct_start = header_done & direct_ready;
  assign packet_start = stored_start | direct_start;
  assign launch       = base_launch | direct_start;
  assign use_inputs   = ~queued[start_pointer] & hdr_first;

  assign credit_kept = credit_count + CREDIT_BITS'(token_credit);
  assign credit_used = credit_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_pointer <= 1'b0;
      start_hold    <= 1'b0;
      credit_count  <= CREDIT_BITS'(FIFO_DEPTH);
      remaining     <= '0;
      table_pending <= 1'b0;
      tok_valid     <= 1'b0;
      token_buffer  <= 1'b0;
      issue_last    <= 1'b0;
      issue_buffer  <= 1'b0;
    end else begin
      if (packet_start) begin
        start_pointer <= ~start_pointer;
      end
      start_hold    <= packet_start;
      credit_count <= launch ? credit_used : credit_kept;
      if (direct_start) begin
        remaining <= stored_rest;
      end else if (base_launch) begin
        remaining <= base_rest;
      end else begin
        remaining <= remaining_now;
      end
      if (packet_start) begin
        token_buffer <= start_pointer;
      end
      table_pending <= packet_start & use_inputs;
      tok_valid     <= launch;
      issue_last    <= tok_valid & tok_last;
      issue_buffer  <= token_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (direct_start) begin
      token_empty <= stored_mask == '0;
      token_slot  <= lowest_slot(stored_mask);
      token_last  <= stored_rest == '0;
    end else if (base_launch) begin
      token_empty <= base_mask == '0;
      token_slot  <= lowest_slot(base_mask);
      token_last  <= base_rest == '0;
    end
    if (launch) begin
      tok_first <= packet_start;
    end
    if (packet_start) begin
      tok_profile  <= use_inputs ? hdr_profile : start_profile;
      token_mask   <= stored_mask;
    end else if (table_pending) begin
      token_mask <= table_mask;
    end
  end

  // Metadata is needed only in the cycle of the first token, when the fields
  // of its buffer or the input register hold it
  logic meta_from_input;

  always_ff @(posedge clk) begin
    if (packet_start) begin
      meta_from_input <= use_inputs;
    end
  end

  assign tok_meta = meta_from_input ? meta_in_q : info_meta[token_buffer];

  function automatic logic [SLOT_BITS-1:0] lowest_slot(input logic [SLOTS-1:0] mask);
    logic [SLOT_BITS-1:0] slot;
    slot = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (mask[j]) begin
        slot = SLOT_BITS'(j);
      end
    end
    return slot;
  endfunction

endmodule
