"""Reference model of CHAMOLI-PMU at the level of tiles, beats and register transfers.

There are no cycles here. The beats that the block takes go into ChamoliPmu.cycle(),
and the expected result packets come out of pop_packet() in tile order.
"""

import math
from collections import deque
from dataclasses import dataclass, field
from typing import NamedTuple, Optional

# Entry and beat geometry
ENTRY_BITS = 64
ENTRY_MASK = (1 << ENTRY_BITS) - 1
DOC_MASK = 0xFFFFFFFF
SCORE_MAX = 0xFFFF
ENTRIES_PER_BEAT = 4
KEEP_PER_ENTRY = 0xFF

# Tile limits
MAX_LENGTH = 1920
SKIP_INTERVAL = 32

# Lanes and memories
LANES = 4
LIST_BANKS = 4
LIST_ROWS = 64
LIST_WORDS = LIST_BANKS * LIST_ROWS
RESULT_BANKS = 2
ENTRIES_PER_LIST_WORD = 4
ENTRIES_PER_RESULT_WORD = 2
LANE_LIMIT = 992
MERGE_OVERHEAD = 20

# Doc ID that no posting reaches, used for a boundary past the skip tables
BEYOND = 1 << 32

# Operators
AND = 0
OR = 1
AND_NOT = 2
RESERVED_OP = 3

# Register map
REG_ID = 0x00
REG_TILE_OP = 0x04
REG_TILE_LEN_A = 0x08
REG_TILE_LEN_B = 0x0C
REG_QUEUE_PUSH = 0x10
REG_QUEUE_LEVEL = 0x14
REG_STATUS = 0x18
REG_CONTROL = 0x1C
REG_TILE_COUNT = 0x20
REG_ERROR_COUNT = 0x24
CORE_REGISTERS = (REG_QUEUE_PUSH, REG_QUEUE_LEVEL, REG_STATUS, REG_CONTROL,
                  REG_TILE_COUNT, REG_ERROR_COUNT)
ID_VALUE = 0x43504D55
QUEUE_DEPTH = 4
COUNTER_MASK = 0xFFFFFFFF

# STATUS bits
FRAME_A = 1 << 0
FRAME_B = 1 << 1
OVERFLOW = 1 << 2
PUSH_FULL = 1 << 3
BAD_DESC = 1 << 4
HALTED = 1 << 5
BUSY = 1 << 8
STICKY_FLAGS = FRAME_A | FRAME_B | OVERFLOW | PUSH_FULL | BAD_DESC
CONTROL_CLEAR = 1 << 0

# Framing error kinds, one per case of the interface's list
SKIP_BEAT_LATE = "skip_beat_late"            # skip beat where a posting beat is due
POSTING_BEAT_EARLY = "posting_beat_early"    # posting beat while skip entries are due
SKIP_COUNT = "skip_count"                    # skip beat carries the count past ceil(L/32)
TLAST_EARLY = "tlast_early"                  # tlast before L postings
TLAST_MISSING = "tlast_missing"              # no tlast on the beat that brings the count to L
POSTING_COUNT = "posting_count"              # posting beat carries the count past L
PARTIAL_BEAT = "partial_beat"                # short beat inside a section, or gaps in tkeep
EMPTY_BEAT = "empty_beat"                    # L = 0 and the first beat is not the empty beat
FRAMING_ERRORS = (SKIP_BEAT_LATE, POSTING_BEAT_EARLY, SKIP_COUNT, TLAST_EARLY,
                  TLAST_MISSING, POSTING_COUNT, PARTIAL_BEAT, EMPTY_BEAT)

PORTS = ("a", "b")


class ModelError(Exception):
    """An input that the block can never see, such as a beat taken while tready is 0."""


class PacketFormatError(Exception):
    """A result packet that breaks the packet format."""


# Entries

class Entry(NamedTuple):
    doc: int
    tf: int = 0
    impact: int = 0

    def pack(self):
        return self.doc | self.tf << 32 | self.impact << 48

    @classmethod
    def unpack(cls, word):
        return cls(word & DOC_MASK, word >> 32 & 0xFFFF, word >> 48 & 0xFFFF)


def pack_skip_entry(doc, index):
    return doc | (index & 0xFFFF) << 32


def saturating_add(left, right):
    return min(left + right, SCORE_MAX)


# Beats

@dataclass(frozen=True)
class Beat:
    data: int = 0
    keep: int = 0
    user: int = 0
    last: int = 0


def make_beat(words, user=0, last=0):
    if len(words) > ENTRIES_PER_BEAT:
        raise ValueError("a beat holds at most four entries")
    data = 0
    keep = 0
    for slot, word in enumerate(words):
        data |= (word & ENTRY_MASK) << ENTRY_BITS * slot
        keep |= KEEP_PER_ENTRY << 8 * slot
    return Beat(data, keep, int(user), int(last))


def present_slots(beat):
    """Entries present on an input beat. Only tkeep[8*i] is read."""
    return [slot for slot in range(ENTRIES_PER_BEAT) if beat.keep >> 8 * slot & 1]


def keep_is_contiguous(beat):
    slots = present_slots(beat)
    return slots == list(range(len(slots)))


def beat_words(beat):
    return [beat.data >> ENTRY_BITS * slot & ENTRY_MASK for slot in present_slots(beat)]


def chunks(items, size):
    return [items[start:start + size] for start in range(0, len(items), size)]


# List streams

def skip_count(length):
    return math.ceil(length / SKIP_INTERVAL)


def skip_table(postings):
    return [postings[index].doc for index in range(0, len(postings), SKIP_INTERVAL)]


def list_stream(postings, skip_docs=None):
    """Beats of one list of a tile. A given skip_docs replaces the consistent table."""
    if not postings:
        return [Beat(last=1)]
    if skip_docs is None:
        skip_docs = skip_table(postings)
    skip_words = [pack_skip_entry(doc, SKIP_INTERVAL * index) for index, doc in enumerate(skip_docs)]
    posting_words = [Entry(*posting).pack() for posting in postings]
    beats = [make_beat(group, user=1) for group in chunks(skip_words, ENTRIES_PER_BEAT)]
    posting_groups = chunks(posting_words, ENTRIES_PER_BEAT)
    for index, group in enumerate(posting_groups):
        beats.append(make_beat(group, last=index == len(posting_groups) - 1))
    return beats


class ListCheck:
    """Framing check of one list against its descriptor length, one beat at a time."""

    def __init__(self, length):
        self.length = length
        self.skip_due = skip_count(length)
        self.skip_docs = []
        self.postings = []
        self.beats = 0
        self.ended = False
        self.error = None

    def feed(self, beat):
        """Take one beat. Returns the error kind found on it, or None."""
        if self.ended:
            raise ModelError("beat fed to a list that has ended")
        self.error = self._classify(beat)
        self.beats += 1
        if self.error is not None:
            self.ended = True
            return self.error

        words = beat_words(beat)
        if beat.user:
            self.skip_docs.extend(word & DOC_MASK for word in words)
        else:
            self.postings.extend(Entry.unpack(word) for word in words)
        if beat.last:
            self.ended = True
        return None

    def _classify(self, beat):
        count = len(present_slots(beat))

        # empty list
        if self.length == 0:
            if beat.user or count or not beat.last:
                return EMPTY_BEAT
            return None

        if not keep_is_contiguous(beat):
            return PARTIAL_BEAT

        # skip section
        skip_seen = len(self.skip_docs)
        if beat.user:
            if skip_seen == self.skip_due:
                return SKIP_BEAT_LATE
            if skip_seen + count > self.skip_due:
                return SKIP_COUNT
            if beat.last:
                return TLAST_EARLY
            if count < ENTRIES_PER_BEAT and skip_seen + count < self.skip_due:
                return PARTIAL_BEAT
            return None

        # posting section
        if skip_seen < self.skip_due:
            return POSTING_BEAT_EARLY
        total = len(self.postings) + count
        if total > self.length:
            return POSTING_COUNT
        if total == self.length and not beat.last:
            return TLAST_MISSING
        if total < self.length and beat.last:
            return TLAST_EARLY
        if total < self.length and count < ENTRIES_PER_BEAT:
            return PARTIAL_BEAT
        return None


@dataclass
class ListResult:
    error: Optional[str]
    error_beat: Optional[int]
    ended: bool
    beats_used: int
    skip_docs: list
    postings: list


def check_list(beats, length):
    """Run a list's beats through the framing check. Beats after the end are not read."""
    check = ListCheck(length)
    for index, beat in enumerate(beats):
        error = check.feed(beat)
        if error is not None:
            return ListResult(error, index, True, index + 1, check.skip_docs, check.postings)
        if check.ended:
            break
    return ListResult(None, None, check.ended, check.beats, check.skip_docs, check.postings)


def parse_list_stream(beats, length):
    """Skip doc IDs and postings of a well-formed list stream."""
    result = check_list(beats, length)
    if result.error is not None:
        raise ValueError(f"framing error {result.error} on beat {result.error_beat}")
    if not result.ended or result.beats_used != len(beats):
        raise ValueError("stream does not end with its last beat")
    return result.skip_docs, result.postings


# Splitter

def boundary_ranks(count):
    """Ranks t_k of the three boundaries, round(k*N/4) with halves rounded up."""
    return [(k * count + 2) // 4 for k in range(1, LANES)]


def rank_value(skip_a, skip_b, rank):
    """Doc ID of the given 0-based rank in the merge of two sorted skip tables.

    Bisection over the number of A entries ranked below the answer, then the
    smaller of the two candidates, as the splitter does it.
    """
    if not 0 <= rank < len(skip_a) + len(skip_b):
        raise ValueError("rank outside the skip tables")
    low = max(0, rank - len(skip_b))
    high = min(rank, len(skip_a))
    while low < high:
        middle = (low + high) // 2
        if skip_a[middle] < skip_b[rank - middle - 1]:
            low = middle + 1
        else:
            high = middle

    candidates = []
    if low < len(skip_a):
        candidates.append(skip_a[low])
    if rank - low < len(skip_b):
        candidates.append(skip_b[rank - low])
    return min(candidates)


def split_boundaries(skip_a, skip_b):
    """Boundaries D1, D2, D3. A rank at or past the tables gives BEYOND."""
    count = len(skip_a) + len(skip_b)
    return [rank_value(skip_a, skip_b, rank) if rank < count else BEYOND
            for rank in boundary_ranks(count)]


def lane_of(doc, boundaries):
    return sum(1 for boundary in boundaries if boundary <= doc)


# Lane storage

def list_store_slots(words, list_name):
    """(bank, row) of each word of one list in a lane's list store."""
    if list_name == "a":
        return [(word % LIST_BANKS, word // LIST_BANKS) for word in range(words)]
    return [((word + 2) % LIST_BANKS, LIST_ROWS - 1 - word // LIST_BANKS) for word in range(words)]


def list_store_overflow(words_a, words_b):
    """True when the two lists would share a bank row slot, so a write is dropped."""
    if words_a + words_b > LIST_WORDS:
        return True
    slots_a = set(list_store_slots(words_a, "a"))
    return any(slot in slots_a for slot in list_store_slots(words_b, "b"))


def result_bank_slots(result_count):
    """(bank, row) of each result word. Result word w is row w/2 of bank w mod 2."""
    words = math.ceil(result_count / ENTRIES_PER_RESULT_WORD)
    return [(word % RESULT_BANKS, word // RESULT_BANKS) for word in range(words)]


# Merge

def merge_entries(op, list_a, list_b):
    """Merge two lists sorted by doc ID under an operator, summing scores on a match."""
    if op not in (AND, OR, AND_NOT):
        raise ValueError(f"operator {op} is not defined")
    results = []
    index_a = 0
    index_b = 0
    while index_a < len(list_a) or index_b < len(list_b):
        entry_a = list_a[index_a] if index_a < len(list_a) else None
        entry_b = list_b[index_b] if index_b < len(list_b) else None

        if entry_b is None or (entry_a is not None and entry_a.doc < entry_b.doc):
            if op != AND:
                results.append(entry_a)
            index_a += 1
        elif entry_a is None or entry_b.doc < entry_a.doc:
            if op == OR:
                results.append(entry_b)
            index_b += 1
        else:
            if op != AND_NOT:
                results.append(Entry(entry_a.doc,
                                     saturating_add(entry_a.tf, entry_b.tf),
                                     saturating_add(entry_a.impact, entry_b.impact)))
            index_a += 1
            index_b += 1
    return results


@dataclass
class LaneResult:
    entries_a: list
    entries_b: list
    results: list

    @property
    def size(self):
        return len(self.entries_a) + len(self.entries_b)

    @property
    def words_a(self):
        return math.ceil(len(self.entries_a) / ENTRIES_PER_LIST_WORD)

    @property
    def words_b(self):
        return math.ceil(len(self.entries_b) / ENTRIES_PER_LIST_WORD)

    @property
    def overflow(self):
        return list_store_overflow(self.words_a, self.words_b)

    @property
    def result_rows(self):
        return math.ceil(len(self.results) / (ENTRIES_PER_RESULT_WORD * RESULT_BANKS))


@dataclass
class TileResult:
    op: int
    boundaries: list
    lanes: list
    entries: list
    overflow: bool
    specified: bool

    @property
    def lane_sizes(self):
        return [lane.size for lane in self.lanes]


def strictly_increasing(values):
    return all(left < right for left, right in zip(values, values[1:]))


def non_decreasing(values):
    return all(left <= right for left, right in zip(values, values[1:]))


def merge_tile(op, skip_a, postings_a, skip_b, postings_b):
    """Split, distribute and merge one tile as the four lanes do it.

    The result is exact whenever the postings are sorted and the skip tables
    are in order, even if the skip tables do not match the postings. A tile
    with an overflow or with postings out of order has unspecified contents.
    """
    postings_a = [Entry(*posting) for posting in postings_a]
    postings_b = [Entry(*posting) for posting in postings_b]
    specified = (strictly_increasing([posting.doc for posting in postings_a])
                 and strictly_increasing([posting.doc for posting in postings_b])
                 and non_decreasing(skip_a) and non_decreasing(skip_b))

    boundaries = split_boundaries(skip_a, skip_b)
    lane_a = [[] for _ in range(LANES)]
    lane_b = [[] for _ in range(LANES)]
    for posting in postings_a:
        lane_a[lane_of(posting.doc, boundaries)].append(posting)
    for posting in postings_b:
        lane_b[lane_of(posting.doc, boundaries)].append(posting)

    lanes = [LaneResult(lane_a[lane], lane_b[lane], merge_entries(op, lane_a[lane], lane_b[lane]))
             for lane in range(LANES)]
    entries = [entry for lane in lanes for entry in lane.results]
    overflow = any(lane.overflow for lane in lanes)
    return TileResult(op, boundaries, lanes, entries, overflow, specified and not overflow)


def planned_tile_cycles(lane_sizes, width):
    """Planned merge cycles of a tile, set by its largest lane."""
    if not 1 <= width <= 4:
        raise ValueError("MERGE_WIDTH is 1 to 4")
    return max(math.ceil(size / width) for size in lane_sizes) + MERGE_OVERHEAD


# Result packets

def result_packet(entries, flagged=False):
    """Beats of one tile's result packet."""
    if not entries:
        return [Beat(keep=0, user=int(flagged), last=1)]
    groups = chunks([Entry(*entry).pack() for entry in entries], ENTRIES_PER_BEAT)
    beats = []
    for index, group in enumerate(groups):
        last = index == len(groups) - 1
        beats.append(make_beat(group, user=flagged and last, last=last))
    return beats


def parse_result_packet(beats):
    """Entries and flag of one result packet. Raises PacketFormatError on a bad format."""
    if not beats:
        raise PacketFormatError("no beats")
    entries = []
    for index, beat in enumerate(beats):
        last = index == len(beats) - 1
        if bool(beat.last) != last:
            raise PacketFormatError(f"tlast is {beat.last} on beat {index} of {len(beats)}")
        if beat.user and not last:
            raise PacketFormatError(f"tuser set on beat {index}, which is not the last")
        for slot in range(ENTRIES_PER_BEAT):
            byte_keep = beat.keep >> 8 * slot & KEEP_PER_ENTRY
            if byte_keep not in (0, KEEP_PER_ENTRY):
                raise PacketFormatError(f"tkeep of entry {slot} on beat {index} is mixed")
        if not keep_is_contiguous(beat):
            raise PacketFormatError(f"entries of beat {index} are not contiguous from entry 0")
        count = len(present_slots(beat))
        if count < ENTRIES_PER_BEAT and not last:
            raise PacketFormatError(f"beat {index} holds {count} entries and is not the last")
        if count == 0 and len(beats) > 1:
            raise PacketFormatError("an empty beat inside a packet")
        entries.extend(Entry.unpack(word) for word in beat_words(beat))
    return entries, bool(beats[-1].user)


# Register and tile-queue transaction model

class Descriptor(NamedTuple):
    op: int
    length_a: int
    length_b: int


@dataclass
class ResultPacket:
    """One expected result packet. Entries and beats are None where the contents are unspecified."""
    tile: int
    descriptor: Descriptor
    flagged: bool
    entries: Optional[list]
    beats: Optional[list]
    framing: dict = field(default_factory=dict)
    overflow: bool = False
    result: Optional[TileResult] = None


class Tile:
    def __init__(self, number, descriptor):
        self.number = number
        self.descriptor = descriptor
        self.checks = {"a": ListCheck(descriptor.length_a), "b": ListCheck(descriptor.length_b)}

    @property
    def ended(self):
        return all(check.ended for check in self.checks.values())


class ChamoliPmu:
    """Register port, tile queue, framing and result stream of the block.

    Calls on one model are ordered as the handshakes complete at the block.
    Within one core_clk cycle the readiness of both inputs is taken from the
    state before the edge, a register write and the beats of that cycle act
    together, and a flag that is set and cleared in the same cycle stays set.
    """

    def __init__(self):
        self.tile_op = 0
        self.tile_length_a = 0
        self.tile_length_b = 0
        self.core_reset()

    # Resets

    def core_reset(self):
        self.queue = deque()
        self.flags = 0
        self.halted = False
        self.tile_count = 0
        self.error_count = 0
        self.tile = None
        self.tiles_started = 0
        self.packets = deque()
        self.discarded = {port: 0 for port in PORTS}

    def reg_reset(self):
        self.tile_op = 0
        self.tile_length_a = 0
        self.tile_length_b = 0

    # Stream side

    def ready(self, port):
        """tready of an input as the model allows it: 0 means no beat may be taken."""
        if self.halted:
            return True
        if self.tile is None:
            return bool(self.queue)
        return not self.tile.checks[port].ended

    @property
    def busy(self):
        return self.tile is not None or bool(self.packets)

    def take(self, port, beat):
        self.cycle(**{port: beat})

    def cycle(self, a=None, b=None, write=None):
        """One core_clk edge: beats taken on either input and at most one core register write."""
        offered = {"a": a, "b": b}
        for port, beat in offered.items():
            if beat is not None and not self.ready(port):
                raise ModelError(f"beat taken on input {port} while tready is 0")

        halted_before = self.halted
        level_before = len(self.queue)
        clear_flags = 0
        set_flags = 0
        clear_request = False

        # core register write
        if write is not None:
            address, data = write
            register = address & 0xFC
            if register == REG_QUEUE_PUSH:
                set_flags |= self._push(level_before)
            elif register == REG_STATUS:
                clear_flags = data & STICKY_FLAGS
            elif register == REG_CONTROL:
                clear_request = bool(data & CONTROL_CLEAR)
            elif register not in CORE_REGISTERS:
                raise ModelError(f"address {address:#04x} is not a core register")

        # beats
        if halted_before:
            for port, beat in offered.items():
                if beat is not None:
                    self.discarded[port] += 1
        elif a is not None or b is not None:
            set_flags |= self._take_beats(offered)

        self.flags = (self.flags & ~clear_flags) | set_flags

        # clear, after the beats of this cycle
        if clear_request:
            self.queue.clear()
            self.halted = False

    def _push(self, level_before):
        descriptor = Descriptor(self.tile_op, self.tile_length_a, self.tile_length_b)
        refused = 0
        if level_before >= QUEUE_DEPTH:
            refused |= PUSH_FULL
        if (descriptor.op == RESERVED_OP or descriptor.length_a > MAX_LENGTH
                or descriptor.length_b > MAX_LENGTH):
            refused |= BAD_DESC
        if not refused:
            self.queue.append(descriptor)
        return refused

    def _take_beats(self, offered):
        if self.tile is None:
            self.tile = Tile(self.tiles_started, self.queue.popleft())
            self.tiles_started += 1

        errors = {}
        for port, beat in offered.items():
            if beat is not None:
                error = self.tile.checks[port].feed(beat)
                if error is not None:
                    errors[port] = error

        if errors:
            self.halted = True
            self._finish_tile(errors)
            return (FRAME_A if "a" in errors else 0) | (FRAME_B if "b" in errors else 0)
        if self.tile.ended:
            return self._finish_tile({})
        return 0

    def _finish_tile(self, errors):
        tile = self.tile
        self.tile = None
        descriptor = tile.descriptor
        if errors:
            self.packets.append(ResultPacket(tile.number, descriptor, True, None, None, framing=errors))
            return 0

        check_a = tile.checks["a"]
        check_b = tile.checks["b"]
        result = merge_tile(descriptor.op, check_a.skip_docs, check_a.postings,
                            check_b.skip_docs, check_b.postings)
        entries = result.entries if result.specified else None
        beats = result_packet(result.entries, result.overflow) if result.specified else None
        self.packets.append(ResultPacket(tile.number, descriptor, result.overflow, entries, beats,
                                         overflow=result.overflow, result=result))
        return OVERFLOW if result.overflow else 0

    def pop_packet(self):
        """Next expected result packet, counted as sent."""
        if not self.packets:
            raise ModelError("no result packet is due")
        packet = self.packets.popleft()
        self.tile_count = (self.tile_count + 1) & COUNTER_MASK
        if packet.flagged:
            self.error_count = (self.error_count + 1) & COUNTER_MASK
        return packet

    # Register side

    def status(self):
        return self.flags | (HALTED if self.halted else 0) | (BUSY if self.busy else 0)

    def write(self, address, data):
        if not 0 <= address <= 0xFF:
            raise ValueError("reg_addr is 8 bits")
        register = address & 0xFC
        data &= 0xFFFFFFFF
        if register == REG_TILE_OP:
            self.tile_op = data & 0x3
        elif register == REG_TILE_LEN_A:
            self.tile_length_a = data & 0x7FF
        elif register == REG_TILE_LEN_B:
            self.tile_length_b = data & 0x7FF
        elif register in CORE_REGISTERS:
            self.cycle(write=(register, data))

    def read(self, address):
        if not 0 <= address <= 0xFF:
            raise ValueError("reg_addr is 8 bits")
        register = address & 0xFC
        values = {
            REG_ID: ID_VALUE,
            REG_TILE_OP: self.tile_op,
            REG_TILE_LEN_A: self.tile_length_a,
            REG_TILE_LEN_B: self.tile_length_b,
            REG_QUEUE_LEVEL: len(self.queue),
            REG_STATUS: self.status(),
            REG_TILE_COUNT: self.tile_count,
            REG_ERROR_COUNT: self.error_count,
        }
        return values.get(register, 0)

    def push(self, op, length_a, length_b):
        self.write(REG_TILE_OP, op)
        self.write(REG_TILE_LEN_A, length_a)
        self.write(REG_TILE_LEN_B, length_b)
        self.write(REG_QUEUE_PUSH, 0)
