"""Transaction-level reference model of Mebsuta-CRA."""

import random
from collections import deque
from dataclasses import dataclass, field

CHUNK_BYTES = 512
WORD_BYTES = 16
CHUNK_WORDS = 32
LINE_BYTES = 64
SLOTS = 64
PAIR = 2
SPAN = 8
# Admission leaves this many pool credits for span chunks.
ADMIT_RESERVE = 8
TAGS = 64
MAX_CHUNKS = 64

STATUS_DONE = 0
STATUS_TIMEOUT = 1

OP_READ = 0
OP_WRITE = 1
OP_CLEAR = 2
OP_RESERVED = 3

ID_VALUE = 0x4D435241
TIMEOUT_DEFAULT = 0x00100000
EXPIRY_WAIT = 2
COUNTER_MAX = 0xFFFFFFFF

COUNTERS = (
    "framing_words",
    "unknown_tag_chunks",
    "index_range_chunks",
    "repeat_chunks",
    "late_chunks",
    "tag_busy_commands",
    "reserved_commands",
    "timeouts",
)

# name: (address, allowed ops)
REGISTERS = {
    "id": (0x00, (OP_READ,)),
    "timeout": (0x01, (OP_READ, OP_WRITE)),
    "tag_clear": (0x02, (OP_READ, OP_WRITE)),
    "status": (0x03, (OP_READ,)),
}
REGISTERS.update({name: (0x10 + number, (OP_READ, OP_CLEAR)) for number, name in enumerate(COUNTERS)})
REGISTER_NAMES = {address: name for name, (address, _) in REGISTERS.items()}


class ModelError(Exception):
    """Raised when the model's own bookkeeping breaks."""


def timeout_unit(limit):
    """Core cycles in one step of the block's command ages under a limit."""
    return 64 << max(0, limit.bit_length() - 13)


def timeout_slack(limit):
    """Cycles past the limit by which the block may end a command that waits without a break.

    The model ends it exactly at the limit. The block's bound is two units, and
    each timeout that meets an admission or a completion while the command waits,
    its own included, adds up to EXPIRY_WAIT cycles. The figure here allows for
    the command's own. A write that changes the unit during the wait can add
    twice the larger of the two units, counted from the later of this bound and
    the time the new limit applies.
    """
    return 2 * timeout_unit(limit) + EXPIRY_WAIT


def _check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} {value} outside {low} to {high}")


# Command word

@dataclass(frozen=True)
class CommandWord:
    tag: int
    chunks: int
    host_offset: int = 0
    payload_size: int = 512
    reserved: int = 0

    def encode(self):
        _check_range("tag", self.tag, 0, TAGS - 1)
        _check_range("chunks", self.chunks, 1, MAX_CHUNKS)
        _check_range("host_offset", self.host_offset, 0, CHUNK_BYTES - 1)
        _check_range("reserved", self.reserved, 0, (1 << 42) - 1)
        if self.payload_size not in (256, 512):
            raise ValueError(f"payload size {self.payload_size}")
        return (self.tag
                | (self.chunks - 1) << 6
                | self.host_offset << 12
                | (self.payload_size == 512) << 21
                | self.reserved << 22)

    @classmethod
    def decode(cls, word):
        _check_range("command word", word, 0, (1 << 64) - 1)
        return cls(tag=word & 0x3F,
                   chunks=((word >> 6) & 0x3F) + 1,
                   host_offset=(word >> 12) & 0x1FF,
                   payload_size=512 if (word >> 21) & 1 else 256,
                   reserved=word >> 22)

    @property
    def last_index(self):
        return self.chunks - 1

    @property
    def admission_credits(self):
        return min(PAIR, self.chunks)

    @property
    def total_bytes(self):
        return self.chunks * CHUNK_BYTES


# Completion entry

@dataclass(frozen=True)
class Completion:
    tag: int
    status: int
    chunks: int
    bytes: int

    def encode(self):
        _check_range("tag", self.tag, 0, TAGS - 1)
        _check_range("status", self.status, 0, 3)
        _check_range("chunks", self.chunks, 0, MAX_CHUNKS)
        _check_range("bytes", self.bytes, 0, MAX_CHUNKS * CHUNK_BYTES)
        return self.tag | self.status << 6 | self.chunks << 8 | self.bytes << 16

    @classmethod
    def decode(cls, value, strict=True):
        _check_range("completion", value, 0, (1 << 128) - 1)
        reserved = (value >> 32) | ((value >> 15) & 1)
        if strict and reserved:
            raise ValueError(f"completion reserved bits set: {value:#034x}")
        return cls(tag=value & 0x3F,
                   status=(value >> 6) & 0x3,
                   chunks=(value >> 8) & 0x7F,
                   bytes=(value >> 16) & 0xFFFF)


# Ring packet

@dataclass(frozen=True)
class RingPacket:
    node: int
    op: int
    address: int
    data: int = 0
    response: int = 0
    error: int = 0

    WIDTH = 48

    def encode(self):
        _check_range("node", self.node, 0, 15)
        _check_range("op", self.op, 0, 3)
        _check_range("response", self.response, 0, 1)
        _check_range("error", self.error, 0, 1)
        _check_range("address", self.address, 0, 0xFF)
        _check_range("data", self.data, 0, COUNTER_MAX)
        return (self.node
                | self.op << 4
                | self.response << 6
                | self.error << 7
                | self.address << 8
                | self.data << 16)

    def bits(self):
        """The 48 ring_in_data values in the order they are sent."""
        value = self.encode()
        return [(value >> position) & 1 for position in range(self.WIDTH)]

    @classmethod
    def decode(cls, value):
        _check_range("packet", value, 0, (1 << cls.WIDTH) - 1)
        return cls(node=value & 0xF,
                   op=(value >> 4) & 0x3,
                   response=(value >> 6) & 1,
                   error=(value >> 7) & 1,
                   address=(value >> 8) & 0xFF,
                   data=value >> 16)

    @classmethod
    def from_bits(cls, bits):
        bits = list(bits)
        if len(bits) != cls.WIDTH or any(bit not in (0, 1) for bit in bits):
            raise ValueError("a ring packet is exactly 48 bits of 0 or 1")
        return cls.decode(sum(bit << position for position, bit in enumerate(bits)))


# Saturating event counter

class Counter:
    def __init__(self, value=0):
        self.value = value

    def step(self, increment=False, clear=False):
        """One core cycle. Returns the value before the cycle."""
        old = self.value
        if clear:
            self.value = 1 if increment else 0
        elif increment:
            self.value = min(COUNTER_MAX, old + 1)
        return old


# Chunk data and decoder words

@dataclass(frozen=True)
class DecoderWord:
    first: bool
    tag: int
    index: int
    data: bytes


def chunk_pattern(tag, index, salt=0):
    """Deterministic 512 bytes that differ between tags, indices and salts."""
    return random.Random(f"cra-{tag}-{index}-{salt}").randbytes(CHUNK_BYTES)


def decoder_words(tag, index, data=None):
    """The 32 words of one chunk as a decoder port carries them."""
    if data is None:
        data = chunk_pattern(tag, index)
    if len(data) != CHUNK_BYTES:
        raise ValueError("a chunk is 512 bytes")
    return [DecoderWord(first=(word == 0), tag=tag, index=index,
                        data=bytes(data[WORD_BYTES * word:WORD_BYTES * (word + 1)]))
            for word in range(CHUNK_WORDS)]


# Host lines

@dataclass(frozen=True)
class HostLine:
    data: bytes
    keep: int
    tag: int
    addr: int
    sop: bool
    eop: bool

    # host address of lane 0, not a port signal
    address: int = field(default=0, compare=False)

    @property
    def data_value(self):
        return int.from_bytes(self.data, "little")

    @property
    def kept_bytes(self):
        return bin(self.keep).count("1")

    def same_as(self, other):
        """Port comparison: host_addr only with sop, data only where kept."""
        if (self.keep, self.tag, self.sop, self.eop) != (other.keep, other.tag, other.sop, other.eop):
            return False
        if self.sop and self.addr != other.addr:
            return False
        mask = _lane_mask(self.keep)
        return (self.data_value & mask) == (other.data_value & mask)


def _lane_mask(keep):
    mask = 0
    for lane in range(LINE_BYTES):
        if keep >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return mask


def payload_bounds(chunks, host_offset, payload_size):
    """Data byte ranges [start, end) of a command's payloads, in order."""
    total = chunks * CHUNK_BYTES
    bounds = []
    start = 0
    while start < total:
        address = host_offset + start
        cut = (address // payload_size + 1) * payload_size
        end = min(total, cut - host_offset)
        bounds.append((start, end))
        start = end
    return bounds


def _payload_lines(data, base, host_offset, tag, start, end):
    first_address = host_offset + start
    end_address = host_offset + end
    lines = []
    line_address = first_address - first_address % LINE_BYTES
    while line_address < end_address:
        low = max(first_address, line_address) - line_address
        high = min(end_address, line_address + LINE_BYTES) - line_address
        lanes = bytearray(LINE_BYTES)
        source = line_address + low - host_offset - base
        lanes[low:high] = data[source:source + high - low]
        lines.append(HostLine(data=bytes(lanes),
                              keep=((1 << (high - low)) - 1) << low,
                              tag=tag,
                              addr=start,
                              sop=line_address <= first_address,
                              eop=line_address + LINE_BYTES >= end_address,
                              address=line_address))
        line_address += LINE_BYTES
    return lines


def host_lines(data, host_offset, payload_size, tag):
    """Every host beat of a command whose data (a multiple of 512 bytes) is given."""
    if len(data) % CHUNK_BYTES or not data:
        raise ValueError("command data is a whole number of chunks")
    lines = []
    for start, end in payload_bounds(len(data) // CHUNK_BYTES, host_offset, payload_size):
        lines.extend(_payload_lines(data, 0, host_offset, tag, start, end))
    return lines


def command_lines(command, chunk_data=None):
    """Expected host beats of a CommandWord, with chunk_pattern data by default."""
    if chunk_data is None:
        chunk_data = [chunk_pattern(command.tag, index) for index in range(command.chunks)]
    return host_lines(b"".join(chunk_data), command.host_offset, command.payload_size, command.tag)


def expected_beats(chunks, host_offset):
    """Host beats of a command. Payload cuts fall on line boundaries, so size does not matter."""
    end = host_offset + chunks * CHUNK_BYTES
    return -(-end // LINE_BYTES) - host_offset // LINE_BYTES


# Block internals

class _Command:
    def __init__(self, serial, word):
        self.serial = serial
        self.word = word
        self.tag = word.tag
        self.chunks = word.chunks
        self.payloads = payload_bounds(word.chunks, word.host_offset, word.payload_size)
        self.next_payload = 0
        self.sent = 0
        self.freed = 0
        self.received = set()
        self.in_flight = set()
        self.complete = set()
        self.data = {}
        self.reserved = word.admission_credits
        self.age = 0
        self.state = "open"
        self.owed = set()
        self.closing_base = 0
        self.owed_beyond = 0
        self.lines_queued = 0
        self.lines = []
        self.completion = None
        self.offered = False

        # what the decoder pool has done with this command's chunks
        self.headers = set()
        self.delivered = set()
        self.discarded = set()
        self.clear_after_discard = True

    def payload_chunks(self, payload):
        start, end = self.payloads[payload]
        return range(start // CHUNK_BYTES, (end - 1) // CHUNK_BYTES + 1)

    @property
    def emitted(self):
        return self.next_payload == len(self.payloads)


class _Chunk:
    def __init__(self, port, tag, index, source):
        self.port = port
        self.tag = tag
        self.index = index
        self.data = bytearray(CHUNK_BYTES)
        self.words = 0
        self.outcome = None
        self.command = None
        self.source = source


class _Port:
    def __init__(self):
        self.position = 0
        self.chunks = deque()


class Block:
    """The block seen at its ports, one event at a time.

    Inputs are commands offered at the command port, words taken by a decoder
    port, host acceptance, time, resets and ring requests. Outputs are the
    host beats accepted by the host (host_output), the completions offered
    (completions), the counters and the registers.

    Stimulus that breaks an obligation of a neighbour is carried out as the
    interface specifies and also recorded in obligation_breaches, as a tuple
    whose first item names the rule.
    """

    PORTS = 8

    def __init__(self, node_id=0, host_ready=True, host_queue_depth=None):
        self.node_id = node_id
        self.host_ready = host_ready
        self.host_queue_depth = host_queue_depth
        self.timeout = TIMEOUT_DEFAULT
        self.pending_commands = deque()
        self.host_output = []
        self.completions = []
        self.history = []
        self.log = []
        self.obligation_breaches = []
        self._serial = 0
        self._previous = {}
        self._ring_responses = deque()
        self._reset_datapath()

    # Datapath state

    def _reset_datapath(self):
        self.owner = {}
        self.live = []
        self.free_slots = SLOTS
        self.free_credits = SLOTS
        self.ports = [_Port() for _ in range(self.PORTS)]
        self.host_queue = deque()
        self.ended = deque()
        self.packer = None
        self.counters = {name: Counter() for name in COUNTERS}
        self._tag_pointer = 0
        self._port_pointer = 0

    def reset(self):
        """Datapath reset (rst_n). Commands still offered at the command port stay offered."""
        self.log.append(("reset",))

        # A chunk cut off by the reset ends as framing words, so only chunks
        # whose header has not come yet can still reach a command that reuses the tag.
        for command in self.owner.values():
            if command.state != "done":
                command.state = "reset"
                self._previous[command.tag] = command
        self._reset_datapath()
        self._settle()

    def ring_reset(self):
        """Ring reset (rst_ring_n). A request in flight gets no response."""
        self.log.append(("ring_reset",))
        self.timeout = TIMEOUT_DEFAULT
        self._ring_responses.clear()

    def _count(self, name):
        self.counters[name].step(increment=True)

    def counter(self, name):
        return self.counters[name].value

    def _breach(self, rule, *details):
        self.obligation_breaches.append((rule,) + details)
        self.log.append(("obligation_breach", rule) + details)

    @property
    def open_commands(self):
        return sum(1 for command in self.owner.values() if not command.offered)

    def status_value(self):
        return self.free_slots | self.free_credits << 8 | self.open_commands << 16

    def tag_state(self, tag):
        command = self.owner.get(tag)
        return command.state if command else "free"

    def command_for(self, tag):
        return self.owner.get(tag)

    # Command port

    def command(self, word):
        """Offer a command word (int or CommandWord). It is taken when it reaches the port's head."""
        if isinstance(word, CommandWord):
            word = word.encode()
        self.pending_commands.append(word)
        self._settle()

    def _serve_commands(self):
        changed = False
        while self.pending_commands:
            value = self.pending_commands[0]
            word = CommandWord.decode(value)

            # A busy tag is seen only when the word is taken, so its word
            # waits for credits like one that will be admitted.
            if not word.reserved and self.free_credits < word.admission_credits + ADMIT_RESERVE:
                break
            if word.tag in self.owner:
                self._breach("command_for_busy_tag", word.tag, self.owner[word.tag].state)
            if word.reserved:
                self._count("reserved_commands")
                self.log.append(("command_dropped", "reserved_commands", value))
            elif word.tag in self.owner:
                self._count("tag_busy_commands")
                self.log.append(("command_dropped", "tag_busy_commands", value))
            else:
                self._admit(word)
            self.pending_commands.popleft()
            changed = True
        return changed

    def _admit(self, word):
        self._check_reuse(word.tag)
        self._serial += 1
        command = _Command(self._serial, word)
        self.free_credits -= command.reserved
        self.owner[word.tag] = command
        self.live.append(command)
        self.history.append(command)
        self.log.append(("command_admitted", word.tag, command.serial))

    # Decoder ports

    def words(self, port, words):
        """Words taken by decoder port `port`, in order.

        A held chunk and every word behind it wait inside the model's port,
        which stands in for dec_ready falling.
        """
        state = self.ports[port]
        for word in words:
            if state.position == 0:
                if not word.first:
                    self._count("framing_words")
                    continue
                state.chunks.append(self._start_chunk(port, word.tag, word.index))
            elif word.first:
                self._count("framing_words")
            chunk = state.chunks[-1]
            chunk.data[WORD_BYTES * state.position:WORD_BYTES * (state.position + 1)] = word.data
            chunk.words += 1
            state.position = (state.position + 1) % CHUNK_WORDS

            # Only a header or a chunk's last word can change the outcome.
            if chunk.words in (1, CHUNK_WORDS):
                self._settle()

    def chunk(self, port, tag, index, data=None):
        self.words(port, decoder_words(tag, index, data))

    def _start_chunk(self, port, tag, index):
        source = self.owner.get(tag, self._previous.get(tag))
        return _Chunk(port, tag, index, source)

    def _offer_header(self, chunk):
        # A chunk is offered once it reaches the head of its port.
        source = chunk.source
        if source is None:
            return
        if source.state == "open" and source is self.owner.get(chunk.tag):
            missing = [earlier for earlier in range(min(chunk.index, source.chunks))
                       if earlier not in source.headers]
            if missing:
                self._breach("chunk_order", chunk.port, chunk.tag, chunk.index, missing[0])
        source.headers.add(chunk.index)

    def discard(self, tag, indices):
        """The decoder pool gives up chunks of the latest command with this tag."""
        source = self.owner.get(tag, self._previous.get(tag))
        if source is None:
            raise ValueError(f"no command with tag {tag} to discard chunks of")
        source.discarded.update(indices)
        source.clear_after_discard = False

    def _check_reuse(self, tag):
        old = self._previous.pop(tag, None)
        if old is None:
            return
        if old.state == "reset":
            settled = old.headers | old.discarded
            rule = "reuse_after_reset"
        else:
            settled = old.delivered | old.discarded
            rule = "reuse_after_timeout"
        missing = sorted(set(range(old.chunks)) - settled)
        if missing:
            self._breach(rule, tag, "chunk not delivered or discarded", missing[0])
        elif rule == "reuse_after_timeout" and old.discarded and not old.clear_after_discard:
            self._breach(rule, tag, "no tag_clear after the discard")

    def _serve_ports(self):
        changed = False
        for step in range(self.PORTS):
            number = (self._port_pointer + step) % self.PORTS
            state = self.ports[number]
            while state.chunks:
                chunk = state.chunks[0]
                if chunk.outcome is None:
                    self._offer_header(chunk)
                if chunk.outcome in (None, "held"):
                    before = chunk.outcome
                    self._check_header(chunk)
                    if chunk.outcome != before:
                        changed = True
                        self._port_pointer = (number + 1) % self.PORTS
                if chunk.outcome == "held" or chunk.words < CHUNK_WORDS:
                    break
                if chunk.source is not None:
                    chunk.source.delivered.add(chunk.index)
                if chunk.outcome == "stored":
                    self._chunk_written(chunk)
                state.chunks.popleft()
                changed = True
        return changed

    def _check_header(self, chunk):
        command = self.owner.get(chunk.tag)
        outcome = "stored"
        if command is None:
            outcome = "unknown_tag_chunks"
        elif command.state == "closing":
            outcome = "late_chunks"
        elif chunk.index >= command.chunks:
            outcome = "index_range_chunks"
        elif chunk.index in command.received:
            outcome = "repeat_chunks"
        elif chunk.index >= command.freed + SPAN:
            outcome = "held"
        elif chunk.index >= command.freed + PAIR and self.free_credits == 0:
            outcome = "held"

        if outcome == chunk.outcome:
            return
        chunk.outcome = outcome
        self.log.append(("chunk", chunk.port, chunk.tag, chunk.index, outcome))
        if outcome == "held":
            return
        if outcome != "stored":
            chunk.outcome = "dropped"
            self._count(outcome)
            if outcome == "late_chunks":
                self._settle_late(command, chunk.index)
            return

        # A pair chunk uses its reservation, a span chunk a credit of the pool.
        if chunk.index < command.freed + PAIR:
            if command.reserved == 0:
                raise ModelError(f"tag {command.tag} chunk {chunk.index} has no reservation")
            command.reserved -= 1
        else:
            self.free_credits -= 1
        if self.free_slots == 0:
            raise ModelError("accepted chunk found no slot")
        self.free_slots -= 1
        command.received.add(chunk.index)
        command.in_flight.add(chunk.index)
        command.age = 0
        chunk.command = command

    def _chunk_written(self, chunk):
        command = chunk.command
        command.in_flight.discard(chunk.index)
        if command.state == "open":
            command.complete.add(chunk.index)
            command.data[chunk.index] = bytes(chunk.data)
            return

        # A chunk of an ended command is freed at once and never sent.
        self.free_slots += 1
        self.free_credits += 1
        self.log.append(("chunk_freed_after_timeout", chunk.tag, chunk.index))
        self._release_if_settled(command)
        self._retire(command)

    # Tracker and packer

    def _ready(self, command):
        if command.state != "open" or command.emitted:
            return False
        return all(index in command.complete for index in command.payload_chunks(command.next_payload))

    def _waiting(self, command):
        if command.state != "open" or command.emitted:
            return False
        if self.packer is not None and self.packer[0] is command:
            return False
        return not self._ready(command)

    def _pick(self):
        for step in range(TAGS):
            tag = (self._tag_pointer + step) % TAGS
            command = self.owner.get(tag)
            if command is not None and self._ready(command):
                self._tag_pointer = (tag + 1) % TAGS
                return command
        return None

    def _pack(self):
        changed = False
        while True:
            if self.packer is None:
                command = self._pick()
                if command is None:
                    return changed
                start, end = command.payloads[command.next_payload]
                first = start // CHUNK_BYTES
                data = b"".join(command.data[index] for index in command.payload_chunks(command.next_payload))
                lines = _payload_lines(data, first * CHUNK_BYTES, command.word.host_offset,
                                       command.tag, start, end)
                self.packer = [command, deque(lines)]
            command, lines = self.packer
            while lines:
                if self.host_queue_depth is not None and len(self.host_queue) >= self.host_queue_depth:
                    return changed
                self._push_line(command, lines.popleft())
                changed = True
            command.next_payload += 1
            self.packer = None
            if command.emitted:
                command.state = "done"
                command.completion = Completion(command.tag, STATUS_DONE, command.chunks, command.sent)
                self._end(command)
                self._retire(command)

    def _push_line(self, command, line):
        self.host_queue.append((command, line))
        command.lines_queued += 1
        command.lines.append(line)
        command.sent += line.kept_bytes
        while command.freed < command.chunks and command.sent >= (command.freed + 1) * CHUNK_BYTES:
            self._free_sent_chunk(command)

    def _free_sent_chunk(self, command):
        index = command.freed
        command.complete.discard(index)
        command.data.pop(index, None)
        command.freed += 1
        self.free_slots += 1

        # The freed credit reserves the chunk that enters the pair, if it is still to come.
        entering = index + PAIR
        if entering < command.chunks and entering not in command.received:
            command.reserved += 1
        else:
            self.free_credits += 1

    # Host port

    def set_host_ready(self, ready):
        self.host_ready = ready
        self._settle()

    def accept_host(self, count=None):
        """The host accepts `count` beats (all queued beats by default). Returns them."""
        taken = []
        while self.host_queue and (count is None or len(taken) < count):
            taken.append(self._accept_line())
        self._settle()
        return taken

    def _accept_line(self):
        command, line = self.host_queue.popleft()
        command.lines_queued -= 1
        self.host_output.append(line)
        return line

    def _drain_host(self):
        if not self.host_ready or not self.host_queue:
            return False
        while self.host_queue:
            self._accept_line()
        return True

    def lines_for(self, tag):
        return [line for line in self.host_output if line.tag == tag]

    # Completions

    def _end(self, command):
        self.ended.append(command)
        self.log.append(("command_ended", command.tag, command.state))

    def _offer_completions(self):
        """Completions leave in end order, each once its command's beats are accepted."""
        changed = False
        while self.ended and self.ended[0].lines_queued == 0:
            command = self.ended.popleft()
            command.offered = True
            self.completions.append(command.completion)
            self.log.append(("completion", command.completion))
            self._free_tag(command)
            changed = True
        return changed

    def _free_tag(self, command):
        if command.offered and command.state in ("done", "ended") and self.owner.get(command.tag) is command:
            del self.owner[command.tag]
            self.log.append(("tag_free", command.tag))

    def _retire(self, command):
        if command.state in ("done", "ended") and not command.in_flight and command in self.live:
            self.live.remove(command)

    # Progress timeout

    def advance(self, cycles):
        """Let `cycles` core cycles pass with no other event."""
        remaining = cycles
        while remaining > 0:
            waiting = [command for command in self.live if self._waiting(command)]
            if not waiting:
                return
            step = remaining
            if self.timeout:
                step = max(0, min(remaining, min(self.timeout - command.age for command in waiting)))
            for command in waiting:
                command.age += step
            remaining -= step
            if self.timeout:
                for command in sorted(waiting, key=lambda item: item.tag):
                    if command.age >= self.timeout:
                        self._time_out(command)
            self._settle()

    def _time_out(self, command):
        command.state = "closing"
        self._count("timeouts")
        command.completion = Completion(command.tag, STATUS_TIMEOUT,
                                        command.sent // CHUNK_BYTES, command.sent)
        self._end(command)
        self._previous[command.tag] = command

        self.free_slots += len(command.complete)
        self.free_credits += len(command.complete) + command.reserved
        command.complete.clear()
        command.data.clear()
        command.reserved = 0

        # Owed indices: a mask over the span and a count beyond it.
        base = command.freed
        if any(index >= base + SPAN for index in command.received):
            raise ModelError(f"tag {command.tag} received a chunk beyond its span")
        command.closing_base = base
        command.owed = set(range(base, min(base + SPAN, command.chunks))) - command.received
        command.owed_beyond = max(0, command.chunks - base - SPAN)
        self._release_if_settled(command)

    def _settle_late(self, command, index):
        # A repeated late chunk beyond the mask settles one index early.
        if index >= command.closing_base + SPAN:
            command.owed_beyond = max(0, command.owed_beyond - 1)
        else:
            command.owed.discard(index)
        self._release_if_settled(command)

    def _release_if_settled(self, command):
        if command.state != "closing" or command.owed or command.owed_beyond or command.in_flight:
            return
        self._end_closing(command)

    def _end_closing(self, command):
        command.state = "ended"
        self.log.append(("closing_ended", command.tag))
        self._free_tag(command)
        self._retire(command)

    def tag_clear(self, tag):
        command = self.owner.get(tag)
        if command is not None and command.state == "closing":
            self._end_closing(command)
        old = self._previous.get(tag)
        if old is not None:
            old.clear_after_discard = True
        self._settle()

    # Event loop

    def _settle(self):
        changed = True
        while changed:
            changed = self._serve_commands()
            changed |= self._serve_ports()
            changed |= self._pack()
            changed |= self._drain_host()
            changed |= self._offer_completions()

    # Register ring

    def ring(self, packet, coincident=()):
        """One packet in, the packet this node sends on out.

        coincident names counters that also count an event in the core cycle
        where the request is carried out.
        """
        self.ring_send(packet, coincident)
        return self.ring_receive()

    def ring_send(self, packet, coincident=()):
        """The master sends a packet. Its answer waits for ring_receive."""
        if not packet.response and self._ring_responses:
            self._breach("ring_request_outstanding", packet.node, packet.address)
        self._ring_responses.append(self._ring_node(packet, coincident))

    def ring_receive(self):
        """The packet this node sends on for the oldest packet sent."""
        return self._ring_responses.popleft()

    def _ring_node(self, packet, coincident):
        if packet.response or packet.node != self.node_id:
            return packet
        name = REGISTER_NAMES.get(packet.address)
        if name is None or packet.op not in REGISTERS[name][1]:
            return RingPacket(packet.node, packet.op, packet.address, 0, response=1, error=1)

        if name in self.counters:
            counter = self.counters[name]
            increment = name in coincident
            if packet.op == OP_CLEAR:
                value = counter.step(increment=increment, clear=True)
            else:
                value = counter.value
                counter.step(increment=increment)
        elif name == "id":
            value = ID_VALUE
        elif name == "status":
            value = self.status_value()
        elif name == "timeout":
            if packet.op == OP_WRITE:
                self.timeout = packet.data
            value = self.timeout
        else:
            if packet.op == OP_WRITE:
                self.tag_clear(packet.data & 0x3F)
            value = 0
        for other in coincident:
            if other != name:
                self._count(other)
        self._settle()
        return RingPacket(packet.node, packet.op, packet.address, value, response=1)

    def _request(self, name, op, data=0):
        response = self.ring(RingPacket(self.node_id, op, REGISTERS[name][0], data))
        if response.error:
            raise ValueError(f"ring error on {name}")
        return response.data

    def read(self, name):
        return self._request(name, OP_READ)

    def write(self, name, value):
        return self._request(name, OP_WRITE, value)

    def clear(self, name):
        return self._request(name, OP_CLEAR)

    # Consistency of slots and credits

    def check_invariants(self):
        used = sum(len(command.complete) + len(command.in_flight) for command in self.live)
        reserved = sum(command.reserved for command in self.live)
        if self.free_slots + used != SLOTS:
            raise ModelError(f"slots: {self.free_slots} free, {used} used")
        if self.free_slots != self.free_credits + reserved:
            raise ModelError(f"credits: {self.free_slots} free slots, {self.free_credits} in the pool, "
                             f"{reserved} reserved")
        for command in self.live:
            pair = range(command.freed, min(command.freed + PAIR, command.chunks))
            owed = sum(1 for index in pair if index not in command.received)
            if command.state == "open" and command.reserved != owed:
                raise ModelError(f"tag {command.tag} reserves {command.reserved}, its pair is owed {owed}")
            if any(index >= command.freed + SPAN for index in command.complete | command.in_flight):
                raise ModelError(f"tag {command.tag} holds a chunk beyond its span")
