// ============================================================================
// mask_edge_tb.sv
// Lookup-enable mask of a queued header against a ring reset
// ============================================================================

`timescale 1ns/1ps

module mask_edge_tb;

  localparam real CLK_PERIOD_NS      = 0.833;
  localparam real RING_PERIOD_NS     = 10.0;
  localparam real DRIVE_NS           = 0.1;
  localparam real RING_DRIVE_NS      = 1.0;

  // Stall lengths, one phase each from fresh resets
  localparam int  PHASES             = 3;
  localparam int  STALL_LENGTHS [PHASES] = '{1, 2, 3};

  // Stream layout in packet numbers: the stall starts shortly after packet
  // STALL_PACKET is accepted, and packet RESET_PACKET is accepted at edge L
  localparam int  STALL_PACKET       = 12;
  localparam int  STALL_OFFSET       = 2;
  localparam int  RESET_PACKET       = 17;
  localparam int  EDGE_PACKET        = RESET_PACKET + 1;
  localparam int  TAIL_PACKETS       = 4;
  localparam int  STREAM_PACKETS     = EDGE_PACKET + 1 + TAIL_PACKETS;
  localparam int  BASELINE_FIRST     = 2;

  // A stall of S edges leaves every later first request S edges late. With
  // a shift of two the header at L+4 starts from its buffer at the edge
  // after its beat, the only stall of the three at which a late mask read
  // loses its lookups. Shifts of one and three check the same rule at other
  // start edges.
  localparam int  QUEUED_SHIFT       = 2;

  localparam int  RESPONSE_DELAY     = 30;
  localparam int  SCHEDULE           = 64;
  localparam int  RESET_RING_CYCLES  = 6;
  localparam int  RING_RESET_HOLD    = 5;
  localparam int  DRAIN_EDGES_MAX    = 8000;
  localparam int  STREAM_EDGES_MAX   = 2000;
  localparam int  STATUS_POLLS       = 10;
  localparam int  REPORT_LIMIT       = 30;

  localparam logic [5:0]  PROFILE    = 6'd21;
  localparam logic [3:0]  ALL_LOOKUPS = 4'hF;

  // Register map
  localparam logic [15:0] REG_LINE0         = 16'h0000;
  localparam logic [15:0] REG_LOOKUP_ENABLE = 16'h0005;
  localparam logic [15:0] REG_STATUS        = 16'h000A;

  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         hdr_valid      = 1'b0;
  logic         hdr_ready;
  logic [255:0] hdr_data       = '0;
  logic         hdr_first      = 1'b0;
  logic         hdr_last       = 1'b0;
  logic [63:0]  hdr_meta       = '0;
  logic [5:0]   hdr_profile    = '0;
  logic         req_valid;
  logic         req_ready      = 1'b1;
  logic [383:0] req_data;
  logic         rsp_valid      = 1'b0;
  logic [79:0]  rsp_data       = '0;
  logic         res_valid;
  logic         res_ready      = 1'b1;
  logic [319:0] res_data;
  logic [7:0]   res_status;
  logic         ring_in_valid  = 1'b0;
  logic [31:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  galliwasp_kgu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .hdr_first      (hdr_first),
    .hdr_last       (hdr_last),
    .hdr_meta       (hdr_meta),
    .hdr_profile    (hdr_profile),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_status     (res_status),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD_NS / 2)  clk      = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // --------------------------------------------------------------------------
  // Expected values
  // --------------------------------------------------------------------------

  function automatic logic [7:0] type_of(int slot);
    return 8'h40 + 8'(slot);
  endfunction

  function automatic logic [31:0] target_of(int slot);
    return {16'h7A60, 2'b00, PROFILE, 6'd0, 2'(slot)};
  endfunction

  function automatic logic [63:0] meta_of(int stall, int packet);
    return {16'hFEED, 8'(stall), 8'h00, 32'(packet)};
  endfunction

  function automatic logic [63:0] result_of(int stall, int packet, int slot);
    return {16'hC0DE, 8'(stall), 6'd0, 2'(slot), 24'd0, 8'(packet)};
  endfunction

  // Only word 4 is not zero: every key byte selects byte 0 under a zero mask,
  // so the key is zero, and type and target sit in LINE2 and LINE3
  function automatic logic [127:0] template_word(int slot, int word);
    if (word == 4) begin
      return {target_of(slot), type_of(slot), 88'd0};
    end
    return '0;
  endfunction

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------

  int    failures     = 0;
  int    edge_index   = 0;
  bit    stream_on    = 1'b0;
  int    stall_length = 0;
  int    stall_first  = -1;
  int    stall_last   = -1;
  int    reset_edge   = -1;
  int    accepted     = 0;
  int    results      = 0;
  int    last_request_packet = 0;
  int    stall_held   = 0;
  int    phases_queued = 0;

  int    accept_edge        [STREAM_PACKETS];
  int    first_request_edge [STREAM_PACKETS];
  int    request_count      [STREAM_PACKETS];
  logic [7:0] edge_status;
  bit    edge_result_seen;

  bit    response_due  [SCHEDULE];
  logic [79:0] response_word [SCHEDULE];

  event  ring_reset_start;

  task automatic fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT && stall_length > 0) begin
      $display("FAIL stall %0d: %s", stall_length, message);
    end else if (failures <= REPORT_LIMIT) begin
      $display("FAIL %s", message);
    end
  endtask

  function automatic string relative(int at);
    if (reset_edge < 0) begin
      return $sformatf("edge %0d", at);
    end
    if (at >= reset_edge) begin
      return $sformatf("L+%0d", at - reset_edge);
    end
    return $sformatf("L-%0d", reset_edge - at);
  endfunction

  // --------------------------------------------------------------------------
  // Core-side traffic, sampled at each clk edge and driven just after it
  // --------------------------------------------------------------------------

  task automatic accept_header();
    accept_edge[accepted] = edge_index;
    if (accepted == STALL_PACKET) begin
      stall_first = edge_index + STALL_OFFSET;
      stall_last  = stall_first + stall_length - 1;
    end
    if (accepted == RESET_PACKET) begin
      reset_edge = edge_index;
    end
    accepted++;
  endtask

  task automatic take_request();
    logic [7:0] context_field;
    logic [1:0] slot;
    int         packet;

    if ($isunknown(req_data)) begin
      fail($sformatf("req_data unknown at %s", relative(edge_index)));
      return;
    end
    context_field = req_data[367:360];
    slot          = req_data[369:368];
    packet        = context_field;

    if (^req_data[380:0] !== 1'b0) begin
      fail($sformatf("request of packet %0d slot %0d has odd parity", packet, slot));
    end
    if (req_data[383:381] != 3'd0 || req_data[373:370] != 4'd0 || req_data[379:374] != PROFILE) begin
      fail($sformatf("request of packet %0d slot %0d: zero bits %b, generation %0d, profile %0d",
                     packet, slot, req_data[383:381], req_data[373:370], req_data[379:374]));
    end
    if (req_data[319:0] != 320'd0 || req_data[327:320] != type_of(slot)
        || req_data[359:328] != target_of(slot)) begin
      fail($sformatf("request of packet %0d slot %0d: key, type %h or target %h not the template's",
                     packet, slot, req_data[327:320], req_data[359:328]));
    end

    if (packet >= accepted) begin
      fail($sformatf("request for context %0d at %s, but only %0d packets were accepted",
                     packet, relative(edge_index), accepted));
    end else begin
      if (packet < last_request_packet || request_count[packet] != slot) begin
        fail($sformatf("request of packet %0d slot %0d out of order", packet, slot));
      end
      if (reset_edge >= 0 && packet > EDGE_PACKET) begin
        fail($sformatf("packet %0d, accepted at %s after the ring reset acted, made a request",
                       packet, relative(accept_edge[packet])));
      end
      if (slot == 0) begin
        first_request_edge[packet] = edge_index;
      end
      if (packet == EDGE_PACKET) begin
        $display("INFO stall %0d: request of the L+4 packet, slot %0d context %0d generation %0d at %s",
                 stall_length, slot, context_field, req_data[373:370], relative(edge_index));
      end
      request_count[packet]++;
      last_request_packet = packet;
    end

    response_due[(edge_index + RESPONSE_DELAY) % SCHEDULE]  = 1'b1;
    response_word[(edge_index + RESPONSE_DELAY) % SCHEDULE] =
      {req_data[373:370], slot, context_field, 2'b01, result_of(stall_length, packet, slot)};
  endtask

  task automatic take_result();
    int         packet;
    bit         looked_up;
    logic [7:0] expected_status;
    logic [63:0] expected_word;

    packet = results;
    results++;
    if ($isunknown({res_data, res_status})) begin
      fail($sformatf("result %0d unknown", packet));
      return;
    end
    if (packet >= accepted) begin
      fail($sformatf("result %0d before its header was accepted", packet));
      return;
    end

    // Enables are cleared at L+5, and no header is taken while the reset
    // acts, so every packet after the L+4 packet has mask zero
    looked_up       = !(reset_edge >= 0 && packet > EDGE_PACKET);
    expected_status = looked_up ? 8'hFF : 8'h00;
    if (packet == EDGE_PACKET) begin
      edge_status      = res_status;
      edge_result_seen = 1'b1;
    end
    if (res_data[63:0] != meta_of(stall_length, packet)) begin
      fail($sformatf("result %0d carries metadata %h", packet, res_data[63:0]));
    end
    if (res_status != expected_status) begin
      fail($sformatf("packet %0d accepted at %s: res_status %b, expected %b",
                     packet, relative(accept_edge[packet]), res_status, expected_status));
    end
    for (int slot = 0; slot < 4; slot++) begin
      expected_word = looked_up ? result_of(stall_length, packet, slot) : 64'd0;
      if (res_data[64 * slot + 64 +: 64] != expected_word) begin
        fail($sformatf("packet %0d slot %0d result word %h, expected %h",
                       packet, slot, res_data[64 * slot + 64 +: 64], expected_word));
      end
    end
  endtask

  task automatic drive_inputs();
    int next_edge;
    int entry;

    if (stream_on && accepted < STREAM_PACKETS) begin
      hdr_valid   = 1'b1;
      hdr_first   = 1'b1;
      hdr_last    = 1'b1;
      hdr_profile = PROFILE;
      hdr_meta    = meta_of(stall_length, accepted);
      hdr_data    = {8{32'(accepted)}};
    end else begin
      hdr_valid   = 1'b0;
      hdr_first   = 1'b0;
      hdr_last    = 1'b0;
    end

    next_edge = edge_index + 1;
    req_ready = !(stall_first >= 0 && next_edge >= stall_first && next_edge <= stall_last);

    entry     = next_edge % SCHEDULE;
    rsp_valid = response_due[entry];
    rsp_data  = response_due[entry] ? response_word[entry] : 80'd0;
    response_due[entry] = 1'b0;

    // The pin falls between L+1 and L+2, so the reset acts in the core at L+5
    if (reset_edge >= 0 && edge_index == reset_edge + 1) begin
      ring_rst_n = 1'b0;
      -> ring_reset_start;
    end
  endtask

  always @(posedge clk) begin
    edge_index++;
    if (stream_on) begin
      if (hdr_valid && hdr_ready === 1'b1) begin
        accept_header();
      end else if ($isunknown(hdr_ready)) begin
        fail($sformatf("hdr_ready unknown at %s", relative(edge_index)));
      end
      if (reset_edge >= 0 && edge_index == reset_edge + 4 && accepted != EDGE_PACKET + 1) begin
        fail("the header after the one at L was not accepted at L+4 (hdr_ready low there)");
      end
      if (req_valid === 1'b1 && req_ready) begin
        take_request();
      end else if (req_valid === 1'b1) begin
        stall_held++;
      end
      if (res_valid === 1'b1 && res_ready) begin
        take_result();
      end
    end
    #(DRIVE_NS);
    drive_inputs();
  end

  // Release of the ring reset of the case, after at least four ring cycles
  initial begin
    forever begin
      @(ring_reset_start);
      repeat (RING_RESET_HOLD) @(posedge ring_clk);
      #(RING_DRIVE_NS);
      ring_rst_n = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  int          ring_reads = 0;
  logic [31:0] ring_read_value;
  bit          read_data_next = 1'b0;

  // A read's data word follows its header, which comes back with the
  // response flag set
  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (read_data_next) begin
        ring_read_value = ring_out_data;
        ring_reads++;
        read_data_next  = 1'b0;
      end else if (ring_out_data[23] && ring_out_data[22] && ring_out_data[31:24] == 8'd0) begin
        read_data_next = 1'b1;
      end
    end else begin
      read_data_next = 1'b0;
    end
  end

  function automatic logic [31:0] frame_header(bit read, int words, logic [15:0] address);
    return {8'd0, read, 1'b0, 6'(words), address};
  endfunction

  task automatic ring_word(logic [31:0] word);
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_valid = 1'b1;
    ring_in_data  = word;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      ring_in_valid = 1'b0;
      ring_in_data  = '0;
    end
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] value);
    int reads_before;
    reads_before = ring_reads;
    ring_word(frame_header(1'b1, 1, address));
    ring_word(32'd0);
    ring_idle(1);
    value = 'x;
    repeat (8) begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      if (ring_reads != reads_before) begin
        value = ring_read_value;
        break;
      end
    end
  endtask

  task automatic wait_handover(string what);
    logic [31:0] status;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      ring_read(REG_STATUS, status);
      if (status === 32'd0) begin
        return;
      end
    end
    fail($sformatf("STATUS is %h after %0d reads behind the %s", status, STATUS_POLLS, what));
  endtask

  // Each word is a six-word frame from LINE0 to TEMPLATE_WRITE, so
  // handovers stay six ring cycles apart
  task automatic program_profile();
    logic [127:0] line;
    for (int slot = 0; slot < 4; slot++) begin
      for (int word = 0; word < 5; word++) begin
        line = template_word(slot, word);
        ring_word(frame_header(1'b0, 5, REG_LINE0));
        for (int part = 0; part < 4; part++) begin
          ring_word(line[32 * part +: 32]);
        end
        ring_word({21'd0, 3'(word), PROFILE, 2'(slot)});
      end
    end
    ring_idle(4);
    wait_handover("template writes");

    ring_word(frame_header(1'b0, 1, REG_LOOKUP_ENABLE));
    ring_word({18'd0, PROFILE, 4'd0, ALL_LOOKUPS});
    ring_idle(4);
    wait_handover("LOOKUP_ENABLE write");
  endtask

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  task automatic clear_phase(int stall);
    stall_length        = stall;
    stall_first         = -1;
    stall_last          = -1;
    reset_edge          = -1;
    accepted            = 0;
    results             = 0;
    last_request_packet = 0;
    stall_held          = 0;
    edge_result_seen    = 1'b0;
    edge_status         = 'x;
    for (int packet = 0; packet < STREAM_PACKETS; packet++) begin
      accept_edge[packet]        = -1;
      first_request_edge[packet] = -1;
      request_count[packet]      = 0;
    end
    for (int entry = 0; entry < SCHEDULE; entry++) begin
      response_due[entry] = 1'b0;
    end
  endtask

  function automatic int latency(int packet);
    if (accept_edge[packet] < 0 || first_request_edge[packet] < 0) begin
      return -1;
    end
    return first_request_edge[packet] - accept_edge[packet];
  endfunction

  task automatic run_phase(int stall);
    int failures_before;
    int waited;
    int baseline_low;
    int baseline_high;
    int baseline_last;
    int reset_latency;
    int shift;

    failures_before = failures;
    clear_phase(stall);

    // Both resets, then templates and mask during the drain
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(4);
    program_profile();

    waited = 0;
    while (hdr_ready !== 1'b1 && waited < DRAIN_EDGES_MAX) begin
      @(posedge clk);
      waited++;
    end
    if (hdr_ready !== 1'b1) begin
      fail($sformatf("hdr_ready still low %0d edges after programming, drain not over", waited));
      return;
    end

    @(posedge clk);
    #(DRIVE_NS / 2);
    stream_on = 1'b1;
    waited = 0;
    while (!(accepted == STREAM_PACKETS && results == STREAM_PACKETS) && waited < STREAM_EDGES_MAX) begin
      @(posedge clk);
      #(DRIVE_NS / 2);
      waited++;
    end
    stream_on = 1'b0;
    if (accepted != STREAM_PACKETS || results != STREAM_PACKETS) begin
      fail($sformatf("%0d of %0d headers accepted and %0d results after %0d edges",
                     accepted, STREAM_PACKETS, results, waited));
    end

    // Raw latency of the packets that sent their first request before the
    // stall, and of the later ones up to the L+4 packet
    baseline_low  = -1;
    baseline_high = -1;
    baseline_last = BASELINE_FIRST - 1;
    for (int packet = BASELINE_FIRST; packet < STALL_PACKET; packet++) begin
      if (first_request_edge[packet] >= 0 && first_request_edge[packet] < stall_first) begin
        if (baseline_low < 0 || latency(packet) < baseline_low) baseline_low = latency(packet);
        if (latency(packet) > baseline_high) baseline_high = latency(packet);
        baseline_last = packet;
      end
    end
    $display("INFO stall %0d: req_ready low at edges %0d to %0d, %0d of them with a request waiting",
             stall, stall_first, stall_last, stall_held);
    $display("INFO stall %0d: L = edge %0d, ring_rst_n falls after L+1", stall, reset_edge);
    $display("INFO stall %0d: latency before the stall %0d to %0d edges (packets %0d to %0d)",
             stall, baseline_low, baseline_high, BASELINE_FIRST, baseline_last);
    for (int packet = baseline_last + 1; packet <= EDGE_PACKET; packet++) begin
      if (latency(packet) < 0) begin
        $display("INFO stall %0d: packet %0d accepted at %s, no request", stall, packet,
                 relative(accept_edge[packet]));
      end else begin
        $display("INFO stall %0d: packet %0d accepted at %s, first request %0d edges later", stall, packet,
                 relative(accept_edge[packet]), latency(packet));
      end
    end

    reset_latency = latency(RESET_PACKET);
    shift         = reset_latency - baseline_high;
    if (baseline_low < 0 || baseline_low != baseline_high) begin
      fail($sformatf("latency before the stall not steady (%0d to %0d edges)", baseline_low, baseline_high));
    end else if (shift <= 0) begin
      fail($sformatf("case not reached: the packet at L has latency %0d, not later than %0d before the stall",
                     reset_latency, baseline_high));
    end else begin
      $display("INFO stall %0d: first request of the packet at L later than before the stall, shift %0d",
               stall, shift);
    end
    if (shift == QUEUED_SHIFT) begin
      phases_queued++;
    end

    if (request_count[EDGE_PACKET] != 4) begin
      fail($sformatf("the packet accepted at L+4 made %0d requests, expected 4", request_count[EDGE_PACKET]));
    end
    if (!edge_result_seen) begin
      fail("no result for the packet accepted at L+4");
    end else begin
      $display("INFO stall %0d: res_status of the L+4 packet %b", stall, edge_status);
    end

    $display("PHASE stall %0d %s", stall, failures == failures_before ? "PASS" : "FAIL");
  endtask

  initial begin
    for (int phase = 0; phase < PHASES; phase++) begin
      run_phase(STALL_LENGTHS[phase]);
    end
    if (phases_queued == 0) begin
      stall_length = 0;
      fail($sformatf("case not reached: no phase shifted the first request by %0d edges", QUEUED_SHIFT));
    end
    $display("INFO simulated time %0.1f ns", $realtime);
    if (failures == 0) begin
      $display("MASK EDGE PASS");
    end else begin
      $display("MASK EDGE FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
