"""Reference model of Amasya-SCP as seen at its pins and registers."""

from dataclasses import dataclass, field

# Tags of release 1.0, the default
TAGS = 64
SKIP_WINDOW = 16
TABLES = 16
BUCKETS = 256
MOST_TABLES = 8

# Response status codes
MISS = 0
HIT = 1
ERROR = 2
LOST = 3

# Register addresses
ID = 0x00
CONFIG = 0x01
CONTROL = 0x02
STATUS = 0x03
TAG_STATUS = 0x04
ACCEPT_COUNT = 0x05
RESPONSE_COUNT = 0x06
DROP_COUNT = 0x07
FRAMING_COUNT = 0x08
LOST_COUNT = 0x09
ERROR_COUNT = 0x0A
HIT_COUNT = 0x0B
MBIST_STATUS = 0x0C
TABLE_ADDR = 0x10
TABLE_KEY = 0x11
TABLE_HIGH = 0x12
TABLE_CTRL = 0x13
TABLE_READ_KEY = 0x14
TABLE_READ_HIGH = 0x15

COUNTERS = (ACCEPT_COUNT, RESPONSE_COUNT, DROP_COUNT, FRAMING_COUNT, LOST_COUNT, ERROR_COUNT, HIT_COUNT)

# Revisions: 1.0 as released, 1.1 the metal-only change, 2.0 the 128-tag part with the function of 1.1,
# and 2.1 the 120 MHz grade of 2.0, which differs from it in ID alone
REVISIONS = ("1.0", "1.1", "2.0", "2.1")
ID_VALUES = {"1.0": 0x414D5301, "1.1": 0x414D5302, "2.0": 0x414D5303, "2.1": 0x414D5304}
REVISION_TAGS = {"1.0": 64, "1.1": 64, "2.0": 128, "2.1": 128}

# CONTROL bits
CORE_RESET = 0x1
COMMAND_RESET = 0x2
CLEAR_COUNTERS = 0x4
CLEAR_TABLES = 0x8

# STATUS bits
STATUS_DROP = 0x01
STATUS_FRAMING = 0x02
STATUS_CLEAR_BUSY = 0x04
STATUS_CORE_IN_RESET = 0x08
STATUS_COMMAND_IN_RESET = 0x10
STATUS_LOST = 0x20
STICKY_BITS = {"1.0": STATUS_DROP | STATUS_FRAMING, "1.1": STATUS_DROP | STATUS_FRAMING | STATUS_LOST,
               "2.0": STATUS_DROP | STATUS_FRAMING | STATUS_LOST, "2.1": STATUS_DROP | STATUS_FRAMING | STATUS_LOST}

# TABLE_CTRL bits
ENTRY_WRITE = 0x1
ENTRY_READ = 0x2
ADDR_STEP = 0x4

# Bits that each register defines; the rest are not specified
DEFINED_BITS = {
    ID: 0xFFFFFFFF, CONFIG: 0x1FF, CONTROL: 0xFFFFFFFF, STATUS: 0x1F, TAG_STATUS: 0xFFFFFF,
    MBIST_STATUS: 0x01FF01FF, TABLE_ADDR: 0xFFF, TABLE_KEY: 0xFFFFFFFF, TABLE_HIGH: 0xFFFFFFFF,
    TABLE_CTRL: 0xFFFFFFFF, TABLE_READ_KEY: 0xFFFFFFFF, TABLE_READ_HIGH: 0xFFFFFFFF,
    **{counter: 0xFFFFFFFF for counter in COUNTERS},
}
STATUS_BITS = {"1.0": 0x1F, "1.1": 0x3F, "2.0": 0x3F, "2.1": 0x3F}
MASK32 = 0xFFFFFFFF


def rotl8(value, amount):
    value &= 0xFF
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def bucket_of(key):
    """The 8-bit bucket that a 40-bit key hashes to."""
    folded = 0
    for byte in range(5):
        folded ^= rotl8(key >> (8 * byte), byte)
    return folded


def engine_of(table):
    return table & 3


def sram_index(table, key):
    """Word of the owning engine's 1,024-entry SRAM."""
    return ((table >> 2) << 8) | bucket_of(key)


def tables_of(mask):
    return [table for table in range(TABLES) if mask >> table & 1]


def is_bad_mask(mask):
    return not 1 <= len(tables_of(mask)) <= MOST_TABLES


def lookups_per_engine(mask):
    counts = [0, 0, 0, 0]
    for table in tables_of(mask):
        counts[engine_of(table)] += 1
    return counts


@dataclass(frozen=True)
class Entry:
    key: int = 0
    result: int = 0
    priority: int = 0

    def word(self):
        return (self.priority << 56) | (self.result << 40) | (self.key & 0xFF_FFFF_FFFF)

    def high(self):
        """The TABLE_HIGH layout."""
        return (self.priority << 24) | (self.result << 8) | (self.key >> 32 & 0xFF)

    def low(self):
        return self.key & MASK32

    @classmethod
    def from_registers(cls, key_register, high_register):
        return cls(key=((high_register & 0xFF) << 32) | key_register,
                   result=high_register >> 8 & 0xFFFF, priority=high_register >> 24 & 0xFF)

    def hits(self, key):
        return self.priority != 0 and self.key == key


EMPTY = Entry()


@dataclass(frozen=True)
class Response:
    tag: int
    status: int
    table: int = 0
    index: int = 0

    def beats(self):
        return (self.tag << 8) | (self.status << 6) | self.table, self.index

    @classmethod
    def from_beats(cls, beat0, beat1):
        return cls(tag=beat0 >> 8 & 0xFF, status=beat0 >> 6 & 3, table=beat0 & 0xF, index=beat1 & 0xFFFF)


@dataclass(frozen=True)
class Command:
    tag: int
    mask: int
    key: int

    def beats(self):
        beat0 = (self.tag & 0xFF) << 24 | (self.mask & 0xFFFF) << 8 | (self.key >> 32 & 0xFF)
        return beat0, self.key & MASK32

    @classmethod
    def from_beats(cls, beat0, beat1):
        return cls(tag=beat0 >> 24 & 0xFF, mask=beat0 >> 8 & 0xFFFF, key=((beat0 & 0xFF) << 32) | beat1)


class Tables:
    """The sixteen logical tables of 256 one-entry buckets."""

    def __init__(self):
        self.entries = [[EMPTY] * BUCKETS for _ in range(TABLES)]

    def clear(self):
        for table in self.entries:
            table[:] = [EMPTY] * BUCKETS

    def write(self, table, bucket, entry):
        self.entries[table][bucket] = entry

    def read(self, table, bucket):
        return self.entries[table][bucket]

    def search(self, tag, mask, key):
        if is_bad_mask(mask):
            return Response(tag, ERROR)
        bucket = bucket_of(key)
        best = None
        for table in tables_of(mask):
            entry = self.entries[table][bucket]
            # Ascending table order, so only a higher priority replaces the best
            if entry.hits(key) and (best is None or entry.priority > best[1].priority):
                best = (table, entry)
        if best is None:
            return Response(tag, MISS)
        return Response(tag, HIT, best[0], best[1].result)


@dataclass
class TagWindow:
    """The parser's expected tag E and tags in flight F."""
    tags: int = TAGS
    expected: int = 0
    in_flight: int = 0

    def decide(self, tag):
        """('accept', skipped tags) or ('drop', None) for a complete command."""
        if tag >= self.tags:
            return "drop", None
        distance = (tag - self.expected) % self.tags
        if distance == 0 and self.in_flight + 1 <= self.tags:
            return "accept", []
        if 1 <= distance <= SKIP_WINDOW and self.in_flight + distance + 1 <= self.tags:
            return "accept", [(self.expected + step) % self.tags for step in range(distance)]
        return "drop", None

    def take(self, skipped):
        self.in_flight += len(skipped) + 1
        self.expected = (self.expected + len(skipped) + 1) % self.tags

    def retire(self, count=None):
        self.in_flight -= self.in_flight if count is None else count

    def head(self):
        return (self.expected - self.in_flight) % self.tags

    def reset(self):
        self.expected = 0
        self.in_flight = 0


@dataclass
class Counters:
    values: dict = field(default_factory=lambda: dict.fromkeys(COUNTERS, 0))

    def add(self, name, amount=1):
        self.values[name] = (self.values[name] + amount) & MASK32

    def clear(self):
        self.values = dict.fromkeys(COUNTERS, 0)


class Chip:
    """Transaction model of the chip: beats in, responses out, and the register port.

    Time is not modelled. Responses are worked out when a command is taken, and a
    command retires at once unless hold() was called (commands held by a table
    clear), so the tag window sees the in-flight count that the caller sets up.
    """

    def __init__(self, tags=None, revision="1.0"):
        if revision not in REVISIONS:
            raise ValueError(f"no revision {revision}")
        self.tags = REVISION_TAGS[revision] if tags is None else tags
        self.revision = revision
        self.sticky_bits = STICKY_BITS[revision]
        self.tables = Tables()
        self.window = TagWindow(self.tags)
        self.counters = Counters()
        self.held_beat = None
        self.holding = False
        self.mbist_done = 0
        self.mbist_fail = 0
        self.reset_registers()

    # Resets
    def reset_registers(self):
        self.table_addr = 0
        self.table_key = 0
        self.table_high = 0
        self.read_key = 0
        self.read_high = 0
        self.sticky = 0
        self.counters.clear()
        self.mbist_done = 0
        self.mbist_fail = 0

    def pin_reset(self):
        """rst_n: everything but the table SRAMs."""
        self.reset_registers()
        self.window.reset()
        self.held_beat = None
        self.holding = False

    def core_reset(self):
        self.window.reset()
        self.held_beat = None
        self.holding = False

    def command_reset(self):
        self.held_beat = None

    # Command port
    def hold(self):
        self.holding = True

    def release(self):
        self.holding = False
        self.retire_all()

    def retire_all(self):
        self.window.retire()

    def beat(self, first, data):
        """Responses due for one beat, in order (lost ones first), or None for a drop."""
        if not first:
            if self.held_beat is None:
                self.framing_error()
                return []
            command = Command.from_beats(self.held_beat, data)
            self.held_beat = None
            return self.command(command)
        if self.held_beat is not None:
            self.framing_error()
        self.held_beat = data & MASK32
        return []

    def framing_error(self):
        self.counters.add(FRAMING_COUNT)
        self.sticky |= STATUS_FRAMING

    def command(self, command):
        verdict, skipped = self.window.decide(command.tag)
        if verdict == "drop":
            self.counters.add(DROP_COUNT)
            self.sticky |= STATUS_DROP
            return None
        self.window.take(skipped)
        responses = [Response(tag, LOST) for tag in skipped]
        responses.append(self.tables.search(command.tag, command.mask, command.key))
        self.counters.add(LOST_COUNT, len(skipped))
        if skipped:
            self.sticky |= STATUS_LOST & self.sticky_bits
        self.counters.add(ACCEPT_COUNT)
        for response in responses:
            self.counters.add(RESPONSE_COUNT)
            self.counters.add(HIT_COUNT, response.status == HIT)
            self.counters.add(ERROR_COUNT, response.status == ERROR)
        if not self.holding:
            self.retire_all()
        return responses

    # Register port
    def defined_bits(self, address):
        address &= 0x7F
        if address == STATUS:
            return STATUS_BITS[self.revision]
        return DEFINED_BITS.get(address, 0xFFFFFFFF)

    def tag_status(self):
        return (self.window.in_flight << 16) | (self.window.head() << 8) | self.window.expected

    def read(self, address):
        address &= 0x7F
        if address in COUNTERS:
            return self.counters.values[address]
        return {
            ID: ID_VALUES[self.revision],
            CONFIG: self.tags,
            CONTROL: 0,
            STATUS: self.sticky,
            TAG_STATUS: self.tag_status(),
            MBIST_STATUS: (self.mbist_done << 16) | self.mbist_fail,
            TABLE_ADDR: self.table_addr,
            TABLE_KEY: self.table_key,
            TABLE_HIGH: self.table_high,
            TABLE_CTRL: 0,
            TABLE_READ_KEY: self.read_key,
            TABLE_READ_HIGH: self.read_high,
        }.get(address, 0)

    def write(self, address, data):
        address &= 0x7F
        data &= MASK32
        if address == CONTROL:
            if data & CORE_RESET:
                self.core_reset()
            if data & COMMAND_RESET:
                self.command_reset()
            if data & CLEAR_COUNTERS:
                self.counters.clear()
            if data & CLEAR_TABLES:
                self.tables.clear()
        elif address == STATUS:
            self.sticky &= ~(data & self.sticky_bits)
        elif address == TABLE_ADDR:
            self.table_addr = data & 0xFFF
        elif address == TABLE_KEY:
            self.table_key = data
        elif address == TABLE_HIGH:
            self.table_high = data
        elif address == TABLE_CTRL:
            # Write wins over read, and the step goes only with an access
            table, bucket = self.table_addr >> 8, self.table_addr & 0xFF
            if data & ENTRY_WRITE:
                self.tables.write(table, bucket, Entry.from_registers(self.table_key, self.table_high))
            elif data & ENTRY_READ:
                entry = self.tables.read(table, bucket)
                self.read_key, self.read_high = entry.low(), entry.high()
            if data & ADDR_STEP and data & (ENTRY_WRITE | ENTRY_READ):
                self.table_addr = (self.table_addr + 1) & 0xFFF

    def finish_mbist(self, fail=0):
        """March C- has run on all nine macros: status set and every macro holds zeros."""
        self.mbist_done = 0x1FF
        self.mbist_fail = fail
        self.tables.clear()
