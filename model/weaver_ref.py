"""Reference model of the Weaver-TLDL link format, link protocol, credits and tags."""

from collections import deque
from dataclasses import dataclass, field

SLOTS_PER_FLIT = 4
FLIT_BITS = 512
BEAT_BITS = 256
SLOT_BITS = 112
LANES = 8
WORD_BITS = 32
SEQUENCE_MODULUS = 256
REPLAY_ENTRIES = 128
MAX_RUN = 8
ROW_FLITS = 9
CLOSING_INITS = 128

# Link field kinds
KIND_CONTROL = 1
KIND_IDLE = 2
KIND_INIT = 3
KIND_REPLAY_REQUEST = 4
KIND_REPLAY_START = 5
KINDS = (KIND_CONTROL, KIND_IDLE, KIND_INIT, KIND_REPLAY_REQUEST, KIND_REPLAY_START)

# Slot types
SLOT_EMPTY = 0
SLOT_COMMAND = 1
SLOT_RESPONSE = 2
SLOT_CREDIT = 3

# Response codes
CODE_DONE = 0
CODE_FAILED = 1
CODE_XLATE_PENDING = 2
CODE_XLATE_DONE = 3
CODE_REISSUE = 4

# Lane headers
HEADER_FIRST = 0b01
HEADER_SECOND = 0b00
HEADER_EMPTY = 0b11
HEADER_LINK_DOWN = 0b10

INIT_MARKER = 0xA5C3

CRC_POLY = 0xB8E4DD5C3
CRC_BITS = 36
CRC_MASK = (1 << CRC_BITS) - 1
CRC_INIT = CRC_MASK
CRC_LSB = 476


def field_get(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def field_set(value, lsb, width, item):
    mask = ((1 << width) - 1) << lsb
    if item < 0 or item >> width:
        raise ValueError(f"{item} does not fit in {width} bits")
    return (value & ~mask) | (item << lsb)


def sequence_after(number, count=1):
    return (number + count) % SEQUENCE_MODULUS


def sequence_distance(older, newer):
    """Steps from older to newer, modulo 256."""
    return (newer - older) % SEQUENCE_MODULUS


# ----------------------------------------------------------------------
# CRC
# ----------------------------------------------------------------------

def crc_update_bitwise(register, value, bits):
    """The interface document's algorithm, bit 0 of value first."""
    for index in range(bits):
        feedback = ((value >> index) & 1) ^ ((register >> (CRC_BITS - 1)) & 1)
        register = (register << 1) & CRC_MASK
        if feedback:
            register ^= CRC_POLY
    return register


def _reverse_byte(byte):
    return int(f"{byte:08b}"[::-1], 2)


def _build_crc_table():
    table = []
    for top in range(256):
        register = top << (CRC_BITS - 8)
        for _ in range(8):
            if register >> (CRC_BITS - 1):
                register = ((register << 1) & CRC_MASK) ^ CRC_POLY
            else:
                register = (register << 1) & CRC_MASK
        table.append(register)
    return table


_CRC_TABLE = _build_crc_table()
_REVERSED = [_reverse_byte(byte) for byte in range(256)]


def crc_update(register, value, bits):
    """Same result as crc_update_bitwise, a byte at a time (bits must be a multiple of 8)."""
    if bits % 8:
        return crc_update_bitwise(register, value, bits)
    for index in range(bits // 8):
        byte = _REVERSED[(value >> (8 * index)) & 0xFF]
        top = ((register >> (CRC_BITS - 8)) ^ byte) & 0xFF
        register = ((register << 8) & CRC_MASK) ^ _CRC_TABLE[top]
    return register


def crc_zeroed(flit):
    """The flit as the CRC sees it: a link flit's crc field taken as 0."""
    return field_set(flit, CRC_LSB, CRC_BITS, 0)


def crc_span(data_flits, closing_flit):
    register = CRC_INIT
    for data in data_flits:
        register = crc_update(register, data, FLIT_BITS)
    return crc_update(register, crc_zeroed(closing_flit), FLIT_BITS)


def crc_lone(flit):
    return crc_span([], flit)


# ----------------------------------------------------------------------
# Link field and flits
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class LinkField:
    kind: int
    run: int = 0
    ack: int = 0
    seq: int = 0
    due: int = 0
    crc: int = 0

    @property
    def row(self):
        # Replay request and replay start flits carry their row where a control flit has its run
        return self.run


def link_field_of(flit):
    return LinkField(
        kind=field_get(flit, 448, 4),
        run=field_get(flit, 452, 4),
        ack=field_get(flit, 456, 8),
        seq=field_get(flit, 464, 8),
        due=field_get(flit, 472, 4),
        crc=field_get(flit, CRC_LSB, CRC_BITS),
    )


def with_link_field(body, link):
    flit = body & ((1 << 448) - 1)
    flit = field_set(flit, 448, 4, link.kind)
    flit = field_set(flit, 452, 4, link.run)
    flit = field_set(flit, 456, 8, link.ack)
    flit = field_set(flit, 464, 8, link.seq)
    flit = field_set(flit, 472, 4, link.due)
    return field_set(flit, CRC_LSB, CRC_BITS, link.crc)


def with_crc(flit, crc):
    return field_set(flit, CRC_LSB, CRC_BITS, crc)


def init_word(count):
    return (count & 0xFF) << 16 | INIT_MARKER


def init_body(count):
    body = 0
    for word in range(14):
        body |= init_word(count) << (WORD_BITS * word)
    return body


def lone_flit(kind, ack=0, seq=0, due=0, body=0, row=0):
    """A link flit that covers itself alone, with its CRC."""
    flit = with_link_field(body, LinkField(kind=kind, run=row, ack=ack, seq=seq, due=due))
    return with_crc(flit, crc_lone(flit))


def make_init_flit(count):
    return lone_flit(KIND_INIT, seq=count & 0xFF, body=init_body(count))


def beats_of(flit):
    mask = (1 << BEAT_BITS) - 1
    return flit & mask, flit >> BEAT_BITS


def flit_of(beat0, beat1):
    return beat0 | beat1 << BEAT_BITS


# ----------------------------------------------------------------------
# Payloads and slots
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class Command:
    opcode: int = 0
    tag: int = 0
    data_flits: int = 0
    address: int = 0
    flags: int = 0

    def pack(self):
        value = field_set(0, 88, 4, self.opcode)
        value = field_set(value, 82, 6, self.tag)
        value = field_set(value, 80, 2, self.data_flits)
        value = field_set(value, 16, 64, self.address)
        return field_set(value, 0, 16, self.flags)

    @classmethod
    def unpack(cls, value):
        return cls(
            opcode=field_get(value, 88, 4),
            tag=field_get(value, 82, 6),
            data_flits=field_get(value, 80, 2),
            address=field_get(value, 16, 64),
            flags=field_get(value, 0, 16),
        )


@dataclass(frozen=True)
class Response:
    code: int = CODE_DONE
    tag: int = 0
    data_flits: int = 0
    info: int = 0

    def pack(self):
        value = field_set(0, 42, 4, self.code)
        value = field_set(value, 36, 6, self.tag)
        value = field_set(value, 34, 2, self.data_flits)
        return field_set(value, 0, 34, self.info)

    @classmethod
    def unpack(cls, value):
        return cls(
            code=field_get(value, 42, 4),
            tag=field_get(value, 36, 6),
            data_flits=field_get(value, 34, 2),
            info=field_get(value, 0, 34),
        )


@dataclass(frozen=True)
class CreditReturn:
    command: int = 0
    response: int = 0
    command_data: int = 0
    response_data: int = 0

    def pack(self):
        value = field_set(0, 0, 8, self.command)
        value = field_set(value, 8, 8, self.response)
        value = field_set(value, 16, 8, self.command_data)
        return field_set(value, 24, 8, self.response_data)

    @classmethod
    def unpack(cls, value):
        return cls(
            command=field_get(value, 0, 8),
            response=field_get(value, 8, 8),
            command_data=field_get(value, 16, 8),
            response_data=field_get(value, 24, 8),
        )


SLOT_TYPES = {Command: SLOT_COMMAND, Response: SLOT_RESPONSE, CreditReturn: SLOT_CREDIT}
SLOT_CLASSES = {SLOT_COMMAND: Command, SLOT_RESPONSE: Response, SLOT_CREDIT: CreditReturn}
PAYLOAD_BITS = {SLOT_COMMAND: 92, SLOT_RESPONSE: 46, SLOT_CREDIT: 32}


class FormatError(Exception):
    pass


def pack_slot(item):
    if item is None:
        return 0
    slot_type = SLOT_TYPES[type(item)]
    return slot_type << 108 | item.pack()


def decode_slot(slot):
    slot_type = field_get(slot, 108, 4)
    if slot_type == SLOT_EMPTY:
        if slot:
            raise FormatError("empty slot with bits set")
        return None
    if slot_type not in SLOT_CLASSES:
        raise FormatError(f"reserved slot type {slot_type}")
    if field_get(slot, 0, 108) >> PAYLOAD_BITS[slot_type]:
        raise FormatError("unused slot bits set")
    return SLOT_CLASSES[slot_type].unpack(field_get(slot, 0, PAYLOAD_BITS[slot_type]))


def data_flits_of(item):
    if isinstance(item, (Command, Response)):
        return item.data_flits
    return 0


def owner_of(item):
    """0 for command data, 1 for response data."""
    return 1 if isinstance(item, Response) else 0


def run_of(items):
    return sum(data_flits_of(item) for item in items)


def pack_control_body(items, slots=SLOTS_PER_FLIT):
    if len(items) > slots:
        raise FormatError("more packets than slots")
    body = 0
    for index, item in enumerate(items):
        body |= pack_slot(item) << (SLOT_BITS * index)
    return body


def make_control_flit(items, ack=0, slots=SLOTS_PER_FLIT):
    """A control flit that closes a span of its own (no data before it)."""
    run = run_of(items)
    if run > MAX_RUN:
        raise FormatError("run over 8")
    flit = with_link_field(pack_control_body(items, slots), LinkField(kind=KIND_CONTROL, run=run, ack=ack))
    return with_crc(flit, crc_lone(flit))


def decode_control(flit, slots=SLOTS_PER_FLIT):
    """Slots in order, empty slots left out, and the run owners in data order."""
    link = link_field_of(flit)
    items = []
    for index in range(slots):
        item = decode_slot(field_get(flit, SLOT_BITS * index, SLOT_BITS))
        if item is not None:
            items.append(item)
    if field_get(flit, SLOT_BITS * slots, 448 - SLOT_BITS * slots):
        raise FormatError("bits set beyond the last slot")
    if run_of(items) != link.run:
        raise FormatError("run differs from the slots' data flits")
    owners = []
    for item in items:
        owners.extend([owner_of(item)] * data_flits_of(item))
    return items, owners


# ----------------------------------------------------------------------
# Lanes and scrambler
# ----------------------------------------------------------------------

def lane_words(flit):
    """Words of each lane's block: (first word from beat 0, second word from beat 1)."""
    beat0, beat1 = beats_of(flit)
    mask = (1 << WORD_BITS) - 1
    return [((beat0 >> (WORD_BITS * lane)) & mask, (beat1 >> (WORD_BITS * lane)) & mask) for lane in range(LANES)]


def flit_from_lane_words(words):
    beat0 = 0
    beat1 = 0
    for lane, (first, second) in enumerate(words):
        beat0 |= first << (WORD_BITS * lane)
        beat1 |= second << (WORD_BITS * lane)
    return flit_of(beat0, beat1)


class Scrambler:
    """x^58 + x^39 + 1, self-synchronous, one per lane."""

    STATE_BITS = 58
    STATE_MASK = (1 << 58) - 1

    def __init__(self, state=STATE_MASK):
        # bit k holds s[n-1-k]
        self.state = state & self.STATE_MASK

    def _tap(self):
        return ((self.state >> 38) & 1) ^ ((self.state >> 57) & 1)

    def _shift(self, scrambled_bit):
        self.state = ((self.state << 1) | scrambled_bit) & self.STATE_MASK

    def scramble(self, word):
        out = 0
        for index in range(WORD_BITS):
            bit = ((word >> index) & 1) ^ self._tap()
            self._shift(bit)
            out |= bit << index
        return out

    def descramble(self, word):
        out = 0
        for index in range(WORD_BITS):
            scrambled_bit = (word >> index) & 1
            out |= (scrambled_bit ^ self._tap()) << index
            self._shift(scrambled_bit)
        return out


class LaneTransmitter:
    """Headers, scrambling and the 33-cycle cadence of one lane."""

    CADENCE = 33

    def __init__(self, scramble_enable=True):
        self.scrambler = Scrambler()
        self.scramble_enable = scramble_enable
        self.cycle = 0

    def cycles_for(self, words, link_down=False):
        """(header, data) for each cycle that sends the given words, empty cycles included."""
        out = []
        pending = deque(words)
        first = True
        while pending:
            if self.cycle == self.CADENCE - 1:
                out.append((HEADER_EMPTY, 0))
            elif link_down:
                out.append((HEADER_LINK_DOWN, 0))
                pending.popleft()
            else:
                word = pending.popleft()
                if self.scramble_enable:
                    word = self.scrambler.scramble(word)
                out.append((HEADER_FIRST if first else HEADER_SECOND, word))
                first = not first
            self.cycle = (self.cycle + 1) % self.CADENCE
        return out


class LaneReceiver:
    """Descrambling of one lane; headers and valid gaps as the interface document gives them."""

    def __init__(self, scramble_enable=True, state=0):
        self.scrambler = Scrambler(state)
        self.scramble_enable = scramble_enable

    def words_from(self, cycles):
        words = []
        for header, data in cycles:
            if header not in (HEADER_FIRST, HEADER_SECOND):
                continue
            words.append(self.scrambler.descramble(data) if self.scramble_enable else data)
        return words


# ----------------------------------------------------------------------
# Credits
# ----------------------------------------------------------------------

CREDIT_KINDS = ("command", "response", "command_data", "response_data")


class CreditError(Exception):
    pass


class CreditCounter:
    """Credits one sender holds for the far end's queues."""

    def __init__(self, command=32, response=32, command_data=32, response_data=32):
        self.limit = {"command": command, "response": response,
                      "command_data": command_data, "response_data": response_data}
        self.available = dict(self.limit)

    def can_take(self, kind, count=1):
        return self.available[kind] >= count

    def take(self, kind, count=1):
        if not self.can_take(kind, count):
            raise CreditError(f"no {kind} credit")
        self.available[kind] -= count

    def give(self, kind, count=1):
        if self.available[kind] + count > self.limit[kind]:
            raise CreditError(f"{kind} credit returned beyond its limit")
        self.available[kind] += count

    def apply_return(self, credit_return):
        for kind in CREDIT_KINDS:
            self.give(kind, getattr(credit_return, kind))


def credits_for(item):
    """Credits that one packet needs, by kind."""
    if isinstance(item, Command):
        return {"command": 1, "command_data": item.data_flits}
    return {"response": 1, "response_data": item.data_flits}


# ----------------------------------------------------------------------
# Tags
# ----------------------------------------------------------------------

TAG_FREE = "free"
TAG_ISSUED = "issued"
TAG_PENDING = "pending"
TAG_EARLY = "early"
TAG_REISSUE = "reissue"
TAG_STATES = (TAG_FREE, TAG_ISSUED, TAG_PENDING, TAG_EARLY, TAG_REISSUE)
TAGS = 64

# Host responses by tag state; None is a host protocol error
TAG_RESPONSE_TABLE = {
    (TAG_ISSUED, CODE_DONE): TAG_FREE,
    (TAG_ISSUED, CODE_FAILED): TAG_FREE,
    (TAG_ISSUED, CODE_XLATE_PENDING): TAG_PENDING,
    (TAG_ISSUED, CODE_XLATE_DONE): TAG_EARLY,
    (TAG_PENDING, CODE_XLATE_DONE): TAG_REISSUE,
    (TAG_EARLY, CODE_XLATE_PENDING): TAG_REISSUE,
}


class TagTracker:
    """Tag states, with the reissue responses and credit returns that they cause."""

    def __init__(self):
        self.state = [TAG_FREE] * TAGS
        self.afu_errors = 0
        self.host_errors = 0
        self.reissue_waiting = deque()
        self.command_credits_returned = 0

    def afu_command(self, command):
        """True when the command is sent, False when it is refused with its data."""
        if command.data_flits == 3 or self.state[command.tag] not in (TAG_FREE, TAG_REISSUE):
            self.afu_errors += 1
            return False
        self.state[command.tag] = TAG_ISSUED
        return True

    def host_response(self, response):
        """Applies one host response; returns True when it goes into the AFU response queue."""
        if response.code == CODE_XLATE_DONE:
            self.command_credits_returned += 1
        if response.code not in (CODE_DONE, CODE_FAILED, CODE_XLATE_PENDING, CODE_XLATE_DONE):
            self.host_errors += 1
            return False
        before = self.state[response.tag]
        after = TAG_RESPONSE_TABLE.get((before, response.code))
        if after is None:
            self.host_errors += 1
        else:
            self.state[response.tag] = after
            if after == TAG_REISSUE:
                self.reissue_waiting.append(response.tag)
        return response.code in (CODE_DONE, CODE_FAILED)

    def pick_reissue(self, entry_free_not_owed):
        """The reissue response written this cycle, if any."""
        if entry_free_not_owed and self.reissue_waiting:
            return Response(code=CODE_REISSUE, tag=self.reissue_waiting.popleft())
        return None

    def link_down(self):
        self.state = [TAG_FREE] * TAGS
        self.reissue_waiting.clear()


# ----------------------------------------------------------------------
# Gray follower on a committed pointer
# ----------------------------------------------------------------------

def gray(value):
    return value ^ (value >> 1)


def gray_decode(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


class GrayFollower:
    """A pointer that follows a committed pointer by one entry per cycle."""

    def __init__(self, bits):
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.value = 0

    def step(self, committed):
        if self.value != committed & self.mask:
            self.value = (self.value + 1) & self.mask
        return gray(self.value)


# ----------------------------------------------------------------------
# Link ends
# ----------------------------------------------------------------------

LINK_DOWN = "down"
LINK_SEND_INIT = "send_init"
LINK_SEND_IDLE = "send_idle"
LINK_UP = "up"


@dataclass
class StoredFlit:
    body: int
    data: bool
    due: int
    run: int = 0


@dataclass
class Delivery:
    """What one end's receiver hands on, in order."""
    seq: int
    item: object = None
    data: int = None
    owner: int = None


@dataclass
class Pending:
    seq: int
    data: int = None
    items: list = field(default_factory=list)
    owner: int = None


class LinkEnd:
    """Transmitter with replay buffer and receiver with discard and replay start."""

    def __init__(self, name, credits=None, slots=SLOTS_PER_FLIT, replay_timeout=40, replay_limit=8):
        self.name = name
        self.slots = slots
        self.replay_timeout = replay_timeout
        self.replay_limit = replay_limit
        self.initial_credits = credits or CreditCounter()
        self.command_queue = deque()
        self.response_queue = deque()
        self.delivered = []
        self.crc_errors = 0
        self.host_errors = 0
        self.replay_starts_sent = 0
        self.replay_requests_sent = 0
        self.down_reason = None
        self.restart()

    # training
    def restart(self):
        self.state = LINK_SEND_INIT
        self.init_count = 0
        self.init_heard = False
        self.closing_inits = 0
        limits = self.initial_credits.limit
        self.credits = CreditCounter(**limits)

        self.next_seq = 0
        self.send_pointer = 0
        self.oldest = 0
        self.stored = {}
        self.run_remaining = 0
        self.transmit_crc = CRC_INIT
        self.far_request = None
        self.return_owed = dict.fromkeys(CREDIT_KINDS, 0)
        self.row_kind = None
        self.row_left = 0
        self.row_seq = 0
        self.row_due = 0

        self.expected = 0
        self.arriving = 0
        self.due = 0
        self.run_owners = []
        self.receive_crc = CRC_INIT
        self.pending = []
        self.discard = False
        self.request_now = False
        self.request_timer = 0
        self.requests_unanswered = 0
        self.row_heard = None

    def take_down(self, reason):
        self.state = LINK_DOWN
        self.down_reason = reason

    # transmit side
    def free_entries(self):
        return REPLAY_ENTRIES - len(self.stored)

    def replaying(self):
        return self.send_pointer != self.next_seq

    def _pick_packets(self):
        """Fill the slots: a credit return first, then responses, then commands.

        Each queue keeps its own order, and a response never waits behind a
        command that has no credit.
        """
        items = []
        if any(self.return_owed.values()):
            counts = {kind: min(self.return_owed[kind], 255) for kind in CREDIT_KINDS}
            items.append(CreditReturn(**counts))
        run = 0
        budget = dict(self.credits.available)
        room = self.free_entries() - 1
        for queue in (self.response_queue, self.command_queue):
            for packet in queue:
                if len(items) == self.slots:
                    break
                item, _ = packet
                needed = credits_for(item)
                if run + item.data_flits > min(MAX_RUN, room):
                    break
                if any(budget[kind] < count for kind, count in needed.items()):
                    break
                for kind, count in needed.items():
                    budget[kind] -= count
                run += item.data_flits
                items.append(item)
        return items

    def _store_new_control(self):
        items = self._pick_packets()
        if not items:
            return False
        data = []
        for item in items:
            if isinstance(item, CreditReturn):
                for kind in CREDIT_KINDS:
                    self.return_owed[kind] -= getattr(item, kind)
                continue
            queue = self.response_queue if isinstance(item, Response) else self.command_queue
            queued_item, queued_data = queue.popleft()
            assert queued_item == item
            for kind, count in credits_for(item).items():
                self.credits.take(kind, count)
            data.extend(queued_data)
        run = len(data)
        self.stored[self.next_seq] = StoredFlit(pack_control_body(items, self.slots), False, 0, run)
        self.next_seq = sequence_after(self.next_seq)
        for index, flit in enumerate(data):
            self.stored[self.next_seq] = StoredFlit(flit, True, run - index)
            self.next_seq = sequence_after(self.next_seq)
        return True

    def _close(self, flit):
        crc = crc_update(self.transmit_crc, crc_zeroed(flit), FLIT_BITS)
        self.transmit_crc = CRC_INIT
        return with_crc(flit, crc)

    def _send_stored(self):
        entry = self.stored[self.send_pointer]
        self.send_pointer = sequence_after(self.send_pointer)
        if entry.data:
            self.run_remaining -= 1
            self.transmit_crc = crc_update(self.transmit_crc, entry.body, FLIT_BITS)
            return entry.body, "data"
        self.run_remaining = entry.run
        flit = with_link_field(entry.body, LinkField(kind=KIND_CONTROL, run=entry.run, ack=self.expected))
        return self._close(flit), "control"

    def _in_window(self, seq):
        """Stored, or the next new number."""
        return sequence_distance(self.oldest, seq) <= sequence_distance(self.oldest, self.next_seq)

    def _open_row(self, kind, seq, due):
        self.row_kind = kind
        self.row_left = ROW_FLITS
        self.row_seq = seq
        self.row_due = due

    def _send_row(self):
        self.row_left -= 1
        flit = lone_flit(self.row_kind, ack=self.expected, seq=self.row_seq, due=self.row_due, row=self.row_left)
        if self.row_kind == KIND_REPLAY_REQUEST:
            if not self.row_left:
                self.replay_requests_sent += 1
            return flit, "replay_request"

        # The resend starts after the last flit of the row, with a fresh span
        if not self.row_left:
            self.run_remaining = self.row_due
            self.transmit_crc = CRC_INIT
            self.replay_starts_sent += 1
        return flit, "replay_start"

    def transmit(self):
        """The next flit and what it is."""
        if self.state == LINK_DOWN:
            return None, "down"
        if self.state == LINK_SEND_INIT:
            if self.closing_inits < CLOSING_INITS:
                flit = make_init_flit(self.init_count)
                self.init_count = (self.init_count + 1) % 256
                if self.init_heard:
                    self.closing_inits += 1
                return flit, "init"
            self.state = LINK_SEND_IDLE

        # A request row is cut short once a replay start has ended discard
        if self.row_kind == KIND_REPLAY_REQUEST and not self.discard:
            self.row_left = 0
        if self.row_left:
            return self._send_row()

        if self.run_remaining:
            return self._send_stored()

        # The far end's request goes first. A row is longer than a short
        # replay_timeout, so two ends in discard that put their own requests
        # first would never answer each other.
        if self.far_request is not None:
            start = self.far_request
            self.far_request = None
            if self._in_window(start):
                due = self.stored[start].due if start != self.next_seq else 0
                self.send_pointer = start
                self._open_row(KIND_REPLAY_START, start, due)
                return self._send_row()

        if self.request_now:
            self.request_now = False
            self.requests_unanswered += 1
            if self.requests_unanswered > self.replay_limit:
                self.take_down("replay not answered")
                return None, "down"
            self._open_row(KIND_REPLAY_REQUEST, self.expected, 0)
            return self._send_row()

        if self.state == LINK_UP and not self.replaying():
            self._store_new_control()
        if self.replaying():
            return self._send_stored()
        idle = with_link_field(0, LinkField(kind=KIND_IDLE, ack=self.expected))
        return self._close(idle), "idle"

    def _apply_ack(self, ack):
        if sequence_distance(self.oldest, ack) > sequence_distance(self.oldest, self.next_seq):
            return
        # Entries that a replay still has to resend stay stored until they are sent.
        limit = ack
        if sequence_distance(self.oldest, self.send_pointer) < sequence_distance(self.oldest, ack):
            limit = self.send_pointer
        while self.oldest != limit:
            del self.stored[self.oldest]
            self.oldest = sequence_after(self.oldest)

    def _far_replay_request(self, seq):
        if self._in_window(seq):
            self.far_request = seq

    # receive side
    def _enter_discard(self, host_error=False):
        if host_error:
            self.host_errors += 1
        else:
            self.crc_errors += 1
        self.pending = []
        self.discard = True
        self.request_now = True
        self.request_timer = self.replay_timeout

    def _is_duplicate(self, seq):
        behind = sequence_distance(seq, self.expected)
        return 0 < behind <= REPLAY_ENTRIES

    def _commit(self):
        for entry in self.pending:
            if self._is_duplicate(entry.seq):
                continue
            if entry.data is not None:
                self.delivered.append(Delivery(entry.seq, data=entry.data, owner=entry.owner))
                self._owe("response_data" if entry.owner else "command_data")
            else:
                for item in entry.items:
                    self._deliver_item(entry.seq, item)
        if self.pending:
            last = self.pending[-1].seq
            if not self._is_duplicate(last):
                self.expected = sequence_after(last)
        self.pending = []

    def _deliver_item(self, seq, item):
        if isinstance(item, CreditReturn):
            self.credits.apply_return(item)
            return
        self.delivered.append(Delivery(seq, item=item))
        self._owe("response" if isinstance(item, Response) else "command")

    def _owe(self, kind):
        # The attached unit drains at once, so every delivery owes its credit back.
        self.return_owed[kind] += 1

    def tick(self):
        if self.discard and self.state != LINK_DOWN:
            self.request_timer -= 1
            if self.request_timer <= 0:
                self.request_now = True
                self.request_timer = self.replay_timeout

    def _follow_row(self, flit, link):
        """The link field of a whole row's last flit; None for every other flit."""
        expected = self.row_heard
        self.row_heard = None
        if link.kind not in (KIND_REPLAY_REQUEST, KIND_REPLAY_START) or crc_lone(flit) != link.crc:
            return None
        if link.row == ROW_FLITS - 1:
            expected = (link.kind, link.seq, link.due, link.row)
        if expected != (link.kind, link.seq, link.due, link.row):
            return None
        if link.row == 0:
            return link
        self.row_heard = (link.kind, link.seq, link.due, link.row - 1)
        return None

    def _act_on_row(self, link):
        if link.kind == KIND_REPLAY_START:
            self._replay_start(link)
            return
        self._apply_ack(link.ack)
        self._far_replay_request(link.seq)

    def receive(self, flit):
        if self.state == LINK_DOWN:
            return
        link = link_field_of(flit)

        # Data flits of a run break any row
        if self.due and not self.discard:
            self.row_heard = None
            self.receive_crc = crc_update(self.receive_crc, flit, FLIT_BITS)
            # A duplicate's owner is never used, and may belong to an older run.
            owner = None
            if not self._is_duplicate(self.arriving):
                owner = self.run_owners[len(self.run_owners) - self.due]
            self.pending.append(Pending(self.arriving, data=flit, owner=owner))
            self.arriving = sequence_after(self.arriving)
            self.due -= 1
            return
        row_end = self._follow_row(flit, link)

        if self.state == LINK_SEND_INIT:
            if crc_lone(flit) == link.crc and link.kind == KIND_IDLE:
                self.state = LINK_SEND_IDLE
            elif crc_lone(flit) == link.crc and link.kind == KIND_INIT:
                self.init_heard = True
            elif row_end is not None and row_end.kind == KIND_REPLAY_REQUEST:
                self._far_replay_request(row_end.seq)
            return

        # In discard run lengths are lost, so only whole rows count and init flits are ignored
        if self.discard:
            if row_end is not None:
                self._act_on_row(row_end)
            return

        if link.kind in (KIND_INIT, KIND_REPLAY_REQUEST, KIND_REPLAY_START):
            if crc_lone(flit) != link.crc:
                self._enter_discard()
                return
            if link.kind == KIND_INIT:
                if self.state == LINK_UP:
                    self.take_down("init while up")
                return
            if row_end is not None:
                self._act_on_row(row_end)
            return

        if link.kind not in (KIND_CONTROL, KIND_IDLE):
            self._enter_discard(host_error=crc_lone(flit) == link.crc)
            return
        crc = crc_update(self.receive_crc, crc_zeroed(flit), FLIT_BITS)
        self.receive_crc = CRC_INIT
        if crc != link.crc:
            self._enter_discard()
            return

        self._apply_ack(link.ack)
        if link.kind == KIND_CONTROL:
            items, owners = decode_control(flit, self.slots)
            self.pending.append(Pending(self.arriving, items=items))
            self.arriving = sequence_after(self.arriving)
            self.due = link.run
            self.run_owners = owners
        self._commit()
        if self.state == LINK_SEND_IDLE:
            self.state = LINK_UP

    def _replay_start(self, link):
        self.discard = False
        self.request_now = False
        self.requests_unanswered = 0
        self.pending = []
        self.arriving = link.seq
        self.due = link.due
        self.receive_crc = CRC_INIT
        self._apply_ack(link.ack)

    # attached unit
    def send_command(self, command, data=()):
        assert len(data) == command.data_flits
        self.command_queue.append((command, list(data)))

    def send_response(self, response, data=()):
        assert len(data) == response.data_flits
        self.response_queue.append((response, list(data)))

    def idle(self):
        return (not self.command_queue and not self.response_queue and not self.stored
                and not self.run_remaining and not self.row_left and self.far_request is None
                and not self.discard and not any(self.return_owed.values()))


class Link:
    """Two link ends joined by channels of fixed latency, with a hook that may corrupt a flit."""

    def __init__(self, first, second, latency=3, fault=None):
        self.ends = (first, second)
        self.channels = (deque([None] * latency), deque([None] * latency))
        self.fault = fault
        self.sent = [[], []]

    def step(self):
        for index, end in enumerate(self.ends):
            end.tick()
            flit, label = end.transmit()
            if flit is not None and self.fault is not None:
                flit = self.fault(index, len(self.sent[index]), label, flit)
            self.sent[index].append(label)
            self.channels[index].append(flit)
        for index, end in enumerate(self.ends):
            flit = self.channels[index].popleft()
            if flit is not None:
                self.ends[1 - index].receive(flit)

    def run(self, steps):
        for _ in range(steps):
            self.step()

    def run_until_quiet(self, limit=20000):
        for count in range(limit):
            self.step()
            if all(end.idle() for end in self.ends) and all(end.state == LINK_UP for end in self.ends):
                return count
        raise AssertionError("link did not settle")
