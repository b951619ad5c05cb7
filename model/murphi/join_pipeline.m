-- ============================================================================
-- join_pipeline.m
-- Join unit pipeline, one rule firing per clock edge
-- ============================================================================

-- Sizes
const
  CONTEXTS     : 2;
  SLOTS        : 2;
  GENERATIONS  : 2;
  FLIGHT       : 2;
  RESULT_DEPTH : 2;

  -- Variants of the plan's rules, each false one is expected to fail
  REUSE_AFTER_CAPTURE : true;  -- else a slot is reused once it is not pending
  RESPONSE_WINS_TIE   : true;  -- else timeout marking beats a matching response
  MARK_BEFORE_READ    : true;  -- else a timed-out slot is read in its marking cycle
  CONTEXT_GUARD       : true;  -- else context words are written without waiting

type
  Context     : 0..CONTEXTS-1;
  Slot        : 0..SLOTS-1;
  Generation  : 0..GENERATIONS-1;

  -- Packet number modulo twice the tag range, as in the message model
  PacketNum   : 0..2*CONTEXTS*GENERATIONS-1;

  FlightIndex : scalarset(FLIGHT);
  FifoIndex   : 0..RESULT_DEPTH-1;
  FifoCount   : 0..RESULT_DEPTH;
  SlotMask    : array [Slot] of boolean;

  SlotState   : enum { FREE, PENDING, ANSWERED, EXPIRED };
  Outcome     : enum { NONE, ANSWER, TIMEOUT };

  SlotEntry : record
    state : SlotState;
    gen   : Generation;
    over  : boolean;
    owner : PacketNum;
  end;

  Response : record
    valid  : boolean;
    ctx    : Context;
    slot   : Slot;
    gen    : Generation;
    packet : PacketNum;
  end;

  ContextWords : record
    valid : boolean;
    gen   : Generation;
    mask  : SlotMask;
    meta  : PacketNum;
  end;

  HeadRegisters : record
    ctxCaptured : boolean;
    ctxReading  : boolean;
    mask        : SlotMask;
    meta        : PacketNum;
    captured    : array [Slot] of boolean;
    reading     : array [Slot] of boolean;
    outcome     : array [Slot] of Outcome;
    data        : array [Slot] of PacketNum;
  end;

  Formatter : record
    busy : boolean;
    num  : PacketNum;
    mask : SlotMask;
    sent : SlotMask;
  end;

  Design : record
    fmt       : Formatter;
    rspReg    : Response;
    slotTable : array [Context] of array [Slot] of SlotEntry;
    bank      : array [Context] of array [Slot] of PacketNum;
    ctxStore  : array [Context] of ContextWords;
    headNum   : PacketNum;
    head      : HeadRegisters;
    fifo      : array [FifoIndex] of PacketNum;
    fifoCount : FifoCount;
  end;

var
  d        : Design;
  flight   : array [FlightIndex] of Response;
  nextNum  : PacketNum;
  expected : PacketNum;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function contextOf(n: PacketNum): Context;
begin
  return n % CONTEXTS;
end;

function generationOf(n: PacketNum): Generation;
begin
  return (n / CONTEXTS) % GENERATIONS;
end;

function nextSlotToSend(f: Formatter): Slot;
begin
  for s: Slot do
    if f.mask[s] & !f.sent[s] then
      return s;
    end;
  end;
  error "no slot left to send";
end;

function isLastToSend(f: Formatter; s: Slot): boolean;
begin
  for t: Slot do
    if t > s & f.mask[t] then
      return false;
    end;
  end;
  return true;
end;

function maskEmpty(m: SlotMask): boolean;
begin
  return forall s: Slot do !m[s] end;
end;

function allSent(f: Formatter): boolean;
begin
  return forall s: Slot do f.sent[s] = f.mask[s] end;
end;

function flightFree(): boolean;
begin
  return exists i: FlightIndex do !flight[i].valid end;
end;

function tagInFlight(c: Context; s: Slot; g: Generation): boolean;
begin
  return exists i: FlightIndex do
    flight[i].valid & flight[i].ctx = c & flight[i].slot = s & flight[i].gen = g
  end;
end;

procedure clearResponse(var r: Response);
begin
  r.valid := false;
  undefine r.ctx;
  undefine r.slot;
  undefine r.gen;
  undefine r.packet;
end;

procedure clearSlot(var n: Design; c: Context; s: Slot);
begin
  n.slotTable[c][s].state := FREE;
  undefine n.slotTable[c][s].gen;
  undefine n.slotTable[c][s].over;
  undefine n.slotTable[c][s].owner;
  undefine n.bank[c][s];
end;

procedure clearContextWords(var n: Design; c: Context);
begin
  n.ctxStore[c].valid := false;
  undefine n.ctxStore[c].gen;
  undefine n.ctxStore[c].mask;
  undefine n.ctxStore[c].meta;
end;

procedure clearHead(var n: Design);
begin
  n.head.ctxCaptured := false;
  n.head.ctxReading := false;
  undefine n.head.mask;
  undefine n.head.meta;
  for s: Slot do
    n.head.captured[s] := false;
    n.head.reading[s] := false;
    n.head.outcome[s] := NONE;
    undefine n.head.data[s];
  end;
end;

procedure clearFormatter(var n: Design);
begin
  n.fmt.busy := false;
  undefine n.fmt.num;
  undefine n.fmt.mask;
  undefine n.fmt.sent;
end;

-- Request FIFO output check
function mayIssue(): boolean;
var c: Context;
    s: Slot;
begin
  if !d.fmt.busy | allSent(d.fmt) | !flightFree() then return false; end;
  c := contextOf(d.fmt.num);
  s := nextSlotToSend(d.fmt);
  if REUSE_AFTER_CAPTURE then
    if d.slotTable[c][s].state != FREE then return false; end;
  else
    if d.slotTable[c][s].state = PENDING then return false; end;
  end;
  if CONTEXT_GUARD & isLastToSend(d.fmt, s) & d.ctxStore[c].valid then return false; end;

  -- the controller answers before the tag comes round again
  return !tagInFlight(c, s, generationOf(d.fmt.num));
end;

function mayPassMarker(): boolean;
begin
  return d.fmt.busy & maskEmpty(d.fmt.mask) &
         !(CONTEXT_GUARD & d.ctxStore[contextOf(d.fmt.num)].valid);
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- All reads are from d, all writes to n, so every register updates at once.
procedure clockEdge(pins: Response; canIssue: boolean; resReady: boolean);
var n          : Design;
    hc         : Context;
    hg         : Generation;
    fc         : Context;
    s          : Slot;
    r          : Response;
    tagMatch   : boolean;
    bypass     : array [Slot] of boolean;
    issue      : boolean;
    complete   : boolean;
    ctxWrite   : boolean;
    ctxRead    : boolean;
    bankWrite  : boolean;
    bankRead   : array [Slot] of boolean;
    retire     : boolean;
begin
  n := d;
  hc := contextOf(d.headNum);
  hg := generationOf(d.headNum);
  r := d.rspReg;

  -- Tag check and bank write
  tagMatch := r.valid &
              d.slotTable[r.ctx][r.slot].state = PENDING &
              d.slotTable[r.ctx][r.slot].gen = r.gen;
  bankWrite := tagMatch;
  if tagMatch then
    assert d.slotTable[r.ctx][r.slot].owner = r.packet "result written into another packet's slot";
    n.slotTable[r.ctx][r.slot].state := ANSWERED;
    n.bank[r.ctx][r.slot] := r.packet;
  elsif r.valid then
    assert !(d.slotTable[r.ctx][r.slot].state = PENDING &
             d.slotTable[r.ctx][r.slot].owner = r.packet) "pending owner's response dropped";
    assert !(d.slotTable[r.ctx][r.slot].state = ANSWERED &
             d.slotTable[r.ctx][r.slot].owner = r.packet) "second response for one request";
  end;

  -- Response register
  n.rspReg := pins;

  -- Request FIFO output
  issue := canIssue;
  complete := false;
  if issue then
    fc := contextOf(d.fmt.num);
    s := nextSlotToSend(d.fmt);
    n.slotTable[fc][s].state := PENDING;
    n.slotTable[fc][s].gen := generationOf(d.fmt.num);
    n.slotTable[fc][s].over := false;
    n.slotTable[fc][s].owner := d.fmt.num;
    n.fmt.sent[s] := true;
    complete := isLastToSend(d.fmt, s);
  elsif mayPassMarker() then
    fc := contextOf(d.fmt.num);
    complete := true;
  end;

  -- Context words, written by the last request or the marker
  ctxWrite := complete;
  if complete then
    n.ctxStore[fc].valid := true;
    n.ctxStore[fc].gen := generationOf(d.fmt.num);
    n.ctxStore[fc].mask := d.fmt.mask;
    n.ctxStore[fc].meta := d.fmt.num;
  end;

  -- Head: context words, from the formatter when just written, else read
  ctxRead := false;
  if !d.head.ctxCaptured then
    if d.head.ctxReading then
      assert d.ctxStore[hc].valid & d.ctxStore[hc].gen = hg "context words changed under the read";
      n.head.ctxCaptured := true;
      n.head.ctxReading := false;
      n.head.mask := d.ctxStore[hc].mask;
      n.head.meta := d.ctxStore[hc].meta;
      clearContextWords(n, hc);
    elsif complete & d.fmt.num = d.headNum then
      n.head.ctxCaptured := true;
      n.head.mask := d.fmt.mask;
      n.head.meta := d.fmt.num;
      clearContextWords(n, hc);
    elsif d.ctxStore[hc].valid & d.ctxStore[hc].gen = hg then
      ctxRead := true;
      n.head.ctxReading := true;
    end;
  end;
  assert !(ctxRead & ctxWrite & fc = hc) "context store read and written at one address";

  -- Head: slots
  for t: Slot do
    bypass[t] := false;
    bankRead[t] := false;
    if d.head.reading[t] then
      assert !isundefined(d.bank[hc][t]) "result bank read before it was written";
      n.head.reading[t] := false;
      n.head.captured[t] := true;
      n.head.outcome[t] := ANSWER;
      n.head.data[t] := d.bank[hc][t];
      clearSlot(n, hc, t);
    elsif !d.head.captured[t] &
          d.slotTable[hc][t].state != FREE &
          d.slotTable[hc][t].gen = hg then
      switch d.slotTable[hc][t].state
      case PENDING:
        if !MARK_BEFORE_READ & d.slotTable[hc][t].over then
          bankRead[t] := true;
          n.head.reading[t] := true;
        elsif !RESPONSE_WINS_TIE & d.slotTable[hc][t].over then
          n.slotTable[hc][t].state := EXPIRED;
        elsif tagMatch & r.ctx = hc & r.slot = t then
          bypass[t] := true;
          n.head.captured[t] := true;
          n.head.outcome[t] := ANSWER;
          n.head.data[t] := r.packet;
          clearSlot(n, hc, t);
        elsif d.slotTable[hc][t].over then
          n.slotTable[hc][t].state := EXPIRED;
        end;
      case EXPIRED:
        assert isundefined(d.bank[hc][t]) "slot reported timed out after its response was written";
        n.head.captured[t] := true;
        n.head.outcome[t] := TIMEOUT;
        clearSlot(n, hc, t);
      case ANSWERED:
        bankRead[t] := true;
        n.head.reading[t] := true;
      else
        error "head slot in an unknown state";
      end;
    end;
    assert !(bankRead[t] & bankWrite & r.ctx = hc & r.slot = t) "result bank read and written at one address";
  end;

  -- Retirement, the last result straight from the response register
  retire := false;
  if d.head.ctxCaptured & d.fifoCount < RESULT_DEPTH then
    retire := forall t: Slot do d.head.mask[t] -> (d.head.captured[t] | bypass[t]) end;
  end;
  if retire then
    assert d.head.meta = d.headNum "context words of another packet at the head";
    for t: Slot do
      if d.head.mask[t] & (bypass[t] | d.head.outcome[t] = ANSWER) then
        if bypass[t] then
          assert r.packet = d.head.meta "retired packet carries another packet's result";
        else
          assert d.head.data[t] = d.head.meta "retired packet carries another packet's result";
        end;
      end;
      if !d.head.mask[t] then
        assert !d.head.captured[t] "slot outside the mask captured";
      end;
    end;
    n.fifo[d.fifoCount] := d.head.meta;
    n.fifoCount := d.fifoCount + 1;
    n.headNum := (d.headNum + 1) % (2 * CONTEXTS * GENERATIONS);
    clearHead(n);
  end;

  -- Result FIFO output
  if resReady & d.fifoCount > 0 then
    assert d.fifo[0] = expected "result out of packet order";
    expected := (expected + 1) % (2 * CONTEXTS * GENERATIONS);
    for k: FifoIndex do
      if k + 1 < n.fifoCount then
        n.fifo[k] := n.fifo[k + 1];
      end;
    end;
    n.fifoCount := n.fifoCount - 1;
    undefine n.fifo[n.fifoCount];
  end;

  -- Formatter moves to the next packet
  if complete then
    clearFormatter(n);
  end;

  -- Request reaches the controller
  if issue then
    for i: FlightIndex do
      if issue & !flight[i].valid then
        flight[i].valid := true;
        flight[i].ctx := contextOf(d.fmt.num);
        flight[i].slot := nextSlotToSend(d.fmt);
        flight[i].gen := generationOf(d.fmt.num);
        flight[i].packet := d.fmt.num;
        issue := false;
      end;
    end;
  end;

  d := n;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate
begin
  clearFormatter(d);
  clearResponse(d.rspReg);
  for c: Context do
    for s: Slot do
      clearSlot(d, c, s);
    end;
    clearContextWords(d, c);
  end;
  d.headNum := 0;
  clearHead(d);
  undefine d.fifo;
  d.fifoCount := 0;
  for i: FlightIndex do
    clearResponse(flight[i]);
  end;
  nextNum := 0;
  expected := 0;
end;

-- ----------------------------------------------------------------------------
-- Environment between edges
-- ----------------------------------------------------------------------------

ruleset m0: boolean; m1: boolean do
  rule "packet reaches the request FIFO output"
    !d.fmt.busy
  ==>
  begin
    d.fmt.busy := true;
    d.fmt.num := nextNum;
    d.fmt.mask[0] := m0;
    d.fmt.mask[1] := m1;
    for s: Slot do
      d.fmt.sent[s] := false;
    end;
    nextNum := (nextNum + 1) % (2 * CONTEXTS * GENERATIONS);
  end;
end;

ruleset c: Context; s: Slot do
  rule "slot passes its timeout"
    d.slotTable[c][s].state = PENDING & !d.slotTable[c][s].over
  ==>
  begin
    d.slotTable[c][s].over := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edges with every input choice
-- ----------------------------------------------------------------------------

-- The FIFO output check sees the controller before this edge's response left it.
ruleset i: FlightIndex; reqReady: boolean; resReady: boolean do
  rule "edge with a response"
    flight[i].valid
  ==>
  var pins: Response;
      canIssue: boolean;
  begin
    canIssue := reqReady & mayIssue();
    pins := flight[i];
    clearResponse(flight[i]);
    clockEdge(pins, canIssue, resReady);
  end;
end;

ruleset reqReady: boolean; resReady: boolean do
  rule "edge without a response"
    true
  ==>
  var pins: Response;
  begin
    clearResponse(pins);
    clockEdge(pins, reqReady & mayIssue(), resReady);
  end;
end;
