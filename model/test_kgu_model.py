# ============================================================================
# test_kgu_model.py
# Rule-by-rule tests of the reference model
# ============================================================================

import pytest

import kgu_model as kgu


def identity_template(lookup_type=0x5A, target=0x12345678):
    return kgu.make_template(list(range(40)), [0xFF] * 40, lookup_type, target)


def header(length, seed=1):
    return bytes((seed + 7 * index) % 251 + 1 for index in range(length))


def beats_of(data):
    return [data[k:k + 32] for k in range(0, len(data), 32)]


# ----------------------------------------------------------------------------
# Window and key
# ----------------------------------------------------------------------------

def test_unsent_window_bytes_read_zero():
    window = kgu.build_window(beats_of(header(32)))
    assert window[:32] == header(32)
    assert window[32:] == bytes(32)


def test_beats_after_third_and_bytes_beyond_window_dropped():
    data = header(128)
    assert kgu.build_window(beats_of(data), 64) == data[:64]
    assert kgu.build_window(beats_of(data), 96) == data[:96]


def test_source_beyond_window_reads_zero():
    window = kgu.build_window(beats_of(header(96)), 48)
    sources = [47, 48, 63, 64, 95, 127] + [0] * 34
    template = kgu.make_template(sources, [0xFF] * 40)
    key = kgu.build_key(window, template, 48)
    assert key & 0xFF == window[47]
    assert (key >> 8) & (2**40 - 1) == 0


def test_masks_select_bits():
    window = kgu.build_window(beats_of(header(64)))
    masks = [0x0F, 0xF0, 0x00, 0x81] + [0xFF] * 36
    template = kgu.make_template([5, 5, 5, 5] + [0] * 36, masks)
    key = kgu.build_key(window, template)
    for index in range(4):
        assert (key >> 8 * index) & 0xFF == window[5] & masks[index]


def test_request_fields():
    window = kgu.build_window(beats_of(header(64)))
    template = identity_template()

    # Contexts A5 and A4 give fields of even and odd parity
    for context, parity in ((0xA5, 0), (0xA4, 1)):
        request = kgu.build_request(window, template, context=context, slot=2, generation=9,
                                    profile=33)
        assert request & (2**320 - 1) == int.from_bytes(window[:40], "little")
        assert kgu.bits(request, 320, 8) == 0x5A
        assert kgu.bits(request, 328, 32) == 0x12345678
        assert kgu.bits(request, 360, 8) == context
        assert kgu.bits(request, 368, 2) == 2
        assert kgu.bits(request, 370, 4) == 9
        assert kgu.bits(request, 374, 6) == 33
        assert kgu.bits(request, 380, 1) == parity
        assert bin(request).count("1") % 2 == 0
        assert request >> 381 == 0


def test_request_parity_follows_one_bit_changes():
    window = kgu.build_window(beats_of(header(64)))
    flipped = bytes([window[0] ^ 0x01]) + window[1:]
    template = identity_template()
    fields = dict(context=0xA5, slot=2, generation=9, profile=33)
    base = kgu.build_request(window, template, **fields)
    others = [
        kgu.build_request(flipped, template, **fields),
        kgu.build_request(window, identity_template(lookup_type=0x5B), **fields),
        kgu.build_request(window, identity_template(target=0x12345679), **fields),
        kgu.build_request(window, template, **dict(fields, context=0xA4)),
        kgu.build_request(window, template, **dict(fields, slot=3)),
        kgu.build_request(window, template, **dict(fields, generation=8)),
        kgu.build_request(window, template, **dict(fields, profile=32)),
    ]
    for request in others:
        assert kgu.bits(request, 380, 1) != kgu.bits(base, 380, 1)
        assert bin(request).count("1") % 2 == 0
        assert request >> 381 == 0


def test_template_words_hold_640_bits():
    template = identity_template()
    words = kgu.template_words(template)
    assert sum(word << (128 * k) for k, word in enumerate(words)) == template


def test_header_framing():
    intake = kgu.HeaderIntake()
    assert intake.beat(header(32), first=False, last=True) is None
    assert intake.beat(header(32, 3), first=True, last=False, profile=4, meta=1) is None
    profile, meta, window = intake.beat(header(32, 5), first=True, last=True, profile=7, meta=2)
    assert (profile, meta) == (7, 2)
    assert window == header(32, 5) + bytes(32)


# ----------------------------------------------------------------------------
# Contexts, responses and retirement
# ----------------------------------------------------------------------------

def answer(join, packet, slot, time, result, status=0b01):
    word = kgu.make_response(result, status, packet.context, slot, packet.generation)
    return join.response(time, word)


def test_context_and_generation_numbering():
    assert kgu.context_of(0) == 0 and kgu.generation_of(0) == 0
    assert kgu.context_of(257) == 1 and kgu.generation_of(257) == 1
    assert kgu.generation_of(16 * 256) == 0


def test_in_order_retirement_and_status_codes():
    join = kgu.Join()
    first = join.add_packet(meta=0x11, mask=0b1111)
    second = join.add_packet(meta=0x22, mask=0b0001)
    for slot in range(4):
        join.issue(first, slot, 10 + slot)
    join.issue(second, 0, 14)

    assert answer(join, second, 0, 100, 0xB0)
    join.advance(101)
    assert join.retired == []

    assert answer(join, first, 0, 102, 0xA0, status=0b01)
    assert answer(join, first, 1, 103, 0xA1, status=0b00)
    assert answer(join, first, 2, 104, 0xA2, status=0b10)
    assert answer(join, first, 3, 105, 0xA3, status=0b11)
    join.advance(106)
    data, status = join.retired[0]
    assert data == 0x11 | 0xA0 << 64 | 0xA1 << 128 | 0xA2 << 192 | 0xA3 << 256
    assert status == 0b01_01_10_11
    assert join.retired[1] == (0x22 | 0xB0 << 64, 0b11)


def test_zero_lookup_packet_retires_in_order():
    join = kgu.Join()
    first = join.add_packet(meta=1, mask=0b0010)
    join.add_packet(meta=2, mask=0)
    join.issue(first, 1, 5)
    join.advance(50)
    assert join.retired == []
    assert answer(join, first, 1, 60, 0x77)
    join.advance(61)
    assert join.retired == [(1 | 0x77 << 128, 0b11 << 2), (2, 0)]


def test_timeout_per_slot_from_own_issue_time():
    join = kgu.Join(timeout=100)
    packet = join.add_packet(meta=3, mask=0b0011)
    join.issue(packet, 0, 0)
    join.issue(packet, 1, 40)

    # slot 0 at its last edge, slot 1 well inside its own time
    assert answer(join, packet, 0, 100, 0x10)
    assert answer(join, packet, 1, 139, 0x11)
    assert join.timeout_count == 0

    again = join.add_packet(meta=4, mask=0b0011)
    join.issue(again, 0, 200)
    join.issue(again, 1, 240)
    assert not answer(join, again, 0, 301, 0x20)
    assert answer(join, again, 1, 340, 0x21)
    join.advance(341)
    assert join.timeout_count == 1 and join.drop_count == 1
    assert join.retired[-1] == (4 | 0x21 << 128, 0b11_01)


def test_late_response_after_retirement_dropped():
    join = kgu.Join(timeout=100)
    packet = join.add_packet(meta=7, mask=0b0001)
    join.issue(packet, 0, 0)
    join.advance(200)
    assert join.retired == [(7, 0b01)]
    assert not answer(join, packet, 0, 300, 0x99)
    assert join.drop_count == 1


@pytest.mark.parametrize("timeout", [1, kgu.TIMEOUT_DEFAULT])
def test_non_zero_timeout_unchanged(timeout):
    join = kgu.Join(timeout=timeout)
    first = join.add_packet(meta=1, mask=0b0001)
    second = join.add_packet(meta=2, mask=0b0001)
    join.issue(first, 0, 10)
    join.issue(second, 0, 11)
    assert answer(join, first, 0, 10 + timeout, 0x1)
    assert not answer(join, second, 0, 11 + timeout + 1, 0x2)
    assert join.timeout_count == 1 and join.drop_count == 1
    assert join.retired == [(1 | 0x1 << 64, 0b11), (2, 0b01)]


def test_zero_timeout_never_times_out():
    join = kgu.Join(timeout=0)
    packet = join.add_packet(meta=5, mask=0b0101)
    join.issue(packet, 0, 0)
    join.issue(packet, 2, 3)

    # Three laps of the cycle counter
    late = 3 << kgu.TIME_BITS
    for time in range(0, late, 1000):
        join.advance(time)
    assert join.timeout_count == 0 and join.retired == []

    assert answer(join, packet, 0, late, 0x50)
    assert answer(join, packet, 2, late + 1, 0x52)
    join.advance(late + 2)
    assert join.timeout_count == 0 and join.drop_count == 0
    assert join.retired == [(5 | 0x50 << 64 | 0x52 << 192, 0b11_00_11)]


def test_timeout_switched_on_reads_elapsed_modulo_counter():
    join = kgu.Join(timeout=0)
    packet = join.add_packet(meta=6, mask=0b0011)
    join.issue(packet, 0, 0)
    join.issue(packet, 1, 200)

    # Waited 2^15 + 300 and 2^15 + 100 cycles, read as 300 and 100
    write = (1 << kgu.TIME_BITS) + 300
    join.set_timeout(write, 250)
    assert packet.outcomes == {}
    join.advance(write + 1)
    assert packet.outcomes == {0: kgu.OUTCOME_FAILED}

    join.advance(write + 150)
    assert 1 not in packet.outcomes
    join.advance(write + 151)
    assert join.timeout_count == 2
    assert join.retired == [(6, 0b01_01)]


def test_timeout_switched_off_keeps_pending_slots():
    join = kgu.Join(timeout=100)
    packet = join.add_packet(meta=8, mask=0b0011)
    join.issue(packet, 0, 0)
    join.issue(packet, 1, 50)
    join.advance(120)
    assert packet.outcomes == {0: kgu.OUTCOME_FAILED}

    join.set_timeout(130, 0)
    join.advance(5000)
    assert join.timeout_count == 1 and join.retired == []
    assert answer(join, packet, 1, 5000, 0x81)
    join.advance(5001)
    assert join.retired == [(8 | 0x81 << 128, 0b11_01)]


def test_queue_after_long_stop_judged_modulo_counter():
    join = kgu.Join(timeout=0)
    packets = [join.add_packet(meta=number, mask=0b0001) for number in range(3)]
    for number, packet in enumerate(packets):
        join.issue(packet, 0, 10 + 100 * number)

    # Packet 0 has waited exactly 2^15 cycles when the timeout is turned on
    write = (1 << kgu.TIME_BITS) + 10
    for time in range(0, write, 1000):
        join.advance(time)
    join.set_timeout(write, 2048)
    join.advance(write + 2048)
    assert join.retired == []
    join.advance(write + 2049)
    assert len(join.retired) == 1

    # The packets behind it waited longer than TIMEOUT but read below it
    join.advance(write + 2148)
    assert len(join.retired) == 1
    join.advance(write + 2149)
    assert len(join.retired) == 2
    join.advance(write + 2248)
    assert len(join.retired) == 2
    join.advance(write + 2249)
    assert join.timeout_count == 3 and len(join.retired) == 3


def test_timeout_of_one_clears_queue_after_long_stop():
    join = kgu.Join(timeout=0)
    packets = [join.add_packet(meta=number, mask=0b1111) for number in range(kgu.CONTEXTS)]
    for number, packet in enumerate(packets):
        for slot in range(kgu.SLOTS):
            join.issue(packet, slot, 10 + 4 * number + slot)

    # Slot 2 of packet 100 (issued at 412) has waited exactly 2^16 cycles at the first judge
    write = 412 + (2 << kgu.TIME_BITS)
    for time in range(0, write, 1000):
        join.advance(time)
    join.set_timeout(write, 1)
    join.advance(write + 1)
    assert len(join.retired) == 100
    assert set(packets[100].outcomes) == {0, 1, 3}
    join.advance(write + 2)
    assert len(join.retired) == kgu.CONTEXTS
    assert join.timeout_count == kgu.CONTEXTS * kgu.SLOTS

    # Working value after the queue has cleared
    join.set_timeout(write + 10, kgu.TIMEOUT_DEFAULT)
    late = join.add_packet(meta=7, mask=0b0001)
    join.issue(late, 0, write + 20)
    join.advance(write + 20 + kgu.TIMEOUT_DEFAULT)
    assert late.outcomes == {}
    join.advance(write + 21 + kgu.TIMEOUT_DEFAULT)
    assert late.outcomes == {0: kgu.OUTCOME_FAILED}


def test_slot_reused_only_after_capture():
    join = kgu.Join(timeout=10000)
    head = join.add_packet(meta=0, mask=0b0001)
    old = join.add_packet(meta=1, mask=0b0011)
    for number in range(2, 257):
        join.add_packet(meta=number, mask=0)
    new = join.add_packet(meta=257, mask=0b0011)
    assert (new.context, old.context) == (1, 1)
    join.issue(head, 0, 0)
    join.issue(old, 0, 1)
    join.issue(old, 1, 2)

    # answered while not the head: not captured, so not free
    assert answer(join, old, 0, 100, 0xA)
    join.advance(101)
    assert not join.may_issue(new, 0)

    # the head retires, the answered slot is captured, slot 1 still pending
    assert answer(join, head, 0, 110, 0xB)
    join.advance(111)
    assert join.may_issue(new, 0)
    assert not join.may_issue(new, 1)
    join.issue(new, 0, 112)

    assert answer(join, old, 1, 120, 0xC)
    join.advance(121)
    assert join.may_issue(new, 1)
    assert [data for data, _ in join.retired[:2]] == [0xB << 64, 1 | 0xA << 64 | 0xC << 128]


def test_aliasing_after_sixteen_reuses():
    join = kgu.Join(timeout=100)
    old = join.add_packet(meta=0, mask=0b0001)
    join.issue(old, 0, 0)
    time = 1
    stale = kgu.make_response(0xDEAD, 0b01, old.context, 0, old.generation)
    for number in range(1, 16 * 256 + 1):
        packet = join.add_packet(meta=number, mask=0b0001 if number % 256 == 0 else 0)
        if packet.mask:
            time += 200
            join.advance(time)
            join.issue(packet, 0, time)
            if number < 16 * 256:
                assert not join.response(time + 1, stale)
    alias = join.live[-1]
    assert alias.generation == old.generation and alias.context == old.context
    assert join.response(time + 1, stale)
    join.advance(time + 2)
    assert join.retired[-1] == (16 * 256 | 0xDEAD << 64, 0b11)


def test_drain_after_core_reset_drops_everything():
    join = kgu.Join(timeout=100, drain=500)
    packet = join.add_packet(meta=1, mask=0b0001)
    join.issue(packet, 0, 0)
    join.core_reset(release=10)
    fresh = join.add_packet(meta=2, mask=0b0001)
    assert (fresh.context, fresh.generation) == (packet.context, packet.generation)
    stale = kgu.make_response(0x5, 0b01, 0, 0, 0)
    assert not join.response(509, stale)
    join.issue(fresh, 0, 600)
    # the drain covers the timeout only if the controller is that fast
    assert join.response(601, stale)


# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

def run_frame(node, words):
    return [node.step(True, word) for word in words]


def test_ring_write_consumes_frame_and_hands_over():
    node = kgu.RingNode()
    out = run_frame(node, [kgu.ring_header(0, False, 4, kgu.REG_LINE0), 1, 2, 3, 4])
    assert all(not valid for valid, _ in out)
    run_frame(node, [kgu.ring_header(0, False, 1, kgu.REG_TEMPLATE_WRITE), 3 << 8 | 0x85])
    kind, (address, word, line) = node.handovers[-1]
    assert (kind, address, word) == ("template", 0x85, 3)
    assert line == 1 | 2 << 32 | 3 << 64 | 4 << 96

    run_frame(node, [kgu.ring_header(0, False, 1, kgu.REG_TEMPLATE_WRITE), 5 << 8])
    assert len(node.handovers) == 1


def test_ring_read_passes_and_hop_counts():
    node = kgu.RingNode(kgu.Join())
    out = run_frame(node, [kgu.ring_header(0, True, 3, kgu.REG_TIMEOUT), 0, 0, 0])
    assert out[0] == (True, kgu.ring_header(0, True, 3, kgu.REG_TIMEOUT, response=True))
    assert [word for _, word in out[1:]] == [2048, 4096, 0]

    out = run_frame(node, [kgu.ring_header(2, False, 1, kgu.REG_TIMEOUT), 77])
    assert out == [(True, kgu.ring_header(1, False, 1, kgu.REG_TIMEOUT)), (True, 77)]
    assert node.timeout == 2048

    header = kgu.ring_header(0, True, 1, kgu.REG_DRAIN, response=True)
    assert run_frame(node, [header, 9]) == [(True, header), (True, 9)]


def test_ring_frame_ends_on_idle():
    node = kgu.RingNode()
    node.step(True, kgu.ring_header(0, False, 2, kgu.REG_TIMEOUT))
    node.step(True, 300)
    node.step(False, 0)
    assert node.step(True, 500) == (False, 0)
    assert node.timeout == 300 and node.drain == 4096


@pytest.mark.parametrize("value, expected", [(0xFFFFFFFF, 0x3FFF), (100, 100), (0x4000, 0)])
def test_timeout_register_width(value, expected):
    node = kgu.RingNode()
    run_frame(node, [kgu.ring_header(0, False, 1, kgu.REG_TIMEOUT), value])
    assert node.read(kgu.REG_TIMEOUT) == expected
