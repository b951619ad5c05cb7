-- ============================================================================
-- tag_protocol.m
-- Response tag protocol of the join unit, message level
-- ============================================================================

-- Sizes and variants
const
  CONTEXTS            : 2;
  SLOTS               : 2;
  GENERATIONS         : 2;
  FLIGHT              : 3;

  -- A slot is issued again only after retirement captured it. False gives
  -- the weaker rule "no longer pending", which lets an answered result be
  -- overwritten.
  REUSE_AFTER_CAPTURE : true;

  -- The controller answers before the same tag is issued again, that is,
  -- within GENERATIONS - 1 reuses of the context.
  LATE_BOUND          : true;

  -- The drain after a core reset outlasts every response sent before it.
  DRAIN_COVERS        : true;

type
  Context    : 0..CONTEXTS-1;
  Slot       : 0..SLOTS-1;
  Generation : 0..GENERATIONS-1;

  -- Packet number modulo twice the tag range. The design sees only the
  -- context and generation taken from it, and the checks use the extra bit
  -- to tell an aliased packet from the owner.
  PacketNum  : 0..2*CONTEXTS*GENERATIONS-1;

  FlightIndex : scalarset(FLIGHT);
  SlotMask    : array [Slot] of boolean;

  SlotState  : enum { FREE, PENDING, ANSWERED, EXPIRED };
  Outcome    : enum { NONE, ANSWER, TIMEOUT };

  SlotEntry : record
    state : SlotState;
    gen   : Generation;
    owner : PacketNum;
  end;

  Response : record
    full  : boolean;
    ctx   : Context;
    slot  : Slot;
    gen   : Generation;
    packet : PacketNum;
    stale : boolean;
  end;

  ContextWords : record
    valid : boolean;
    gen   : Generation;
    mask  : SlotMask;
    meta  : PacketNum;
  end;

  HeadRegisters : record
    ctxCaptured : boolean;
    mask        : SlotMask;
    meta        : PacketNum;
    captured    : array [Slot] of boolean;
    outcome     : array [Slot] of Outcome;
    data        : array [Slot] of PacketNum;
  end;

var
  -- Formatter
  nextNum     : PacketNum;
  fmtBusy     : boolean;
  fmtNum      : PacketNum;
  fmtMask     : SlotMask;
  fmtSent     : SlotMask;

  -- Controller
  flight      : array [FlightIndex] of Response;

  -- Join unit
  draining    : boolean;
  slotTable   : array [Context] of array [Slot] of SlotEntry;
  bank        : array [Context] of array [Slot] of PacketNum;
  ctxStore    : array [Context] of ContextWords;
  headNum     : PacketNum;
  head        : HeadRegisters;

  -- Checks
  resetUsed   : boolean;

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

function nextSlotToSend(): Slot;
begin
  for s: Slot do
    if fmtMask[s] & !fmtSent[s] then
      return s;
    end;
  end;
  error "no slot left to send";
end;

function isLastToSend(s: Slot): boolean;
begin
  for t: Slot do
    if t > s & fmtMask[t] then
      return false;
    end;
  end;
  return true;
end;

function maskEmpty(m: SlotMask): boolean;
begin
  return forall s: Slot do !m[s] end;
end;

function allSent(): boolean;
begin
  return forall s: Slot do fmtSent[s] = fmtMask[s] end;
end;

function flightFull(): boolean;
begin
  return forall i: FlightIndex do flight[i].full end;
end;

function tagInFlight(c: Context; s: Slot; g: Generation): boolean;
begin
  return exists i: FlightIndex do
    flight[i].full & !flight[i].stale &
    flight[i].ctx = c & flight[i].slot = s & flight[i].gen = g
  end;
end;

function staleInFlight(): boolean;
begin
  return exists i: FlightIndex do flight[i].full & flight[i].stale end;
end;

procedure clearSlot(c: Context; s: Slot);
begin
  slotTable[c][s].state := FREE;
  undefine slotTable[c][s].gen;
  undefine slotTable[c][s].owner;
  undefine bank[c][s];
end;

procedure clearHead();
begin
  head.ctxCaptured := false;
  undefine head.mask;
  undefine head.meta;
  for s: Slot do
    head.captured[s] := false;
    head.outcome[s] := NONE;
    undefine head.data[s];
  end;
end;

procedure clearFormatter();
begin
  fmtBusy := false;
  undefine fmtNum;
  undefine fmtMask;
  undefine fmtSent;
end;

procedure writeContextWords();
var c: Context;
begin
  c := contextOf(fmtNum);
  assert !ctxStore[c].valid "context words overwritten before capture";
  ctxStore[c].valid := true;
  ctxStore[c].gen := generationOf(fmtNum);
  ctxStore[c].mask := fmtMask;
  ctxStore[c].meta := fmtNum;
  clearFormatter();
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate
begin
  nextNum := 0;
  clearFormatter();
  for i: FlightIndex do
    flight[i].full := false;
    undefine flight[i].ctx;
    undefine flight[i].slot;
    undefine flight[i].gen;
    undefine flight[i].packet;
    undefine flight[i].stale;
  end;
  draining := false;
  for c: Context do
    for s: Slot do
      clearSlot(c, s);
    end;
    ctxStore[c].valid := false;
    undefine ctxStore[c].gen;
    undefine ctxStore[c].mask;
    undefine ctxStore[c].meta;
  end;
  headNum := 0;
  clearHead();
  resetUsed := false;
end;

-- ----------------------------------------------------------------------------
-- Formatter
-- ----------------------------------------------------------------------------

-- Packet with any lookup mask reaches the request FIFO output
ruleset m0: boolean; m1: boolean do
  rule "packet arrives"
    !fmtBusy & !draining
  ==>
  begin
    fmtBusy := true;
    fmtNum := nextNum;
    fmtMask[0] := m0;
    fmtMask[1] := m1;
    for s: Slot do
      fmtSent[s] := false;
    end;
    nextNum := (nextNum + 1) % (2 * CONTEXTS * GENERATIONS);
  end;
end;

-- Request transfers on req_
function mayIssue(): boolean;
var c: Context;
    s: Slot;
begin
  if !fmtBusy | allSent() then return false; end;
  c := contextOf(fmtNum);
  s := nextSlotToSend();

  -- reuse rule, checked at the request FIFO output
  if REUSE_AFTER_CAPTURE then
    if slotTable[c][s].state != FREE then return false; end;
  else
    if slotTable[c][s].state = PENDING then return false; end;
  end;

  -- the last request also writes the context words
  if isLastToSend(s) & ctxStore[c].valid then return false; end;

  return !(LATE_BOUND & tagInFlight(c, s, generationOf(fmtNum)));
end;

ruleset i: FlightIndex do
  rule "request issued"
    !flight[i].full & mayIssue()
  ==>
  var c: Context;
      s: Slot;
      g: Generation;
  begin
    c := contextOf(fmtNum);
    g := generationOf(fmtNum);
    s := nextSlotToSend();

    slotTable[c][s].state := PENDING;
    slotTable[c][s].gen := g;
    slotTable[c][s].owner := fmtNum;
    undefine bank[c][s];

    flight[i].full := true;
    flight[i].ctx := c;
    flight[i].slot := s;
    flight[i].gen := g;
    flight[i].packet := fmtNum;
    flight[i].stale := false;

    fmtSent[s] := true;
    if isLastToSend(s) then
      writeContextWords();
    end;
  end;
end;

-- Zero-lookup packet passes its marker
rule "empty packet marker"
  fmtBusy & maskEmpty(fmtMask) & !ctxStore[contextOf(fmtNum)].valid
==>
begin
  writeContextWords();
end;

-- ----------------------------------------------------------------------------
-- Join unit: responses
-- ----------------------------------------------------------------------------

ruleset i: FlightIndex do
  rule "response arrives"
    flight[i].full
  ==>
  var r: Response;
  begin
    r := flight[i];
    flight[i].full := false;
    undefine flight[i].ctx;
    undefine flight[i].slot;
    undefine flight[i].gen;
    undefine flight[i].packet;
    undefine flight[i].stale;

    if draining then
      -- dropped and counted
    else
      switch slotTable[r.ctx][r.slot].state
      case PENDING:
        if slotTable[r.ctx][r.slot].gen = r.gen then
          assert !r.stale "response sent before the core reset written";
          assert slotTable[r.ctx][r.slot].owner = r.packet "result written into another packet's slot";
          slotTable[r.ctx][r.slot].state := ANSWERED;
          bank[r.ctx][r.slot] := r.packet;
        else
          -- older occupant answering late
          assert r.stale | slotTable[r.ctx][r.slot].owner != r.packet "pending owner's response dropped";
        end;
      case ANSWERED:
        assert r.stale | slotTable[r.ctx][r.slot].owner != r.packet "second response for one request";
      case EXPIRED:
        -- timed-out owner or older occupant, dropped
      case FREE:
        -- owner captured or retired, dropped
      else
        error "response in an unknown slot state";
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Join unit: head of retirement
-- ----------------------------------------------------------------------------

rule "head captures context words"
  !draining & !head.ctxCaptured &
  ctxStore[contextOf(headNum)].valid &
  ctxStore[contextOf(headNum)].gen = generationOf(headNum)
==>
var c: Context;
begin
  c := contextOf(headNum);
  head.ctxCaptured := true;
  head.mask := ctxStore[c].mask;
  head.meta := ctxStore[c].meta;
  ctxStore[c].valid := false;
  undefine ctxStore[c].gen;
  undefine ctxStore[c].mask;
  undefine ctxStore[c].meta;
end;

ruleset s: Slot do
  rule "head slot times out"
    !draining &
    slotTable[contextOf(headNum)][s].state = PENDING &
    slotTable[contextOf(headNum)][s].gen = generationOf(headNum)
  ==>
  begin
    slotTable[contextOf(headNum)][s].state := EXPIRED;
  end;

  rule "head captures slot"
    !draining & !head.captured[s] &
    (slotTable[contextOf(headNum)][s].state = ANSWERED |
     slotTable[contextOf(headNum)][s].state = EXPIRED) &
    slotTable[contextOf(headNum)][s].gen = generationOf(headNum)
  ==>
  var c: Context;
  begin
    c := contextOf(headNum);
    head.captured[s] := true;
    if slotTable[c][s].state = ANSWERED then
      head.outcome[s] := ANSWER;
      head.data[s] := bank[c][s];
    else
      head.outcome[s] := TIMEOUT;
    end;
    if REUSE_AFTER_CAPTURE then
      clearSlot(c, s);
    end;
  end;
end;

rule "head retires"
  !draining & head.ctxCaptured &
  forall s: Slot do head.mask[s] -> head.captured[s] end
==>
begin
  assert head.meta = headNum "packet retired out of order";
  for s: Slot do
    if head.mask[s] then
      if head.outcome[s] = ANSWER then
        assert head.data[s] = head.meta "retired packet carries another packet's result";
      end;
    else
      assert head.outcome[s] = NONE "slot outside the mask has an outcome";
    end;
  end;
  headNum := (headNum + 1) % (2 * CONTEXTS * GENERATIONS);
  clearHead();
end;

-- ----------------------------------------------------------------------------
-- Core reset and drain
-- ----------------------------------------------------------------------------

-- One core reset per run, so that the states after it can deadlock.
rule "core reset"
  !resetUsed
==>
begin
  resetUsed := true;
  draining := true;
  clearFormatter();
  for c: Context do
    for s: Slot do
      clearSlot(c, s);
    end;
    ctxStore[c].valid := false;
    undefine ctxStore[c].gen;
    undefine ctxStore[c].mask;
    undefine ctxStore[c].meta;
  end;
  for i: FlightIndex do
    if flight[i].full then
      flight[i].stale := true;
      undefine flight[i].packet;
    end;
  end;
  nextNum := 0;
  headNum := 0;
  clearHead();
end;

rule "drain ends"
  draining & (DRAIN_COVERS -> !staleInFlight())
==>
begin
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a pending slot belongs to a live packet"
  forall c: Context do forall s: Slot do
    slotTable[c][s].state = PENDING ->
      (slotTable[c][s].owner + 2 * CONTEXTS * GENERATIONS - headNum) % (2 * CONTEXTS * GENERATIONS)
        < CONTEXTS + 2
  end end;
