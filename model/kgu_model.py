# ============================================================================
# kgu_model.py
# Transaction-level reference model of Galliwasp-KGU
# ============================================================================
"""Reference model of what Galliwasp-KGU must output for given inputs.

Time is counted in core clock edges.  A request "issued at I" transferred on
req_ at edge I, and a response "at E" was sampled from rsp_ at edge E.
"""

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

WINDOW_BYTES = 64
BEAT_BYTES = 32
MAX_BEATS = 3
KEY_BYTES = 40
SLOTS = 4
CONTEXTS = 256
GENERATIONS = 16
PROFILES = 64
TIME_BITS = 15

TIMEOUT_DEFAULT = 2048
DRAIN_DEFAULT = 4096

OUTCOME_NONE = 0b00
OUTCOME_FAILED = 0b01
OUTCOME_MISS = 0b10
OUTCOME_HIT = 0b11

# Register map
REG_LINE0 = 0x0000
REG_TEMPLATE_WRITE = 0x0004
REG_LOOKUP_ENABLE = 0x0005
REG_TIMEOUT = 0x0006
REG_DRAIN = 0x0007
REG_DROP_COUNT = 0x0008
REG_TIMEOUT_COUNT = 0x0009
REG_STATUS = 0x000A


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Header window
# ----------------------------------------------------------------------------

def build_window(beats, window_bytes=WINDOW_BYTES):
    """Window of one header from its beats (32-byte strings, first beat first)."""
    window = bytearray(window_bytes)
    for number, beat in enumerate(beats[:MAX_BEATS]):
        for index, value in enumerate(beat[:BEAT_BYTES]):
            position = BEAT_BYTES * number + index
            if position < window_bytes:
                window[position] = value
    return bytes(window)


def beat_to_int(beat):
    """hdr_data value of a beat: byte b at bits 8b+7..8b."""
    return int.from_bytes(bytes(beat).ljust(BEAT_BYTES, b"\0"), "little")


class HeaderIntake:
    """Header framing: yields (profile, meta, window) for each complete header."""

    def __init__(self, window_bytes=WINDOW_BYTES):
        self.window_bytes = window_bytes
        self.open = False
        self.beats = []
        self.profile = 0
        self.meta = 0

    def beat(self, data, first, last, profile=0, meta=0):
        if first:
            self.open = True
            self.beats = []
            self.profile = profile
            self.meta = meta
        if not self.open:
            return None

        self.beats.append(bytes(data))
        if not last:
            return None

        self.open = False
        return self.profile, self.meta, build_window(self.beats, self.window_bytes)


# ----------------------------------------------------------------------------
# Templates and keys
# ----------------------------------------------------------------------------

def make_template(sources, masks, lookup_type=0, target=0):
    """640-bit template from 40 source bytes and 40 masks."""
    template = 0
    for index in range(KEY_BYTES):
        entry = (sources[index] & 0x7F) | ((masks[index] & 0xFF) << 7)
        template |= entry << (15 * index)
    template |= (lookup_type & 0xFF) << 600
    template |= (target & 0xFFFFFFFF) << 608
    return template


def template_words(template):
    """The five 128-bit words, word k for template SRAM k."""
    return [bits(template, 128 * k, 128) for k in range(5)]


def build_key(window, template, window_bytes=WINDOW_BYTES):
    key = 0
    for index in range(KEY_BYTES):
        source = bits(template, 15 * index, 7)
        mask = bits(template, 15 * index + 7, 8)
        value = window[source] if source < window_bytes else 0
        key |= (value & mask) << (8 * index)
    return key


def parity(value):
    """Parity bit of value: 1 when value has an odd number of ones."""
    return bin(value).count("1") & 1


def build_request(window, template, context, slot, generation, profile,
                  window_bytes=WINDOW_BYTES):
    """req_data for one lookup."""
    request = build_key(window, template, window_bytes)
    request |= bits(template, 600, 8) << 320
    request |= bits(template, 608, 32) << 328
    request |= (context & 0xFF) << 360
    request |= (slot & 0x3) << 368
    request |= (generation & 0xF) << 370
    request |= (profile & 0x3F) << 374
    request |= parity(request) << 380
    return request


def make_response(result, status, context, slot, generation):
    return ((result & (2**64 - 1)) | (status & 0x3) << 64 | (context & 0xFF) << 66
            | (slot & 0x3) << 74 | (generation & 0xF) << 76)


def context_of(number):
    return number % CONTEXTS


def generation_of(number):
    return (number // CONTEXTS) % GENERATIONS


# ----------------------------------------------------------------------------
# Join: contexts, responses, timeout and retirement
# ----------------------------------------------------------------------------

@dataclass
class Packet:
    number: int
    meta: int
    mask: int
    issued: dict = field(default_factory=dict)
    results: dict = field(default_factory=dict)
    outcomes: dict = field(default_factory=dict)

    @property
    def context(self):
        return context_of(self.number)

    @property
    def generation(self):
        return generation_of(self.number)

    def looked_up(self, slot):
        return bool(self.mask >> slot & 1)

    def complete(self):
        return all(slot in self.outcomes for slot in range(SLOTS) if self.looked_up(slot))


class Join:
    """Slot states, in-order retirement and counters of the join unit.

    A packet is the head from the moment the packet before it retires, and
    retires as soon as it is complete, so cycle offsets of the pipeline are
    not modelled.  ``advance(t)`` times out head slots and moves complete
    packets to ``retired`` (data, status) in order, up to edge t.
    res_ready back-pressure is left to the caller.
    """

    def __init__(self, timeout=TIMEOUT_DEFAULT, drain=DRAIN_DEFAULT):
        self.timeout = timeout
        self.drain = drain
        self.core_reset(-drain)

    def core_reset(self, release):
        """Core reset whose synchronized release is at edge ``release``."""
        self.drain_end = release + self.drain
        self.next_number = 0
        self.live = []
        self.owner = {}
        self.retired = []
        self.drop_count = 0
        self.timeout_count = 0

    # Packets and requests

    def add_packet(self, meta, mask):
        packet = Packet(self.next_number, meta, mask)
        self.next_number += 1
        self.live.append(packet)
        return packet

    def may_issue(self, packet, slot):
        """Slot s of a context is FREE again once its last owner resolved it
        while head (captured), or retired.  The last request of a packet also
        waits for the context's previous packet to be the head or retired."""
        previous = self.owner.get((packet.context, slot))
        if previous is not None and previous is not packet:
            if previous in self.live and not (previous is self.live[0] and slot in previous.outcomes):
                return False
        last = max(s for s in range(SLOTS) if packet.looked_up(s))
        if slot == last:
            older = [p for p in self.live if p.context == packet.context and p.number < packet.number]
            if older and older[0] is not self.live[0]:
                return False
        return True

    def issue(self, packet, slot, time):
        assert packet.looked_up(slot) and slot not in packet.issued
        assert self.may_issue(packet, slot), "slot not free for reuse"
        packet.issued[slot] = time
        self.owner[(packet.context, slot)] = packet

    # Responses and time

    def advance(self, time):
        """Time out head slots and retire packets up to edge ``time``."""
        while self.live:
            head = self.live[0]
            for slot, issued in head.issued.items():
                age = (time - 1 - issued) % (1 << TIME_BITS)
                # A TIMEOUT of 0 turns the timeout off from release 1.3
                if self.timeout and slot not in head.outcomes and age >= self.timeout:
                    head.outcomes[slot] = OUTCOME_FAILED
                    head.results[slot] = 0
                    self.timeout_count += 1
            if len(head.issued) < bin(head.mask).count("1") or not head.complete():
                return
            self.live.pop(0)
            self.retired.append(self.merged_result(head))

    def set_timeout(self, time, value):
        """TIMEOUT in effect in the core from edge ``time``."""
        self.advance(time)
        self.timeout = value & 0x3FFF

    def response(self, time, word):
        """Response sampled at edge ``time``; returns True when it is written."""
        self.advance(time)
        context, slot, generation = bits(word, 66, 8), bits(word, 74, 2), bits(word, 76, 4)
        packet = self.owner.get((context, slot))
        pending = (packet is not None and packet in self.live and slot in packet.issued
                   and slot not in packet.outcomes and packet.generation == generation)
        if time < self.drain_end or not pending:
            self.drop_count += 1
            return False

        status = bits(word, 64, 2)
        packet.results[slot] = bits(word, 0, 64)
        packet.outcomes[slot] = OUTCOME_FAILED if status & 0b10 else (
            OUTCOME_HIT if status == 0b01 else OUTCOME_MISS)
        return True

    @staticmethod
    def merged_result(packet):
        data = packet.meta
        status = 0
        for slot in range(SLOTS):
            if packet.looked_up(slot):
                data |= packet.results[slot] << (64 * (slot + 1))
                status |= packet.outcomes[slot] << (2 * slot)
        return data, status


# ----------------------------------------------------------------------------
# Register ring node
# ----------------------------------------------------------------------------

class RingNode:
    """Ring frames and the register map of one node.

    ``step`` gives the output word for one input word; the design shows it on
    ring_out one ring_clk cycle later.  Handovers are recorded in
    ``handovers`` as (kind, values) and complete at once.
    """

    def __init__(self, join=None):
        self.join = join
        self.lines = [0, 0, 0, 0]
        self.lookup_enable = 0
        self.timeout = TIMEOUT_DEFAULT
        self.drain = DRAIN_DEFAULT
        self.handovers = []
        self.remaining = 0
        self.mode = None
        self.address = 0

    def read(self, address):
        if REG_LINE0 <= address <= REG_LINE0 + 3:
            return self.lines[address - REG_LINE0]
        if address == REG_LOOKUP_ENABLE:
            return self.lookup_enable
        if address == REG_TIMEOUT:
            return self.timeout
        if address == REG_DRAIN:
            return self.drain
        if address == REG_DROP_COUNT:
            return self.join.drop_count & 0xFFFF if self.join else 0
        if address == REG_TIMEOUT_COUNT:
            return self.join.timeout_count & 0xFFFF if self.join else 0
        return 0

    def write(self, address, value):
        if REG_LINE0 <= address <= REG_LINE0 + 3:
            self.lines[address - REG_LINE0] = value & 0xFFFFFFFF
        elif address == REG_TEMPLATE_WRITE:
            word = bits(value, 8, 3)
            if word < 5:
                line = sum(part << (32 * k) for k, part in enumerate(self.lines))
                self.handovers.append(("template", (bits(value, 0, 8), word, line)))
        elif address == REG_LOOKUP_ENABLE:
            self.lookup_enable = value & 0x3F0F
            self.handovers.append(("enable", (bits(value, 8, 6), bits(value, 0, 4))))
        elif address == REG_TIMEOUT:
            self.timeout = value & 0x3FFF
            self.handovers.append(("timeout", (self.timeout,)))
        elif address == REG_DRAIN:
            self.drain = value & 0xFFFF
            self.handovers.append(("drain", (self.drain,)))

    def step(self, valid, word):
        if not valid:
            self.remaining = 0
            return False, 0

        # Data word of a frame
        if self.remaining:
            self.remaining -= 1
            address = self.address
            self.address += 1
            if self.mode == "write":
                self.write(address, word)
                return False, 0
            if self.mode == "read":
                return True, self.read(address)
            return True, word

        # Header word
        hop, is_read, is_response = bits(word, 24, 8), bits(word, 23, 1), bits(word, 22, 1)
        self.remaining = bits(word, 16, 6)
        self.address = bits(word, 0, 16)
        if is_response:
            self.mode = "pass"
            return True, word
        if hop:
            self.mode = "pass"
            return True, word - (1 << 24)
        if is_read:
            self.mode = "read"
            return True, word | 1 << 22
        self.mode = "write"
        return False, 0


def ring_header(hop, read, count, address, response=False):
    return hop << 24 | int(read) << 23 | int(response) << 22 | count << 16 | address
