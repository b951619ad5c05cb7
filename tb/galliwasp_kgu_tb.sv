// ============================================================================
// galliwasp_kgu_tb.sv
// Self-checking top-level testbench of Galliwasp-KGU
// ============================================================================

`timescale 1ns / 1ps

module galliwasp_kgu_tb #(
  parameter int WINDOW_BYTES = kgu_pkg::WINDOW_BYTES_DEFAULT
);

  // ==========================================================================
  // Sizes and bench limits
  // ==========================================================================

  localparam int WINDOW_BITS  = 8 * WINDOW_BYTES;

  localparam int CONTEXTS           = 256;
  localparam int RECORDS            = 1024;
  localparam int TEMPLATE_ADDRESSES = 256;
  localparam int TEMPLATE_WORDS     = 5;
  localparam int TIMEOUT_DEFAULT    = 2048;
  localparam int DRAIN_DEFAULT      = 4096;
  localparam int LATENCY_EDGES      = 7;
  localparam int ROUND_TRIP         = 1020;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Core cycles from a handover word on the ring to its effect in the core.
  // Four ring cycles apart are always taken, so 48 cycles would do.
  localparam int HANDOVER_CYCLES = 60;
  // Ring cycles after a handover word by which its acknowledge has returned
  localparam int HANDOVER_RING_CYCLES = 4;
  // A matching response this many edges before the timeout is always written
  localparam int TIMEOUT_MARGIN = 4;
  // Core cycles by which hdr_ready rises once the drain has passed
  localparam int DRAIN_SLACK = 8;
  // A core-domain reset acts at the fourth edge after its pin falls and ends at the fourth
  // edge after it rises, so three edges after each pin change still run the old state
  localparam int RELEASE_EDGES = 3;
  // Core cycles by which a packet that can retire shows its result
  localparam int RETIRE_BOUND = 40;
  // Core cycles from the later of a timeout and the result ahead to the result
  localparam int TIMEOUT_RESULT_BOUND = 16;
  // The model takes a TIMEOUT of 0, which turns the timeout off, as this many cycles
  localparam int TIMEOUT_OFF_CYCLES = 32'h4000_0000;
  // A TIMEOUT data word takes effect in the core at the fifth core edge after its ring edge
  // at the latest, and judges slots from two edges later
  localparam int TIMEOUT_EFFECT_EDGES = 5 + 2;
  // Period of the 15-bit cycle counter that gives the issue times
  localparam int TIME_WRAP = 32768;

  localparam int SLOT_NONE      = 0;
  localparam int SLOT_WAITING   = 1;
  localparam int SLOT_PENDING   = 2;
  localparam int SLOT_ANSWERED  = 3;
  localparam int SLOT_TIMED_OUT = 4;
  localparam int SLOT_EITHER    = 5;

  localparam int EXPECT_ANY  = 0;
  localparam int EXPECT_IDLE = 1;
  localparam int EXPECT_WORD = 2;

  localparam logic [15:0] REG_LINE0          = 16'h0000;
  localparam logic [15:0] REG_TEMPLATE_WRITE = 16'h0004;
  localparam logic [15:0] REG_LOOKUP_ENABLE  = 16'h0005;
  localparam logic [15:0] REG_TIMEOUT        = 16'h0006;
  localparam logic [15:0] REG_DRAIN          = 16'h0007;
  localparam logic [15:0] REG_DROP_COUNT     = 16'h0008;
  localparam logic [15:0] REG_TIMEOUT_COUNT  = 16'h0009;
  localparam logic [15:0] REG_STATUS         = 16'h000A;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [255:0] hdr_data;
  logic         hdr_first;
  logic         hdr_last;
  logic [63:0]  hdr_meta;
  logic [5:0]   hdr_profile;
  logic         req_valid;
  logic         req_ready;
  logic [383:0] req_data;
  logic         rsp_valid;
  logic [79:0]  rsp_data;
  logic         res_valid;
  logic         res_ready;
  logic [319:0] res_data;
  logic [7:0]   res_status;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [7:0]   scan_in;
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  test_name;
  int     seed;
  real    clock_period_ns;
  real    ring_period_ns;
  real    limit_us;
  int     error_count;
  int     errors_shown;
  logic   verbose;
  int     startup_drain;
  longint edge_number;
  longint ring_edge_number;
  logic   core_pin_request;
  event   core_sampled;
  event   ring_sampled;
  logic   run_finished;
  logic   unwritten_allowed;
  logic [13:0] reset_request_tag;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= errors_shown)
      $display("MISMATCH at %0.3f ns, edge %0d: %s", $realtime, edge_number, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Random values
  // ==========================================================================

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic logic chance(input int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Header source
  // ==========================================================================

  typedef struct {
    logic [255:0] data;
    logic         first;
    logic         last;
    logic [63:0]  meta;
    logic [5:0]   profile;
    int           gap;
  } beat_t;

  beat_t beat_queue [$];
  logic  beat_presented;
  logic  beat_gap_loaded;
  int    beat_gap_left;
  logic  hdr_taken;
  logic  first_beat_pause;

  // Traffic knobs
  logic  traffic_on;
  int    active_profiles [$];
  logic  profile_lock [64];
  int    beat_pattern [$];
  int    beat_pattern_index;
  int    beats_min;
  int    beats_max;
  int    header_gap_max;
  int    beat_gap_max;
  int    abandon_percent;
  int    stray_percent;

  function automatic void push_beat(input logic [255:0] data, input logic first, input logic last,
                                    input logic [63:0] meta, input logic [5:0] profile, input int gap);
    beat_t beat;
    beat.data    = data;
    beat.first   = first;
    beat.last    = last;
    beat.meta    = meta;
    beat.profile = profile;
    beat.gap     = gap;
    beat_queue.push_back(beat);
  endfunction

  // Beats other than the first carry random metadata and profile, which must be ignored
  function automatic void push_header(input int profile, input logic [63:0] meta, input int beats,
                                      input int gap);
    for (int b = 0; b < beats; b++) begin
      if (b == 0)
        push_beat(random256(), 1'b1, beats == 1, meta, 6'(profile), gap);
      else
        push_beat(random256(), 1'b0, b == beats - 1, random64(), 6'($urandom()),
                  $urandom_range(0, beat_gap_max));
    end
  endfunction

  function automatic int pick_profile();
    int profile;
    if (active_profiles.size() == 0)
      return -1;
    for (int attempt = 0; attempt < 8; attempt++) begin
      profile = active_profiles[$urandom_range(0, active_profiles.size() - 1)];
      if (!profile_lock[profile])
        return profile;
    end
    return -1;
  endfunction

  function automatic void generate_header();
    int profile;
    int beats;
    int gap;
    profile = pick_profile();
    if (profile < 0)
      return;
    if (beat_pattern.size() > 0) begin
      beats = beat_pattern[beat_pattern_index];
      beat_pattern_index = (beat_pattern_index + 1) % beat_pattern.size();
    end else begin
      beats = $urandom_range(beats_min, beats_max);
    end
    gap = $urandom_range(0, header_gap_max);

    // Abandoned header: beats without hdr_last, then a new first beat
    if (chance(abandon_percent)) begin
      int open_beats;
      open_beats = $urandom_range(1, 2);
      for (int b = 0; b < open_beats; b++)
        push_beat(random256(), b == 0, 1'b0, random64(), 6'(profile), (b == 0) ? gap : 0);
      gap = 0;
    end

    // Stray beat while no header is open
    if (chance(stray_percent)) begin
      push_beat(random256(), 1'b0, 1'($urandom()), random64(), 6'($urandom()), gap);
      gap = 0;
    end

    push_header(profile, random64(), beats, gap);
  endfunction

  function automatic logic first_beat_waiting(input int profile);
    foreach (beat_queue[i])
      if (beat_queue[i].first && beat_queue[i].profile == 6'(profile))
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Request and result consumer
  // ==========================================================================

  int   req_ready_percent;
  int   req_ready_run_max;
  int   req_ready_run_left;
  logic req_ready_state;
  int   req_ready_force;
  int   res_ready_percent;
  int   res_ready_run_max;
  int   res_ready_run_left;
  logic res_ready_state;
  int   res_ready_force;

  function automatic logic next_ready(input int percent, input int run_max, inout int run_left,
                                      inout logic state, input int force_level);
    if (force_level >= 0)
      return 1'(force_level);
    if (run_left <= 0) begin
      state    = 1'(chance(percent));
      run_left = $urandom_range(1, run_max);
    end
    run_left = run_left - 1;
    return state;
  endfunction

  // ==========================================================================
  // Controller responses
  // ==========================================================================

  typedef struct {
    longint      due;
    logic [79:0] data;
  } response_t;

  response_t response_queue [$];

  int   latency_min;
  int   latency_max;
  logic latency_grouped;
  int   no_response_percent;
  int   duplicate_percent;
  int   near_miss_percent;
  int   stale_percent;
  int   error_percent;
  int   hit_percent;
  logic response_hold;
  int   responses_forced;

  // Directed latency per (packet number, slot); negative means no response
  int   plan_latency [longint];

  function automatic void schedule_response(input longint due, input logic [79:0] data);
    response_t item;
    int        position;
    item.due  = due;
    item.data = data;
    position  = response_queue.size();
    while (position > 0 && response_queue[position - 1].due > due)
      position = position - 1;
    response_queue.insert(position, item);
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct {
    int unsigned number;
    int          slot;
  } request_tag_t;

  request_tag_t request_queue [$];

  logic [5:0]             packet_profile   [RECORDS];
  logic [63:0]            packet_meta      [RECORDS];
  logic [WINDOW_BITS-1:0] packet_window    [RECORDS];
  longint                 packet_first_edge[RECORDS];
  longint                 packet_last_edge [RECORDS];
  longint                 packet_first_request [RECORDS];
  int                     packet_counted_latency [RECORDS];
  longint                 packet_result_edge   [RECORDS];
  int                     packet_beats     [RECORDS];
  int                     packet_order     [RECORDS][4];
  int                     slot_state       [RECORDS][4];
  longint                 slot_issue_edge  [RECORDS][4];
  longint                 slot_answer_edge [RECORDS][4];
  logic [63:0]            slot_result      [RECORDS][4];
  logic [1:0]             slot_status      [RECORDS][4];

  logic                   pending_valid    [CONTEXTS][4];
  int unsigned            pending_packet   [CONTEXTS][4];

  int unsigned packets_made;
  int unsigned packets_retired;
  longint      last_completion_edge;

  // Intake model
  logic                   intake_synced;
  logic                   intake_open;
  int                     intake_beat;
  logic [WINDOW_BITS-1:0] intake_window;
  logic [63:0]            intake_meta;
  logic [5:0]             intake_profile;
  logic [3:0]             intake_mask;
  longint                 intake_first_edge;

  // DROP_COUNT and TIMEOUT_COUNT as the design should hold them
  int drop_count;
  int timeout_count;

  // Statistics
  int     beats_accepted;
  int     beats_discarded;
  int     headers_abandoned;
  int     requests_checked;
  int     responses_sent;
  int     responses_taken;
  int     responses_dropped;
  int     results_checked;
  int     slots_timed_out;
  int     latency_max_seen;
  int     latency_counted_max;
  int     latency_by_beats [4];
  logic   latency_checked;
  int     ring_words_checked;
  int     ring_reads_checked;
  int     request_cycles;
  int     parity_checked;

  // Throughput window
  int unsigned measure_from;
  int unsigned measure_to;
  longint      measure_start_edge;
  longint      measure_end_edge;
  real         measure_start_ns;
  real         measure_end_ns;

  // Core reset and drain bookkeeping
  logic   core_pin_level;
  logic   core_in_reset;
  longint core_fall_edge;
  longint core_rise_edge;
  longint drain_end;
  logic   drain_checked;
  longint drain_accept_edge;
  int     core_resets;

  // Ring reset seen from the core
  logic   core_ring_pin_level;
  logic   ring_pin_low_core;
  longint ring_fall_core_edge;
  longint ring_rise_core_edge;
  realtime ring_pin_change_ns;
  realtime core_edge_ns;

  // Output hold checks
  logic         req_hold;
  logic [383:0] req_hold_data;
  logic         res_hold;
  logic [319:0] res_hold_data;
  logic [7:0]   res_hold_status;
  longint       res_ready_high_since;
  logic         overdue_reported;
  logic         checking;

  // Core configuration as the design should hold it
  logic [3:0] enable_mask     [64];
  logic [3:0] enable_previous [64];
  longint     enable_settle   [64];
  int         core_timeout;
  int         core_timeout_previous;
  longint     timeout_settle;
  int         core_drain;

  // The last values of each template word, with the edges between which each may be read
  localparam int TEMPLATE_HISTORY = 4;
  localparam int TEMPLATE_ENTRIES = TEMPLATE_ADDRESSES * TEMPLATE_WORDS;

  logic [127:0] template_value [TEMPLATE_ENTRIES][TEMPLATE_HISTORY];
  longint       template_from  [TEMPLATE_ENTRIES][TEMPLATE_HISTORY];
  longint       template_until [TEMPLATE_ENTRIES][TEMPLATE_HISTORY];
  int           template_count [TEMPLATE_ENTRIES];
  logic [639:0] template_current [TEMPLATE_ADDRESSES];

  // Core edges of the last template word handovers. A word that waits for its slot when a
  // header's last beat is taken delays that packet's lookups by one cycle.
  longint       template_wait_edge [4];
  int           template_wait_count;

  logic [127:0] candidate_word  [TEMPLATE_WORDS][4];
  int           candidate_count [TEMPLATE_WORDS];

  // ==========================================================================
  // Specification rules: key, request and outcome
  // ==========================================================================

  function automatic logic [319:0] build_key(input logic [639:0] line,
                                             input logic [WINDOW_BITS-1:0] window);
    logic [319:0] key;
    int           source;
    logic [7:0]   mask;
    logic [7:0]   value;
    for (int i = 0; i < 40; i++) begin
      source = int'(line[15*i +: 7]);
      mask   = line[15*i + 7 +: 8];
      value  = (source < WINDOW_BYTES) ? window[8*source +: 8] : 8'h00;
      key[8*i +: 8] = value & mask;
    end
    return key;
  endfunction

  function automatic logic [383:0] build_request(input logic [639:0] line,
                                                 input logic [WINDOW_BITS-1:0] window,
                                                 input int unsigned number, input int slot,
                                                 input logic [5:0] profile);
    logic [383:0] request;
    request          = '0;
    request[319:0]   = build_key(line, window);
    request[327:320] = line[607:600];
    request[359:328] = line[639:608];
    request[367:360] = 8'(number % CONTEXTS);
    request[369:368] = 2'(slot);
    request[373:370] = 4'((number / CONTEXTS) % 16);
    request[379:374] = profile;
    request[380]     = ^request[379:0];
    return request;
  endfunction

  // A key read from a template that was never written is unknown, and so is its parity bit.
  // Parity is therefore checked only while req_data[379:0] is known.
  function automatic void check_request_parity();
    request_cycles = request_cycles + 1;
    if (req_data[383:381] !== 3'b000)
      fail($sformatf("req_data[383:381] is %b while req_valid, not zero", req_data[383:381]));
    if ($isunknown(req_data[379:0]))
      return;
    parity_checked = parity_checked + 1;
    if (^req_data[380:0] !== 1'b0)
      fail($sformatf("request parity error: XOR of req_data[380:0] is %b with req_data[380] %b (context %0d slot %0d generation %0d profile %0d)",
                     ^req_data[380:0], req_data[380], req_data[367:360], req_data[369:368],
                     req_data[373:370], req_data[379:374]));
  endfunction

  function automatic logic [1:0] outcome_of(input logic [1:0] controller_status);
    case (controller_status)
      2'b00:   return 2'b10;
      2'b01:   return 2'b11;
      default: return 2'b01;
    endcase
  endfunction

  function automatic logic [3:0] generation_of(input int unsigned number);
    return 4'((number / CONTEXTS) % 16);
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================

  function automatic void count_drop();
    responses_dropped = responses_dropped + 1;
    drop_count        = (drop_count + 1) & 16'hffff;
  endfunction

  function automatic void count_timeout();
    slots_timed_out = slots_timed_out + 1;
    timeout_count   = (timeout_count + 1) & 16'hffff;
  endfunction

  // ==========================================================================
  // Configuration model
  // ==========================================================================

  function automatic void template_update(input int address, input int word,
                                          input logic [127:0] value, input longint e);
    int index;
    int position;
    index = address * TEMPLATE_WORDS + word;
    for (int h = 0; h < TEMPLATE_HISTORY; h++)
      if (template_until[index][h] == NEVER)
        template_until[index][h] = e + HANDOVER_CYCLES;
    position = template_count[index] % TEMPLATE_HISTORY;
    template_value[index][position] = value;
    template_from[index][position]  = e;
    template_until[index][position] = NEVER;
    template_count[index] = template_count[index] + 1;
    template_current[address][128*word +: 128] = value;
    template_wait_edge[template_wait_count % 4] = e;
    template_wait_count = template_wait_count + 1;
  endfunction

  function automatic int latency_limit(input longint last_edge);
    for (int h = 0; h < 4; h++)
      if (h < template_wait_count && last_edge >= template_wait_edge[h] &&
          last_edge <= template_wait_edge[h] + HANDOVER_CYCLES)
        return LATENCY_EDGES + 1;
    return LATENCY_EDGES;
  endfunction

  // A ring reset may lose the last handed-over word, so the old value stays possible
  function automatic void template_maybe_lost(input int address, input int word);
    int index;
    index = address * TEMPLATE_WORDS + word;
    if (template_count[index] >= 2)
      template_until[index][(template_count[index] - 2) % TEMPLATE_HISTORY] = NEVER;
  endfunction

  function automatic void enable_update(input int profile, input logic [3:0] mask, input longint e);
    enable_previous[profile] = enable_mask[profile];
    enable_mask[profile]     = mask;
    enable_settle[profile]   = e + HANDOVER_CYCLES;
  endfunction

  function automatic logic [3:0] enable_at(input int profile, input longint e);
    if (e <= enable_settle[profile] && enable_previous[profile] != enable_mask[profile])
      fail($sformatf("bench: header of profile %0d accepted while its enable changes", profile));
    return enable_mask[profile];
  endfunction

  function automatic void timeout_update(input int value, input longint e);
    core_timeout_previous = core_timeout;
    core_timeout          = value;
    timeout_settle        = e + HANDOVER_CYCLES;
  endfunction

  function automatic int timeout_cycles(input int value);
    return (value == 0) ? TIMEOUT_OFF_CYCLES : value;
  endfunction

  function automatic string timeout_text(input int cycles);
    if (cycles == TIMEOUT_OFF_CYCLES)
      return "0 (off)";
    return $sformatf("%0d", cycles);
  endfunction

  // Elapsed time of a slot as the design reads it, modulo the issue-time counter
  function automatic longint elapsed(input longint e, input longint issue);
    if (e < issue)
      return e - issue;
    return (e - issue) % TIME_WRAP;
  endfunction

  // Edge at which a slot reaches a timeout, counted from the last counter lap before edge e
  function automatic longint timeout_edge(input longint issue, input longint e, input int timeout);
    if (e <= issue)
      return issue + timeout;
    return e - elapsed(e, issue) + timeout;
  endfunction

  function automatic int timeout_low(input longint e);
    if (e <= timeout_settle && timeout_cycles(core_timeout_previous) < timeout_cycles(core_timeout))
      return timeout_cycles(core_timeout_previous);
    return timeout_cycles(core_timeout);
  endfunction

  function automatic int timeout_high(input longint e);
    if (e <= timeout_settle && timeout_cycles(core_timeout_previous) > timeout_cycles(core_timeout))
      return timeout_cycles(core_timeout_previous);
    return timeout_cycles(core_timeout);
  endfunction

  // ==========================================================================
  // Intake: accepted beats
  // ==========================================================================

  function automatic void complete_packet(input longint e);
    int unsigned number;
    int          index;
    number = packets_made;
    index  = int'(number % RECORDS);
    if (packets_made - packets_retired >= RECORDS - 4)
      fail("bench: too many packets in flight");
    if (e - last_completion_edge < 4)
      fail($sformatf("header completed %0d edges after the previous one, less than four",
                     e - last_completion_edge));
    last_completion_edge = e;

    packet_profile[index]       = intake_profile;
    packet_meta[index]          = intake_meta;
    packet_window[index]        = intake_window;
    packet_first_edge[index]    = intake_first_edge;
    packet_last_edge[index]     = e;
    packet_first_request[index] = -1;
    packet_counted_latency[index] = 0;
    packet_result_edge[index]   = -1;
    packet_beats[index]         = intake_beat;
    for (int s = 0; s < 4; s++) begin
      slot_state[index][s]       = intake_mask[s] ? SLOT_WAITING : SLOT_NONE;
      slot_issue_edge[index][s]  = -1;
      slot_answer_edge[index][s] = -1;
      slot_result[index][s]      = '0;
      slot_status[index][s]      = 2'b00;
      if (intake_mask[s])
        request_queue.push_back('{number, s});
    end

    if (number == measure_from) begin
      measure_start_edge = e;
      measure_start_ns   = $realtime;
    end
    if (number == measure_to) begin
      measure_end_edge = e;
      measure_end_ns   = $realtime;
    end
    packets_made = packets_made + 1;
  endfunction

  function automatic void accept_beat(input longint e, input beat_t beat);
    beats_accepted = beats_accepted + 1;
    if (drain_accept_edge < 0) begin
      drain_accept_edge = e;
      if (verbose)
        note($sformatf("first beat after the core reset taken %0d edges after rst_n rose, DRAIN %0d",
                       e - core_rise_edge, core_drain));
    end
    if (!intake_synced) begin
      if (!beat.first) begin
        beats_discarded = beats_discarded + 1;
        return;
      end
      intake_synced = 1'b1;
    end
    if (beat.first) begin
      if (intake_open)
        headers_abandoned = headers_abandoned + 1;
      intake_open       = 1'b1;
      intake_beat       = 0;
      intake_window     = '0;
      intake_meta       = beat.meta;
      intake_profile    = beat.profile;
      intake_mask       = enable_at(int'(beat.profile), e);
      intake_first_edge = e;
    end else if (!intake_open) begin
      beats_discarded = beats_discarded + 1;
      return;
    end
    for (int b = 0; b < 32; b++) begin
      int position;
      position = 32 * intake_beat + b;
      if (position < WINDOW_BYTES)
        intake_window[8*position +: 8] = beat.data[8*b +: 8];
    end
    intake_beat = intake_beat + 1;
    if (beat.last) begin
      complete_packet(e);
      intake_open = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic void gather_candidates(input int address, input longint from_edge,
                                            input longint to_edge);
    int index;
    int oldest;
    int position;
    for (int k = 0; k < TEMPLATE_WORDS; k++) begin
      index  = address * TEMPLATE_WORDS + k;
      oldest = template_count[index] - TEMPLATE_HISTORY;
      candidate_count[k] = 0;
      for (int j = template_count[index] - 1; j >= 0 && j >= oldest; j--) begin
        position = j % TEMPLATE_HISTORY;
        if (template_from[index][position] <= to_edge &&
            template_until[index][position] >= from_edge) begin
          candidate_word[k][candidate_count[k]] = template_value[index][position];
          candidate_count[k] = candidate_count[k] + 1;
        end
      end
    end
  endfunction

  function automatic string describe_request(input logic [383:0] expected,
                                             input logic [383:0] seen,
                                             input logic [639:0] line);
    string text;
    int    shown;
    text  = "";
    shown = 0;
    if (expected[383:320] != seen[383:320])
      text = {text, $sformatf(" fields[383:320] expected %h seen %h (profile %0d/%0d gen %0d/%0d slot %0d/%0d context %0d/%0d type %h/%h target %h/%h)",
                              expected[383:320], seen[383:320],
                              expected[379:374], seen[379:374], expected[373:370], seen[373:370],
                              expected[369:368], seen[369:368], expected[367:360], seen[367:360],
                              expected[327:320], seen[327:320], expected[359:328], seen[359:328])};
    for (int i = 0; i < 40; i++) begin
      if (expected[8*i +: 8] != seen[8*i +: 8] && shown < 4) begin
        text  = {text, $sformatf(" key byte %0d (source %0d, mask %h) expected %h seen %h",
                                 i, line[15*i +: 7], line[15*i + 7 +: 8],
                                 expected[8*i +: 8], seen[8*i +: 8])};
        shown = shown + 1;
      end
    end
    return text;
  endfunction

  // True when packet number may have retired by edge e
  function automatic logic may_have_retired(input int unsigned number, input longint e);
    int index;
    index = int'(number % RECORDS);
    for (int s = 0; s < 4; s++) begin
      case (slot_state[index][s])
        SLOT_WAITING: return 1'b0;
        SLOT_PENDING: if (elapsed(e, slot_issue_edge[index][s]) < timeout_low(e)) return 1'b0;
        default: ;
      endcase
    end
    return 1'b1;
  endfunction

  function automatic void resolve_timed_out(input int unsigned number, input int slot,
                                            input longint e);
    int index;
    int context_number;
    index          = int'(number % RECORDS);
    context_number = int'(number % CONTEXTS);
    slot_state[index][slot]       = SLOT_TIMED_OUT;
    slot_answer_edge[index][slot] = e;
    count_timeout();
    if (pending_valid[context_number][slot] && pending_packet[context_number][slot] == number)
      pending_valid[context_number][slot] = 1'b0;
  endfunction

  function automatic void plan_response(input int unsigned number, input int slot, input longint e);
    longint      key;
    int          latency;
    int          status_choice;
    logic [1:0]  status;
    logic [63:0] result;
    logic [79:0] data;
    int          index;
    index = int'(number % RECORDS);
    key   = longint'(number) * 4 + slot;

    if (plan_latency.exists(key)) begin
      latency = plan_latency[key];
      plan_latency.delete(key);
    end else if (chance(no_response_percent)) begin
      latency = -1;
    end else if (latency_grouped) begin
      latency = int'(packet_first_request[index] + latency_max - 3 +
                     packet_order[index][slot] - e);
      if (latency < 1)
        latency = 1;
    end else begin
      latency = $urandom_range(latency_min, latency_max);
    end

    status_choice = $urandom_range(0, 99);
    if (status_choice < error_percent)
      status = 2'b10 | 2'($urandom_range(0, 1));
    else if (status_choice < error_percent + hit_percent)
      status = 2'b01;
    else
      status = 2'b00;

    result = random64();
    if (result == '0)
      result = 64'h1;
    data = {generation_of(number), 2'(slot), 8'(number % CONTEXTS), status, result};
    if (latency >= 0)
      schedule_response(e + latency, data);
    if (latency >= 0 && chance(duplicate_percent))
      schedule_response(e + latency + $urandom_range(1, 400), data);

    // A response one generation bit away, while the slot still waits for its own
    if (latency > 1 && chance(near_miss_percent)) begin
      data[79:76] = data[79:76] ^ (4'b0001 << $urandom_range(0, 3));
      data[63:0]  = ~data[63:0];
      schedule_response(e + $urandom_range(1, latency - 1), data);
    end
  endfunction

  function automatic void request_transfer(input longint e);
    request_tag_t tag;
    int unsigned  number;
    int           slot;
    int           index;
    int           context_number;
    int           address;
    int           total;
    int           rest;
    int           pick;
    logic [639:0] line;
    logic [639:0] newest_line;
    logic [383:0] expected;
    logic [383:0] newest;
    logic         matched;
    logic         tag_only;

    if (request_queue.size() == 0) begin
      fail($sformatf("request with none expected: %h", req_data));
      return;
    end
    tag            = request_queue.pop_front();
    number         = tag.number;
    slot           = tag.slot;
    index          = int'(number % RECORDS);
    context_number = int'(number % CONTEXTS);
    address        = int'(packet_profile[index]) * 4 + slot;
    requests_checked = requests_checked + 1;

    // Request contents against every template word that may have been read. A template
    // that was never written gives undefined key, type and target, so only the tag is checked.
    gather_candidates(address, packet_first_edge[index], e);
    total    = 1;
    tag_only = 1'b0;
    for (int k = 0; k < TEMPLATE_WORDS; k++) begin
      if (candidate_count[k] == 0) begin
        if (unwritten_allowed && template_count[address * TEMPLATE_WORDS + k] == 0)
          tag_only = 1'b1;
        else
          fail($sformatf("bench: packet %0d slot %0d reads template %0d word %0d, never written",
                         number, slot, address, k));
        candidate_word[k][0] = '0;
        candidate_count[k]   = 1;
      end
      total = total * candidate_count[k];
    end
    if (tag_only)
      total = 1;
    matched = 1'b0;
    newest  = '0;
    newest_line = '0;
    for (int combination = 0; combination < total && !matched; combination++) begin
      rest = combination;
      for (int k = 0; k < TEMPLATE_WORDS; k++) begin
        pick = rest % candidate_count[k];
        rest = rest / candidate_count[k];
        line[128*k +: 128] = candidate_word[k][pick];
      end
      expected = build_request(line, packet_window[index], number, slot, packet_profile[index]);
      if (combination == 0) begin
        newest      = expected;
        newest_line = line;
      end
      if (expected === req_data ||
          (tag_only && {expected[383:381], expected[379:360]} === {req_data[383:381], req_data[379:360]}))
        matched = 1'b1;
    end
    if (!matched)
      fail($sformatf("request of packet %0d slot %0d (first beat at edge %0d, template %0d with %0d%0d%0d%0d%0d values per word) differs:%s",
                     number, slot, packet_first_edge[index], address, candidate_count[0],
                     candidate_count[1], candidate_count[2], candidate_count[3], candidate_count[4],
                     describe_request(newest, req_data, newest_line)));

    // Slot reuse: the previous occupant's slot must be resolved
    if (pending_valid[context_number][slot]) begin
      int unsigned previous;
      int          previous_index;
      previous       = pending_packet[context_number][slot];
      previous_index = int'(previous % RECORDS);
      if (elapsed(e, slot_issue_edge[previous_index][slot]) >= timeout_low(e))
        resolve_timed_out(previous, slot, e);
      else
        fail($sformatf("packet %0d slot %0d issued while packet %0d still waits for its response",
                       number, slot, previous));
    end
    if (number >= CONTEXTS + 1) begin
      for (int unsigned m = packets_retired; m + CONTEXTS + 1 <= number; m++) begin
        if (!may_have_retired(m, e)) begin
          fail($sformatf("packet %0d reuses context %0d before packet %0d could retire",
                         number, context_number, m));
          break;
        end
      end
    end

    slot_state[index][slot]      = SLOT_PENDING;
    slot_issue_edge[index][slot] = e;
    pending_valid[context_number][slot]  = 1'b1;
    pending_packet[context_number][slot] = number;

    if (packet_first_request[index] < 0) begin
      int latency;
      int permutation [$];
      packet_first_request[index] = e;
      latency = int'(e - packet_last_edge[index]);
      if (latency > latency_max_seen)
        latency_max_seen = latency;
      if (packet_beats[index] >= 1 && packet_beats[index] <= 3 &&
          latency > latency_by_beats[packet_beats[index]])
        latency_by_beats[packet_beats[index]] = latency;
      if (latency_checked && latency > LATENCY_EDGES)
        fail($sformatf("packet %0d: %0d edges from its last beat to its first request, more than %0d",
                       number, latency, LATENCY_EDGES));
      if (packet_counted_latency[index] > latency_counted_max)
        latency_counted_max = packet_counted_latency[index];
      if (packet_counted_latency[index] > latency_limit(packet_last_edge[index]))
        fail($sformatf("packet %0d: latency of %0d counted edges from its last beat at edge %0d to its first request at edge %0d, more than %0d",
                       number, packet_counted_latency[index], packet_last_edge[index], e,
                       latency_limit(packet_last_edge[index])));
      permutation = '{0, 1, 2, 3};
      permutation.shuffle();
      for (int s = 0; s < 4; s++)
        packet_order[index][s] = permutation[s];
    end

    plan_response(number, slot, e);
  endfunction

  // ==========================================================================
  // Responses
  // ==========================================================================

  // True when packet number cannot be the retirement head at edge e
  function automatic logic head_impossible(input int unsigned number, input longint e);
    int index;
    for (int unsigned m = packets_retired; m < number; m++) begin
      index = int'(m % RECORDS);
      for (int s = 0; s < 4; s++) begin
        if (slot_state[index][s] == SLOT_WAITING)
          return 1'b1;
        if (slot_state[index][s] == SLOT_PENDING &&
            elapsed(e, slot_issue_edge[index][s]) < timeout_low(e))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void response_arrives(input longint e, input logic [79:0] data);
    int           context_number;
    int           slot;
    logic [3:0]   generation;
    int unsigned  number;
    int           index;
    longint       issue;

    // A response in reset is dropped and not counted, one in the drain is counted
    if (e < core_rise_edge + RELEASE_EDGES) begin
      responses_dropped = responses_dropped + 1;
      return;
    end
    if (e < drain_end) begin
      count_drop();
      return;
    end

    context_number = int'(data[73:66]);
    slot           = int'(data[75:74]);
    generation     = data[79:76];
    if (!pending_valid[context_number][slot]) begin
      count_drop();
      return;
    end
    number = pending_packet[context_number][slot];
    if (generation_of(number) != generation) begin
      count_drop();
      return;
    end

    index = int'(number % RECORDS);
    issue = slot_issue_edge[index][slot];

    // A slot of a packet that has long been the head times out on its own issue time,
    // whatever its other slots do, so a response well after the timeout is dropped
    if (number == packets_retired && core_timeout != 0 && e > timeout_settle + 2 &&
        e - issue < TIME_WRAP && elapsed(e, issue) >= timeout_high(e) + TIMEOUT_MARGIN &&
        (number == 0 || packet_result_edge[int'((number - 1) % RECORDS)] + 8 <= issue)) begin
      count_drop();
      return;
    end

    pending_valid[context_number][slot] = 1'b0;
    slot_result[index][slot]      = data[63:0];
    slot_status[index][slot]      = data[65:64];
    slot_answer_edge[index][slot] = e;

    // Near and after the timeout either outcome is allowed, and retirement shows which
    if (elapsed(e, issue) <= timeout_low(e) - TIMEOUT_MARGIN || head_impossible(number, e)) begin
      slot_state[index][slot] = SLOT_ANSWERED;
      responses_taken = responses_taken + 1;
    end else begin
      slot_state[index][slot] = SLOT_EITHER;
    end
  endfunction

  // ==========================================================================
  // Merged results
  // ==========================================================================

  function automatic void result_transfer(input longint e);
    int unsigned number;
    int          index;
    logic [1:0]  seen_code;
    logic [63:0] seen_word;
    logic [1:0]  answer_code;

    if (packets_retired == packets_made) begin
      fail($sformatf("result with no packet waiting: status %h data %h", res_status, res_data));
      return;
    end
    number = packets_retired;
    index  = int'(number % RECORDS);
    results_checked = results_checked + 1;

    if (res_data[63:0] !== packet_meta[index])
      fail($sformatf("result of packet %0d: metadata expected %h seen %h", number,
                     packet_meta[index], res_data[63:0]));

    for (int s = 0; s < 4; s++) begin
      seen_code = res_status[2*s +: 2];
      seen_word = res_data[64 + 64*s +: 64];
      if (slot_state[index][s] == SLOT_WAITING) begin
        fail($sformatf("packet %0d retired before its slot %0d request", number, s));
        continue;
      end
      if (slot_state[index][s] == SLOT_PENDING) begin
        if (elapsed(e, slot_issue_edge[index][s]) <= timeout_low(e))
          fail($sformatf("packet %0d retired %0d edges after its slot %0d request (%0d modulo the counter), before the timeout of %s",
                         number, e - slot_issue_edge[index][s], s, elapsed(e, slot_issue_edge[index][s]),
                         timeout_text(timeout_low(e))));
        resolve_timed_out(number, s, e);
      end
      answer_code = outcome_of(slot_status[index][s]);
      case (slot_state[index][s])
        SLOT_NONE:
          if (seen_code !== 2'b00 || seen_word !== '0)
            fail($sformatf("packet %0d slot %0d not looked up: expected 00 and zero, seen %b and %h",
                           number, s, seen_code, seen_word));
        SLOT_TIMED_OUT:
          if (seen_code !== 2'b01 || seen_word !== '0)
            fail($sformatf("packet %0d slot %0d timed out: expected 01 and zero, seen %b and %h",
                           number, s, seen_code, seen_word));
        SLOT_ANSWERED:
          if (seen_code !== answer_code || seen_word !== slot_result[index][s])
            fail($sformatf("packet %0d slot %0d answered: expected %b and %h, seen %b and %h",
                           number, s, answer_code, slot_result[index][s], seen_code, seen_word));
        SLOT_EITHER: begin
          if (seen_code === answer_code && seen_word === slot_result[index][s]) begin
            slot_state[index][s] = SLOT_ANSWERED;
            responses_taken = responses_taken + 1;
          end else if (seen_code === 2'b01 && seen_word === '0) begin
            slot_state[index][s] = SLOT_TIMED_OUT;
            count_drop();
            count_timeout();
          end else begin
            fail($sformatf("packet %0d slot %0d answered at the timeout: expected %b and %h or 01 and zero, seen %b and %h",
                           number, s, answer_code, slot_result[index][s], seen_code, seen_word));
          end
        end
        default: ;
      endcase
    end
    packet_result_edge[index] = e;
    packets_retired = packets_retired + 1;
  endfunction

  // Edge from which packet number can retire, or NEVER
  function automatic longint retire_due(input int unsigned number, input longint e);
    int     index;
    longint due;
    index = int'(number % RECORDS);
    due   = packet_last_edge[index] + 20;
    if (number > 0 && packet_result_edge[int'((number - 1) % RECORDS)] > due)
      due = packet_result_edge[int'((number - 1) % RECORDS)];
    if (drain_end > due)
      due = drain_end;
    for (int s = 0; s < 4; s++) begin
      case (slot_state[index][s])
        SLOT_WAITING: return NEVER;
        SLOT_PENDING: begin
          if (timeout_edge(slot_issue_edge[index][s], e, timeout_high(e)) > due)
            due = timeout_edge(slot_issue_edge[index][s], e, timeout_high(e));
          // A slot already over a new TIMEOUT is judged once the value has reached the core
          if (timeout_settle > due)
            due = timeout_settle;
        end
        SLOT_NONE: ;
        default:
          if (slot_answer_edge[index][s] > due)
            due = slot_answer_edge[index][s];
      endcase
    end
    return due;
  endfunction

  // ==========================================================================
  // Resets seen from the core
  // ==========================================================================

  function automatic void core_reset_fall(input longint e);
    core_in_reset  = 1'b1;
    core_fall_edge = e;
    core_resets    = core_resets + 1;
    request_queue.delete();
    packets_made    = 0;
    packets_retired = 0;
    for (int c = 0; c < CONTEXTS; c++)
      for (int s = 0; s < 4; s++)
        pending_valid[c][s] = 1'b0;
    intake_synced        = 1'b0;
    intake_open          = 1'b0;
    last_completion_edge = -100;
    plan_latency.delete();
    req_hold = 1'b0;
    res_hold = 1'b0;
    drop_count    = 0;
    timeout_count = 0;
  endfunction

  function automatic void core_reset_rise(input longint e);
    core_in_reset     = 1'b0;
    core_rise_edge    = e;
    drain_end         = e + RELEASE_EDGES + core_drain;
    drain_checked     = 1'b0;
    drain_accept_edge = -1;
    overdue_reported  = 1'b0;
  endfunction

  function automatic void ring_reset_fall_core(input longint e);
    ring_pin_low_core   = 1'b1;
    ring_fall_core_edge = e;
    for (int p = 0; p < 64; p++) begin
      enable_previous[p] = enable_mask[p];
      enable_mask[p]     = 4'h0;
      enable_settle[p]   = e + 4;
    end
    core_timeout_previous = core_timeout;
    core_timeout          = TIMEOUT_DEFAULT;
    timeout_settle        = e + 4;
    core_drain            = DRAIN_DEFAULT;
  endfunction

  // ==========================================================================
  // Core clock domain: drive and sample
  // ==========================================================================

  task automatic core_drive();
    longint e;
    e = edge_number + 1;

    // Header beats
    if (hdr_taken) begin
      void'(beat_queue.pop_front());
      beat_presented  = 1'b0;
      beat_gap_loaded = 1'b0;
      hdr_taken       = 1'b0;
    end
    while (traffic_on && beat_queue.size() < 8) begin
      int size_before;
      size_before = beat_queue.size();
      generate_header();
      if (beat_queue.size() == size_before)
        break;
    end
    if (!beat_presented && beat_queue.size() > 0) begin
      if (!beat_gap_loaded) begin
        beat_gap_left   = beat_queue[0].gap;
        beat_gap_loaded = 1'b1;
      end
      if (beat_gap_left > 0)
        beat_gap_left = beat_gap_left - 1;
      else if (!(beat_queue[0].first && first_beat_pause))
        beat_presented = 1'b1;
    end
    if (beat_presented) begin
      hdr_valid   = 1'b1;
      hdr_data    = beat_queue[0].data;
      hdr_first   = beat_queue[0].first;
      hdr_last    = beat_queue[0].last;
      hdr_meta    = beat_queue[0].meta;
      hdr_profile = beat_queue[0].profile;
    end else begin
      hdr_valid   = 1'b0;
      hdr_data    = random256();
      hdr_first   = 1'($urandom());
      hdr_last    = 1'($urandom());
      hdr_meta    = random64();
      hdr_profile = 6'($urandom());
    end

    // Ready patterns
    req_ready = next_ready(req_ready_percent, req_ready_run_max, req_ready_run_left,
                           req_ready_state, req_ready_force);
    res_ready = next_ready(res_ready_percent, res_ready_run_max, res_ready_run_left,
                           res_ready_state, res_ready_force);

    // Responses, at most one each cycle
    rsp_valid = 1'b0;
    rsp_data  = {random64(), 16'($urandom())};
    if (responses_forced > 0) begin
      rsp_valid        = 1'b1;
      responses_forced = responses_forced - 1;
    end else if (!response_hold && rst_n) begin
      if (response_queue.size() > 0 && response_queue[0].due <= e) begin
        rsp_valid = 1'b1;
        rsp_data  = response_queue[0].data;
        void'(response_queue.pop_front());
      end else if (chance(stale_percent)) begin
        rsp_valid = 1'b1;
        rsp_data  = {random64(), 16'($urandom())};
      end
    end
    if (rsp_valid)
      responses_sent = responses_sent + 1;

    rst_n = core_pin_request;
  endtask

  task automatic core_sample();
    longint e;
    logic   in_grace;
    logic   ready_must_be_low;
    logic   req_taken;
    logic   res_taken;
    e = edge_number + 1;

    if (rst_n !== core_pin_level) begin
      core_pin_level = rst_n;
      if (rst_n === 1'b0)
        core_reset_fall(e);
      else
        core_reset_rise(e);
    end
    // The ring reset pin moves on the ring clock and is first seen at this edge, unless it
    // moved in the time step of the edge before. Such a change is taken the later way for
    // the fall and the earlier way for the rise, so that no race gives a false mismatch.
    if (ring_rst_n !== core_ring_pin_level) begin
      core_ring_pin_level = ring_rst_n;
      if (ring_rst_n === 1'b0) begin
        ring_reset_fall_core((ring_pin_change_ns < core_edge_ns) ? e - 1 : e);
      end else begin
        ring_pin_low_core   = 1'b0;
        ring_rise_core_edge = (ring_pin_change_ns <= core_edge_ns) ? e - 1 : e;
      end
    end

    // Transfers in the first three edges after the pin falls are legal and lost with the packets
    in_grace  = core_in_reset && (e < core_fall_edge + RELEASE_EDGES);
    hdr_taken = (hdr_valid === 1'b1) && (hdr_ready === 1'b1);
    req_taken = (req_valid === 1'b1) && (req_ready === 1'b1);
    res_taken = (res_valid === 1'b1) && (res_ready === 1'b1);

    // hdr_ready is low from the edge at which either reset acts in the core
    if (checking && !in_grace) begin
      ready_must_be_low = 1'b0;
      if (core_in_reset)
        ready_must_be_low = 1'b1;
      if (!core_in_reset && e < drain_end)
        ready_must_be_low = 1'b1;
      if (ring_pin_low_core && e >= ring_fall_core_edge + RELEASE_EDGES)
        ready_must_be_low = 1'b1;
      if (!ring_pin_low_core && e < ring_rise_core_edge + RELEASE_EDGES)
        ready_must_be_low = 1'b1;
      if (ready_must_be_low && hdr_ready !== 1'b0)
        fail($sformatf("hdr_ready not low: rst_n fell %0d edges before, rose %0d edges before with a drain of %0d, ring_rst_n fell %0d and rose %0d edges before",
                       e - core_fall_edge, e - core_rise_edge, core_drain, e - ring_fall_core_edge,
                       e - ring_rise_core_edge));
    end

    if (core_in_reset)
      reset_request_tag = req_data[373:360];

    // Request parity holds in the edges before a mid-traffic reset acts as well. Before the
    // power-up reset has acted the outputs are undefined, so those edges are skipped.
    if (checking && req_valid === 1'b1 && !(in_grace && core_resets == 1))
      check_request_parity();

    if (checking && !in_grace) begin
      if ($isunknown({hdr_ready, req_valid, res_valid}))
        fail($sformatf("unknown control output: hdr_ready %b req_valid %b res_valid %b",
                       hdr_ready, req_valid, res_valid));
      if (req_valid === 1'b1 &&
          $isunknown(unwritten_allowed ? {req_data[383:381], req_data[379:360]} : req_data))
        fail("req_data unknown while req_valid");
      if (res_valid === 1'b1 && $isunknown({res_data, res_status}))
        fail("res_data or res_status unknown while res_valid");

      if (!core_in_reset) begin
        if (req_hold && (req_valid !== 1'b1 || req_data !== req_hold_data))
          fail("request changed or withdrawn before its transfer");
        if (res_hold && (res_valid !== 1'b1 || res_data !== res_hold_data ||
                         res_status !== res_hold_status))
          fail("result changed or withdrawn before its transfer");
      end

      if (core_in_reset && (req_valid !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("req_valid %b or res_valid %b high %0d edges after rst_n fell",
                       req_valid, res_valid, e - core_fall_edge));

      // The drain must not last much longer than DRAIN
      if (!core_in_reset && !drain_checked && e >= drain_end + DRAIN_SLACK) begin
        drain_checked = 1'b1;
        if (drain_accept_edge < 0 && beat_presented && !hdr_taken)
          fail($sformatf("no beat accepted %0d edges after the core reset for a drain of %0d",
                         e - core_rise_edge, core_drain));
      end
    end

    if (!core_in_reset && checking) begin
      // Latency as the specification counts it: the edges after the last beat at which
      // req_ready is high, no earlier request is waiting and the context's previous
      // occupant has retired
      if (request_queue.size() > 0 && req_ready === 1'b1) begin
        int unsigned waiting;
        waiting = request_queue[0].number;
        if (packet_first_request[int'(waiting % RECORDS)] < 0 &&
            (waiting < CONTEXTS || packets_retired > waiting - CONTEXTS))
          packet_counted_latency[int'(waiting % RECORDS)] += 1;
      end
      if (res_taken)
        result_transfer(e);
      if (rsp_valid === 1'b1)
        response_arrives(e, rsp_data);
      if (req_taken)
        request_transfer(e);
      if (hdr_taken)
        accept_beat(e, beat_queue[0]);

      // A packet that can retire must show its result
      if (packets_retired < packets_made && !overdue_reported) begin
        longint due;
        due = retire_due(packets_retired, e);
        if (due != NEVER) begin
          if (res_ready_high_since > due)
            due = res_ready_high_since;
          if (e > due + RETIRE_BOUND && !res_taken) begin
            fail($sformatf("packet %0d could retire from edge %0d but has no result", packets_retired,
                           due));
            overdue_reported = 1'b1;
          end
        end
      end
    end

    req_hold        = (req_valid === 1'b1) && (req_ready !== 1'b1);
    req_hold_data   = req_data;
    res_hold        = (res_valid === 1'b1) && (res_ready !== 1'b1);
    res_hold_data   = res_data;
    res_hold_status = res_status;
    if (res_ready !== 1'b1)
      res_ready_high_since = e + 1;
  endtask

  // Inputs change at the falling edge and are sampled just before the rising edge, in the
  // clock's own time steps. Each time step evaluates the whole design, so none is added.
  task automatic run_core_side();
    int  period_ps;
    real high_ns;
    real low_ns;
    period_ps = int'(clock_period_ns * 1000.0);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      if (edge_number > 0)
        core_sample();
      clk          = 1'b1;
      edge_number  = edge_number + 1;
      core_edge_ns = $realtime;
      if (edge_number > 1)
        -> core_sampled;

      #(high_ns);
      clk = 1'b0;
      core_drive();
    end
  endtask

  // ==========================================================================
  // Register ring: driver
  // ==========================================================================

  typedef struct {
    logic        valid;
    logic [31:0] data;
    logic        frame_start;
    logic        handover;
    logic        unspaced;
  } ring_word_t;

  ring_word_t ring_words [$];
  logic       ring_pin_request;
  longint     last_handover_edge;
  longint     last_handover_core_edge;
  int         last_handover_kind;
  int         last_template_address;
  int         last_template_word;
  int         handovers_taken;
  int         handovers_ignored;

  function automatic void ring_push(input logic valid, input logic [31:0] data,
                                    input logic frame_start, input logic handover,
                                    input logic unspaced);
    ring_word_t word;
    word.valid       = valid;
    word.data        = data;
    word.frame_start = frame_start;
    word.handover    = handover;
    word.unspaced    = unspaced;
    ring_words.push_back(word);
  endfunction

  function automatic logic is_handover(input logic [15:0] address);
    return address >= REG_TEMPLATE_WRITE && address <= REG_DRAIN;
  endfunction

  // One frame: header word then the data words, back to back
  function automatic void ring_frame(input int hop, input logic read, input logic response,
                                     input logic [15:0] address, input logic [31:0] values [$],
                                     input logic unspaced);
    logic [31:0] header;
    header = {8'(hop), read, response, 6'(values.size()), address};
    ring_push(1'b1, header, 1'b1, 1'b0, unspaced);
    foreach (values[k])
      ring_push(1'b1, values[k], 1'b0,
                hop == 0 && !read && !response && is_handover(address + 16'(k)), 1'b0);
  endfunction

  function automatic void ring_idle(input int count);
    for (int i = 0; i < count; i++)
      ring_push(1'b0, $urandom(), 1'b0, 1'b0, 1'b0);
  endfunction

  // Delays a frame whose handover would come less than four ring cycles after the last
  function automatic logic ring_spacing_ok(input longint m);
    int j;
    j = 0;
    while (j < ring_words.size() && (j == 0 || !ring_words[j].frame_start)) begin
      if (ring_words[j].handover && (m + j) - last_handover_edge < HANDOVER_RING_CYCLES)
        return 1'b0;
      j = j + 1;
    end
    return 1'b1;
  endfunction

  task automatic ring_drive();
    longint m;
    m = ring_edge_number + 1;
    if (ring_rst_n !== ring_pin_request)
      ring_pin_change_ns = $realtime;
    ring_rst_n = ring_pin_request;
    if (ring_words.size() > 0 &&
        (!ring_words[0].frame_start || ring_words[0].unspaced || ring_spacing_ok(m))) begin
      ring_in_valid = ring_words[0].valid;
      ring_in_data  = ring_words[0].data;
      void'(ring_words.pop_front());
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data  = $urandom();
    end
  endtask

  // ==========================================================================
  // Register ring: node model and output check
  // ==========================================================================

  typedef struct {
    int          kind;
    logic [31:0] data;
    logic [31:0] care;
    logic        capture;
  } ring_expect_t;

  ring_expect_t ring_expect;
  logic         ring_pin_level;
  logic         ring_pin_low;
  longint       ring_fall_edge;
  longint       ring_rise_edge;
  logic         frame_active;
  int           frame_kind;
  int           frame_index;
  int           frame_count;
  logic [15:0]  frame_address;
  logic [31:0]  ring_line [4];
  logic [13:0]  ring_timeout;
  logic [15:0]  ring_drain;
  logic [31:0]  ring_enable;
  logic [31:0]  ring_captures [$];

  localparam int FRAME_PASS  = 0;
  localparam int FRAME_WRITE = 1;
  localparam int FRAME_READ  = 2;

  function automatic void ring_node_reset();
    frame_active = 1'b0;
    for (int i = 0; i < 4; i++)
      ring_line[i] = '0;
    ring_timeout = 14'(TIMEOUT_DEFAULT);
    ring_drain   = 16'(DRAIN_DEFAULT);
    ring_enable  = '0;
    // A line not yet acknowledged may be lost
    if (last_handover_kind == 4 && ring_fall_edge - last_handover_edge <= HANDOVER_RING_CYCLES)
      template_maybe_lost(last_template_address, last_template_word);
    last_handover_edge = -100;
  endfunction

  function automatic void ring_register_write(input logic [15:0] address, input logic [31:0] data,
                                              input longint m);
    longint spacing;
    if (address <= 16'h0003) begin
      ring_line[address[1:0]] = data;
      return;
    end
    if (!is_handover(address))
      return;
    spacing = m - last_handover_edge;
    if (spacing <= 1) begin
      handovers_ignored = handovers_ignored + 1;
      return;
    end
    if (spacing < HANDOVER_RING_CYCLES)
      fail("bench: handover words closer than four ring cycles");
    last_handover_edge      = m;
    last_handover_core_edge = edge_number;
    if (verbose)
      note($sformatf("handover to %h of %h at core edge %0d", address, data, edge_number));
    last_handover_kind      = int'(address);
    handovers_taken         = handovers_taken + 1;
    case (address)
      REG_TEMPLATE_WRITE: begin
        if (data[10:8] <= 3'd4) begin
          last_template_address = int'(data[7:0]);
          last_template_word    = int'(data[10:8]);
          template_update(int'(data[7:0]), int'(data[10:8]),
                          {ring_line[3], ring_line[2], ring_line[1], ring_line[0]}, edge_number);
        end
      end
      REG_LOOKUP_ENABLE: begin
        ring_enable = data & 32'h0000_3f0f;
        enable_update(int'(data[13:8]), data[3:0], edge_number);
      end
      REG_TIMEOUT: begin
        ring_timeout = data[13:0];
        timeout_update(int'(data[13:0]), edge_number);
      end
      REG_DRAIN: begin
        ring_drain = data[15:0];
        core_drain = int'(data[15:0]);
      end
      default: ;
    endcase
  endfunction

  function automatic ring_expect_t ring_register_read(input logic [15:0] address, input longint m);
    ring_expect_t x;
    x.kind    = EXPECT_WORD;
    x.data    = '0;
    x.care    = 32'hffff_ffff;
    x.capture = 1'b1;
    case (address)
      16'h0000, 16'h0001, 16'h0002, 16'h0003: x.data = ring_line[address[1:0]];
      REG_TEMPLATE_WRITE: x.data = '0;
      REG_LOOKUP_ENABLE:  x.data = ring_enable;
      REG_TIMEOUT:        x.data = {18'b0, ring_timeout};
      REG_DRAIN:          x.data = {16'b0, ring_drain};
      REG_DROP_COUNT:     x.care = 32'hffff_0000;
      REG_TIMEOUT_COUNT:  x.care = 32'hffff_0000;
      REG_STATUS:
        if (m - last_handover_edge <= 2 * HANDOVER_RING_CYCLES)
          x.care = 32'hffff_fffe;
      default: ;
    endcase
    return x;
  endfunction

  function automatic ring_expect_t ring_node_word(input longint m, input logic valid,
                                                  input logic [31:0] data);
    ring_expect_t x;
    x.kind    = EXPECT_IDLE;
    x.data    = '0;
    x.care    = 32'hffff_ffff;
    x.capture = 1'b0;
    if (!valid) begin
      frame_active = 1'b0;
      return x;
    end
    if (!frame_active) begin
      frame_index   = 0;
      frame_count   = int'(data[21:16]);
      frame_address = data[15:0];
      frame_active  = frame_count != 0;
      if (data[22]) begin
        frame_kind = FRAME_PASS;
        x.kind     = EXPECT_WORD;
        x.data     = data;
      end else if (data[31:24] != 8'd0) begin
        frame_kind = FRAME_PASS;
        x.kind     = EXPECT_WORD;
        x.data     = {data[31:24] - 8'd1, data[23:0]};
      end else if (!data[23]) begin
        frame_kind = FRAME_WRITE;
      end else begin
        frame_kind = FRAME_READ;
        x.kind     = EXPECT_WORD;
        x.data     = {data[31:23], 1'b1, data[21:0]};
      end
      return x;
    end
    case (frame_kind)
      FRAME_PASS: begin
        x.kind = EXPECT_WORD;
        x.data = data;
      end
      FRAME_WRITE:
        ring_register_write(frame_address + 16'(frame_index), data, m);
      default:
        x = ring_register_read(frame_address + 16'(frame_index), m);
    endcase
    frame_index = frame_index + 1;
    if (frame_index == frame_count)
      frame_active = 1'b0;
    return x;
  endfunction

  task automatic ring_sample();
    longint       m;
    ring_expect_t x;
    m = ring_edge_number + 1;

    if (ring_rst_n !== ring_pin_level) begin
      ring_pin_level = ring_rst_n;
      if (ring_rst_n === 1'b0) begin
        ring_pin_low   = 1'b1;
        ring_fall_edge = m;
      end else begin
        ring_pin_low   = 1'b0;
        ring_rise_edge = m;
      end
    end

    // Output of the previous ring edge
    case (ring_expect.kind)
      EXPECT_IDLE:
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid high where the ring output must be idle (data %h)",
                         ring_out_data));
      EXPECT_WORD: begin
        ring_words_checked = ring_words_checked + 1;
        if (ring_out_valid !== 1'b1)
          fail($sformatf("ring output word %h missing", ring_expect.data));
        else if (((ring_out_data ^ ring_expect.data) & ring_expect.care) !== 32'h0)
          fail($sformatf("ring output expected %h (bits %h) seen %h", ring_expect.data,
                         ring_expect.care, ring_out_data));
        if (ring_expect.capture)
          ring_captures.push_back(ring_out_data);
      end
      default: ;
    endcase

    // Word taken at this ring edge
    x.kind    = EXPECT_ANY;
    x.data    = '0;
    x.care    = '0;
    x.capture = 1'b0;
    if (ring_pin_low) begin
      if (m >= ring_fall_edge + 2) begin
        if (m == ring_fall_edge + 2)
          ring_node_reset();
        x.kind = EXPECT_IDLE;
      end
    end else if (m < ring_rise_edge + 2) begin
      x.kind = EXPECT_IDLE;
    end else begin
      x = ring_node_word(m, ring_in_valid, ring_in_data);
    end
    ring_expect = x;
  endtask

  // The ring clock starts out of phase with the core clock; the two are asynchronous
  task automatic run_ring_side();
    #(3.31);
    forever begin
      #(ring_period_ns / 2.0);
      if (ring_edge_number > 0)
        ring_sample();
      ring_clk         = 1'b1;
      ring_edge_number = ring_edge_number + 1;
      if (ring_edge_number > 1)
        -> ring_sampled;

      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      ring_drive();
    end
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(core_sampled);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(ring_sampled);
  endtask

  task automatic wait_past_edge(input longint e);
    while (edge_number <= e)
      @(core_sampled);
  endtask

  task automatic wait_ring_idle();
    while (ring_words.size() > 0 || frame_active)
      @(ring_sampled);
    wait_ring_cycles(2);
  endtask

  task automatic wait_handover_settled();
    wait_ring_idle();
    wait_past_edge(last_handover_core_edge + HANDOVER_CYCLES + 2);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] values [$]);
    ring_frame(0, 1'b0, 1'b0, address, values, 1'b0);
  endtask

  function automatic logic [639:0] random_template();
    logic [639:0] value;
    logic [6:0]   source;
    logic [7:0]   mask;
    for (int i = 0; i < 40; i++) begin
      if (chance(20))
        source = 7'($urandom_range(WINDOW_BYTES, 127));
      else
        source = 7'($urandom_range(0, WINDOW_BYTES - 1));
      mask = chance(50) ? 8'hff : 8'($urandom());
      value[15*i +: 15] = {mask, source};
    end
    value[639:600] = {$urandom(), 8'($urandom())};
    return value;
  endfunction

  // Full masks on sources at the window edges and beyond
  function automatic logic [639:0] edge_template(input logic [639:0] line, input int lookup);
    logic [639:0] value;
    int           source;
    value = line;
    for (int i = 0; i < 40; i++) begin
      case ((i + 11 * lookup) % 8)
        0:       source = WINDOW_BYTES - 1;
        1:       source = WINDOW_BYTES;
        2:       source = 127;
        3:       source = 31;
        4:       source = 32;
        5:       source = 63;
        6:       source = 0;
        default: source = $urandom_range(0, 127);
      endcase
      value[15*i +: 15] = {8'hff, 7'(source)};
    end
    return value;
  endfunction

  // Full masks, key byte i from window byte (i + address) mod WINDOW_BYTES, so that
  // WINDOW_BYTES lines at consecutive addresses take every key byte from every window byte
  function automatic logic [639:0] sweep_template(input logic [639:0] line, input int address);
    logic [639:0] value;
    value = line;
    for (int i = 0; i < 40; i++)
      value[15*i +: 15] = {8'hff, 7'((i + address) % WINDOW_BYTES)};
    return value;
  endfunction

  localparam int TEMPLATE_RANDOM  = 0;
  localparam int TEMPLATE_CLEARED = 1;
  localparam int TEMPLATE_EDGES   = 2;
  localparam int TEMPLATE_SWEEP   = 3;

  function automatic void push_template_frames(input int profile, input int lookup,
                                               input logic [639:0] value);
    logic [31:0] words [$];
    for (int k = 0; k < TEMPLATE_WORDS; k++) begin
      words.delete();
      for (int i = 0; i < 4; i++)
        words.push_back(value[128*k + 32*i +: 32]);
      words.push_back({21'b0, 3'(k), 6'(profile), 2'(lookup)});
      ring_frame(0, 1'b0, 1'b0, REG_LINE0, words, 1'b0);
    end
  endfunction

  // ==========================================================================
  // Step bodies
  // ==========================================================================

  int           step_kind;
  int           step_first;
  int           step_second;
  int           step_third;
  logic [31:0]  step_values [$];
  logic         step_pending;
  event         step_requested;
  event         step_finished;

  task automatic ring_read_body(input logic [15:0] address, input int count);
    logic [31:0] dummy [$];
    for (int i = 0; i < count; i++)
      dummy.push_back($urandom());
    ring_captures.delete();
    ring_frame(0, 1'b1, 1'b0, address, dummy, 1'b0);
    while (ring_captures.size() < count)
      @(ring_sampled);
    step_values = ring_captures;
    ring_captures.delete();
    ring_reads_checked = ring_reads_checked + 1;
  endtask

  // Enable changes hold new headers of the profile until the core has the new mask
  task automatic set_enable_body(input int profile, input logic [3:0] mask);
    logic [31:0] words [$];
    profile_lock[profile] = 1'b1;
    while (first_beat_waiting(profile))
      @(core_sampled);
    words.push_back({18'b0, 6'(profile), 4'b0, mask});
    ring_write(REG_LOOKUP_ENABLE, words);
    wait_handover_settled();
    profile_lock[profile] = 1'b0;
  endtask

  task automatic set_register_body(input logic [15:0] address, input int value);
    logic [31:0] words [$];
    words.push_back(32'(value));
    ring_write(address, words);
    wait_handover_settled();
  endtask

  // A random template, the current one with bits cleared, or one on the window edges
  task automatic template_body(input int profile, input int lookup, input int source);
    logic [639:0] value;
    value = random_template();
    case (source)
      TEMPLATE_CLEARED: value = value & template_current[profile * 4 + lookup];
      TEMPLATE_EDGES:   value = edge_template(value, lookup);
      TEMPLATE_SWEEP:   value = sweep_template(value, profile * 4 + lookup);
      default: ;
    endcase
    push_template_frames(profile, lookup, value);
  endtask

  // The loop runs on the mask so that it stays a loop in the compiled bench
  task automatic program_profile_body(input int profile, input logic [3:0] mask);
    logic [3:0] remaining;
    int         lookup;
    remaining = mask;
    lookup    = 0;
    while (remaining != 4'b0) begin
      if (remaining[0])
        template_body(profile, lookup, TEMPLATE_RANDOM);
      remaining = remaining >> 1;
      lookup    = lookup + 1;
    end
    set_enable_body(profile, mask);
  endtask

  // Nothing in flight: every header taken, every packet retired, every response sent
  task automatic wait_quiet_body(input int limit);
    int waited;
    waited = 0;
    while (beat_queue.size() > 0 || request_queue.size() > 0 || packets_retired != packets_made ||
           response_queue.size() > 0) begin
      @(core_sampled);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d beats, %0d requests, %0d of %0d packets retired, %0d responses",
                       limit, beat_queue.size(), request_queue.size(), packets_retired,
                       packets_made, response_queue.size()));
        return;
      end
    end
    wait_cycles(100);
  endtask

  // Counters are read when nothing has moved for a while, so the values are exact
  task automatic check_counters_body();
    ring_read_body(REG_DROP_COUNT, 2);
    if (int'(step_values[0][15:0]) != drop_count)
      fail($sformatf("DROP_COUNT reads %0d, expected %0d", step_values[0][15:0], drop_count));
    if (int'(step_values[1][15:0]) != timeout_count)
      fail($sformatf("TIMEOUT_COUNT reads %0d, expected %0d", step_values[1][15:0], timeout_count));
    drop_count    = int'(step_values[0][15:0]);
    timeout_count = int'(step_values[1][15:0]);
  endtask

  task automatic stop_traffic_body();
    traffic_on = 1'b0;
    while (beat_queue.size() > 0)
      @(core_sampled);
  endtask

  // Both resets are low from time zero; the ring leaves reset first. DRAIN is written while
  // the core is still in reset, which keeps it, unless the default drain is asked for.
  task automatic start_run_body(input int profiles, input logic [3:0] mask);
    wait_ring_cycles(4);
    ring_pin_request = 1'b1;
    wait_ring_cycles(3);
    if (startup_drain != DRAIN_DEFAULT)
      set_register_body(REG_DRAIN, startup_drain);
    core_pin_request = 1'b1;
    for (int p = 0; p < profiles; p++)
      program_profile_body(p, mask);
    wait_past_edge(drain_end + DRAIN_SLACK + 2);
  endtask

  task automatic send_packet_body(input int profile, input int beats);
    push_header(profile, random64(), beats, 0);
    while (beat_queue.size() > 0)
      @(core_sampled);
  endtask

  // rst_n low for a while, then a beat in the first cycle after it: a tail or a header
  task automatic core_reset_body(input int cycles, input logic tail_first);
    response_hold = 1'b1;
    wait_cycles(1);
    core_pin_request = 1'b0;
    wait_cycles(cycles);
    traffic_on = 1'b0;
    beat_queue.delete();
    beat_presented  = 1'b0;
    beat_gap_loaded = 1'b0;
    hdr_taken       = 1'b0;
    if (tail_first)
      push_beat(random256(), 1'b0, 1'b1, random64(), 6'($urandom()), 0);
    push_header(0, random64(), 2, 0);

    // Responses at every edge until the reset ends and at that edge, then the late ones
    responses_forced = RELEASE_EDGES + 1;
    core_pin_request = 1'b1;
    wait_cycles(3);
    response_hold = 1'b0;

    // The tag left in the request register, answered just after the drain, finds its slot FREE
    if (!$isunknown(reset_request_tag))
      schedule_response(drain_end + 1, {reset_request_tag, 2'b01, random64() | 64'h1});
  endtask

  // ring_rst_n low for six ring cycles with new headers held back, then accesses right after it
  task automatic ring_reset_body(input logic handover_before);
    first_beat_pause = 1'b1;
    while (beat_presented && beat_queue[0].first)
      @(core_sampled);
    if (handover_before) begin
      template_body(0, 3, TEMPLATE_RANDOM);
      while (ring_words.size() > 0)
        @(ring_sampled);
    end else begin
      ring_write(REG_LINE0, '{$urandom(), $urandom(), $urandom(), $urandom()});
      ring_write(REG_LINE0, '{$urandom(), $urandom(), $urandom(), $urandom()});
      wait_ring_cycles(3);
    end
    note($sformatf("ring reset with %0d handovers taken", handovers_taken));
    ring_pin_request = 1'b0;
    wait_ring_cycles(6);
    ring_words.delete();

    // Words in the first two ring cycles are dropped, the frame in the third is read
    ring_push(1'b1, 32'h00c0_0006, 1'b0, 1'b0, 1'b0);
    ring_push(1'b1, 32'h0000_0000, 1'b0, 1'b0, 1'b0);
    ring_frame(0, 1'b1, 1'b0, REG_LINE0, '{0, 0, 0, 0, 0, 0, 0, 0}, 1'b1);
    push_header(0, random64(), 1, 0);
    ring_pin_request = 1'b1;
    @(posedge ring_rst_n);
    first_beat_pause = 1'b0;
    wait_ring_idle();
  endtask

  // ==========================================================================
  // Step process
  // ==========================================================================

  // Test steps run in one process so that the code of each is built once
  localparam int STEP_RING_READ        = 1;
  localparam int STEP_PROGRAM_TEMPLATE = 2;
  localparam int STEP_PROGRAM_PROFILE  = 3;
  localparam int STEP_SET_ENABLE       = 4;
  localparam int STEP_SET_REGISTER     = 5;
  localparam int STEP_CHECK_COUNTERS   = 6;
  localparam int STEP_WAIT_QUIET       = 7;
  localparam int STEP_STOP_TRAFFIC     = 8;
  localparam int STEP_START_RUN        = 9;
  localparam int STEP_SEND_PACKET      = 10;
  localparam int STEP_CORE_RESET       = 11;
  localparam int STEP_RING_RESET       = 12;

  task automatic call_step(input int kind, input int first, input int second, input int third);
    step_kind    = kind;
    step_first   = first;
    step_second  = second;
    step_third   = third;
    step_pending = 1'b1;
    -> step_requested;
    while (step_pending)
      @(step_finished);
  endtask

  task automatic run_steps();
    forever begin
      while (!step_pending)
        @(step_requested);
      case (step_kind)
        STEP_RING_READ:        ring_read_body(16'(step_first), step_second);
        STEP_PROGRAM_TEMPLATE: begin
          template_body(step_first, step_second, step_third % 4);
          if (step_third < 4)
            wait_ring_idle();
        end
        STEP_PROGRAM_PROFILE:  program_profile_body(step_first, 4'(step_second));
        STEP_SET_ENABLE:       set_enable_body(step_first, 4'(step_second));
        STEP_SET_REGISTER:     set_register_body(16'(step_first), step_second);
        STEP_CHECK_COUNTERS:   check_counters_body();
        STEP_WAIT_QUIET:       wait_quiet_body(step_first);
        STEP_STOP_TRAFFIC:     stop_traffic_body();
        STEP_START_RUN:        start_run_body(step_first, 4'(step_second));
        STEP_SEND_PACKET:      send_packet_body(step_first, step_second);
        STEP_CORE_RESET:       core_reset_body(step_first, 1'(step_second));
        STEP_RING_RESET:       ring_reset_body(1'(step_first));
        default:               fail($sformatf("bench: unknown step %0d", step_kind));
      endcase
      step_pending = 1'b0;
      -> step_finished;
    end
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic ring_read(input logic [15:0] address, input int count,
                           output logic [31:0] values [$]);
    call_step(STEP_RING_READ, int'(address), count, 0);
    values = step_values;
  endtask

  task automatic program_random_template(input int profile, input int lookup);
    call_step(STEP_PROGRAM_TEMPLATE, profile, lookup, TEMPLATE_RANDOM);
  endtask

  // Frames queued at the full ring rate; the test goes on while they are sent
  task automatic queue_template(input int profile, input int lookup, input int source);
    call_step(STEP_PROGRAM_TEMPLATE, profile, lookup, source + 4);
  endtask

  task automatic program_profile(input int profile, input logic [3:0] mask);
    call_step(STEP_PROGRAM_PROFILE, profile, int'(mask), 0);
  endtask

  task automatic set_enable(input int profile, input logic [3:0] mask);
    call_step(STEP_SET_ENABLE, profile, int'(mask), 0);
  endtask

  task automatic set_timeout(input int value);
    call_step(STEP_SET_REGISTER, int'(REG_TIMEOUT), value, 0);
  endtask

  task automatic set_drain(input int value);
    call_step(STEP_SET_REGISTER, int'(REG_DRAIN), value, 0);
  endtask

  task automatic check_counters();
    call_step(STEP_CHECK_COUNTERS, 0, 0, 0);
  endtask

  task automatic wait_quiet(input int limit);
    call_step(STEP_WAIT_QUIET, limit, 0, 0);
  endtask

  task automatic stop_traffic();
    call_step(STEP_STOP_TRAFFIC, 0, 0, 0);
  endtask

  task automatic start_run(input int profiles, input logic [3:0] mask);
    call_step(STEP_START_RUN, profiles, int'(mask), 0);
  endtask

  task automatic send_lone_packet(input int profile, input int beats);
    call_step(STEP_SEND_PACKET, profile, beats, 0);
  endtask

  task automatic core_reset_pulse(input int cycles, input logic tail_first);
    call_step(STEP_CORE_RESET, cycles, int'(tail_first), 0);
  endtask

  task automatic ring_reset_pulse(input logic handover_before);
    call_step(STEP_RING_RESET, int'(handover_before), 0, 0);
  endtask

  task automatic finish_traffic(input int limit);
    stale_percent     = 0;
    near_miss_percent = 0;
    stop_traffic();
    wait_quiet(limit);
    check_counters();
  endtask

  task automatic traffic_defaults();
    traffic_on          = 1'b0;
    beat_pattern.delete();
    beat_pattern_index  = 0;
    beats_min           = 1;
    beats_max           = 3;
    header_gap_max      = 0;
    beat_gap_max        = 0;
    abandon_percent     = 0;
    stray_percent       = 0;
    req_ready_percent   = 100;
    req_ready_run_max   = 1;
    req_ready_force     = -1;
    res_ready_percent   = 100;
    res_ready_run_max   = 1;
    res_ready_force     = -1;
    latency_min         = ROUND_TRIP;
    latency_max         = ROUND_TRIP;
    latency_grouped     = 1'b0;
    no_response_percent = 0;
    duplicate_percent   = 0;
    near_miss_percent   = 0;
    stale_percent       = 0;
    error_percent       = 10;
    hit_percent         = 45;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Full rate, four lookups, every response 1,020 cycles after its request
  task automatic test_workload();
    real ratio;
    start_run(2, 4'hf);
    active_profiles = '{0, 1};
    beat_pattern    = '{3, 3, 3, 1};
    latency_checked = 1'b1;
    measure_from    = 512;
    measure_to      = 1536;
    traffic_on      = 1'b1;
    while (packets_made <= measure_to)
      @(core_sampled);
    finish_traffic(20000);
    if (measure_end_edge > measure_start_edge) begin
      ratio = real'(measure_end_edge - measure_start_edge) / real'(measure_to - measure_from);
      $display("FIGURE cycles_per_packet %0.4f", ratio);
      $display("FIGURE workload_start_ns %0.1f", measure_start_ns);
      $display("FIGURE workload_end_ns %0.1f", measure_end_ns);
      if (measure_end_edge - measure_start_edge > 4 * longint'(measure_to - measure_from))
        fail($sformatf("%0d headers took %0d cycles, more than four cycles each",
                       measure_to - measure_from, measure_end_edge - measure_start_edge));
    end else begin
      fail("throughput window not reached");
    end
  endtask

  // Saturated one-, two- and three-beat streams, each then under request back-pressure
  task automatic test_streams();
    int unsigned start;
    start_run(2, 4'hf);
    active_profiles = '{0, 1};
    latency_grouped = 1'b1;
    traffic_on      = 1'b1;
    for (int beats = 1; beats <= 3; beats++) begin
      // Requests left over from the back-pressure drain first, since at full rate a backlog
      // would never shrink and every packet would wait behind an earlier request
      traffic_on         = 1'b0;
      req_ready_percent  = 100;
      req_ready_run_max  = 1;
      while (beat_queue.size() > 0 || request_queue.size() > 0)
        @(core_sampled);
      wait_cycles(4);
      beat_pattern       = '{beats};
      beat_pattern_index = 0;
      traffic_on         = 1'b1;
      start = packets_made;
      while (packets_made < start + 300)
        @(core_sampled);
      latency_checked    = 1'b1;
      measure_from       = packets_made + 8;
      measure_to         = packets_made + 108;
      measure_start_edge = 0;
      measure_end_edge   = 0;
      while (packets_made <= measure_to)
        @(core_sampled);
      latency_checked    = 1'b0;
      if (measure_end_edge - measure_start_edge > 4 * longint'(measure_to - measure_from))
        fail($sformatf("%0d-beat headers: 100 headers took %0d cycles", beats,
                       measure_end_edge - measure_start_edge));
      note($sformatf("%0d-beat headers: %0d cycles for 100 headers, latency up to %0d", beats,
                     measure_end_edge - measure_start_edge, latency_by_beats[beats]));

      // Keys wait in the FIFO while both window buffers fill
      req_ready_percent = 60;
      req_ready_run_max = 12;
      start = packets_made;
      while (packets_made < start + 150)
        @(core_sampled);
    end

    // Round trips around 1,020 cycles, so slots are answered just before their reuse is due
    req_ready_percent = 100;
    req_ready_run_max = 1;
    latency_grouped   = 1'b0;
    latency_min       = ROUND_TRIP - 2;
    latency_max       = ROUND_TRIP + 3;
    start = packets_made;
    while (packets_made < start + 300)
      @(core_sampled);
    finish_traffic(20000);
  endtask

  // Zero-lookup and one-lookup profiles are mixed in, so contexts turn over at different rates
  task automatic test_backpressure();
    start_run(2, 4'hf);
    program_profile(4, 4'b0101);
    program_profile(5, 4'b0001);
    program_profile(6, 4'b0010);

    // A lap of four-lookup packets answered with errors, then two laps in which every slot of
    // every context is once not looked up and must show code 00 with a zero word
    latency_min   = 20;
    latency_max   = 400;
    error_percent = 100;
    for (int i = 0; i < CONTEXTS; i++)
      push_header(i % 2, random64(), 1, 0);
    for (int i = 0; i < 2 * CONTEXTS; i++)
      push_header((i % 2 == i / CONTEXTS) ? 4 : 6, random64(), 1, 0);
    wait_quiet(6000);
    error_percent = 10;

    active_profiles   = '{0, 1, 4, 5, 50};
    latency_min       = 20;
    latency_max       = 1100;
    duplicate_percent = 5;
    near_miss_percent = 5;
    stale_percent     = 2;
    req_ready_percent = 70;
    req_ready_run_max = 8;
    res_ready_percent = 70;
    res_ready_run_max = 8;
    traffic_on        = 1'b1;
    wait_cycles(1000);

    // Results held while the contexts wrap: unretired data must survive
    res_ready_force = 0;
    wait_cycles(2500);
    res_ready_force = -1;
    wait_cycles(1000);

    // Requests held until the FIFO and the windows are full
    req_ready_force = 0;
    wait_cycles(600);
    req_ready_force = -1;
    wait_cycles(1000);

    // Both stall in long runs
    req_ready_run_max = 200;
    res_ready_run_max = 300;
    wait_cycles(2500);
    finish_traffic(20000);
  endtask

  task automatic plan(input int unsigned number, input int slot, input int latency);
    plan_latency[longint'(number) * 4 + slot] = latency;
  endtask

  // A slot answered before its packet is the head must not be reused early, and a response
  // from before a core reset that arrives after the drain can match a new packet
  task automatic test_reuse();
    int unsigned first;
    start_run(0, 4'h0);
    program_profile(0, 4'b0011);
    program_profile(1, 4'b0100);
    program_profile(2, 4'b0001);
    latency_min = 10;
    latency_max = 10;

    // Packet A waits for a late slot 1 while A+1 has slot 2 answered; A+257 needs that slot
    first = packets_made;
    plan(first, 1, 1500);
    push_header(0, random64(), 1, 0);
    push_header(1, random64(), 1, 0);
    for (int i = 0; i < 254; i++)
      push_header(30, random64(), 1, 0);
    push_header(2, random64(), 1, 0);
    push_header(1, random64(), 1, 0);
    push_header(0, random64(), 2, 0);
    wait_quiet(8000);
    check_counters();

    // A response with the tag that a response 15 reuses of its context late carries, the
    // occupant's generation plus one, is dropped and counted while the occupant waits
    first = packets_made;
    plan(first, 0, 300);
    push_header(0, random64(), 1, 0);
    while (request_queue.size() > 0 || beat_queue.size() > 0)
      @(core_sampled);
    schedule_response(edge_number + 1, {generation_of(first) + 4'd1, 2'd0, 8'(first % CONTEXTS),
                                        2'b01, random64() | 64'h1});
    wait_quiet(8000);
    check_counters();

    // The same at full rate with results held back now and then
    active_profiles   = '{0, 1, 2, 30};
    latency_min       = 200;
    latency_max       = 1300;
    res_ready_percent = 67;
    traffic_on        = 1'b1;
    wait_cycles(3000);
    stop_traffic();
    wait_quiet(20000);

    // A response with the tag of a packet from before a core reset, arriving after the drain,
    // is taken by the new packet of that tag, whose own response then comes too late
    set_drain(300);
    traffic_on = 1'b1;
    wait_cycles(500);
    core_reset_pulse(6, 1'b0);
    wait_quiet(8000);
    first = packets_made;
    plan(first, 0, 600);
    push_header(0, random64(), 1, 0);
    while (request_queue.size() > 0 || beat_queue.size() > 0)
      @(core_sampled);
    wait_cycles(50);
    schedule_response(edge_number + 1, {generation_of(first), 2'd0, 8'(first % CONTEXTS), 2'b01,
                                        random64() | 64'h1});
    wait_quiet(8000);
    check_counters();

    // A lookup enable for every profile, at the ring's handover rate, then one header each
    for (int p = 0; p < 64; p++)
      ring_write(REG_LOOKUP_ENABLE, '{{18'b0, 6'(p), 4'b0, 4'(p % 15 + 1)}});
    while (ring_words.size() > 0 || frame_active)
      @(ring_sampled);
    wait_past_edge(last_handover_core_edge + HANDOVER_CYCLES + 2);
    unwritten_allowed = 1'b1;
    latency_min       = 20;
    latency_max       = 200;
    for (int p = 0; p < 64; p++)
      push_header(p, random64(), 1 + p % 3, 0);
    wait_quiet(8000);
    check_counters();
  endtask

  task automatic test_timeouts();
    int unsigned number;
    int          timeout;
    timeout = 300;
    start_run(2, 4'hf);
    set_timeout(timeout);
    active_profiles = '{0, 1};
    latency_min     = 10;
    latency_max     = 250;

    // Packet 40 on context 40: a response that must be written, then responses one edge
    // before, at and one edge after the timeout
    for (int i = 0; i < 40; i++)
      push_header(i % 2, random64(), 1, 3);
    wait_quiet(5000);
    number = packets_made;
    plan(number, 0, timeout - TIMEOUT_MARGIN);
    plan(number, 1, timeout);
    plan(number, 2, -1);
    plan(number, 3, timeout + 1);
    send_lone_packet(0, 1);
    wait_quiet(5000);
    check_counters();

    // The same edges on slot 2 while the other slots are answered early
    for (int latency = timeout - 1; latency <= timeout + 1; latency++) begin
      number = packets_made;
      plan(number, 0, 20);
      plan(number, 1, 3);
      plan(number, 2, latency);
      plan(number, 3, 40);
      send_lone_packet(1, 2);
      wait_quiet(5000);
    end
    check_counters();

    // Each slot times out from its own issue, here under request back-pressure
    number = packets_made;
    plan(number, 0, -1);
    plan(number, 1, timeout - 1);
    plan(number, 2, timeout);
    plan(number, 3, timeout - 1);
    req_ready_force = 1;
    push_header(1, random64(), 2, 0);
    while (request_queue.size() != 3 || beat_queue.size() > 0)
      @(core_sampled);
    req_ready_force = 0;
    wait_cycles(timeout - 60);
    req_ready_force = -1;
    wait_quiet(5000);
    check_counters();

    // A stall longer than the timeout before the remaining requests
    number = packets_made;
    plan(number, 0, 50);
    plan(number, 3, timeout - 1);
    push_header(0, random64(), 3, 0);
    while (request_queue.size() != 3 || beat_queue.size() > 0)
      @(core_sampled);
    req_ready_force = 0;
    wait_cycles(2 * timeout);
    req_ready_force = -1;
    wait_quiet(5000);
    check_counters();

    // A sent slot times out on its own issue time while the later slots are held
    number = packets_made;
    plan(number, 0, timeout + 40);
    push_header(0, random64(), 1, 0);
    while (request_queue.size() != 3 || beat_queue.size() > 0)
      @(core_sampled);
    req_ready_force = 0;
    wait_cycles(timeout + 200);
    req_ready_force = -1;
    wait_quiet(5000);
    check_counters();

    // Traffic with lost, late and repeated responses
    latency_min         = 5;
    latency_max         = 2 * timeout + 1500;
    no_response_percent = 8;
    duplicate_percent   = 8;
    near_miss_percent   = 5;
    stale_percent       = 3;
    req_ready_percent   = 90;
    res_ready_percent   = 90;
    traffic_on          = 1'b1;
    wait_cycles(3000);
    finish_traffic(20000);

    // The default timeout again, with one lost response
    set_timeout(TIMEOUT_DEFAULT);
    no_response_percent = 0;
    duplicate_percent   = 0;
    latency_min         = 100;
    latency_max         = 100;
    plan(packets_made, 2, -1);
    send_lone_packet(0, 2);
    wait_quiet(5000);
    check_counters();
  endtask

  // TIMEOUT of 0 and its neighbours
  task automatic withhold(input int unsigned number, input logic [3:0] slots);
    for (int s = 0; s < 4; s++)
      if (slots[s])
        plan(number, s, -1);
  endtask

  // The withheld response, at last, as a hit with a non-zero word
  function automatic void release_response(input int unsigned number, input int slot);
    schedule_response(edge_number + 1, {generation_of(number), 2'(slot), 8'(number % CONTEXTS),
                                        2'b01, random64() | 64'h1});
  endfunction

  // Withheld slots must have timed out. The result must come within the bound after the last
  // of the slot timeouts, the edge by which TIMEOUT has reached the core, the answers and the
  // result ahead. The lower limit is checked at retirement.
  function automatic void check_timed_out(input int unsigned number, input logic [3:0] withheld,
                                          input int timeout, input longint in_effect);
    int     index;
    longint bound;
    index = int'(number % RECORDS);
    if (packet_result_edge[index] < 0) begin
      fail($sformatf("packet %0d has not retired", number));
      return;
    end
    bound = in_effect;
    for (int s = 0; s < 4; s++) begin
      if (withheld[s]) begin
        if (slot_state[index][s] != SLOT_TIMED_OUT)
          fail($sformatf("packet %0d slot %0d withheld but not timed out (state %0d)", number, s,
                         slot_state[index][s]));
        if (timeout_edge(slot_issue_edge[index][s], in_effect, timeout) > bound)
          bound = timeout_edge(slot_issue_edge[index][s], in_effect, timeout);
      end else if (slot_answer_edge[index][s] > bound) begin
        bound = slot_answer_edge[index][s];
      end
    end
    if (number > 0 && packet_result_edge[int'((number - 1) % RECORDS)] > bound)
      bound = packet_result_edge[int'((number - 1) % RECORDS)];
    bound = bound + TIMEOUT_RESULT_BOUND;
    if (verbose)
      note($sformatf("packet %0d with TIMEOUT %0d retired at edge %0d, bound %0d", number, timeout,
                     packet_result_edge[index], bound));
    if (packet_result_edge[index] > bound)
      fail($sformatf("packet %0d with TIMEOUT %0d retired at edge %0d, bound %0d", number,
                     timeout, packet_result_edge[index], bound));
  endfunction

  // Write of 0 as the four slots of a lone packet fall due, one edge apart from the second.
  // The requests are placed from the phase of the ring clock, so that the TIMEOUT data word
  // lands among the old time-outs. A slot that times out by edge W + 1 is judged with the old
  // value and any later one stays PENDING until its response.
  task automatic zero_while_due(input int timeout);
    logic [31:0] values [$];
    int unsigned number;
    int          index;
    int          lead [4];
    int          ring_target;
    int          must;
    int          may;
    int          counted;
    int          counted_before;
    longint      predicted;
    longint      handover;
    longint      fire;
    longint      target;
    number = packets_made;
    index  = int'(number % RECORDS);
    withhold(number, 4'b1111);
    req_ready_force = 0;
    push_header(0, random64(), 1, 0);
    while (request_queue.size() < 4 || beat_queue.size() > 0)
      @(core_sampled);
    wait_cycles(20);

    // Core edge at which a ring edge far enough ahead falls
    @(ring_sampled);
    ring_target = ring_edge_number + int'(real'(timeout + 60) * clock_period_ns / ring_period_ns) + 2;
    predicted   = edge_number + longint'($floor(($realtime - core_edge_ns +
                                                 real'(ring_target - ring_edge_number) * ring_period_ns) /
                                                clock_period_ns));

    // Old time-outs at predicted + 1, + 5, + 6 and + 7
    lead = '{1, 5, 6, 7};
    for (int s = 0; s < 4; s++) begin
      target = predicted + lead[s] - timeout - 2;
      if (edge_number >= target)
        fail($sformatf("bench: slot %0d request due at edge %0d, now %0d", s, target, edge_number));
      wait_past_edge(target - 2);
      req_ready_force = 1;
      @(core_sampled);
      req_ready_force = 0;
      if (slot_state[index][s] != SLOT_PENDING)
        fail($sformatf("bench: packet %0d slot %0d request not taken at edge %0d", number, s, target));
    end
    counted_before = timeout_count;

    // TIMEOUT data word at ring edge ring_target
    while (ring_edge_number < ring_target - 2)
      @(ring_sampled);
    ring_write(REG_TIMEOUT, '{32'd0});
    wait_ring_idle();
    handover = last_handover_core_edge;
    wait_past_edge(handover + timeout + 100);

    // W is handover + 4 or + 5: slots that time out by handover + 5 must have, and none after
    // handover + 6 may
    must = 0;
    may  = 0;
    fire = -1;
    for (int s = 0; s < 4; s++) begin
      if (slot_issue_edge[index][s] + timeout + 2 > fire + 1)
        fire = slot_issue_edge[index][s] + timeout + 2;
      else
        fire = fire + 1;
      if (fire <= handover + 5)
        must = must + 1;
      if (fire <= handover + 6)
        may = may + 1;
      if (verbose)
        note($sformatf("slot %0d issued at edge %0d, due at %0d under TIMEOUT %0d", s,
                       slot_issue_edge[index][s], fire, timeout));
    end
    if (must < 1 || may > 3)
      fail($sformatf("bench: TIMEOUT data word at edge %0d, predicted %0d, misses the due slots",
                     handover, predicted));

    // Every slot timed out, so the packet retired: the model has judged it with the old value
    if (packets_retired > number) begin
      fail($sformatf("packet %0d retired at edge %0d after a write of 0 at edge %0d, with %0d of its slots due from edge %0d",
                     number, packet_result_edge[index], handover, 4 - may, handover + 7));
      req_ready_force = -1;
      wait_quiet(2000);
      check_counters();
      return;
    end

    ring_read(REG_TIMEOUT_COUNT, 1, values);
    counted = (int'(values[0][15:0]) - counted_before) & 16'hffff;
    note($sformatf("TIMEOUT %0d to 0 handed over at edge %0d: %0d slots timed out, %0d to %0d allowed",
                   timeout, handover, counted, must, may));
    if (counted < must || counted > may)
      fail($sformatf("%0d slots of packet %0d timed out around a write of 0 at edge %0d, expected %0d to %0d",
                     counted, number, handover, must, may));
    for (int s = 0; s < counted && s < 4; s++)
      resolve_timed_out(number, s, handover + 5);
    check_counters();

    // Responses to every slot: the timed-out ones are dropped, the rest written
    for (int s = 0; s < 4; s++)
      release_response(number, s);
    req_ready_force = -1;
    wait_quiet(2000);
    for (int s = 0; s < 4; s++)
      if (slot_state[index][s] != ((s < counted) ? SLOT_TIMED_OUT : SLOT_ANSWERED))
        fail($sformatf("packet %0d slot %0d ends in state %0d after the write of 0", number, s,
                       slot_state[index][s]));
    check_counters();
  endtask

  task automatic test_timeout_off();
    logic [31:0] values [$];
    int unsigned number;
    int unsigned first;
    int          index;
    int          timed_out;
    int          expected;
    int          counted;
    int          accepted;
    int          retired;
    int          still;
    int          waited;
    longint      issue;
    longint      released;
    longint      in_effect;
    int          timeout;
    logic [3:0]  withheld [6];
    start_run(2, 4'hf);
    latency_min = 100;
    latency_max = 100;

    // Default TIMEOUT from reset
    number = packets_made;
    withhold(number, 4'b1010);
    send_lone_packet(0, 1);
    wait_quiet(5000);
    check_timed_out(number, 4'b1010, TIMEOUT_DEFAULT, 0);
    check_counters();

    // TIMEOUT of 1, every slot withheld, then responses around the limit
    set_timeout(1);
    number = packets_made;
    withhold(number, 4'b1111);
    send_lone_packet(1, 2);
    wait_quiet(2000);
    check_timed_out(number, 4'b1111, 1, 0);
    latency_min = 1;
    latency_max = 40;
    for (int i = 0; i < 24; i++)
      push_header(i % 2, random64(), 1 + i % 3, 0);
    wait_quiet(5000);
    check_counters();

    // TIMEOUT of 300, then 0 while the slots of the head fall due
    set_timeout(300);
    zero_while_due(300);

    // TIMEOUT set to 0 while two slots wait, which they then do across a wrap of the
    // issue-time counter. Slot 1 gets its response, slot 3 waits for a TIMEOUT of 1000.
    set_timeout(TIMEOUT_DEFAULT);
    latency_min = 100;
    latency_max = 100;
    number = packets_made;
    index  = int'(number % RECORDS);
    withhold(number, 4'b1010);
    send_lone_packet(0, 3);
    wait_cycles(300);
    set_timeout(0);
    ring_read(REG_TIMEOUT, 1, values);
    check_counters();
    counted = timeout_count;
    issue   = slot_issue_edge[index][1];
    wait_past_edge(issue + TIME_WRAP + 600);
    if (packets_retired != number)
      fail($sformatf("packet %0d retired while its slot 1 waits with TIMEOUT 0", number));
    check_counters();
    if (timeout_count != counted)
      fail($sformatf("TIMEOUT_COUNT moved from %0d to %0d with TIMEOUT 0", counted, timeout_count));
    note($sformatf("packet %0d slot 1 answered %0d cycles after its request", number,
                   edge_number + 1 - issue));
    release_response(number, 1);
    wait_cycles(50);
    if (slot_state[index][1] != SLOT_ANSWERED)
      fail($sformatf("packet %0d slot 1 not written with its response (state %0d)", number,
                     slot_state[index][1]));
    if (packets_retired != number)
      fail($sformatf("packet %0d retired while its slot 3 waits with TIMEOUT 0", number));

    // Slot 3 has waited over 2^15 cycles, and its elapsed time modulo 2^15 is below the new
    // value, so it times out only when that reaches 1000
    timeout = 1000;
    set_timeout(timeout);
    in_effect = last_handover_core_edge + TIMEOUT_EFFECT_EDGES;
    issue     = slot_issue_edge[index][3];
    if (in_effect - issue < TIME_WRAP || elapsed(in_effect, issue) >= timeout - 100)
      fail($sformatf("bench: packet %0d slot 3 has waited %0d cycles when TIMEOUT %0d arrives",
                     number, in_effect - issue, timeout));
    wait_quiet(3000);
    check_timed_out(number, 4'b1000, timeout, in_effect);
    note($sformatf("packet %0d slot 3: %0d cycles (%0d modulo 2^15) at TIMEOUT %0d, result at edge %0d, W + T + 5 is %0d",
                   number, in_effect - issue, elapsed(in_effect, issue), timeout,
                   packet_result_edge[index], in_effect - 2 + timeout + 5));
    if (slot_state[index][1] != SLOT_ANSWERED)
      fail($sformatf("packet %0d slot 1 not retired with its response (state %0d)", number,
                     slot_state[index][1]));
    check_counters();
    set_timeout(0);

    // Contexts fill behind a withheld response until intake stops
    latency_min = 20;
    latency_max = 200;
    first = packets_made;
    index = int'(first % RECORDS);
    withhold(first, 4'b0100);
    for (int i = 0; i < CONTEXTS + 44; i++)
      push_header(i % 2, random64(), 1 + i % 2, 0);
    still    = 0;
    waited   = 0;
    accepted = beats_accepted;
    while (still < 200 && waited < 8000) begin
      @(core_sampled);
      waited = waited + 1;
      if (beats_accepted == accepted && beat_presented)
        still = still + 1;
      else
        still = 0;
      accepted = beats_accepted;
    end
    if (still < 200)
      fail($sformatf("intake never stopped behind packet %0d: %0d of %0d packets retired",
                     first, packets_retired, packets_made));
    if (packets_made - packets_retired < CONTEXTS)
      fail($sformatf("intake stopped with %0d packets in flight, fewer than the contexts",
                     packets_made - packets_retired));
    note($sformatf("intake stopped with %0d packets in flight", packets_made - packets_retired));

    // Held beyond the default TIMEOUT
    accepted = beats_accepted;
    retired  = packets_retired;
    wait_cycles(3000);
    if (beats_accepted != accepted || packets_retired != retired)
      fail($sformatf("while packet %0d waits: %0d beats taken and %0d packets retired", first,
                     beats_accepted - accepted, packets_retired - retired));

    // Response, then every packet retires in order and intake resumes
    released = edge_number + 1;
    release_response(first, 2);
    while (beats_accepted == accepted && edge_number < released + 4000)
      @(core_sampled);
    if (beats_accepted == accepted)
      fail("intake did not resume after the withheld response");
    else
      note($sformatf("intake resumed %0d cycles after the withheld response",
                     edge_number - released));
    wait_quiet(20000);
    if (slot_state[index][2] != SLOT_ANSWERED)
      fail($sformatf("packet %0d slot 2 not retired with its response (state %0d)", first,
                     slot_state[index][2]));
    send_lone_packet(1, 1);
    wait_quiet(2000);
    check_counters();

    // TIMEOUT from 0 to 300 with slots pending: packets first and first + 1 are over it when
    // the value arrives, first + 3 and first + 4 are not, first + 5 is sent after it
    timeout  = 300;
    withheld = '{4'b0101, 4'b1111, 4'b0000, 4'b1000, 4'b0010, 4'b0001};
    latency_min = 20;
    latency_max = 20;
    timed_out = slots_timed_out;
    first = packets_made;
    for (int k = 0; k < 6; k++)
      withhold(first + k, withheld[k]);
    push_header(0, random64(), 1, 0);
    push_header(1, random64(), 2, 0);
    push_header(0, random64(), 1, 0);
    wait_cycles(2 * timeout);
    if (packets_retired != first)
      fail($sformatf("packet %0d retired with TIMEOUT 0", packets_retired));
    push_header(1, random64(), 3, 0);
    push_header(0, random64(), 1, 0);
    while (request_queue.size() > 0 || beat_queue.size() > 0)
      @(core_sampled);
    set_timeout(timeout);
    in_effect = last_handover_core_edge + TIMEOUT_EFFECT_EDGES;
    for (int k = 0; k < 5; k++)
      for (int s = 0; s < 4; s++)
        if (withheld[k][s] &&
            ((last_handover_core_edge - slot_issue_edge[int'((first + k) % RECORDS)][s] >= timeout) != (k < 2)))
          fail($sformatf("bench: packet %0d slot %0d is on the wrong side of TIMEOUT when it arrives",
                         first + k, s));
    push_header(1, random64(), 1, 0);
    wait_quiet(5000);
    expected = 0;
    for (int k = 0; k < 6; k++) begin
      check_timed_out(first + k, withheld[k], timeout, in_effect);
      expected = expected + $countones(withheld[k]);
    end
    note($sformatf("TIMEOUT %0d handed over at edge %0d: results of packets %0d to %0d at edges %0d %0d %0d %0d %0d %0d",
                   timeout, last_handover_core_edge, first, first + 5,
                   packet_result_edge[int'(first % RECORDS)],
                   packet_result_edge[int'((first + 1) % RECORDS)],
                   packet_result_edge[int'((first + 2) % RECORDS)],
                   packet_result_edge[int'((first + 3) % RECORDS)],
                   packet_result_edge[int'((first + 4) % RECORDS)],
                   packet_result_edge[int'((first + 5) % RECORDS)]));
    if (slots_timed_out - timed_out != expected)
      fail($sformatf("%0d slots timed out after TIMEOUT left 0, expected %0d",
                     slots_timed_out - timed_out, expected));
    check_counters();

    // Core reset alone in mid-traffic with TIMEOUT at 0, a tail beat and responses in the
    // first cycle after it and a ring read right behind it
    set_timeout(0);
    active_profiles = '{0, 1};
    latency_min     = 20;
    latency_max     = 300;
    withhold(packets_made + 20, 4'b0100);
    traffic_on = 1'b1;
    wait_cycles(600);
    core_reset_pulse(10, 1'b1);
    ring_read(REG_TIMEOUT, 1, values);
    if (values[0] != 32'd0)
      fail($sformatf("TIMEOUT reads %0d after a core reset, expected 0", values[0]));

    // The timeout stays off: the first packet after the drain waits for its slot 2 beyond
    // the default, while the contexts fill behind it
    plan(0, 2, -1);
    traffic_on = 1'b1;
    waited     = 0;
    while ((packets_made == 0 || slot_state[0][2] != SLOT_PENDING) && waited < 5000) begin
      @(core_sampled);
      waited = waited + 1;
    end
    if (waited >= 5000)
      fail("packet 0 did not send its slot 2 after the core reset");
    issue = slot_issue_edge[0][2];
    wait_past_edge(issue + TIMEOUT_DEFAULT + 200);
    traffic_on = 1'b0;
    if (packets_retired != 0)
      fail("packet 0 retired after the core reset while its slot 2 waits with TIMEOUT 0");
    check_counters();
    if (timeout_count != 0)
      fail($sformatf("TIMEOUT_COUNT is %0d after the core reset with TIMEOUT 0", timeout_count));
    note($sformatf("packet 0 after the core reset: slot 2 answered %0d cycles after its request, %0d packets in flight",
                   edge_number + 1 - issue, packets_made - packets_retired));
    release_response(0, 2);
    wait_quiet(20000);
    if (slot_state[0][2] != SLOT_ANSWERED)
      fail($sformatf("packet 0 slot 2 not retired with its response (state %0d)", slot_state[0][2]));
    check_counters();

    // Ring reset alone in mid-traffic with TIMEOUT at 0: the default of 2048 holds from the
    // edge at which the reset acts in the core, here for a head slot sent before it
    first = packets_made + 10;
    index = int'(first % RECORDS);
    withhold(first, 4'b0001);
    traffic_on = 1'b1;
    waited     = 0;
    while ((packets_made <= first || slot_state[index][0] != SLOT_PENDING) && waited < 5000) begin
      @(core_sampled);
      waited = waited + 1;
    end
    if (waited >= 5000)
      fail($sformatf("packet %0d did not send its slot 0", first));
    issue = slot_issue_edge[index][0];
    wait_past_edge(issue + 400);
    ring_reset_pulse(1'b0);
    in_effect = ring_fall_core_edge + RELEASE_EDGES + 2;
    ring_read(REG_TIMEOUT, 1, values);
    if (values[0] != 32'(TIMEOUT_DEFAULT))
      fail($sformatf("TIMEOUT reads %0d after a ring reset, expected %0d", values[0], TIMEOUT_DEFAULT));
    if (packets_retired > first)
      fail($sformatf("packet %0d retired before the ring reset with TIMEOUT 0", first));
    wait_past_edge(issue + TIMEOUT_DEFAULT + 100);
    stop_traffic();
    wait_quiet(20000);
    check_timed_out(first, 4'b0001, TIMEOUT_DEFAULT, in_effect);
    note($sformatf("packet %0d slot 0 sent at edge %0d, ring reset acts at edge %0d, result at edge %0d",
                   first, issue, in_effect - 2, packet_result_edge[index]));
    check_counters();
  endtask

  task automatic test_ring();
    logic [31:0]  values [$];
    logic [31:0]  words [$];
    start_run(3, 4'hf);
    active_profiles   = '{0, 1, 40, 41};
    latency_min       = 30;
    latency_max       = 600;
    req_ready_percent = 80;
    req_ready_run_max = 20;
    traffic_on        = 1'b1;
    wait_cycles(1000);

    // Template frames at the full ring rate in mid-traffic, for profile 2 while it is unused
    for (int j = 0; j < 4; j++)
      queue_template(2, j, TEMPLATE_RANDOM);
    wait_ring_idle();
    active_profiles.push_back(2);

    // Profile 0 rewritten with bits cleared while its packets wait in the FIFO
    req_ready_percent = 30;
    req_ready_run_max = 60;
    for (int j = 0; j < 4; j++)
      queue_template(0, j, TEMPLATE_CLEARED);
    wait_ring_idle();
    req_ready_percent = 90;
    req_ready_run_max = 4;
    wait_cycles(1000);

    // Safe sequence on profile 1 while its headers keep coming
    set_enable(1, 4'h0);
    for (int j = 0; j < 4; j++)
      program_random_template(1, j);
    set_enable(1, 4'b1011);
    wait_cycles(1000);

    // Frames for other nodes and responses pass
    words = '{32'h1234_5678, 32'hdead_beef};
    ring_frame(1, 1'b0, 1'b0, REG_TIMEOUT, words, 1'b0);
    ring_frame(3, 1'b1, 1'b0, REG_LINE0, words, 1'b0);
    ring_frame(0, 1'b1, 1'b1, REG_LINE0, words, 1'b0);
    ring_frame(0, 1'b0, 1'b1, REG_TIMEOUT, words, 1'b0);
    ring_frame(2, 1'b0, 1'b1, REG_TIMEOUT, words, 1'b0);
    wait_ring_idle();

    // Line registers, a frame cut short and unmapped addresses
    ring_write(REG_LINE0, '{32'h0101_0101, 32'h0202_0202, 32'h0303_0303, 32'h0404_0404});
    ring_frame(0, 1'b0, 1'b0, REG_LINE0, '{32'ha0a0_a0a0, 32'hb1b1_b1b1, 32'hc2c2_c2c2}, 1'b0);
    void'(ring_words.pop_back());
    ring_idle(1);
    ring_read(REG_LINE0, 4, values);
    ring_read(16'h000b, 2, values);
    ring_read(16'h1234, 1, values);
    ring_read(16'hfffe, 2, values);

    // Writes to read-only registers, unwritten bits, ignored template words
    ring_write(REG_DROP_COUNT, '{32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff});
    ring_write(REG_TIMEOUT, '{32'hffff_ffff});
    wait_ring_idle();
    ring_write(REG_DRAIN, '{32'hffff_ffff});
    wait_ring_idle();
    ring_read(REG_TIMEOUT, 2, values);
    ring_write(REG_TEMPLATE_WRITE, '{{21'b0, 3'd5, 8'd0}});
    wait_ring_idle();
    ring_write(REG_TEMPLATE_WRITE, '{{21'b0, 3'd7, 8'd4}});
    wait_ring_idle();
    set_timeout(1500);
    set_drain(2000);

    // A handover right behind another is ignored
    ring_frame(0, 1'b0, 1'b0, REG_LOOKUP_ENABLE, '{{18'b0, 6'd63, 8'h00}, 32'd777}, 1'b0);
    wait_handover_settled();
    ring_read(REG_LOOKUP_ENABLE, 3, values);

    // Counters while traffic runs: only the frame is checked
    ring_read(REG_DROP_COUNT, 3, values);
    wait_cycles(1000);
    finish_traffic(20000);
    ring_read(REG_STATUS, 1, values);
  endtask

  task automatic test_core_reset();
    logic [31:0] values [$];
    start_run(3, 4'hf);
    set_timeout(400);
    set_drain(1000);
    active_profiles   = '{0, 1, 2};
    latency_min       = 100;
    latency_max       = 600;
    req_ready_percent = 90;
    res_ready_percent = 90;
    traffic_on        = 1'b1;
    wait_cycles(1500);

    // Even handover count, a template line just handed over, a tail beat first
    if ((handovers_taken + TEMPLATE_WORDS) % 2 == 1)
      set_enable(2, 4'hf);
    queue_template(3, 1, TEMPLATE_RANDOM);
    while (ring_words.size() > 0)
      @(ring_sampled);
    wait_cycles(3);
    note($sformatf("core reset with %0d handovers taken", handovers_taken));
    core_reset_pulse(12, 1'b1);
    ring_read(REG_TIMEOUT, 2, values);
    wait_past_edge(drain_end - 2);
    traffic_on = 1'b1;
    wait_cycles(1500);

    // Odd handover count, a header in the first cycle
    if (handovers_taken % 2 == 0)
      set_enable(1, 4'b0110);
    wait_cycles(50);
    note($sformatf("core reset with %0d handovers taken", handovers_taken));
    core_reset_pulse(30, 1'b0);
    traffic_on = 1'b1;
    wait_cycles(1500);

    // A lost response times out after the TIMEOUT of 400 that the core kept
    stop_traffic();
    wait_quiet(20000);
    plan(packets_made, 1, -1);
    latency_min = 60;
    latency_max = 60;
    send_lone_packet(0, 1);
    wait_quiet(5000);
    check_counters();

    // Template and enable writes after the reset take effect
    program_random_template(0, 2);
    set_enable(1, 4'b1001);
    push_header(0, random64(), 3, 0);
    push_header(1, random64(), 1, 0);
    wait_quiet(5000);

    // One packet right after a reset
    req_ready_force = 1;
    latency_checked = 1'b1;
    core_reset_pulse(5, 1'b0);
    finish_traffic(20000);
  endtask

  task automatic test_ring_reset();
    start_run(2, 4'hf);
    set_timeout(1200);
    active_profiles   = '{0, 1};
    latency_min       = 50;
    latency_max       = 600;
    req_ready_percent = 90;
    res_ready_percent = 90;
    traffic_on        = 1'b1;
    wait_cycles(1200);

    // Even handover count, line frames in flight
    if (handovers_taken % 2 == 1)
      set_enable(1, 4'hf);
    ring_reset_pulse(1'b0);
    wait_cycles(1000);
    stop_traffic();
    wait_quiet(20000);
    check_counters();

    // The enables came back as zero: program them again
    for (int p = 0; p < 2; p++)
      set_enable(p, 4'hf);
    traffic_on = 1'b1;
    wait_cycles(1200);

    // Odd handover count, a template line just handed over
    if ((handovers_taken + TEMPLATE_WORDS) % 2 == 0)
      set_enable(1, 4'b0011);
    ring_reset_pulse(1'b1);
    wait_cycles(1000);
    stop_traffic();
    wait_quiet(20000);

    // The default TIMEOUT holds again: a lost response times out after 2048
    program_random_template(0, 3);
    for (int p = 0; p < 2; p++)
      set_enable(p, 4'hf);
    plan(packets_made, 0, -1);
    latency_min = 1500;
    latency_max = 1500;
    send_lone_packet(0, 2);
    wait_quiet(6000);
    check_counters();

    latency_min = 50;
    latency_max = 900;
    traffic_on  = 1'b1;
    wait_cycles(1200);
    finish_traffic(20000);
  endtask

  // Profiles of the crossbar sweep, clear of the unprogrammed profiles in the mixed traffic
  localparam int SWEEP_PROFILE = 34;

  task automatic test_edges();
    start_run(1, 4'hf);

    // Profiles of zero to four lookups
    program_profile(1, 4'b0001);
    program_profile(2, 4'b0011);
    program_profile(3, 4'b0111);
    program_profile(4, 4'b1010);
    program_profile(5, 4'b1000);
    for (int j = 0; j < 4; j++)
      queue_template(6, j, TEMPLATE_EDGES);
    set_enable(6, 4'hf);

    // One packet after the power-up drain, then after a long idle
    latency_checked = 1'b1;
    latency_min     = 40;
    latency_max     = 40;
    send_lone_packet(0, 1);
    wait_quiet(3000);
    wait_cycles(1500);
    send_lone_packet(0, 1);
    wait_quiet(3000);
    send_lone_packet(6, 3);
    wait_quiet(3000);
    latency_checked = 1'b0;

    // Short headers after long ones in both window buffers
    for (int i = 0; i < 24; i++)
      push_header(6, random64(), (i % 3 == 2) ? 3 : 1 + (i % 2), 0);
    push_header(6, random64(), 3, 0);
    push_header(6, random64(), 3, 0);
    push_header(6, random64(), 1, 0);
    push_header(6, random64(), 2, 0);
    push_header(6, random64(), 1, 5);
    wait_quiet(5000);

    // Beats after the third, abandoned headers and stray beats
    push_header(6, random64(), 4, 0);
    push_header(6, random64(), 5, 2);
    push_beat(random256(), 1'b1, 1'b0, random64(), 6'd6, 0);
    push_beat(random256(), 1'b0, 1'b0, random64(), 6'd1, 0);
    push_header(3, random64(), 2, 0);
    push_beat(random256(), 1'b0, 1'b1, random64(), 6'd2, 0);
    push_beat(random256(), 1'b0, 1'b0, random64(), 6'd2, 3);
    push_beat(random256(), 1'b1, 1'b0, random64(), 6'd4, 0);
    push_header(4, random64(), 1, 0);
    push_header(5, random64(), 3, 1);
    wait_quiet(5000);

    // Every key byte from every window byte, one header for each profile of the sweep
    for (int a = 4 * SWEEP_PROFILE; a < 4 * SWEEP_PROFILE + WINDOW_BYTES; a++)
      queue_template(a / 4, a % 4, TEMPLATE_SWEEP);
    for (int p = SWEEP_PROFILE; p < SWEEP_PROFILE + WINDOW_BYTES / 4; p++)
      ring_write(REG_LOOKUP_ENABLE, '{{18'b0, 6'(p), 8'h0f}});
    while (ring_words.size() > 0 || frame_active)
      @(ring_sampled);
    wait_past_edge(last_handover_core_edge + HANDOVER_CYCLES + 2);
    for (int p = SWEEP_PROFILE; p < SWEEP_PROFILE + WINDOW_BYTES / 4; p++)
      push_header(p, random64(), 3, 0);
    wait_quiet(5000);

    // Every mix at full rate, unprogrammed profiles among them
    active_profiles = '{0, 1, 2, 3, 4, 5, 6, 9, 33, 63};
    beats_min       = 1;
    beats_max       = 4;
    abandon_percent = 5;
    stray_percent   = 5;
    latency_min     = 30;
    latency_max     = 1020;
    traffic_on      = 1'b1;
    wait_cycles(2500);
    finish_traffic(20000);

    // One packet after a core reset
    latency_checked = 1'b1;
    latency_min     = 40;
    latency_max     = 40;
    core_reset_pulse(8, 1'b0);
    wait_quiet(8000);
    check_counters();
  endtask

  task automatic test_random();
    int p;
    start_run(0, 4'h0);
    for (p = 0; p < 4; p++) begin
      for (int j = 0; j < 4; j++)
        queue_template(p, j, TEMPLATE_RANDOM);
      set_enable(p, 4'($urandom()));
    end
    active_profiles     = '{0, 1, 2, 3, 20};
    beats_min           = 1;
    beats_max           = 4;
    header_gap_max      = 3;
    beat_gap_max        = 2;
    abandon_percent     = 3;
    stray_percent       = 3;
    latency_min         = 1;
    latency_max         = 1400;
    no_response_percent = 2;
    duplicate_percent   = 3;
    near_miss_percent   = 3;
    stale_percent       = 2;
    req_ready_percent   = 85;
    req_ready_run_max   = 16;
    res_ready_percent   = 85;
    res_ready_run_max   = 24;
    traffic_on          = 1'b1;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(1300);
      p = $urandom_range(0, 3);
      program_random_template(p, $urandom_range(0, 3));
      set_enable(p, 4'($urandom()));
    end
    finish_traffic(20000);
  endtask

  // ==========================================================================
  // Bench start, watchdog and verdict
  // ==========================================================================

  task automatic run_watchdog();
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, limit_us));
    finish_run();
  endtask

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("SUMMARY test %s: %0d beats (%0d discarded, %0d headers abandoned), %0d packets checked, %0d requests, %0d responses sent (%0d taken, %0d dropped), %0d slots timed out, %0d ring words in %0d reads, %0d core resets, %0d handovers (%0d ignored)",
             test_name, beats_accepted, beats_discarded, headers_abandoned, results_checked,
             requests_checked, responses_sent, responses_taken, responses_dropped,
             slots_timed_out, ring_words_checked, ring_reads_checked, core_resets,
             handovers_taken, handovers_ignored);
    $display("parity checked on %0d request cycles of %0d", parity_checked, request_cycles);
    $display("FIGURE latency_cycles %0d", latency_counted_max);
    if ((requests_checked > 0 || request_cycles > 0) && parity_checked == 0)
      fail("requests were sent but none had its parity checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", error_count);
    $finish;
  endtask

  task automatic initialize();
    test_name       = "workload";
    seed            = 1;
    clock_period_ns = 0.833;
    ring_period_ns  = 10.0;
    errors_shown    = 40;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    void'($value$plusargs("show=%d", errors_shown));
    verbose         = $test$plusargs("verbose");
    startup_drain   = (test_name == "edges") ? DRAIN_DEFAULT : 200;
    void'($urandom(seed));

    // The crossbar sweep of test=edges writes one template line per window byte, as five
    // frames of six ring words, so windows deeper than 48 bytes get that ring time on top
    limit_us = 40.0;
    if (test_name == "edges" && WINDOW_BYTES > 48)
      limit_us = limit_us + real'((WINDOW_BYTES - 48) * TEMPLATE_WORDS * 6) * ring_period_ns / 1000.0;
    // test=timeout_off waits across a wrap of the issue-time counter, 27.3 us at 1.2 GHz
    if (test_name == "timeout_off")
      limit_us = 80.0;
    void'($value$plusargs("limit_us=%f", limit_us));

    error_count     = 0;
    run_finished    = 1'b0;
    unwritten_allowed = 1'b0;
    reset_request_tag = '0;

    core_pin_request = 1'b0;
    ring_pin_request = 1'b0;

    clk           = 1'b0;
    ring_clk      = 1'b0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    hdr_valid     = 1'b0;
    hdr_data      = '0;
    hdr_first     = 1'b0;
    hdr_last      = 1'b0;
    hdr_meta      = '0;
    hdr_profile   = '0;
    req_ready     = 1'b0;
    rsp_valid     = 1'b0;
    rsp_data      = '0;
    res_ready     = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    edge_number      = 0;
    ring_edge_number = 0;
    core_pin_request = 1'b0;
    beat_queue.delete();
    beat_presented   = 1'b0;
    beat_gap_loaded  = 1'b0;
    beat_gap_left    = 0;
    hdr_taken        = 1'b0;
    first_beat_pause = 1'b0;
    active_profiles.delete();
    for (int p = 0; p < 64; p++) begin
      profile_lock[p]    = 1'b0;
      enable_mask[p]     = 4'h0;
      enable_previous[p] = 4'h0;
      enable_settle[p]   = -1;
    end
    traffic_defaults();
    req_ready_run_left = 0;
    req_ready_state    = 1'b1;
    res_ready_run_left = 0;
    res_ready_state    = 1'b1;
    response_queue.delete();
    response_hold      = 1'b0;
    responses_forced   = 0;
    plan_latency.delete();

    request_queue.delete();
    for (int i = 0; i < RECORDS; i++) begin
      packet_result_edge[i]   = -1;
      packet_first_request[i] = -1;
      for (int s = 0; s < 4; s++) begin
        slot_state[i][s]      = SLOT_NONE;
        packet_order[i][s]    = s;
      end
    end
    for (int c = 0; c < CONTEXTS; c++)
      for (int s = 0; s < 4; s++) begin
        pending_valid[c][s]  = 1'b0;
        pending_packet[c][s] = 0;
      end
    packets_made         = 0;
    packets_retired      = 0;
    last_completion_edge = -100;
    intake_synced        = 1'b0;
    intake_open          = 1'b0;
    intake_beat          = 0;
    drop_count           = 0;
    timeout_count        = 0;

    beats_accepted     = 0;
    beats_discarded    = 0;
    headers_abandoned  = 0;
    requests_checked   = 0;
    responses_sent     = 0;
    responses_taken    = 0;
    responses_dropped  = 0;
    results_checked    = 0;
    slots_timed_out    = 0;
    latency_max_seen   = 0;
    latency_counted_max = 0;
    latency_by_beats   = '{0, 0, 0, 0};
    latency_checked    = 1'b0;
    ring_words_checked = 0;
    ring_reads_checked = 0;
    request_cycles     = 0;
    parity_checked     = 0;
    measure_from       = 32'hffff_ffff;
    measure_to         = 32'hffff_ffff;
    measure_start_edge = 0;
    measure_end_edge   = 0;
    measure_start_ns   = 0.0;
    measure_end_ns     = 0.0;

    core_pin_level      = 1'b1;
    core_in_reset       = 1'b0;
    core_fall_edge      = 0;
    core_rise_edge      = 0;
    drain_end           = 0;
    drain_checked       = 1'b1;
    drain_accept_edge   = 0;
    core_resets         = 0;
    core_ring_pin_level = 1'b1;
    ring_pin_low_core   = 1'b0;
    ring_fall_core_edge = 0;
    ring_rise_core_edge = -100;
    ring_pin_change_ns  = 0.0;
    core_edge_ns        = 0.0;
    req_hold             = 1'b0;
    req_hold_data        = '0;
    res_hold             = 1'b0;
    res_hold_data        = '0;
    res_hold_status      = '0;
    res_ready_high_since = 0;
    overdue_reported     = 1'b0;
    checking             = 1'b1;

    core_timeout          = TIMEOUT_DEFAULT;
    core_timeout_previous = TIMEOUT_DEFAULT;
    timeout_settle        = -1;
    core_drain            = DRAIN_DEFAULT;
    template_wait_count   = 0;
    for (int a = 0; a < TEMPLATE_ADDRESSES; a++) begin
      template_current[a] = '0;
      for (int k = 0; k < TEMPLATE_WORDS; k++) begin
        template_count[a * TEMPLATE_WORDS + k] = 0;
        for (int h = 0; h < TEMPLATE_HISTORY; h++) begin
          template_value[a * TEMPLATE_WORDS + k][h] = '0;
          template_from[a * TEMPLATE_WORDS + k][h]  = NEVER;
          template_until[a * TEMPLATE_WORDS + k][h] = -1;
        end
      end
    end

    ring_words.delete();
    ring_pin_request        = 1'b0;
    last_handover_edge      = -100;
    last_handover_core_edge = 0;
    last_handover_kind      = 0;
    last_template_address   = 0;
    last_template_word      = 0;
    handovers_taken         = 0;
    handovers_ignored       = 0;
    ring_expect.kind        = EXPECT_ANY;
    ring_expect.data        = '0;
    ring_expect.care        = '0;
    ring_expect.capture     = 1'b0;
    ring_pin_level          = 1'b1;
    ring_pin_low            = 1'b0;
    ring_fall_edge          = 0;
    ring_rise_edge          = 0;
    frame_active            = 1'b0;
    frame_kind              = FRAME_PASS;
    frame_index             = 0;
    frame_count             = 0;
    frame_address           = '0;
    for (int i = 0; i < 4; i++)
      ring_line[i] = '0;
    ring_timeout = 14'(TIMEOUT_DEFAULT);
    ring_drain   = 16'(DRAIN_DEFAULT);
    ring_enable  = '0;
    ring_captures.delete();
    step_kind    = 0;
    step_first   = 0;
    step_second  = 0;
    step_third   = 0;
    step_pending = 1'b0;
    step_values.delete();
  endtask

  initial begin
    initialize();
    fork
      run_core_side();
      run_ring_side();
      run_watchdog();
      run_steps();
    join_none
    case (test_name)
      "workload":     test_workload();
      "streams":      test_streams();
      "backpressure": test_backpressure();
      "timeouts":     test_timeouts();
      "timeout_off":  test_timeout_off();
      "ring":         test_ring();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "edges":        test_edges();
      "random":       test_random();
      "reuse":        test_reuse();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
