// ============================================================================
// kgu_join.sv
// Response join, timeout and in-order retirement
// ============================================================================

module kgu_join
  import kgu_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst,
  input  logic                          scan_en,

  input  logic                          rsp_valid,
  input  logic [RSP_BITS-1:0]           rsp_data,

  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [RES_BITS-1:0]           res_data,
  output logic [RES_STATUS_BITS-1:0]    res_status,

  input  logic [TIMEOUT_BITS-1:0]       timeout,
  input  logic [DRAIN_BITS-1:0]         drain,
  output logic                          draining,
  output logic [15:0]                   drop_count_gray,
  output logic [15:0]                   timeout_count_gray,

  input  logic                          issue_valid,
  input  logic [CONTEXT_BITS-1:0]       issue_context,
  input  logic [SLOT_BITS-1:0]          issue_slot,
  input  logic [GEN_BITS-1:0]           issue_generation,
  input  logic                          issue_last,
  input  logic [SLOTS-1:0][TIME_BITS-1:0] issue_times,

  input  logic                          done_valid,
  input  logic [CONTEXT_BITS-1:0]       done_context,
  input  logic [GEN_BITS-1:0]           done_generation,
  input  logic [META_BITS-1:0]          done_meta,
  input  logic [63:0]                   done_issue_word,

  output logic                          head_advance,
  output logic [SLOTS-1:0]              head_slot_done,
  output logic                          head_words_done
);

  localparam int PKT_BITS = GEN_BITS + CONTEXT_BITS;

  // Cycle table at full rate, every response 1,020 cycles after its request,
  // for head packet n whose first request transferred at T:
  //   T+1020+s  response for slot s in the input register
  //   T+1021+s  slot state read
  //   T+1022+s  tag checked; result captured into lane s, state set free
  //   T+1022    packet n-1 retires, n becomes head (slot 0 captured as next)
  //   T+1024    context words of n captured from the context store
  //   T+1026    packet n retires
  // The timer judges each sent slot of the head from its own issue time,
  // before the packet's last request has transferred if need be.
  // A response for a packet behind the head goes to its result bank, and
  // is read back when the packet becomes head (head read, then bank read).

  // --------------------------------------------------------------------------
  // Drain after core reset
  // --------------------------------------------------------------------------

  logic [DRAIN_BITS-1:0] drain_count_q;
  logic                  draining_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drain_count_q <= drain;
      draining_q    <= (drain != '0);
    end else begin
      if (draining_q) begin
        drain_count_q <= drain_count_q - 1'b1;
      end
      draining_q <= (drain_count_q[DRAIN_BITS-1:1] != '0);
    end
  end

  assign draining = draining_q;

  // --------------------------------------------------------------------------
  // Last issued packet
  // --------------------------------------------------------------------------

  // The generation of a pending slot is rebuilt from the last issued packet
  // and the low bit kept in the slot state.
  logic [CONTEXT_BITS-1:0] issued_context_q;
  logic [GEN_BITS-1:0]     issued_generation_q;
  logic [GEN_BITS-1:0]     issued_generation_less1_q;
  logic [GEN_BITS-1:0]     issued_generation_less2_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      issued_context_q          <= '1;
      issued_generation_q       <= '1;
      issued_generation_less1_q <= GEN_BITS'(14);
      issued_generation_less2_q <= GEN_BITS'(13);
    end else if (issue_valid) begin
      issued_context_q          <= issue_context;
      issued_generation_q       <= issue_generation;
      issued_generation_less1_q <= issue_generation - GEN_BITS'(1);
      issued_generation_less2_q <= issue_generation - GEN_BITS'(2);
    end
  end

  // The packet whose requests are being sent, and its slots sent so far.
  // Requests transfer in packet order, so only the last issued packet can
  // have slots sent and others still to send.
  logic                issuing_open_q;
  logic [SLOTS-1:0]    issuing_sent_q;
  logic                issuing_open;
  logic [SLOTS-1:0]    issuing_sent;
  logic [PKT_BITS-1:0] issuing_packet;

  assign issuing_open   = issue_valid ? ~issue_last : issuing_open_q;
  assign issuing_sent   = issue_valid ? ((issuing_open_q ? issuing_sent_q : '0) | (SLOTS'(1) << issue_slot))
                                      : issuing_sent_q;
  assign issuing_packet = issue_valid ? {issue_generation, issue_context} : {issued_generation_q, issued_context_q};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      issuing_open_q <= 1'b0;
      issuing_sent_q <= '0;
    end else if (issue_valid) begin
      issuing_open_q <= ~issue_last;
      issuing_sent_q <= issuing_sent;
    end
  end

  // --------------------------------------------------------------------------
  // Head packet
  // --------------------------------------------------------------------------

  // The head number is kept three times: for the tag compares, as the bank
  // read address, and one-hot for the slot state, so that no copy drives a
  // wide decoder.
  logic [PKT_BITS-1:0]     head_q;
  logic [PKT_BITS-1:0]     head_next_q;
  logic [PKT_BITS-1:0]     head_after_q;
  logic [CONTEXT_BITS-1:0] head_context_q;
  logic [CONTEXTS-1:0]     head_select_q;
  logic                    moving;
  logic                    moved_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_q         <= PKT_BITS'(0);
      head_next_q    <= PKT_BITS'(1);
      head_after_q   <= PKT_BITS'(2);
      head_context_q <= '0;
      head_select_q  <= CONTEXTS'(1);
      moved_q        <= 1'b0;
    end else begin
      if (moving) begin
        head_q         <= head_next_q;
        head_next_q    <= head_after_q;
        head_after_q   <= head_after_q + 1'b1;
        head_context_q <= head_next_q[CONTEXT_BITS-1:0];
        head_select_q  <= {head_select_q[CONTEXTS-2:0], head_select_q[CONTEXTS-1]};
      end
      moved_q <= moving;
    end
  end

  // --------------------------------------------------------------------------
  // Response input register
  // --------------------------------------------------------------------------

  // Responses during the drain are checked for nothing but still counted
  logic                rsp_valid_q;
  logic                rsp_blocked_q;
  logic [RSP_BITS-1:0] rsp_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rsp_valid_q   <= 1'b0;
      rsp_blocked_q <= 1'b1;
    end else begin
      rsp_valid_q   <= rsp_valid;
      rsp_blocked_q <= draining_q;
    end
  end

  always_ff @(posedge clk) begin
    rsp_q <= rsp_data;
  end

  logic [CONTEXT_BITS-1:0] rsp_context;
  logic [SLOT_BITS-1:0]    rsp_slot;
  logic [GEN_BITS-1:0]     rsp_generation;
  logic [PKT_BITS-1:0]     rsp_packet;

  assign rsp_context    = rsp_q[RSP_CONTEXT_LSB +: CONTEXT_BITS];
  assign rsp_slot       = rsp_q[RSP_SLOT_LSB +: SLOT_BITS];
  assign rsp_generation = rsp_q[RSP_GEN_LSB +: GEN_BITS];
  assign rsp_packet     = {rsp_generation, rsp_context};

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  logic                    answer_valid;
  logic [1:0]              answer_outcome;
  logic [SLOTS-1:0]        head_free;
  logic                    tag_pending;
  logic                    tag_generation_lsb;
  logic [SLOTS-1:0]        head_answered;
  logic [SLOTS-1:0][1:0]   head_outcome;

  // Stage 1 fields that address the state write
  logic                    check_valid_q;
  logic [CONTEXT_BITS-1:0] check_context_q;
  logic [SLOT_BITS-1:0]    check_slot_q;

  kgu_join_state u_state (
    .clk                  (clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .issue_valid          (issue_valid),
    .issue_context        (issue_context),
    .issue_slot           (issue_slot),
    .issue_generation_lsb (issue_generation[0]),
    .answer_valid         (answer_valid),
    .answer_context       (check_context_q),
    .answer_slot          (check_slot_q),
    .answer_outcome       (answer_outcome),
    .head_select          (head_select_q),
    .head_free            (head_free),
    .tag_context          (rsp_context),
    .tag_slot             (rsp_slot),
    .tag_pending          (tag_pending),
    .tag_generation_lsb   (tag_generation_lsb),
    .head_answered        (head_answered),
    .head_outcome         (head_outcome)
  );

  // --------------------------------------------------------------------------
  // Stage 1: state read and tag compares
  // --------------------------------------------------------------------------

  logic generation_ok;
  logic context_not_ahead;
  logic accept;

  assign context_not_ahead = (rsp_context <= issued_context_q);
  assign generation_ok     = context_not_ahead ?
                             ((rsp_generation == issued_generation_q) | (rsp_generation == issued_generation_less1_q)) :
                             ((rsp_generation == issued_generation_less1_q) | (rsp_generation == issued_generation_less2_q));

  logic                    check_blocked_q;
  logic                    check_generation_lsb_q;
  logic [1:0]              check_outcome_q;
  logic [RESULT_BITS-1:0]  check_result_q;
  logic                    check_pending_q;
  logic                    check_lsb_q;
  logic                    check_generation_ok_q;
  logic                    check_is_head_q;
  logic                    check_is_next_q;
  logic                    check_is_after_q;
  logic                    check_same_q;
  logic                    accepted_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      check_valid_q <= 1'b0;
      accepted_q    <= 1'b0;
    end else begin
      check_valid_q <= rsp_valid_q;
      accepted_q    <= accept;
    end
  end

  // Outcome codes: status 00 miss, 01 hit, 1x error
  always_ff @(posedge clk) begin
    check_blocked_q        <= rsp_blocked_q;
    check_context_q        <= rsp_context;
    check_slot_q           <= rsp_slot;
    check_generation_lsb_q <= rsp_generation[0];
    check_outcome_q        <= rsp_q[RSP_STATUS_LSB + 1] ? OUTCOME_FAILED : {1'b1, rsp_q[RSP_STATUS_LSB]};
    check_result_q         <= rsp_q[RESULT_BITS-1:0];
    check_pending_q        <= tag_pending;
    check_lsb_q            <= tag_generation_lsb;
    check_generation_ok_q  <= generation_ok;
    check_is_head_q        <= (rsp_packet == head_q);
    check_is_next_q        <= (rsp_packet == head_next_q);
    check_is_after_q       <= (rsp_packet == head_after_q);
    check_same_q           <= check_valid_q & ({rsp_context, rsp_slot} == {check_context_q, check_slot_q});
  end

  // --------------------------------------------------------------------------
  // Stage 2: tag check, capture or bank write
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] lane_done_q;
  logic [SLOTS-1:0] lane_reading_q;
  logic [SLOTS-1:0] timeout_fire;
  logic             is_head;
  logic             is_next;
  logic             match;
  logic             capture;
  logic             to_bank;
  logic             drop;

  // The head may have moved at the edge between the two stages
  assign is_head = moved_q ? check_is_next_q : check_is_head_q;
  assign is_next = moved_q ? check_is_after_q : check_is_next_q;

  // A repeat of the previous response was answered at the last edge, so the
  // state read for this one is one write too old.
  assign match = check_valid_q
               & ~check_blocked_q
               & check_pending_q
               & (check_lsb_q == check_generation_lsb_q)
               & check_generation_ok_q
               & ~(check_same_q & accepted_q);

  // A head slot that times out at this edge, or was already captured, drops
  // the response.
  assign accept  = match & ~(is_head & (lane_done_q[check_slot_q] | timeout_fire[check_slot_q]));
  assign capture = accept & (is_head | (is_next & moving));
  assign to_bank = accept & ~capture;
  assign drop    = check_valid_q & ~accept;

  assign answer_valid   = accept;
  assign answer_outcome = capture ? 2'b00 : check_outcome_q;

  // --------------------------------------------------------------------------
  // Result banks
  // --------------------------------------------------------------------------

  // Bank s holds slot s; contexts 0 to 127 in macro 0, 128 to 255 in macro 1.
  // A bank is written only for a packet behind the head and read only for
  // the head, so read and write never meet on one address.
  logic [SLOTS-1:0][1:0]                  bank_write_q;
  logic [6:0]                             bank_write_address_q;
  logic [RESULT_BITS-1:0]                 bank_write_data_q;
  logic [SLOTS-1:0][1:0]                  bank_read_q;
  logic [SLOTS-1:0]                       bank_data_valid_q;
  logic [SLOTS-1:0]                       bank_data_half_q;
  logic [SLOTS-1:0][1:0][RESULT_BITS-1:0] bank_read_data;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_write_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        bank_write_q[s][0] <= to_bank & (check_slot_q == SLOT_BITS'(s)) & ~check_context_q[7];
        bank_write_q[s][1] <= to_bank & (check_slot_q == SLOT_BITS'(s)) &  check_context_q[7];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_write_address_q <= check_context_q[6:0];
    bank_write_data_q    <= check_result_q;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_bank
    for (genvar m = 0; m < 2; m++) begin : g_half
      sram_1r1w_128x64 u_bank (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (bank_read_q[s][m]),
        .read_address  (head_context_q[6:0]),
        .read_data     (bank_read_data[s][m]),
        .write_enable  (bank_write_q[s][m]),
        .write_address (bank_write_address_q),
        .write_data    (bank_write_data_q)
      );
    end
  end

  // --------------------------------------------------------------------------
  // Head read after each retirement
  // --------------------------------------------------------------------------

  // In the cycle after the head moves, its answered slots are read from the
  // state; the bank read follows, and the data is captured two edges later.
  // The slot is set free one edge after the read is launched.
  logic                  fresh_q;
  logic [SLOTS-1:0][1:0] answered_outcome_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fresh_q           <= 1'b0;
      bank_read_q       <= '0;
      bank_data_valid_q <= '0;
    end else begin
      fresh_q <= moving;
      for (int s = 0; s < SLOTS; s++) begin
        bank_read_q[s][0] <= fresh_q & head_answered[s] & ~head_context_q[7];
        bank_read_q[s][1] <= fresh_q & head_answered[s] &  head_context_q[7];
      end
      for (int s = 0; s < SLOTS; s++) begin
        bank_data_valid_q[s] <= bank_read_q[s][0] | bank_read_q[s][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    answered_outcome_q <= head_outcome;
    for (int s = 0; s < SLOTS; s++) begin
      bank_data_half_q[s] <= bank_read_q[s][1];
    end
  end

  // --------------------------------------------------------------------------
  // Context words of the head
  // --------------------------------------------------------------------------

  logic [PKT_BITS-1:0]              written_count_q;
  logic                             words_valid_q;
  logic                             words_read_q;
  logic                             words_arrive_q;
  logic [CONTEXT_BITS-1:0]          words_read_context_q;
  logic [META_BITS-1:0]             words_meta_q;
  logic [SLOTS-1:0][TIME_BITS-1:0]  words_time_q;
  logic [META_BITS-1:0]             read_meta;
  logic [63:0]                      read_issue_word;
  logic [PKT_BITS-1:0]              words_target;
  logic                             words_idle;
  logic                             words_from_done;
  logic                             words_launch;
  logic                             words_capture;
  logic                             times_from_issue;
  logic [META_BITS-1:0]             words_meta_in;
  logic [63:0]                      words_issue_in;
  logic [SLOTS-1:0]                 timed_q;

  // The words of the packet that is head after this edge
  assign words_target = moving ? head_next_q : head_q;
  assign words_idle   = moving | (~words_valid_q & ~words_read_q & ~words_arrive_q);

  // Taken straight from the formatter when they are written in this cycle;
  // read from the store when they were written at an earlier edge
  assign words_from_done = words_idle & done_valid & ({done_generation, done_context} == words_target);
  assign words_launch    = words_idle & ~words_from_done & (written_count_q != words_target);
  assign words_capture   = words_from_done | words_arrive_q;
  assign words_meta_in   = words_arrive_q ? read_meta : done_meta;
  assign words_issue_in  = words_arrive_q ? read_issue_word : done_issue_word;

  // Until its words are written, the issue times of a head whose requests
  // are being sent come from the formatter as each slot transfers and when
  // the packet becomes head
  assign times_from_issue = ~words_capture & (issue_valid | moving) & issuing_open & (issuing_packet == words_target);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      written_count_q <= '0;
      words_valid_q   <= 1'b0;
      words_read_q    <= 1'b0;
      words_arrive_q  <= 1'b0;
    end else begin
      if (done_valid) begin
        written_count_q <= written_count_q + 1'b1;
      end
      if (moving) begin
        words_valid_q <= words_from_done;
      end else if (words_capture) begin
        words_valid_q <= 1'b1;
      end
      words_read_q   <= words_launch;
      words_arrive_q <= words_read_q;
    end
  end

  // Head slots whose issue times are in words_time_q and which are looked up
  always_ff @(posedge clk) begin
    if (core_rst) begin
      timed_q <= '0;
    end else if (words_capture) begin
      timed_q <= words_issue_in[63:60];
    end else if (times_from_issue) begin
      timed_q <= issuing_sent;
    end else if (moving) begin
      timed_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    words_read_context_q <= words_target[CONTEXT_BITS-1:0];
  end

  kgu_context u_context (
    .clk              (clk),
    .scan_en          (scan_en),
    .write_enable     (done_valid),
    .write_context    (done_context),
    .write_meta       (done_meta),
    .write_issue_word (done_issue_word),
    .read_enable      (words_read_q),
    .read_context     (words_read_context_q),
    .read_meta        (read_meta),
    .read_issue_word  (read_issue_word)
  );

  logic words_clk;

  clock_gate u_words_gate (
    .clk         (clk),
    .enable      (words_capture | core_rst),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    words_meta_q <= words_meta_in;
  end

  logic times_clk;

  clock_gate u_times_gate (
    .clk         (clk),
    .enable      (words_capture | times_from_issue | core_rst),
    .test_enable (scan_en),
    .gated_clk   (times_clk)
  );

  always_ff @(posedge times_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      words_time_q[s] <= words_capture ? words_issue_in[TIME_BITS*s +: TIME_BITS] : issue_times[s];
    end
  end

  // --------------------------------------------------------------------------
  // Head timer
  // --------------------------------------------------------------------------

  // Two register stages between the issue times and the timeout decision,
  // each slot ready once its time has passed both. The timer runs one ahead
  // of the formatter's, so a head slot issued at edge I is marked at edge
  // I + TIMEOUT + 2, and a response registered at the pins at edge R is
  // accepted when R - I < TIMEOUT.
  logic [TIME_BITS-1:0]             now_q;
  logic [SLOTS-1:0][TIME_BITS-1:0]  elapsed_q;
  logic [SLOTS-1:0]                 expired_q;
  logic [SLOTS-1:0]                 timer_ready1_q;
  logic [SLOTS-1:0]                 timer_ready2_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      now_q          <= TIME_BITS'(1);
      expired_q      <= '0;
      timer_ready1_q <= '0;
      timer_ready2_q <= '0;
    end else begin
      now_q          <= now_q + 1'b1;
      timer_ready1_q <= timed_q & {SLOTS{~moving}};
      // A TIMEOUT of 0 turns the timeout off. Only the last stage before the
      // decision is gated, so the compare keeps its logic.
      timer_ready2_q <= timer_ready1_q & timed_q & {SLOTS{~moving & (timeout != '0)}};
      for (int s = 0; s < SLOTS; s++) begin
        expired_q[s] <= (elapsed_q[s] >= {1'b0, timeout});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      elapsed_q[s] <= now_q - words_time_q[s];
    end
  end

  // One slot is marked per cycle, the lowest first, so that the timeout
  // count steps by one at most.
  logic [SLOTS-1:0] timeout_due;

  for (genvar s = 0; s < SLOTS; s++) begin : g_due
    assign timeout_due[s] = timer_ready2_q[s] & expired_q[s] & ~lane_done_q[s] & ~lane_reading_q[s];
  end

  assign timeout_fire = timeout_due & ~(timeout_due - 1'b1);

  // --------------------------------------------------------------------------
  // Retirement lanes
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0][RESULT_BITS-1:0] lane_result_q;
  logic [SLOTS-1:0][1:0]             lane_outcome_q;
  logic [SLOTS-1:0]                  lane_capture;
  logic [SLOTS-1:0]                  lane_unused;
  logic [SLOTS-1:0]                  lane_load;
  logic [SLOTS-1:0]                  lane_clk;
  logic [SLOTS-1:0]                  words_mask_in;

  assign words_mask_in = words_issue_in[63:60];

  for (genvar s = 0; s < SLOTS; s++) begin : g_lane
    assign lane_capture[s] = capture & (check_slot_q == SLOT_BITS'(s));
    assign lane_unused[s]  = words_capture & ~words_mask_in[s];
    assign lane_load[s]    = lane_capture[s] | bank_data_valid_q[s] | timeout_fire[s] | lane_unused[s];

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load[s] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[s])
    );

    // At most one source loads a lane in a cycle
    logic [RESULT_BITS-1:0] result_q;
    logic [1:0]             outcome_q;

    always_ff @(posedge lane_clk[s]) begin
      if (lane_capture[s]) begin
        result_q  <= check_result_q;
        outcome_q <= check_outcome_q;
      end else if (bank_data_valid_q[s]) begin
        result_q  <= bank_data_half_q[s] ? bank_read_data[s][1] : bank_read_data[s][0];
        outcome_q <= answered_outcome_q[s];
      end else if (timeout_fire[s]) begin
        result_q  <= '0;
        outcome_q <= OUTCOME_FAILED;
      end else begin
        result_q  <= '0;
        outcome_q <= OUTCOME_NONE;
      end
    end

    assign lane_result_q[s]  = result_q;
    assign lane_outcome_q[s] = outcome_q;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lane_done_q    <= '0;
      lane_reading_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (moving) begin
          lane_done_q[s]    <= lane_capture[s] | lane_unused[s];
          lane_reading_q[s] <= 1'b0;
        end else begin
          lane_done_q[s]    <= lane_done_q[s] | lane_load[s];
          lane_reading_q[s] <= (lane_reading_q[s] | bank_read_q[s][0] | bank_read_q[s][1]) & ~bank_data_valid_q[s];
        end
      end
    end
  end

  // Slots freed in the state: timed out now, or read from the bank
  for (genvar s = 0; s < SLOTS; s++) begin : g_free
    assign head_free[s] = timeout_fire[s] | bank_read_q[s][0] | bank_read_q[s][1];
  end

  assign head_slot_done  = lane_done_q;
  assign head_words_done = words_valid_q;

  // --------------------------------------------------------------------------
  // Retirement and result FIFO
  // --------------------------------------------------------------------------

  // Output register plus one spare entry; the head retires only while the
  // spare entry is empty.
  logic                       spare_valid_q;
  logic [RES_BITS-1:0]        spare_data_q;
  logic [RES_STATUS_BITS-1:0] spare_status_q;
  logic                       res_valid_q;
  logic [RES_BITS-1:0]        res_data_q;
  logic [RES_STATUS_BITS-1:0] res_status_q;
  logic                       output_load;
  logic [RES_BITS-1:0]        merged_data;
  logic [RES_STATUS_BITS-1:0] merged_status;
  logic                       spare_clk;

  assign moving       = (&lane_done_q) & words_valid_q & ~spare_valid_q;
  assign head_advance = moving;

  assign merged_data   = {lane_result_q[3], lane_result_q[2], lane_result_q[1], lane_result_q[0], words_meta_q};
  assign merged_status = {lane_outcome_q[3], lane_outcome_q[2], lane_outcome_q[1], lane_outcome_q[0]};

  assign output_load = ~res_valid_q | res_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      res_valid_q   <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (output_load) begin
        res_valid_q   <= spare_valid_q | moving;
        spare_valid_q <= 1'b0;
      end else if (moving) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      res_data_q   <= spare_valid_q ? spare_data_q : merged_data;
      res_status_q <= spare_valid_q ? spare_status_q : merged_status;
    end
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (moving | core_rst),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data_q   <= merged_data;
    spare_status_q <= merged_status;
  end

  assign res_valid  = res_valid_q;
  assign res_data   = res_data_q;
  assign res_status = res_status_q;

  // --------------------------------------------------------------------------
  // Drop and timeout counters
  // --------------------------------------------------------------------------

  logic [15:0] drop_count_q;
  logic [15:0] timeout_count_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drop_count_q       <= '0;
      timeout_count_q    <= '0;
      drop_count_gray    <= '0;
      timeout_count_gray <= '0;
    end else begin
      if (drop) begin
        drop_count_q <= drop_count_q + 1'b1;
      end
      if (timeout_fire != '0) begin
        timeout_count_q <= timeout_count_q + 1'b1;
      end
      drop_count_gray    <= drop_count_q ^ (drop_count_q >> 1);
      timeout_count_gray <= timeout_count_q ^ (timeout_count_q >> 1);
    end
  end

endmodule
