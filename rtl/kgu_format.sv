// ============================================================================
// kgu_format.sv
// Request formatter, request FIFO and issue permission
// ============================================================================

module kgu_format
  import kgu_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst,
  input  logic                    scan_en,

  input  logic                    key_valid,
  input  logic                    key_empty,
  input  logic [SLOT_BITS-1:0]    key_slot,
  input  logic                    key_first,
  input  logic                    key_last,
  input  logic [PROFILE_BITS-1:0] key_profile,
  input  logic [META_BITS-1:0]    key_meta,
  input  logic [SLOTS-1:0]        key_mask,
  input  logic [KEY_BITS-1:0]     key,
  input  logic [TYPE_BITS-1:0]    key_type,
  input  logic [TARGET_BITS-1:0]  key_target,

  output logic                    token_credit,

  output logic                    req_valid,
  input  logic                    req_ready,
  output logic [REQ_BITS-1:0]     req_data,

  output logic                    issue_valid,
  output logic [CONTEXT_BITS-1:0] issue_context,
  output logic [SLOT_BITS-1:0]    issue_slot,
  output logic [GEN_BITS-1:0]     issue_generation,
  output logic                    issue_last,
  output logic [SLOTS-1:0][TIME_BITS-1:0] issue_times,

  output logic                    done_valid,
  output logic [CONTEXT_BITS-1:0] done_context,
  output logic [GEN_BITS-1:0]     done_generation,
  output logic [META_BITS-1:0]    done_meta,
  output logic [63:0]             done_issue_word,

  input  logic                    head_advance,
  input  logic [SLOTS-1:0]        head_slot_done,
  input  logic                    head_words_done
);

  // --------------------------------------------------------------------------
  // Entry layout
  // --------------------------------------------------------------------------

  // Request fields below bit 380, then the last and empty flags and the
  // fields' even parity
  localparam int FIELD_BITS = REQ_PROFILE_LSB + PROFILE_BITS;
  localparam int LAST_BIT   = FIELD_BITS;
  localparam int EMPTY_BIT  = FIELD_BITS + 1;
  localparam int PARITY_BIT = FIELD_BITS + 2;
  localparam int ENTRY_BITS = FIELD_BITS + 3;
  localparam int INFO_BITS  = SLOTS + META_BITS;
  localparam int PTR_BITS   = $clog2(FIFO_DEPTH);
  localparam int PKT_BITS   = GEN_BITS + CONTEXT_BITS;

  // --------------------------------------------------------------------------
  // Cycle timer
  // --------------------------------------------------------------------------

  logic [TIME_BITS-1:0] cycle_q;
  logic [TIME_BITS-1:0] cycle_next;

  assign cycle_next = cycle_q + 1'b1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_next;
    end
  end

  // --------------------------------------------------------------------------
  // Context allocation in packet order
  // --------------------------------------------------------------------------

  logic [PKT_BITS-1:0] in_packet_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_packet_q <= '0;
    end else if (key_valid && key_last) begin
      in_packet_q <= in_packet_q + 1'b1;
    end
  end

  logic [ENTRY_BITS-1:0] in_entry;

  assign in_entry[KEY_BITS-1:0]                    = key;
  assign in_entry[REQ_TYPE_LSB +: TYPE_BITS]       = key_type;
  assign in_entry[REQ_TARGET_LSB +: TARGET_BITS]   = key_target;
  assign in_entry[REQ_CONTEXT_LSB +: CONTEXT_BITS] = in_packet_q[CONTEXT_BITS-1:0];
  assign in_entry[REQ_SLOT_LSB +: SLOT_BITS]       = key_slot;
  assign in_entry[REQ_GEN_LSB +: GEN_BITS]         = in_packet_q[PKT_BITS-1:CONTEXT_BITS];
  assign in_entry[REQ_PROFILE_LSB +: PROFILE_BITS] = key_profile;
  assign in_entry[LAST_BIT]                        = key_last;
  assign in_entry[EMPTY_BIT]                       = key_empty;

  // The parity is formed once, on the way into the FIFO, so that the output
  // register takes it like any other field. It is a tree of two-input XORs
  // in bit order whose outputs are kept through synthesis, so that the
  // layout's copy of the tree can be proved equal to it node by node.
  localparam int PARITY_LEVELS = $clog2(FIELD_BITS);

  logic [PARITY_LEVELS:0][FIELD_BITS-1:0] parity_tree;

  assign parity_tree[0] = in_entry[FIELD_BITS-1:0];

  for (genvar level = 0; level < PARITY_LEVELS; level++) begin : g_parity_level
    localparam int WIDTH = (FIELD_BITS + (1 << level) - 1) >> level;

    for (genvar node = 0; node < FIELD_BITS; node++) begin : g_node
      if (2 * node + 1 < WIDTH) begin : g_pair
        (* keep *) logic pair;

        assign pair = parity_tree[level][2 * node] ^ parity_tree[level][2 * node + 1];
        assign parity_tree[level + 1][node] = pair;
      end else if (2 * node < WIDTH) begin : g_single
        assign parity_tree[level + 1][node] = parity_tree[level][2 * node];
      end else begin : g_unused
        assign parity_tree[level + 1][node] = 1'b0;
      end
    end
  end

  assign in_entry[PARITY_BIT] = parity_tree[PARITY_LEVELS][0];

  // --------------------------------------------------------------------------
  // Request FIFO
  // --------------------------------------------------------------------------

  // Every key is written at the write pointer; a key that finds the FIFO
  // empty is read straight from the input, and the read pointer passes it.
  logic [PTR_BITS:0]     write_ptr_q;
  logic [PTR_BITS:0]     read_ptr_q;
  logic                  fifo_empty;
  logic                  pop;
  logic [ENTRY_BITS-1:0] entry_q   [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] entry_clk;

  assign fifo_empty = (write_ptr_q == read_ptr_q);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
    end else begin
      if (key_valid) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic                  entry_load;
    logic [ENTRY_BITS-1:0] data_q;

    assign entry_load = key_valid && (write_ptr_q[PTR_BITS-1:0] == PTR_BITS'(e));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load | core_rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data_q <= in_entry;
    end

    assign entry_q[e] = data_q;
  end

  // --------------------------------------------------------------------------
  // Packet information FIFO
  // --------------------------------------------------------------------------

  // Metadata and mask of each packet that still has keys in the request FIFO;
  // an entry leaves when its packet's last key moves to the output register.
  logic [PTR_BITS:0]     info_write_ptr_q;
  logic [PTR_BITS:0]     info_read_ptr_q;
  logic                  info_empty;
  logic                  info_pop;
  logic [INFO_BITS-1:0]  info_q    [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] info_clk;
  logic [INFO_BITS-1:0]  info_head;

  assign info_empty = (info_write_ptr_q == info_read_ptr_q);
  assign info_head  = info_empty ? {key_mask, key_meta} : info_q[info_read_ptr_q[PTR_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      info_write_ptr_q <= '0;
      info_read_ptr_q  <= '0;
    end else begin
      if (key_valid && key_first) begin
        info_write_ptr_q <= info_write_ptr_q + 1'b1;
      end
      if (info_pop) begin
        info_read_ptr_q <= info_read_ptr_q + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_info
    logic                 info_load;
    logic [INFO_BITS-1:0] data_q;

    assign info_load = key_valid && key_first && (info_write_ptr_q[PTR_BITS-1:0] == PTR_BITS'(e));

    clock_gate u_info_gate (
      .clk         (clk),
      .enable      (info_load | core_rst),
      .test_enable (scan_en),
      .gated_clk   (info_clk[e])
    );

    always_ff @(posedge info_clk[e]) begin
      data_q <= {key_mask, key_meta};
    end

    assign info_q[e] = data_q;
  end

  // --------------------------------------------------------------------------
  // Issue permission at the FIFO output
  // --------------------------------------------------------------------------

  // At full rate every context is taken again 1,024 cycles after its last
  // taker, with each response 1,020 cycles after its request. Slot s of the
  // head packet n, first request at T:
  //   T+1020+s  response registered at the pins (join)
  //   T+1022+s  slot captured by retirement, head_slot_done[s] set
  //   T+1023+s  slot s of packet n+256 loaded into the output register
  //   T+1024+s  it transfers, exactly 1,024 cycles after slot s of packet n
  // Any extra register on this path costs one cycle per packet.
  //
  // packets_ahead counts the packets between the retirement head and the
  // packet at the FIFO output. Below 256 the context's previous taker has
  // retired; at 256 it is the head and the slot must have been captured;
  // at 257 the output waits for the head to retire.
  logic [8:0]              packets_ahead_q;
  logic                    candidate_valid;
  logic [ENTRY_BITS-1:0]   candidate;
  logic [SLOT_BITS-1:0]    candidate_slot;
  logic                    candidate_last;
  logic                    candidate_empty;
  logic                    head_is_previous;
  logic                    slot_ok;
  logic                    words_ok;
  logic                    output_free;
  logic                    load;
  logic                    marker_pass;
  logic                    packet_leaves;

  assign candidate_valid = fifo_empty ? key_valid : 1'b1;
  assign candidate       = fifo_empty ? in_entry : entry_q[read_ptr_q[PTR_BITS-1:0]];
  assign candidate_slot  = candidate[REQ_SLOT_LSB +: SLOT_BITS];
  assign candidate_last  = candidate[LAST_BIT];
  assign candidate_empty = candidate[EMPTY_BIT];

  assign head_is_previous = packets_ahead_q[8] & ~packets_ahead_q[0];
  assign slot_ok          = ~packets_ahead_q[8] | (head_is_previous & head_slot_done[candidate_slot]);
  assign words_ok         = ~packets_ahead_q[8] | (head_is_previous & head_words_done);

  // Output register
  // req_held_q is a copy of req_valid_q for the wide internal loads
  logic                  req_valid_q;
  logic                  req_held_q;
  logic [FIELD_BITS-1:0] req_fields_q;
  logic                  req_parity_q;
  logic                  req_last_q;

  assign output_free = ~req_valid_q | req_ready;

  assign load          = candidate_valid & ~candidate_empty & output_free & slot_ok & (~candidate_last | words_ok);
  assign marker_pass   = candidate_valid & candidate_empty & ~req_valid_q & words_ok;
  assign pop           = load | marker_pass;
  assign info_pop      = (load & candidate_last) | marker_pass;
  assign packet_leaves = info_pop;

  logic [8:0] ahead_up;
  logic [8:0] ahead_down;

  assign ahead_up   = packets_ahead_q + 1'b1;
  assign ahead_down = packets_ahead_q - 1'b1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      packets_ahead_q <= '0;
    end else if (packet_leaves && !head_advance) begin
      packets_ahead_q <= ahead_up;
    end else if (head_advance && !packet_leaves) begin
      packets_ahead_q <= ahead_down;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      token_credit <= 1'b0;
    end else begin
      token_credit <= pop;
    end
  end

  // --------------------------------------------------------------------------
  // Request output register
  // --------------------------------------------------------------------------

  logic transfer;

  assign transfer = req_valid_q & req_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      req_valid_q <= 1'b0;
      req_held_q  <= 1'b0;
    end else if (output_free) begin
      req_valid_q <= load;
      req_held_q  <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      req_fields_q <= candidate[FIELD_BITS-1:0];
      req_parity_q <= candidate[PARITY_BIT];
      req_last_q   <= candidate_last;
    end
  end

  assign req_valid = req_valid_q;
  assign req_data  = {{(REQ_BITS - FIELD_BITS - 1){1'b0}}, req_parity_q, req_fields_q};

  logic [CONTEXT_BITS-1:0] req_context;
  logic [SLOT_BITS-1:0]    req_slot;
  logic [GEN_BITS-1:0]     req_generation;

  assign req_context    = req_fields_q[REQ_CONTEXT_LSB +: CONTEXT_BITS];
  assign req_slot       = req_fields_q[REQ_SLOT_LSB +: SLOT_BITS];
  assign req_generation = req_fields_q[REQ_GEN_LSB +: GEN_BITS];

  // --------------------------------------------------------------------------
  // Packet in the output register
  // --------------------------------------------------------------------------

  // Two copies by context parity. The candidate's last key writes its own
  // copy whether or not it moves, so that req_ready stays out of the enable;
  // the copy of the packet in the output register is the other one.
  logic [1:0][META_BITS-1:0]        out_meta_q;
  logic [1:0][SLOTS-1:0]            out_mask_q;
  logic [SLOTS-1:0][TIME_BITS-1:0]  issue_time_q;
  logic [SLOTS-1:0][TIME_BITS-1:0]  issue_time_now;
  logic                             candidate_parity;

  assign candidate_parity = candidate[REQ_CONTEXT_LSB];

  for (genvar b = 0; b < 2; b++) begin : g_out_info
    always_ff @(posedge clk) begin
      if (candidate_valid && candidate_last && candidate_parity == 1'(b)) begin
        out_meta_q[b] <= info_head[META_BITS-1:0];
        out_mask_q[b] <= info_head[INFO_BITS-1:META_BITS];
      end
    end
  end

  // A slot's time follows the timer while its request waits in the output
  // register, so it holds the transfer edge's value afterwards.
  for (genvar s = 0; s < SLOTS; s++) begin : g_time
    logic waiting;

    assign waiting           = req_held_q && (req_slot == SLOT_BITS'(s));
    assign issue_time_now[s] = waiting ? cycle_next : issue_time_q[s];

    always_ff @(posedge clk) begin
      issue_time_q[s] <= issue_time_now[s];
    end
  end

  // --------------------------------------------------------------------------
  // Issue event
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    issue_context    <= req_context;
    issue_slot       <= req_slot;
    issue_generation <= req_generation;
    issue_last       <= req_last_q;
  end

  // The issue time of each sent slot of a packet holds until the packet's
  // last request has transferred, so the head timer can read it earlier
  assign issue_times = issue_time_q;

  // --------------------------------------------------------------------------
  // Context words of a completed packet
  // --------------------------------------------------------------------------

  // A marker passes only while the output register is empty, so completions
  // stay in packet order and never meet in one cycle.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= (transfer & req_last_q) | marker_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (req_held_q) begin
      done_context    <= req_context;
      done_generation <= req_generation;
      done_meta       <= out_meta_q[req_context[0]];
      done_issue_word <= {out_mask_q[req_context[0]], issue_time_now};
    end else begin
      done_context    <= candidate[REQ_CONTEXT_LSB +: CONTEXT_BITS];
      done_generation <= candidate[REQ_GEN_LSB +: GEN_BITS];
      done_meta       <= info_head[META_BITS-1:0];
      done_issue_word <= '0;
    end
  end

endmodule
