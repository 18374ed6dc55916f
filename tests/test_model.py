import random

import pytest

import model.cra_model as cra_model
from model.cra_model import (
    ADMIT_RESERVE, COUNTER_MAX, COUNTERS, ID_VALUE, OP_CLEAR, OP_READ, OP_RESERVED, OP_WRITE,
    STATUS_DONE, STATUS_TIMEOUT, TIMEOUT_DEFAULT, Block, CommandWord, Completion,
    Counter, RingPacket, chunk_pattern, command_lines, decoder_words, expected_beats,
    host_lines, payload_bounds, timeout_slack, timeout_unit)


def admit(block, tag, chunks, offset=0, size=512):
    word = CommandWord(tag, chunks, offset, size)
    block.command(word)
    return word


def deliver(block, tag, indices, port=0, salt=0):
    for index in indices:
        block.chunk(port, tag, index, chunk_pattern(tag, index, salt))


def lane_mask(low, high):
    return ((1 << (high - low)) - 1) << low


def counters_except(block, *names):
    return {name: block.counter(name) for name in COUNTERS if name not in names}


def chunk_outcomes(block, tag):
    return [entry[4] for entry in block.log if entry[0] == "chunk" and entry[2] == tag]


def free_slots(block):
    return block.status_value() & 0x7F


def free_credits(block):
    return (block.status_value() >> 8) & 0x7F


def open_commands(block):
    return (block.status_value() >> 16) & 0x7F


def open_up_to_the_reserve(block, offset=0):
    # 28 commands of eight chunks hold 56 credits in their pairs
    for tag in range(28):
        admit(block, tag, 8, offset=offset)
    assert free_credits(block) == ADMIT_RESERVE


def spend_the_reserve(block):
    # span chunks of tags 26 and 27 take the pool down to zero
    deliver(block, 27, range(2, 8), port=7)
    deliver(block, 26, range(2, 4), port=7)
    assert free_credits(block) == 0


# Command word

def test_command_word_fields():
    word = CommandWord(tag=5, chunks=8, host_offset=16, payload_size=512)
    assert word.encode() == 5 | 7 << 6 | 16 << 12 | 1 << 21
    assert CommandWord.decode(word.encode()) == word

    small = CommandWord.decode(63 | 63 << 6 | 511 << 12)
    assert (small.tag, small.chunks, small.host_offset, small.payload_size) == (63, 64, 511, 256)
    assert small.reserved == 0

    assert CommandWord.decode(1 << 22).reserved == 1
    assert CommandWord.decode(1 << 63).reserved == 1 << 41


def test_command_word_ranges():
    with pytest.raises(ValueError):
        CommandWord(64, 1).encode()
    with pytest.raises(ValueError):
        CommandWord(0, 65).encode()
    with pytest.raises(ValueError):
        CommandWord(0, 1, 512).encode()
    with pytest.raises(ValueError):
        CommandWord(0, 1, 0, 128).encode()


def test_command_word_round_trip():
    generator = random.Random(3)
    for _ in range(500):
        value = generator.getrandbits(64)
        assert CommandWord.decode(value).encode() == value


def test_admission_credits_per_command():
    assert [CommandWord(0, chunks).admission_credits for chunks in (1, 2, 3, 8, 64)] == [1, 2, 2, 2, 2]


# Completion entry

def test_completion_fields():
    entry = Completion(tag=9, status=STATUS_TIMEOUT, chunks=3, bytes=1600)
    assert entry.encode() == 9 | 1 << 6 | 3 << 8 | 1600 << 16
    assert Completion.decode(entry.encode()) == entry
    full = Completion(63, STATUS_DONE, 64, 32768)
    assert Completion.decode(full.encode()) == full
    with pytest.raises(ValueError):
        Completion.decode(full.encode() | 1 << 40)
    with pytest.raises(ValueError):
        Completion.decode(1 << 15)


# Ring packet

def test_ring_packet_fields_and_bit_order():
    packet = RingPacket(node=3, op=OP_WRITE, address=0x01, data=0x1234)
    assert packet.encode() == 0x12340113
    bits = packet.bits()
    assert len(bits) == 48
    assert bits[:4] == [1, 1, 0, 0]
    assert bits[4:6] == [1, 0]
    assert bits[8:16] == [1, 0, 0, 0, 0, 0, 0, 0]
    assert bits[16:21] == [0, 0, 1, 0, 1]
    assert RingPacket.from_bits(bits) == packet


def test_ring_packet_round_trip():
    generator = random.Random(7)
    for _ in range(500):
        value = generator.getrandbits(48)
        packet = RingPacket.decode(value)
        assert packet.encode() == value
        assert RingPacket.from_bits(packet.bits()) == packet
    with pytest.raises(ValueError):
        RingPacket.from_bits([0] * 47)
    with pytest.raises(ValueError):
        RingPacket.decode(1 << 48)


# Alignment and payload cutting

@pytest.mark.parametrize("size", [256, 512])
@pytest.mark.parametrize("offset", [0, 16, 32, 63])
def test_alignment(offset, size):
    word = CommandWord(tag=12, chunks=8, host_offset=offset, payload_size=size)
    data = b"".join(chunk_pattern(12, index) for index in range(8))
    lines = host_lines(data, offset, size, 12)

    assert len(lines) == (64 if offset == 0 else 65)
    assert lines[0].keep == lane_mask(offset, 64)
    assert lines[-1].keep == lane_mask(0, (offset + 4095) % 64 + 1)
    assert all(line.keep == lane_mask(0, 64) for line in lines[1:-1])
    assert all(line.tag == 12 for line in lines)

    # every data byte once, in its lane
    seen = {}
    for line in lines:
        for lane in range(64):
            if line.keep >> lane & 1:
                index = line.address + lane - offset
                assert index not in seen
                seen[index] = line.data[lane]
                assert (offset + index) % 64 == lane
    assert seen == dict(enumerate(data))

    # payloads: sop to eop, cut at multiples of the size
    payloads = []
    for line in lines:
        if line.sop:
            payloads.append([])
        payloads[-1].append(line)
    assert all(payload[-1].eop and not any(line.eop for line in payload[:-1]) for payload in payloads)
    assert len(payloads) == 4096 // size + (offset != 0)
    starts = [payload[0].addr for payload in payloads]
    assert starts[0] == 0
    assert all((offset + start) % size == 0 for start in starts[1:])
    for payload, start in zip(payloads, starts):
        first_lane = (payload[0].keep & -payload[0].keep).bit_length() - 1
        assert payload[0].address + first_lane - offset == start
        assert sum(line.kept_bytes for line in payload) <= size

    assert lines == command_lines(word)


def test_unaligned_4k_example():
    lines = command_lines(CommandWord(1, 8, 16, 512))
    assert [line.kept_bytes for line in lines] == [48] + [64] * 63 + [16]
    assert payload_bounds(8, 16, 512)[0] == (0, 496)
    assert payload_bounds(8, 16, 512)[-1] == (4080, 4096)
    assert payload_bounds(1, 63, 256) == [(0, 193), (193, 449), (449, 512)]


def test_expected_beats():
    assert expected_beats(8, 0) == 64
    assert expected_beats(8, 16) == 65
    assert expected_beats(8, 64) == 64
    assert expected_beats(8, 448) == 64
    assert expected_beats(1, 0) == 8
    assert expected_beats(64, 511) == 513
    for chunks in (1, 2, 8, 64):
        for offset in range(0, 512, 7):
            lines = {address // 64 for address in range(offset, offset + chunks * 512)}
            assert expected_beats(chunks, offset) == len(lines)


def test_single_beat_payload_has_sop_and_eop():
    lines = command_lines(CommandWord(2, 1, 448, 512))
    assert len(lines) == expected_beats(1, 448) == 8
    assert lines[0].sop and lines[0].eop and lines[0].kept_bytes == 64
    assert lines[1].sop and lines[1].addr == 64
    assert [line.eop for line in lines[1:]] == [False] * 6 + [True]


def test_line_compare_ignores_unkept_lanes_and_addr_off_sop():
    line = command_lines(CommandWord(2, 1, 16, 512))[1]
    assert not line.sop
    other = type(line)(data=line.data, keep=line.keep, tag=line.tag, addr=999, sop=False, eop=line.eop)
    assert line.same_as(other)
    first = command_lines(CommandWord(2, 1, 16, 512))[0]
    garbage = bytes([0xEE] * 16) + first.data[16:]
    assert first.same_as(type(first)(garbage, first.keep, first.tag, first.addr, True, first.eop))
    assert not first.same_as(type(first)(garbage, first.keep, first.tag, first.addr + 1, True, first.eop))
    flipped = first.data[:20] + bytes([first.data[20] ^ 1]) + first.data[21:]
    assert not first.same_as(type(first)(flipped, first.keep, first.tag, first.addr, True, first.eop))


# Normal operation

def test_out_of_order_chunks_leave_in_order():
    block = Block()
    word = admit(block, 5, 8, offset=16)
    for index in (3, 1, 0, 2, 5, 4, 7, 6):
        block.chunk(index % 8, 5, index)
        block.check_invariants()
    expected = command_lines(word)
    assert len(block.host_output) == 65
    assert all(got.same_as(want) for got, want in zip(block.host_output, expected))
    assert block.completions == [Completion(5, STATUS_DONE, 8, 4096)]
    assert block.read("status") == 64 | 64 << 8
    assert block.tag_state(5) == "free"
    assert counters_except(block) == {name: 0 for name in COUNTERS}


def test_ready_only_with_whole_payload():
    block = Block()
    word = admit(block, 7, 2, offset=64)
    deliver(block, 7, [0])
    assert [line.kept_bytes for line in block.host_output] == [64] * 7
    assert block.host_output[0].sop and block.host_output[-1].eop
    assert free_slots(block) == 63

    # chunk 0's last 64 bytes wait for the payload that needs chunk 1
    deliver(block, 7, [1], port=3)
    assert len(block.host_output) == expected_beats(2, 64) == 16
    assert all(got.same_as(want) for got, want in zip(block.host_output, command_lines(word)))
    assert block.completions == [Completion(7, STATUS_DONE, 2, 1024)]
    assert free_slots(block) == 64


def test_slot_freed_when_its_bytes_are_sent():
    block = Block()
    admit(block, 1, 2, offset=0, size=256)
    deliver(block, 1, [0])
    assert len(block.host_output) == 8
    assert sum(line.sop for line in block.host_output) == 2
    assert free_slots(block) == 64
    assert free_credits(block) == 63

    admit(block, 2, 3, offset=64)
    deliver(block, 2, [1])
    assert free_slots(block) == 63
    assert block.lines_for(2) == []


def test_payloads_interleave_only_at_payload_ends():
    block = Block()
    for tag in range(4):
        admit(block, tag, 4, offset=64 * tag, size=256)
    for index in range(4):
        for tag in range(4):
            block.chunk(tag, tag, index)
    current = None
    for line in block.host_output:
        if line.sop:
            assert current is None
            current = line.tag
        assert line.tag == current
        if line.eop:
            current = None
    for tag in range(4):
        assert all(got.same_as(want) for got, want in
                   zip(block.lines_for(tag), command_lines(CommandWord(tag, 4, 64 * tag, 256))))
    assert len(block.completions) == 4


# Admission and credits

def test_admission_takes_pair_credits():
    block = Block()
    for tag, chunks in enumerate((1, 2, 3, 4, 5, 64)):
        admit(block, tag, chunks)
    assert free_credits(block) == 64 - (1 + 2 + 2 + 2 + 2 + 2)
    assert open_commands(block) == 6
    assert free_slots(block) == 64
    block.check_invariants()


def test_admission_in_order_and_blocking():
    block = Block()
    open_up_to_the_reserve(block)
    admit(block, 40, 1)
    admit(block, 3, 1)
    assert open_commands(block) == 28
    assert block.tag_state(40) == "free"
    assert len(block.pending_commands) == 2

    # each freed slot's credit reserves the chunk two ahead, still to come
    deliver(block, 0, [0, 1, 2, 3, 4, 5])
    assert free_credits(block) == ADMIT_RESERVE
    assert block.tag_state(40) == "free"

    # chunk 6's credit reserves nothing, so tag 40 finds 1 + 8 credits, and
    # tag 3's word waits for 1 + 8 again until tag 0 completes
    deliver(block, 0, [6])
    assert block.tag_state(40) == "open"
    assert free_credits(block) == ADMIT_RESERVE
    assert len(block.pending_commands) == 1
    deliver(block, 0, [7])
    assert block.completions[0] == Completion(0, STATUS_DONE, 8, 4096)
    assert block.counter("tag_busy_commands") == 1
    assert not block.pending_commands
    block.check_invariants()


def test_admission_waits_for_pair_and_reserve():
    block = Block()
    for tag in range(27):
        admit(block, tag, 8)
    assert free_credits(block) == 10

    # a span chunk leaves 9 credits, one short of 2 + 8
    deliver(block, 0, [2])
    admit(block, 40, 8)
    assert free_credits(block) == 9
    assert block.tag_state(40) == "free"
    block.check_invariants()

    # chunk 0 leaves, chunk 2 enters the pair and its pool credit comes back
    deliver(block, 0, [0])
    assert block.tag_state(40) == "open"
    assert free_credits(block) == ADMIT_RESERVE
    block.check_invariants()


def test_credit_return_follows_pair():
    # in index order, every freed slot reserves the chunk two ahead
    block = Block()
    admit(block, 9, 8)
    seen = []
    for index in range(8):
        deliver(block, 9, [index])
        seen.append(free_credits(block))
        block.check_invariants()
    assert seen == [62, 62, 62, 62, 62, 62, 63, 64]


def test_whole_command_in_the_buffer_when_slots_are_free():
    # the drain case: chunk 0 last, so all eight chunks are stored first
    block = Block()
    word = admit(block, 9, 8, offset=64)
    deliver(block, 9, range(1, 8))
    assert chunk_outcomes(block, 9) == ["stored"] * 7
    assert free_credits(block) == 64 - 2 - 6
    assert free_slots(block) == 64 - 7
    assert block.host_output == []
    block.check_invariants()
    deliver(block, 9, [0])
    assert all(got.same_as(want) for got, want in zip(block.host_output, command_lines(word)))
    assert len(block.host_output) == len(command_lines(word))
    assert free_credits(block) == free_slots(block) == 64


def test_span_chunk_held_while_the_pool_is_empty():
    # admission stops at the reserve, but span chunks may use it all
    block = Block()
    open_up_to_the_reserve(block)
    spend_the_reserve(block)
    assert chunk_outcomes(block, 27) == ["stored"] * 6
    assert block.read("status") == 64 - 8 | 0 << 8 | 28 << 16

    # chunk 2 of tag 0 waits for a credit, and port 0 waits behind it
    deliver(block, 0, [2], port=0)
    deliver(block, 1, [0], port=0)
    assert chunk_outcomes(block, 0) == ["held"]
    assert chunk_outcomes(block, 1) == []
    block.check_invariants()

    # another command's chunk 6 is the first whose credit goes back to the
    # pool, since chunk 8 is out of range, and chunk 2 takes it at once
    for index in range(6):
        deliver(block, 5, [index], port=1)
    assert free_credits(block) == 0
    assert chunk_outcomes(block, 0) == ["held"]
    deliver(block, 5, [6], port=1)
    assert chunk_outcomes(block, 0) == ["held", "stored"]
    assert chunk_outcomes(block, 1) == ["stored"]
    assert free_credits(block) == 0
    deliver(block, 5, [7], port=1)
    assert block.completions == [Completion(5, STATUS_DONE, 8, 4096)]
    assert free_credits(block) == 1
    block.check_invariants()


def test_pair_moving_onto_a_held_chunk_accepts_it():
    block = Block()
    open_up_to_the_reserve(block, offset=64)
    spend_the_reserve(block)
    deliver(block, 0, [0], port=1)
    deliver(block, 0, [2], port=0)
    assert chunk_outcomes(block, 0) == ["stored", "held"]

    # chunk 1 completes payload 1, chunk 0 is freed and its credit goes to chunk 2
    deliver(block, 0, [1], port=1)
    assert chunk_outcomes(block, 0) == ["stored", "held", "stored", "stored"]
    assert free_credits(block) == 0
    block.check_invariants()


def test_chunk_at_base_plus_eight_is_held():
    # chunk 0 starts first on port 1 and finishes last
    block = Block()
    word = admit(block, 5, 12, offset=64)
    first = decoder_words(5, 0)
    block.words(1, first[:1])
    deliver(block, 5, range(1, 9))
    assert chunk_outcomes(block, 5) == ["stored"] * 8 + ["held"]
    block.check_invariants()

    # payloads 0 and 1 free chunk 0, and the span moves onto chunk 8
    block.words(1, first[1:])
    assert chunk_outcomes(block, 5)[-1] == "stored"
    deliver(block, 5, range(9, 12))
    assert all(got.same_as(want) for got, want in zip(block.host_output, command_lines(word)))
    assert block.completions == [Completion(5, STATUS_DONE, 12, 6144)]
    assert free_credits(block) == free_slots(block) == 64
    assert block.obligation_breaches == []


# Errors

def test_unknown_tag_chunk():
    block = Block()
    deliver(block, 7, [0])
    assert block.counter("unknown_tag_chunks") == 1
    assert block.host_output == []
    assert free_slots(block) == 64
    assert counters_except(block, "unknown_tag_chunks") == {name: 0 for name in COUNTERS if name != "unknown_tag_chunks"}


def test_index_range_chunk():
    block = Block()
    admit(block, 2, 2)
    deliver(block, 2, [2, 63])
    assert block.counter("index_range_chunks") == 2
    assert free_slots(block) == 64
    deliver(block, 2, [0, 1])
    assert block.completions == [Completion(2, STATUS_DONE, 2, 1024)]


def test_repeat_chunks():
    block = Block()
    word = admit(block, 4, 3)
    deliver(block, 4, [1])
    deliver(block, 4, [1], salt=1)
    assert block.counter("repeat_chunks") == 1
    deliver(block, 4, [0])
    deliver(block, 4, [0], salt=1)
    assert block.counter("repeat_chunks") == 2
    deliver(block, 4, [2])
    assert all(got.same_as(want) for got, want in zip(block.host_output, command_lines(word)))


def test_same_header_on_two_ports():
    block = Block()
    word = admit(block, 6, 1)
    first = decoder_words(6, 0)
    second = decoder_words(6, 0, chunk_pattern(6, 0, 9))
    block.words(1, first[:1])
    block.words(2, second[:1])
    block.words(2, second[1:])
    block.words(1, first[1:])
    assert block.counter("repeat_chunks") == 1
    assert all(got.same_as(want) for got, want in zip(block.host_output, command_lines(word)))


def test_reserved_and_busy_commands():
    block = Block()
    admit(block, 3, 2)
    block.command(CommandWord(3, 1).encode())
    assert block.counter("tag_busy_commands") == 1
    block.command(CommandWord(8, 1).encode() | 1 << 22)
    block.command(CommandWord(9, 1).encode() | 1 << 63)
    block.command(CommandWord(3, 1).encode() | 1 << 40)
    assert block.counter("reserved_commands") == 3
    assert block.counter("tag_busy_commands") == 1
    assert open_commands(block) == 1
    assert block.tag_state(8) == "free"
    deliver(block, 3, [0, 1])
    assert block.completions == [Completion(3, STATUS_DONE, 2, 1024)]


def test_reserved_bits_outrank_a_closing_tag():
    block = Block()
    block.write("timeout", 10)
    admit(block, 6, 2)
    block.advance(10)
    assert block.tag_state(6) == "closing"
    block.command(CommandWord(6, 1).encode() | 1 << 50)
    assert block.counter("reserved_commands") == 1
    assert block.counter("tag_busy_commands") == 0
    block.command(CommandWord(6, 1))
    assert block.counter("tag_busy_commands") == 1


def test_reserved_word_taken_at_once_and_busy_tag_waits_for_credits():
    block = Block()
    open_up_to_the_reserve(block)

    # a reserved word leaves the port while the credits are short of 1 + 8
    block.command(CommandWord(40, 1).encode() | 1 << 22)
    assert not block.pending_commands
    assert block.counter("reserved_commands") == 1

    # a busy tag is seen only when its word is taken, so it waits like any other
    block.command(CommandWord(3, 1))
    admit(block, 41, 1)
    assert len(block.pending_commands) == 2
    assert block.counter("tag_busy_commands") == 0

    # tag 0's chunk 6 returns a credit, then tag 3 is dropped and 41 admitted
    deliver(block, 0, range(7))
    assert not block.pending_commands
    assert block.counter("tag_busy_commands") == 1
    assert block.tag_state(41) == "open"
    assert block.obligation_breaches == [("command_for_busy_tag", 3, "open")]


def test_framing_word_zero_without_first():
    block = Block()
    admit(block, 1, 1)
    words = decoder_words(1, 0)
    block.words(0, words[5:10])
    assert block.counter("framing_words") == 5
    block.words(0, words)
    assert block.counter("framing_words") == 5
    assert block.completions == [Completion(1, STATUS_DONE, 1, 512)]


def test_framing_first_inside_chunk_is_data():
    block = Block()
    word = admit(block, 1, 1)
    words = decoder_words(1, 0)
    words[7] = type(words[7])(True, 33, 44, words[7].data)
    block.words(0, words)
    assert block.counter("framing_words") == 1
    assert block.counter("unknown_tag_chunks") == 0
    assert all(got.same_as(want) for got, want in zip(block.host_output, command_lines(word)))


# Reserved pair and acceptance span

def test_chunk_beyond_span_is_held():
    block = Block()
    word = admit(block, 5, 12)
    deliver(block, 5, [8, 1], port=0)
    assert chunk_outcomes(block, 5) == ["held"]
    assert free_slots(block) == 64

    # sending chunk 0 moves the span, then chunk 1 behind it goes in
    deliver(block, 5, [0], port=1)
    assert chunk_outcomes(block, 5) == ["held", "stored", "stored", "stored"]
    assert free_slots(block) == 63
    deliver(block, 5, [2, 3, 4, 5, 6, 7, 9, 10, 11], port=2)
    assert all(got.same_as(want) for got, want in zip(block.host_output, command_lines(word)))
    assert block.completions[-1] == Completion(5, STATUS_DONE, 12, 6144)


def test_spanning_payload_needs_index_order():
    # chunk 8 before chunk 1 stalls the port when a payload spans chunks 0 and 1
    stalled = Block()
    admit(stalled, 5, 12, offset=64)
    deliver(stalled, 5, [0, 8, 1], port=0)
    assert chunk_outcomes(stalled, 5) == ["stored", "held"]
    assert len(stalled.host_output) == 7
    assert breaches(stalled, "chunk_order") == [("chunk_order", 0, 5, 8, 1)]

    # in index order it goes straight in
    allowed = Block()
    admit(allowed, 5, 12, offset=64)
    deliver(allowed, 5, range(9), port=0)
    assert chunk_outcomes(allowed, 5) == ["stored"] * 9
    assert allowed.obligation_breaches == []


# Progress timeout

def test_timeout_disabled():
    block = Block()
    block.write("timeout", 0)
    admit(block, 1, 4)
    block.advance(1 << 40)
    assert block.completions == []
    assert block.tag_state(1) == "open"


def test_default_timeout():
    block = Block()
    admit(block, 1, 4)
    block.advance(TIMEOUT_DEFAULT - 1)
    assert block.completions == []
    block.advance(1)
    assert block.completions == [Completion(1, STATUS_TIMEOUT, 0, 0)]


def test_timeout_slack_follows_the_limit():
    assert [timeout_unit(limit) for limit in (0, 1, 8191, 8192, 16384, TIMEOUT_DEFAULT)] == \
        [64, 64, 64, 128, 256, 16384]
    assert timeout_slack(2000) == 130
    assert timeout_slack(TIMEOUT_DEFAULT) == 32770
    assert timeout_slack(0xFFFFFFFF) == 2 * (64 << 19) + 2


def test_limit_written_during_a_wait():
    block = Block()
    block.write("timeout", 4000)
    admit(block, 1, 2)
    block.advance(1900)
    block.write("timeout", 131072)
    block.advance(131072 - 1900 - 1)
    assert block.completions == []
    block.advance(1)
    assert block.completions == [Completion(1, STATUS_TIMEOUT, 0, 0)]

    block.write("timeout", 262144)
    admit(block, 2, 2)
    block.advance(100_000)
    assert len(block.completions) == 1
    block.write("timeout", 5000)
    block.advance(1)
    assert block.completions[-1] == Completion(2, STATUS_TIMEOUT, 0, 0)


def test_missing_chunk_zero_times_out():
    block = Block()
    block.write("timeout", 1000)
    admit(block, 3, 64)
    deliver(block, 3, [1, 2, 3])
    assert free_slots(block) == 61
    block.advance(999)
    assert block.completions == []
    block.advance(1)
    assert block.completions == [Completion(3, STATUS_TIMEOUT, 0, 0)]
    assert block.counter("timeouts") == 1
    assert block.read("status") == 64 | 64 << 8
    assert block.tag_state(3) == "closing"
    block.check_invariants()


def test_accepted_chunk_resets_age():
    block = Block()
    block.write("timeout", 1000)
    admit(block, 2, 3)
    block.advance(900)
    deliver(block, 2, [2])
    block.advance(999)
    assert block.completions == []
    block.advance(1)
    assert block.completions == [Completion(2, STATUS_TIMEOUT, 0, 0)]


def test_no_ageing_while_payload_waits_for_host():
    block = Block(host_ready=False, host_queue_depth=8)
    block.write("timeout", 100)
    admit(block, 1, 2)
    admit(block, 2, 2)
    deliver(block, 1, [0, 1])
    assert len(block.host_queue) == 8
    block.advance(10_000)
    assert block.completions == [Completion(2, STATUS_TIMEOUT, 0, 0)]
    assert block.tag_state(1) == "open"
    block.set_host_ready(True)
    assert len(block.lines_for(1)) == 16
    assert block.completions[-1] == Completion(1, STATUS_DONE, 2, 1024)


def test_done_sending_command_does_not_age():
    block = Block(host_ready=False)
    block.write("timeout", 50)
    admit(block, 1, 1)
    deliver(block, 1, [0])
    block.advance(1000)
    assert block.completions == []
    block.accept_host(7)
    assert block.completions == []
    block.accept_host(1)
    assert block.completions == [Completion(1, STATUS_DONE, 1, 512)]


def test_partial_command_timeout_reports_sent_bytes():
    block = Block()
    block.write("timeout", 2000)
    admit(block, 5, 12, offset=64)
    deliver(block, 5, [0, 8, 1], port=0)
    deliver(block, 5, [2, 3], port=1)
    assert free_slots(block) == 61
    block.advance(2000)
    assert block.completions == [Completion(5, STATUS_TIMEOUT, 0, 448)]

    # the held chunk 8 and chunk 1 behind it are late now, which leaves
    # chunks 4 to 7 owed in the mask and three beyond it
    assert block.counter("late_chunks") == 2
    command = block.command_for(5)
    assert (command.owed, command.owed_beyond) == ({4, 5, 6, 7}, 3)
    assert block.read("status") == 64 | 64 << 8
    assert block.tag_state(5) == "closing"

    block.command(CommandWord(5, 1))
    assert block.counter("tag_busy_commands") == 1
    deliver(block, 5, [4, 5, 6, 7, 9, 10], port=2)
    assert block.tag_state(5) == "closing"
    deliver(block, 5, [11], port=2)
    assert block.counter("late_chunks") == 9
    assert block.tag_state(5) == "free"
    admit(block, 5, 1)
    assert block.tag_state(5) == "open"
    assert len(block.host_output) == 7
    block.check_invariants()


def test_closing_mask_and_count():
    block = Block()
    block.write("timeout", 100)
    admit(block, 7, 20)
    deliver(block, 7, [0, 1, 2, 4], port=0)
    block.advance(100)
    assert block.completions == [Completion(7, STATUS_TIMEOUT, 3, 1536)]
    command = block.command_for(7)
    assert (command.closing_base, command.owed, command.owed_beyond) == (3, {3, 5, 6, 7, 8, 9, 10}, 9)

    # an index that was not owed settles nothing, an owed one once
    deliver(block, 7, [2, 4], port=1)
    deliver(block, 7, [3, 3], port=1)
    assert command.owed == {5, 6, 7, 8, 9, 10}
    deliver(block, 7, range(5, 11), port=1)
    assert block.tag_state(7) == "closing"
    deliver(block, 7, range(11, 19), port=1)
    assert block.tag_state(7) == "closing"
    deliver(block, 7, [19], port=1)
    assert block.tag_state(7) == "free"
    assert block.counter("late_chunks") == 4 + 6 + 9
    assert block.read("status") == 64 | 64 << 8


def test_repeated_late_chunk_beyond_the_mask_settles_early():
    block = Block()
    block.write("timeout", 100)
    admit(block, 7, 10)
    block.advance(100)
    command = block.command_for(7)
    assert (command.owed, command.owed_beyond) == (set(range(8)), 2)
    deliver(block, 7, range(8), port=0)
    deliver(block, 7, [8, 8], port=0)
    assert block.tag_state(7) == "free"
    assert block.counter("late_chunks") == 10


def test_chunk_in_flight_at_expiry_and_tag_reuse():
    block = Block()
    block.write("timeout", 500)
    admit(block, 9, 2)
    deliver(block, 9, [0])
    assert len(block.host_output) == 8
    words = decoder_words(9, 1)
    block.words(2, words[:5])
    assert free_slots(block) == 63

    block.advance(500)
    assert block.completions == [Completion(9, STATUS_TIMEOUT, 1, 512)]
    assert free_slots(block) == 63
    assert free_credits(block) == 63
    assert block.tag_state(9) == "closing"
    block.command(CommandWord(9, 2))
    assert block.counter("tag_busy_commands") == 1

    # the chunk finishes, is freed and never sent
    block.words(2, words[5:])
    assert block.read("status") == 64 | 64 << 8
    assert block.tag_state(9) == "free"
    assert len(block.host_output) == 8
    assert block.counter("late_chunks") == 0

    word = admit(block, 9, 2)
    deliver(block, 9, [1, 0], port=4, salt=1)
    fresh = command_lines(word, [chunk_pattern(9, index, 1) for index in range(2)])
    assert all(got.same_as(want) for got, want in zip(block.host_output[8:], fresh))
    assert block.completions[-1] == Completion(9, STATUS_DONE, 2, 1024)
    block.check_invariants()


def test_timeout_completion_waits_for_host_beats():
    block = Block(host_ready=False)
    block.write("timeout", 100)
    admit(block, 3, 2)
    deliver(block, 3, [0])
    assert len(block.host_queue) == 8

    block.advance(100)
    assert block.counter("timeouts") == 1
    assert block.tag_state(3) == "closing"
    assert block.completions == []
    assert open_commands(block) == 1
    block.accept_host(7)
    assert block.completions == []
    block.accept_host(1)
    assert block.completions == [Completion(3, STATUS_TIMEOUT, 1, 512)]
    assert open_commands(block) == 0


def test_completions_leave_in_end_order():
    # a command that sent its last payload first completes first
    block = Block(host_ready=False)
    block.write("timeout", 100)
    admit(block, 1, 1)
    admit(block, 2, 2)
    deliver(block, 1, [0])
    block.advance(100)
    assert block.counter("timeouts") == 1
    assert block.completions == []
    block.set_host_ready(True)
    assert block.completions == [Completion(1, STATUS_DONE, 1, 512), Completion(2, STATUS_TIMEOUT, 0, 0)]

    # a timeout that ends first completes first
    block = Block(host_ready=False)
    block.write("timeout", 100)
    admit(block, 1, 2)
    deliver(block, 1, [0])
    block.advance(100)
    admit(block, 2, 1)
    deliver(block, 2, [0])
    assert len(block.host_queue) == 16
    block.accept_host(8)
    assert block.completions == [Completion(1, STATUS_TIMEOUT, 1, 512)]
    block.accept_host()
    assert block.completions[1:] == [Completion(2, STATUS_DONE, 1, 512)]


def test_done_tag_busy_until_completion_offered():
    block = Block(host_ready=False)
    admit(block, 4, 1)
    deliver(block, 4, [0])
    assert block.tag_state(4) == "done"
    block.command(CommandWord(4, 1))
    assert block.counter("tag_busy_commands") == 1
    block.accept_host()
    assert block.tag_state(4) == "free"
    admit(block, 4, 1)
    assert block.tag_state(4) == "open"


def test_closing_waits_for_chunk_in_flight_and_each_owed_index():
    block = Block()
    block.write("timeout", 300)
    admit(block, 9, 3)
    deliver(block, 9, [0])
    words = decoder_words(9, 1)
    block.words(2, words[:5])
    block.advance(300)
    assert block.completions == [Completion(9, STATUS_TIMEOUT, 1, 512)]

    # index 0 was not owed and settles nothing
    deliver(block, 9, [0], port=3)
    assert block.counter("late_chunks") == 1
    assert block.tag_state(9) == "closing"

    # the owed index arrives, twice, while chunk 1 is still being written
    deliver(block, 9, [2, 2], port=3)
    assert block.counter("late_chunks") == 3
    assert block.tag_state(9) == "closing"
    assert free_credits(block) == 63

    block.words(2, words[5:])
    assert block.tag_state(9) == "free"
    assert block.read("status") == 64 | 64 << 8
    assert block.counter("late_chunks") == 3
    assert block.obligation_breaches == []

    # without a chunk in flight, only owed indices count
    block = Block()
    block.write("timeout", 300)
    admit(block, 9, 3)
    deliver(block, 9, [0])
    block.advance(300)
    deliver(block, 9, [0, 0, 1], port=3)
    assert block.tag_state(9) == "closing"
    deliver(block, 9, [2], port=3)
    assert block.tag_state(9) == "free"


def test_tag_clear_ends_closing_state():
    block = Block()
    block.write("timeout", 10)
    admit(block, 4, 3)
    block.advance(10)
    assert block.tag_state(4) == "closing"
    deliver(block, 4, [0])
    assert block.counter("late_chunks") == 1

    assert block.write("tag_clear", 4) == 0
    assert block.read("tag_clear") == 0
    assert block.tag_state(4) == "free"
    deliver(block, 4, [1])
    assert block.counter("unknown_tag_chunks") == 1
    assert block.counter("late_chunks") == 1
    admit(block, 4, 1)
    assert block.tag_state(4) == "open"


def test_tag_clear_leaves_open_tag_alone():
    block = Block()
    admit(block, 4, 1)
    block.write("tag_clear", 4 | 0x40)
    assert block.tag_state(4) == "open"


def test_late_chunk_then_tag_clear_in_one_cycle():
    block = Block()
    block.write("timeout", 10)
    admit(block, 4, 2)
    block.advance(10)
    deliver(block, 4, [0])
    block.tag_clear(4)
    assert block.counter("late_chunks") == 1
    assert block.tag_state(4) == "free"


def test_timeouts_counted_per_command():
    block = Block()
    block.write("timeout", 100)
    for tag in range(3):
        admit(block, tag, 1)
    block.advance(100)
    assert block.counter("timeouts") == 3
    assert sorted(entry.tag for entry in block.completions) == [0, 1, 2]
    assert all(entry.status == STATUS_TIMEOUT for entry in block.completions)


def test_timeout_frees_credits_for_waiting_command():
    block = Block()
    block.write("timeout", 100)
    open_up_to_the_reserve(block)
    admit(block, 40, 4)
    assert block.tag_state(40) == "free"
    block.advance(100)
    assert block.counter("timeouts") == 28
    assert block.tag_state(40) == "open"
    block.advance(99)
    assert block.tag_state(40) == "open"
    block.advance(1)
    assert block.counter("timeouts") == 29


# Resets

def test_datapath_reset_drops_everything_and_keeps_configuration():
    block = Block(host_ready=False)
    block.write("timeout", 777)
    admit(block, 1, 8)
    deliver(block, 1, [0, 2])
    deliver(block, 40, [0])
    for tag in range(2, 29):
        admit(block, tag, 8)
    admit(block, 40, 4)
    assert free_credits(block) == ADMIT_RESERVE
    assert block.tag_state(40) == "free"
    assert len(block.host_queue) == 8

    block.reset()
    assert block.read("timeout") == 777
    assert all(block.counter(name) == 0 for name in COUNTERS)
    assert not block.host_queue
    assert block.tag_state(1) == "free"

    # the command still offered at the port goes in after the reset
    assert block.tag_state(40) == "open"
    assert block.read("status") == 64 | 62 << 8 | 1 << 16

    deliver(block, 1, [1])
    assert block.counter("unknown_tag_chunks") == 1
    word = admit(block, 1, 1)
    deliver(block, 1, [0], salt=2)
    block.accept_host()
    assert block.host_output == command_lines(word, [chunk_pattern(1, 0, 2)])
    assert block.completions[-1] == Completion(1, STATUS_DONE, 1, 512)


def test_port_drops_words_after_reset():
    block = Block()
    admit(block, 3, 2)
    words = decoder_words(3, 0)
    block.words(6, words[:12])
    block.reset()
    block.words(6, words[12:])
    assert block.counter("framing_words") == 20
    word = admit(block, 3, 2)
    deliver(block, 3, [0, 1], port=6)
    assert block.counter("framing_words") == 20
    assert all(got.same_as(want) for got, want in zip(block.host_output, command_lines(word)))


def test_ring_reset_restores_defaults_only():
    block = Block()
    block.write("timeout", 5)
    admit(block, 1, 2)
    deliver(block, 9, [0])
    block.ring_reset()
    assert block.read("timeout") == TIMEOUT_DEFAULT
    assert block.counter("unknown_tag_chunks") == 1
    assert block.tag_state(1) == "open"


# Register ring

def test_ring_request_and_response():
    block = Block(node_id=6)
    response = block.ring(RingPacket(6, OP_READ, 0x00, 0xDEAD))
    assert response == RingPacket(6, OP_READ, 0x00, ID_VALUE, response=1, error=0)

    passing = RingPacket(5, OP_WRITE, 0x01, 3)
    assert block.ring(passing) == passing
    returning = RingPacket(6, OP_WRITE, 0x01, 3, response=1)
    assert block.ring(returning) == returning
    assert block.read("timeout") == TIMEOUT_DEFAULT

    written = block.ring(RingPacket(6, OP_WRITE, 0x01, 0x1234))
    assert (written.data, written.response, written.error) == (0x1234, 1, 0)
    assert block.timeout == 0x1234


@pytest.mark.parametrize("op, address", [
    (OP_READ, 0x04), (OP_READ, 0x18), (OP_RESERVED, 0x00), (OP_WRITE, 0x00),
    (OP_CLEAR, 0x01), (OP_WRITE, 0x03), (OP_WRITE, 0x10), (OP_CLEAR, 0x02),
    (OP_WRITE, 0x11), (OP_RESERVED, 0x11)])
def test_ring_errors(op, address):
    block = Block()
    block.write("timeout", 0x4321)
    deliver(block, 7, [0])
    response = block.ring(RingPacket(0, op, address, 55))
    assert (response.response, response.error, response.data) == (1, 1, 0)
    assert (response.node, response.op, response.address) == (0, op, address)
    assert block.timeout == 0x4321
    assert block.counter("unknown_tag_chunks") == 1


def test_status_register_fields():
    block = Block()
    admit(block, 1, 8, offset=64)
    admit(block, 2, 2)
    deliver(block, 1, [0, 2])
    assert block.read("status") == 62 | (64 - 5) << 8 | 2 << 16


def test_counter_clear_returns_old_value():
    block = Block()
    deliver(block, 7, [0, 1, 2])
    assert block.read("unknown_tag_chunks") == 3
    assert block.clear("unknown_tag_chunks") == 3
    assert block.read("unknown_tag_chunks") == 0
    response = block.ring(RingPacket(0, OP_CLEAR, 0x11))
    assert (response.data, response.error) == (0, 0)


def test_counter_increment_and_clear_in_one_cycle():
    counter = Counter(41)
    assert counter.step(increment=True, clear=True) == 41
    assert counter.value == 1
    assert counter.step(clear=True) == 1
    assert counter.value == 0

    block = Block()
    deliver(block, 7, [0, 1])
    response = block.ring(RingPacket(0, OP_CLEAR, 0x11), coincident=("unknown_tag_chunks",))
    assert response.data == 2
    assert block.read("unknown_tag_chunks") == 1


def test_counters_saturate():
    counter = Counter(COUNTER_MAX - 1)
    counter.step(increment=True)
    counter.step(increment=True)
    assert counter.value == COUNTER_MAX
    block = Block()
    block.counters["repeat_chunks"].value = COUNTER_MAX
    admit(block, 1, 2)
    deliver(block, 1, [1, 1])
    assert block.read("repeat_chunks") == COUNTER_MAX
    assert block.clear("repeat_chunks") == COUNTER_MAX
    assert block.read("repeat_chunks") == 0


def test_register_addresses():
    block = Block()
    addresses = {0x10: "framing_words", 0x11: "unknown_tag_chunks", 0x12: "index_range_chunks",
                 0x13: "repeat_chunks", 0x14: "late_chunks", 0x15: "tag_busy_commands",
                 0x16: "reserved_commands", 0x17: "timeouts"}
    for address, name in addresses.items():
        block.counters[name].value = address * 3
    for address, name in addresses.items():
        assert block.ring(RingPacket(0, OP_READ, address)).data == address * 3


# Obligations of the neighbours

def breaches(block, rule):
    return [entry for entry in block.obligation_breaches if entry[0] == rule]


def test_chunk_order_breach_is_flagged():
    block = Block()
    admit(block, 5, 12, offset=64)
    deliver(block, 5, [0, 1], port=0)
    deliver(block, 5, [3], port=1)
    assert block.obligation_breaches == [("chunk_order", 1, 5, 3, 2)]
    deliver(block, 5, [2], port=2)
    deliver(block, 5, [11], port=3)
    assert block.obligation_breaches[1] == ("chunk_order", 3, 5, 11, 4)

    # the block goes on as specified: chunk 11 waits until the span reaches it
    assert chunk_outcomes(block, 5)[-1] == "held"
    deliver(block, 5, range(4, 11), port=0)
    assert len(block.obligation_breaches) == 2
    assert block.completions == [Completion(5, STATUS_DONE, 12, 6144)]

    # a chunk still waiting behind a held one has not started
    stalled = Block()
    admit(stalled, 6, 12, offset=64)
    deliver(stalled, 6, [0, 8, 1], port=0)
    assert stalled.obligation_breaches == [("chunk_order", 0, 6, 8, 1)]
    deliver(stalled, 6, [2], port=1)
    assert stalled.obligation_breaches[1] == ("chunk_order", 1, 6, 2, 1)


def test_command_for_busy_tag_is_flagged():
    block = Block()
    block.write("timeout", 50)
    admit(block, 2, 2)
    block.command(CommandWord(2, 1))
    assert block.obligation_breaches == [("command_for_busy_tag", 2, "open")]
    block.advance(50)
    block.command(CommandWord(2, 1).encode() | 1 << 30)
    assert block.obligation_breaches[1] == ("command_for_busy_tag", 2, "closing")
    assert block.counter("tag_busy_commands") == 1
    assert block.counter("reserved_commands") == 1


def test_reuse_after_timeout_rules():
    # closing ends by itself: every chunk arrived, so reuse is allowed
    block = Block()
    block.write("timeout", 50)
    admit(block, 8, 2)
    block.advance(50)
    deliver(block, 8, [0, 1], port=1)
    admit(block, 8, 1)
    assert block.obligation_breaches == []

    # tag_clear while chunk 1 may still come
    block = Block()
    block.write("timeout", 50)
    admit(block, 8, 2)
    block.advance(50)
    deliver(block, 8, [0], port=1)
    block.write("tag_clear", 8)
    admit(block, 8, 1)
    assert block.obligation_breaches == [("reuse_after_timeout", 8, "chunk not delivered or discarded", 1)]

    # discarded, then tag_clear, then reuse
    block = Block()
    block.write("timeout", 50)
    admit(block, 8, 2)
    block.advance(50)
    block.discard(8, [0, 1])
    block.write("tag_clear", 8)
    admit(block, 8, 1)
    assert block.obligation_breaches == []

    # tag_clear before the pool discarded the chunk
    block = Block()
    block.write("timeout", 50)
    admit(block, 8, 2)
    block.advance(50)
    deliver(block, 8, [0], port=1)
    block.write("tag_clear", 8)
    block.discard(8, [1])
    admit(block, 8, 1)
    assert block.obligation_breaches == [("reuse_after_timeout", 8, "no tag_clear after the discard")]

    # the chunk in flight at the timeout must finish before the tag returns
    block = Block()
    block.write("timeout", 50)
    admit(block, 8, 1)
    block.words(4, decoder_words(8, 0)[:3])
    block.advance(50)
    block.write("tag_clear", 8)
    admit(block, 8, 1)
    assert block.obligation_breaches == [("reuse_after_timeout", 8, "chunk not delivered or discarded", 0)]
    assert block.tag_state(8) == "open"


def test_reuse_after_reset_rule():
    block = Block()
    admit(block, 3, 3)
    deliver(block, 3, [0])
    block.words(1, decoder_words(3, 1)[:9])
    block.reset()
    admit(block, 3, 1)
    assert block.obligation_breaches == [("reuse_after_reset", 3, "chunk not delivered or discarded", 2)]

    # the old chunk 2 comes and is dropped before the tag is reused
    block = Block()
    admit(block, 3, 3)
    deliver(block, 3, [0])
    block.words(1, decoder_words(3, 1)[:9])
    block.reset()
    deliver(block, 3, [2], port=5)
    assert block.counter("unknown_tag_chunks") == 1
    admit(block, 3, 1)
    assert block.obligation_breaches == []


def test_early_reuse_recipe_is_flagged():
    # tests/cases/murphi_early_reuse.txt
    block = Block()
    block.write("timeout", 0x100)
    admit(block, 9, 1)
    block.advance(0x100)
    assert block.completions == [Completion(9, STATUS_TIMEOUT, 0, 0)]
    block.command(CommandWord(9, 1))
    assert block.counter("tag_busy_commands") == 1
    assert block.obligation_breaches == [("command_for_busy_tag", 9, "closing")]
    deliver(block, 9, [0], port=0)
    assert block.counter("late_chunks") == 1
    assert block.tag_state(9) == "free"
    word = admit(block, 9, 1)
    deliver(block, 9, [0], port=1, salt=1)
    assert block.completions[-1] == Completion(9, STATUS_DONE, 1, 512)
    assert block.host_output == command_lines(word, [chunk_pattern(9, 0, 1)])
    assert block.read("status") == 64 | 64 << 8
    assert len(block.obligation_breaches) == 1


def test_ring_request_outstanding_is_flagged():
    block = Block(node_id=2)
    block.ring_send(RingPacket(2, OP_WRITE, 0x01, 77))
    block.ring_send(RingPacket(2, OP_READ, 0x01))
    assert block.obligation_breaches == [("ring_request_outstanding", 2, 0x01)]

    # carried out in arrival order all the same
    assert block.ring_receive().data == 77
    assert block.ring_receive().data == 77

    block.ring_send(RingPacket(5, OP_READ, 0x00))
    block.ring_send(RingPacket(2, OP_READ, 0x00, response=1))
    assert len(block.obligation_breaches) == 1
    block.ring_receive()
    block.ring_receive()
    assert block.read("timeout") == 77
    assert len(block.obligation_breaches) == 1


def test_ring_reset_cancels_request_in_flight():
    block = Block()
    block.ring_send(RingPacket(0, OP_READ, 0x00))
    block.ring_reset()
    block.ring_send(RingPacket(0, OP_READ, 0x00))
    assert block.obligation_breaches == []
    assert block.ring_receive().data == ID_VALUE
    with pytest.raises(IndexError):
        block.ring_receive()


# Sixteen-channel traffic

def run_traffic(seed, commands=16, chunks=8, in_order=True, offsets=(0, 64, 128, 448), sizes=(512,)):
    generator = random.Random(seed)
    block = Block()
    for tag in range(commands):
        admit(block, tag, chunks, generator.choice(offsets), generator.choice(sizes))
    started = {tag: set() for tag in range(commands)}
    admitted = set()
    seen = 0
    busy = [None] * 8
    remaining = commands * chunks
    while remaining:
        # the pool decodes only chunks of admitted commands
        admitted.update(entry[1] for entry in block.log[seen:] if entry[0] == "command_admitted")
        seen = len(block.log)
        for port in range(8):
            if busy[port] is None:
                eligible = [(tag, index) for tag in admitted for index in range(chunks)
                            if index not in started[tag]
                            and (not in_order or all(earlier in started[tag] for earlier in range(index)))]
                if eligible and generator.random() < 0.7:
                    tag, index = generator.choice(eligible)
                    started[tag].add(index)
                    busy[port] = (tag, index, decoder_words(tag, index))
            if busy[port] is not None:
                tag, index, queue = busy[port]
                block.words(port, [queue.pop(0)])
                if not queue:
                    busy[port] = None
                    remaining -= 1
                    block.check_invariants()
    return block


def traffic_holds(block):
    return [entry for entry in block.log if entry[0] == "chunk" and entry[4] == "held"]


@pytest.mark.parametrize("commands", [16, 32])
def test_sixteen_channel_traffic(commands):
    block = run_traffic(seed=11, commands=commands)
    assert len(block.completions) == commands
    assert all(entry.status == STATUS_DONE and entry.bytes == 4096 for entry in block.completions)
    for command in block.history:
        assert len(command.lines) == 64
        assert all(got.same_as(want) for got, want in zip(block.lines_for(command.tag), command_lines(command.word)))
    assert block.read("status") == 64 | 64 << 8
    assert all(block.counter(name) == 0 for name in COUNTERS)
    assert block.obligation_breaches == []


@pytest.mark.parametrize("reserve", [ADMIT_RESERVE, 0])
def test_traffic_with_unaligned_offsets_and_long_commands(monkeypatch, reserve):
    # Without the reserve, 32 open pairs hold every credit and span chunks
    # wait at their ports. With it, this traffic holds no chunk.
    monkeypatch.setattr(cra_model, "ADMIT_RESERVE", reserve)
    block = run_traffic(seed=5, commands=32, chunks=12, offsets=(16, 63, 200, 511), sizes=(256, 512))
    assert bool(traffic_holds(block)) == (reserve == 0)
    assert len(block.completions) == 32
    for command in block.history:
        assert len(command.lines) == 97
        assert all(got.same_as(want) for got, want in zip(block.lines_for(command.tag), command_lines(command.word)))
    assert block.read("status") == 64 | 64 << 8
    assert block.obligation_breaches == []


def test_traffic_breaking_the_rule_stalls_until_timeout():
    block = run_traffic(seed=2, commands=4, chunks=12, in_order=False)
    assert traffic_holds(block)
    assert len(block.completions) < 4
    assert breaches(block, "chunk_order")
    assert {entry[0] for entry in block.obligation_breaches} == {"chunk_order"}

    block.advance(TIMEOUT_DEFAULT)
    assert len(block.completions) == 4
    assert block.counter("timeouts") >= 1
    assert block.counter("late_chunks") >= 1
    assert block.read("status") == 64 | 64 << 8
    assert all(block.tag_state(tag) == "free" for tag in range(4))
    for command in block.history:
        assert command.completion.bytes == sum(line.kept_bytes for line in command.lines)
    block.check_invariants()
