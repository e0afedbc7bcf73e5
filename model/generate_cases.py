#!/usr/bin/env python3
"""Writes the bench's cases from the reference model: tests/cases/TEST_SEED.hex for release 1.0 and
tests/cases/REVISION/TEST_SEED.hex for each later revision."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import amasya_model as chip  # noqa: E402
from amasya_model import Command, Entry, Response  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Operation codes, shared with tb/amasya_tb.sv
OP_END = 0x00
OP_CMD = 0x01
OP_BEAT = 0x02
OP_EXPECT = 0x03
OP_IDLE = 0x04
OP_SPI_WRITE = 0x05
OP_SPI_READ = 0x06
OP_SPI_SYNC = 0x07
OP_DRAIN = 0x08
OP_PIN_RESET = 0x09
OP_POLL = 0x0A
OP_CONTROL_RESET = 0x0B
OP_RESUME = 0x0C
OP_COUNTERS = 0x0D
OP_WAIT_READY = 0x0E
OP_SETUP = 0x0F
OP_MBIST = 0x10
OP_FIGURE = 0x11
OP_CLEAR_COUNTERS = 0x12
OP_WAIT_LOW = 0x13
OP_THROTTLED = 0x14
OP_ALIGN = 0x15
OP_MEET_CHECK = 0x16
OP_TAG_CHECK = 0x17

# Flags
BEAT_EAGER = 0x01
BEAT_RUDE = 0x04
BEAT_FIRST = 0x08
EXPECT_ALT = 0x01
EXPECT_STRETCH = 0x02
EXPECT_LATENCY = 0x04
SPI_BACKGROUND = 0x01
SPI_RANGE = 0x02
SPI_ALIGN = 0x04
SPI_SAMPLE = 0x08
SPI_LOST_SEEN = 0x10
SPI_TAG_RULE = 0x20
RESET_MID_TRAFFIC = 0x01
RESET_NO_WAIT = 0x02
RESET_STATUS = 0x04
SETUP_AGGRESSIVE = 0x01
SETUP_THROTTLE = 0x02
MBIST_STAY = 0x01
FIGURE_RETIRE = 1
FIGURE_LATENCY = 2

BALANCED_PAIRS = [(engine, engine + 4, engine + 8, engine + 12) for engine in range(4)]
UNEVEN_PAIRS = [(0x5555, 0xAAAA), (0x3333, 0xCCCC), (0x0F0F, 0xF0F0)]


def op(code, flags=0, a16=0, c32=0, b32=0, d32=0):
    return (code << 120) | (flags << 112) | ((a16 & 0xFFFF) << 96) | ((c32 & 0xFFFFFFFF) << 64) \
        | ((b32 & 0xFFFFFFFF) << 32) | (d32 & 0xFFFFFFFF)


class Script:
    """One run: the host's operations and what the model expects of them."""

    def __init__(self, name, seed, revision="1.0"):
        self.name = name
        self.seed = seed
        self.revision = revision
        self.random = random.Random(f"{name}:{seed}")
        self.model = chip.Chip(revision=revision)
        self.tags = self.model.tags
        # Host's own bound on commands in flight, which keeps F + d + 1 <= TAGS for any skip
        self.host_limit = self.tags - chip.SKIP_WINDOW - 1
        self.ops = []
        self.changing = {}
        self.deferred = 0

    # Command port
    def _expect(self, responses, flags=0, alternatives=None):
        for position, response in enumerate(responses):
            beat0, beat1 = response.beats()
            other = alternatives[position] if alternatives else None
            extra = flags if position == len(responses) - 1 else flags & ~(EXPECT_LATENCY | EXPECT_STRETCH)
            if other is not None and other != response:
                alt0, alt1 = other.beats()
                self.ops.append(op(OP_EXPECT, extra | EXPECT_ALT, b32=(alt1 << 16) | alt0, d32=(beat1 << 16) | beat0))
            else:
                self.ops.append(op(OP_EXPECT, extra, d32=(beat1 << 16) | beat0))

    def command(self, tag, mask, key, gap=0, limit=None, eager=False, latency=False, stretch=False):
        limit = self.host_limit if limit is None else limit
        command = Command(tag, mask, key)
        beat0, beat1 = command.beats()
        alternatives = self._alternatives(command)
        self.model.beat(True, beat0)
        responses = self.model.beat(False, beat1)
        need = len(responses) if responses else 0
        flags = BEAT_EAGER if eager else 0
        self.ops.append(op(OP_CMD, flags, gap, (limit << 8) | need, beat0, beat1))
        if responses:
            if alternatives is not None:
                alternatives = [None] * (len(responses) - 1) + [alternatives]
            self._expect(responses, (EXPECT_LATENCY if latency else 0) | (EXPECT_STRETCH if stretch else 0), alternatives)
        return responses

    def next_command(self, mask, key, **options):
        return self.command(self.model.window.expected, mask, key, **options)

    def beat(self, first, data, gap=0, rude=False, eager=False, limit=None, model=True):
        """A single beat. A rude beat ignores cmd_ready and is not fed to the model."""
        limit = self.host_limit if limit is None else limit
        responses = self.model.beat(first, data) if model else []
        need = len(responses) if responses else 0
        flags = (BEAT_FIRST if first else 0) | (BEAT_RUDE if rude else 0) | (BEAT_EAGER if eager else 0)
        self.ops.append(op(OP_BEAT, flags, gap, (limit << 8) | need, 0, data))
        if responses:
            self._expect(responses)
        return responses

    def _alternatives(self, command):
        """The response under the entries that an SPI write in progress may not have replaced yet."""
        if not self.changing or chip.is_bad_mask(command.mask):
            return None
        bucket = chip.bucket_of(command.key)
        touched = {table for table in chip.tables_of(command.mask) if (table, bucket) in self.changing}
        if not touched:
            return None
        tables = self.model.tables
        saved = {table: tables.read(table, bucket) for table in touched}
        for table in touched:
            tables.write(table, bucket, self.changing[(table, bucket)])
        old = tables.search(command.tag, command.mask, command.key)
        for table, entry in saved.items():
            tables.write(table, bucket, entry)
        return old

    def idle(self, cycles):
        self.ops.append(op(OP_IDLE, d32=cycles))

    def drain(self, quiet=20):
        self.ops.append(op(OP_DRAIN, d32=quiet))
        self.model.retire_all()

    # Register port
    def write(self, address, data, background=False, edges=48, lands=True, align=False):
        """A register write; one that rst_n cuts short does not land."""
        whole = edges >= 40 and lands
        if whole:
            if address == chip.TABLE_CTRL and data & chip.ENTRY_WRITE and background:
                table, bucket = self.model.table_addr >> 8, self.model.table_addr & 0xFF
                self.changing.setdefault((table, bucket), self.model.tables.read(table, bucket))
            self.model.write(address, data)
        flags = (SPI_BACKGROUND if background else 0) | (SPI_ALIGN if align else 0)
        self.ops.append(op(OP_SPI_WRITE, flags, 0 if edges == 48 else edges, address, 0, data))

    def read(self, address, expected=None, mask=None, background=False, edges=48, align=False, sample=False,
             lost_seen=False):
        """A register read. A sample or lost_seen read leaves STATUS.lost to the bench: a sample is kept for
        check_meeting, and lost_seen expects the bit set when a lost response came since the last clear."""
        if expected is None:
            expected = self.model.read(address)
        elif address == chip.STATUS:
            # The runs name the STATUS bits of 1.0, and the model gives the bits that a later revision adds
            added = chip.STATUS_BITS[self.revision] & ~chip.STATUS_BITS["1.0"]
            assert expected & added in (0, self.model.read(address) & added)
            expected |= self.model.read(address) & added
        if mask is None:
            mask = self.model.defined_bits(address)
        if edges < 48:
            mask = 0
        if sample or lost_seen:
            mask &= ~chip.STATUS_LOST
        flags = (SPI_BACKGROUND if background else 0) | (SPI_ALIGN if align else 0) | (SPI_SAMPLE if sample else 0) \
            | (SPI_LOST_SEEN if lost_seen else 0)
        self.ops.append(op(OP_SPI_READ, flags, 0 if edges == 48 else edges, address, mask, expected & mask))

    def spi_sync(self, settle=10):
        """Waits for the register port, and then settle core cycles from spi_cs_n rising, after which
        every lookup sees the last table write."""
        self.ops.append(op(OP_SPI_SYNC, d32=settle))
        self.changing = {}

    def read_in_traffic(self, address):
        """A counter read while responses flow: the bench bounds it by what it saw at edges 8 and 16."""
        self.ops.append(op(OP_SPI_READ, SPI_BACKGROUND | SPI_RANGE, 0, address, 0, 0))

    def align(self, offset):
        """Beat 1 of the next command is sampled offset core cycles after the handover edge of the last frame
        marked align (edge 8 of a read, edge 40 of a write)."""
        self.ops.append(op(OP_ALIGN, 0, offset & 0xFFFF))

    def check_meeting(self):
        self.ops.append(op(OP_MEET_CHECK))

    def tag_status_around(self, tag):
        """A TAG_STATUS read marked align, which the bench checks for head = E - F mod TAGS and sorts as before,
        in flight or after the retirement of the command with this tag."""
        self.ops.append(op(OP_SPI_READ, SPI_BACKGROUND | SPI_ALIGN | SPI_TAG_RULE, 0, chip.TAG_STATUS, 0, tag))

    def check_tag_sweep(self):
        self.ops.append(op(OP_TAG_CHECK))

    def poll(self, address, mask, value, tries=40):
        self.ops.append(op(OP_POLL, 0, tries, address, mask, value))

    def clear_tables(self):
        self.write(chip.CONTROL, chip.CLEAR_TABLES)
        self.read(chip.STATUS, chip.STATUS_CLEAR_BUSY, chip.STATUS_CLEAR_BUSY)
        self.poll(chip.STATUS, chip.STATUS_CLEAR_BUSY, 0)

    def load(self, table, bucket, entry, background=False):
        self.write(chip.TABLE_ADDR, (table << 8) | bucket, background)
        self.write(chip.TABLE_KEY, entry.low(), background)
        self.write(chip.TABLE_HIGH, entry.high(), background)
        self.write(chip.TABLE_CTRL, chip.ENTRY_WRITE, background)

    def load_key(self, entries, background=False):
        """Entries of one key in several tables, sharing the TABLE_KEY frame."""
        first = True
        for table, entry in entries:
            self.write(chip.TABLE_ADDR, (table << 8) | chip.bucket_of(entry.key), background)
            if first:
                self.write(chip.TABLE_KEY, entry.low(), background)
                first = False
            self.write(chip.TABLE_HIGH, entry.high(), background)
            self.write(chip.TABLE_CTRL, chip.ENTRY_WRITE, background)

    def read_entry(self, table, bucket, background=False):
        self.write(chip.TABLE_ADDR, (table << 8) | bucket, background)
        self.write(chip.TABLE_CTRL, chip.ENTRY_READ, background)
        self.read(chip.TABLE_READ_KEY, background=background)
        self.read(chip.TABLE_READ_HIGH, background=background)

    def counters(self, framing_slack=0):
        values = self.model.counters.values
        framing = values[chip.FRAMING_COUNT]
        self.ops.append(op(OP_COUNTERS, 0, 0, 0, values[chip.DROP_COUNT], ((framing + framing_slack) << 16) | framing))

    def clear_counters(self):
        self.ops.append(op(OP_CLEAR_COUNTERS))
        self.model.counters.clear()

    def tag_status(self):
        self.read(chip.TAG_STATUS)

    # Resets and modes
    def pin_reset(self, cycles=20, mid_traffic=False):
        self.ops.append(op(OP_PIN_RESET, RESET_MID_TRAFFIC if mid_traffic else 0, d32=cycles))
        self.model.pin_reset()
        self.changing = {}

    def control_reset(self, bits, mid_traffic=False, no_wait=False, status_mask=0):
        """A core reset in mid-traffic acts on the model at resume(), since the host sends on until it sees it.
        With a status mask, STATUS is read in the next frame, and the host sends nothing from the reset on
        until that read is done."""
        flags = (RESET_MID_TRAFFIC if mid_traffic else 0) | (RESET_NO_WAIT if no_wait else 0) \
            | (RESET_STATUS if status_mask else 0)
        expected = self.model.read(chip.STATUS) & status_mask
        self.ops.append(op(OP_CONTROL_RESET, flags, 0, status_mask, expected, bits))
        if mid_traffic and bits & chip.CORE_RESET:
            self.deferred = bits
        else:
            self.model.write(chip.CONTROL, bits)

    def resume(self):
        self.ops.append(op(OP_RESUME))
        if self.deferred:
            self.model.write(chip.CONTROL, self.deferred)
            self.deferred = 0

    def wait_ready(self):
        self.ops.append(op(OP_WAIT_READY))

    def wait_low(self):
        self.ops.append(op(OP_WAIT_LOW))

    def setup(self, command_period_permille=1000, aggressive=False, throttle=False):
        """cmd_clk's period in thousandths of clk's."""
        flags = (SETUP_AGGRESSIVE if aggressive else 0) | (SETUP_THROTTLE if throttle else 0)
        self.ops.append(op(OP_SETUP, flags, d32=command_period_permille))

    def mbist(self, stay=False, fail=0, timeout_cycles=20000):
        """rst_n with mbist_en high; unless stay, rst_n again with it low for functional mode."""
        self.model.pin_reset()
        self.model.finish_mbist(fail)
        self.ops.append(op(OP_MBIST, MBIST_STAY if stay else 0, 0, 0, timeout_cycles, self.model.read(chip.MBIST_STATUS)))
        if not stay:
            self.model.pin_reset()

    def figure(self, kind):
        self.ops.append(op(OP_FIGURE, d32=kind))

    def throttled(self):
        self.ops.append(op(OP_THROTTLED))

    # Common steps
    def start(self):
        self.pin_reset()
        self.clear_tables()

    def random_key(self):
        return self.random.getrandbits(40)

    def key_for_bucket(self, bucket):
        key = self.random.getrandbits(40) & ~0xFF
        return key | (bucket ^ chip.bucket_of(key))

    def hot_keys(self, count, tables_per_key=(2, 4)):
        """Keys loaded in a few tables each, with a spread of priorities."""
        keys = []
        for _ in range(count):
            key = self.random_key()
            chosen = self.random.sample(range(chip.TABLES), self.random.randint(*tables_per_key))
            entries = []
            for table in sorted(chosen):
                priority = self.random.choice([1, 2, 7, 100, 200, 255, self.random.randint(1, 255)])
                entries.append((table, Entry(key, self.random.getrandbits(16), priority)))
            self.load_key(entries)
            keys.append(key)
        return keys

    def balanced_mask(self):
        mask = 0
        for engine in range(4):
            for table in self.random.sample(BALANCED_PAIRS[engine], 2):
                mask |= 1 << table
        return mask

    def key_from(self, keys, hit_share=0.6):
        return self.random.choice(keys) if self.random.random() < hit_share else self.random_key()

    def traffic(self, count, keys, hit_share=0.6, **options):
        """Back-to-back balanced eight-table commands over a pool of keys."""
        for _ in range(count):
            self.next_command(self.balanced_mask(), self.key_from(keys, hit_share), **options)

    def end(self):
        self.ops.append(op(OP_END))

    def text(self):
        revision = "" if self.revision == "1.0" else f", revision {self.revision}"
        if self.tags != chip.TAGS:
            revision += f" at {self.tags} tags"
        lines = [f"// {self.name}, seed {self.seed}{revision}: generated by model/generate_cases.py from "
                 "model/amasya_model.py",
                 "// do not edit; rerun the generator instead"]
        lines += [f"{word:032x}" for word in self.ops]
        return "\n".join(lines) + "\n"


# Runs

def workload(script):
    """Sustained eight-table traffic; the second stretch gives the retire figure."""
    script.start()
    keys = script.hot_keys(12)
    script.spi_sync(0)

    # Warm-up with both orientations of the uneven pairs, so that their one-time shift is over
    for step in range(120):
        if step % 10 in (3, 7):
            first, second = script.random.choice(UNEVEN_PAIRS)
            if step % 20 == 7:
                first, second = second, first
            script.next_command(first, script.key_from(keys))
            script.next_command(second, script.key_from(keys))
        else:
            script.next_command(script.balanced_mask(), script.key_from(keys))

    # Measured stretch: balanced masks with complementary uneven pairs mixed in
    step = 0
    while step < 600:
        if script.random.random() < 0.1:
            first, second = script.random.choice(UNEVEN_PAIRS)
            if script.random.random() < 0.5:
                first, second = second, first
            script.next_command(first, script.key_from(keys), stretch=True)
            script.next_command(second, script.key_from(keys), stretch=True)
            step += 2
        else:
            script.next_command(script.balanced_mask(), script.key_from(keys), stretch=True)
            step += 1
    script.drain()
    script.figure(FIGURE_RETIRE)
    script.counters()
    script.tag_status()


def latency(script):
    """Single commands without contention; the largest latency, with those of a later revision's section, is the
    figure."""
    script.start()
    only_twelve = script.key_for_bucket(0x3C)
    script.load(12, 0x3C, Entry(only_twelve, 0x1212, 9))
    spread = script.random_key()
    script.load_key([(2, Entry(spread, 0x0202, 50)), (7, Entry(spread, 0x0707, 60)), (5, Entry(spread, 0x0505, 60))])
    last_engine = script.random_key()
    script.load_key([(0, Entry(last_engine, 0x0A00, 3)), (4, Entry(last_engine, 0x0A04, 4)),
                     (8, Entry(last_engine, 0x0A08, 5)), (12, Entry(last_engine, 0x0A0C, 6))])
    script.spi_sync(0)

    cases = [
        (0x00FF, spread), (0x1111, only_twelve), (0x1111, last_engine), (0x00FF, script.random_key()),
        (0xF000, only_twelve), (0x0001, script.random_key()), (0x8421, last_engine), (0x2222, spread),
        (0x0000, spread), (0x01FF, spread), (0xFFFF, spread), (0x1111, only_twelve), (0xF0F0, spread),
    ]
    for mask, key in cases:
        for _ in range(2):
            script.next_command(mask, key, latency=True)
            script.drain(8)


def latency_figure(script):
    script.figure(FIGURE_LATENCY)
    script.counters()
    script.tag_status()


def search(script):
    """Hash, winner rules, every table, bad masks, and tag reuse with a smaller mask."""
    script.start()
    model = script.model

    # Hash example from the specification
    example = 0x01_0000_0001
    script.load(3, 0x11, Entry(example, 0x0311, 5))
    # Same bucket, key differing only in bits 39:32 (and the bits that keep the hash)
    near = example ^ (0x80 << 32) ^ chip.rotl8(0x80, 4)
    assert chip.bucket_of(near) == 0x11
    script.load(7, 0x11, Entry(near, 0x0711, 9))
    # Priority 0 with a matching key never hits
    zero = script.random_key()
    script.load_key([(1, Entry(zero, 0x0101, 0)), (6, Entry(zero, 0x0606, 1))])
    # Equal priorities across engines and within one
    tie = script.random_key()
    script.load_key([(9, Entry(tie, 0x0909, 77)), (2, Entry(tie, 0x0202, 77)), (6, Entry(tie, 0x0606, 77)),
                     (14, Entry(tie, 0x0E0E, 76))])
    within = script.random_key()
    script.load_key([(8, Entry(within, 0x0808, 40)), (4, Entry(within, 0x0404, 40)), (12, Entry(within, 0x0C0C, 40))])
    # A higher table with a higher priority still wins
    higher = script.random_key()
    script.load_key([(0, Entry(higher, 0x0000, 10)), (15, Entry(higher, 0x0F0F, 11))])
    # Extreme keys and priorities
    ones = (1 << 40) - 1
    script.load(13, chip.bucket_of(ones), Entry(ones, 0xFFFF, 255))
    script.load(10, chip.bucket_of(0), Entry(0, 0x0A0A, 1))
    # Every table holds a hit of its own
    own = {}
    for table in range(chip.TABLES):
        key = script.random_key()
        script.load(table, chip.bucket_of(key), Entry(key, 0x1000 | table, script.random.randint(1, 255)))
        own[table] = key
    script.spi_sync(0)

    fixed = [
        (0x0008, example), (0x0088, example), (0x0080, example), (0x0088, near), (0x00FF, near ^ 1),
        (0x0042, zero), (0x0002, zero), (0x4246, tie), (0x0244, tie), (0x4200, tie), (0x1110, within),
        (0x1100, within), (0x1000, within), (0x8001, higher), (0x0001, higher), (0x2000, ones),
        (0x2000, ones ^ (1 << 39)), (0x0400, 0), (0x0400, 1 << 32), (0x0000, example), (0xFFFF, example),
        (0x01FF, tie), (0xFF80, tie), (0x8000, own[15]), (0x0001, own[0]),
    ]
    for mask, key in fixed:
        script.next_command(mask, key, gap=script.random.choice([0, 0, 1, 3]))
    for table in range(chip.TABLES):
        others = script.random.sample([t for t in range(chip.TABLES) if t != table], script.random.randint(0, 7))
        mask = (1 << table) | sum(1 << t for t in others)
        script.next_command(mask, own[table])
    script.drain()

    # Random masks of any size over a pool of keys
    pool = [example, near, zero, tie, within, higher, ones, 0] + list(own.values())
    pool += script.hot_keys(6)
    script.spi_sync(0)
    for _ in range(260):
        width = script.random.choice([0, 1, 1, 2, 3, 4, 5, 6, 7, 8, 8, 8, 9, 12, 16])
        mask = sum(1 << t for t in script.random.sample(range(chip.TABLES), width))
        script.next_command(mask, script.key_from(pool, 0.7), gap=script.random.choice([0, 0, 0, 1, 2, 5]))
    script.drain()
    script.counters()

    # Tag reuse at TAGS in flight: each tag comes back with a smaller mask as soon as its response starts
    heavy = script.random_key()
    script.load_key([(0, Entry(heavy, 0x0100, 20)), (4, Entry(heavy, 0x0104, 30)), (8, Entry(heavy, 0x0108, 40)),
                     (12, Entry(heavy, 0x010C, 250)), (1, Entry(heavy, 0x0101, 200)), (2, Entry(heavy, 0x0102, 210)),
                     (7, Entry(heavy, 0x0107, 220))])
    script.spi_sync(0)
    for round_number in range(3):
        for _ in range(script.tags):
            script.next_command(0x1197 if round_number != 1 else 0x1111, heavy, limit=script.tags)
        for _ in range(script.tags):
            mask = script.random.choice([0x0001, 0x0008, 0x0010, 0x0800, 0x0011, 0x0040])
            script.next_command(mask, heavy, limit=script.tags)
    script.drain()
    script.counters()
    script.tag_status()
    assert model.window.in_flight == 0


def tags(script):
    """Tag window: skips, drops, tags in flight, framing, sticky bits."""
    script.start()
    model = script.model
    keys = script.hot_keys(3)
    script.spi_sync(0)
    script.traffic(5, keys)

    # Skips of 1 to 16, one at a time
    for distance in range(1, chip.SKIP_WINDOW + 1):
        tag = (model.window.expected + distance) % script.tags
        script.command(tag, script.balanced_mask(), script.key_from(keys))
        script.next_command(0x0011, script.key_from(keys))
    # A skip that wraps past tag TAGS - 1
    while model.window.expected != script.tags - 4:
        script.next_command(0x0100, script.key_from(keys), gap=script.random.choice([0, 1]))
    script.command(2, 0x1234, script.key_from(keys))
    script.drain()
    script.read(chip.STATUS, 0)

    # Drops: beyond the window and above TAGS. A tag of TAGS or more with the expected tag in its low bits must
    # not alias to it.
    expected = model.window.expected
    above = 0x80 if script.tags < 0x80 else 0x80 | expected
    for tag in [(expected + chip.SKIP_WINDOW + 1) % script.tags, (expected + script.tags - 1) % script.tags,
                (expected + script.tags // 2) % script.tags, script.tags, script.tags + 1, above, 0xC0 | expected, 0xFF]:
        script.command(tag, 0x00FF, script.key_from(keys))
        script.next_command(0x0F00, script.key_from(keys))
    script.drain()
    script.read(chip.STATUS, chip.STATUS_DROP)
    script.write(chip.STATUS, chip.STATUS_FRAMING)
    script.read(chip.STATUS, chip.STATUS_DROP)
    script.write(chip.STATUS, chip.STATUS_DROP)
    script.read(chip.STATUS, 0)
    script.counters()

    # Framing: a lone beat 1, a beat 0 replaced, a stray beat 1 after a command
    script.beat(False, 0x1234_5678)
    tag = model.window.expected
    wrong = Command(tag, 0x00FF, keys[0])
    script.beat(True, wrong.beats()[0])
    right = Command(tag, 0x0003, keys[1])
    script.beat(True, right.beats()[0])
    script.beat(False, right.beats()[1])
    script.beat(False, wrong.beats()[1])
    # A replaced beat 0 takes no tag: here the later beat 0 skips over it
    tag = model.window.expected
    script.beat(True, Command(tag, 0x0001, keys[2]).beats()[0])
    later = Command((tag + 1) % script.tags, 0x0010, keys[2])
    script.beat(True, later.beats()[0], gap=2)
    script.beat(False, later.beats()[1])
    # Idle cycles between the beats of one command are allowed
    for gap in (1, 7, 40, 300):
        split = Command(model.window.expected, script.balanced_mask(), script.key_from(keys))
        script.beat(True, split.beats()[0], gap=gap)
        script.beat(False, split.beats()[1])
    script.drain()
    script.read(chip.STATUS, chip.STATUS_FRAMING)
    script.counters()
    script.write(chip.STATUS, chip.STATUS_DROP | chip.STATUS_FRAMING)
    script.read(chip.STATUS, 0)
    script.tag_status()

    # Tags in flight, held by a table clear: the F + d + 1 <= TAGS boundary
    window = chip.SKIP_WINDOW
    for in_flight in (script.tags - window - 1, script.tags - window):
        script.write(chip.CONTROL, chip.CLEAR_TABLES)
        model.hold()
        script.read(chip.STATUS, chip.STATUS_CLEAR_BUSY, chip.STATUS_CLEAR_BUSY)
        for _ in range(in_flight):
            script.next_command(script.balanced_mask(), script.random_key(), limit=script.tags)
        start = model.window.expected
        # The widest skip is accepted at TAGS - 17 in flight, and lands on a tag in flight at TAGS - 16
        script.command((start + window) % script.tags, 0x0101, keys[0], limit=0)
        if in_flight == script.tags - window:
            script.command((start + window - 1) % script.tags, 0x0202, keys[0], limit=0)
        # Now F = TAGS: the expected tag itself is in flight, and so is the next one
        script.command(model.window.expected, 0x0404, keys[1], limit=0)
        script.command((model.window.expected + 1) % script.tags, 0x0404, keys[1], limit=0)
        script.tag_status()
        script.poll(chip.STATUS, chip.STATUS_CLEAR_BUSY, 0)
        model.release()
        script.drain()
        script.tag_status()
    script.read(chip.STATUS, chip.STATUS_DROP)
    script.counters()
    tag_status_sweep(script)


# Beat 1 of the swept command is sampled from this many core cycles before the read's edge 8 to this many after,
# so that the read is taken before the command, in every core cycle of its flight and after its retirement
TAG_SWEEP_OFFSETS = range(-20, 4)


def tag_status_sweep(script):
    """TAG_STATUS read at every core-cycle offset against one eight-table command alone in flight."""
    for offset in TAG_SWEEP_OFFSETS:
        script.tag_status_around(script.model.window.expected)
        script.align(offset)
        script.next_command(0x00FF, script.random_key(), limit=0, eager=True)
        script.spi_sync(0)
        script.drain()
    script.check_tag_sweep()
    script.tag_status()


def spi(script):
    """Register port: first frame after rst_n, aborted and long frames, register map, traffic."""
    script.pin_reset()
    model = script.model
    script.write(chip.TABLE_KEY, 0xA5C3_0F96)
    script.read(chip.TABLE_KEY)
    script.read(chip.ID)
    for address in (chip.CONFIG, chip.CONTROL, chip.STATUS, chip.TAG_STATUS, chip.MBIST_STATUS, chip.TABLE_ADDR,
                    chip.TABLE_HIGH, chip.TABLE_CTRL, chip.TABLE_READ_KEY, chip.TABLE_READ_HIGH, *chip.COUNTERS):
        script.read(address)
    for address in (0x0D, 0x0E, 0x0F, 0x16, 0x17, 0x20, 0x55, 0x7F):
        script.write(address, 0xFFFF_FFFF)
        script.read(address, 0, 0xFFFF_FFFF)
    script.read(chip.TABLE_KEY)
    script.read(chip.STATUS)

    # The clear takes 1,024 core cycles: busy when read about 930 to 960 cycles after edge 40,
    # done when read about 1,130 cycles after it
    script.write(chip.CONTROL, chip.CLEAR_TABLES)
    script.idle(850)
    script.read(chip.STATUS, chip.STATUS_CLEAR_BUSY, chip.STATUS_CLEAR_BUSY)
    script.read(chip.STATUS, 0, chip.STATUS_CLEAR_BUSY)

    # A second clear request restarts the clear: still busy 1,100 cycles after the first
    script.write(chip.CONTROL, chip.CLEAR_TABLES)
    script.idle(450)
    script.write(chip.CONTROL, chip.CLEAR_TABLES)
    script.idle(400)
    script.read(chip.STATUS, chip.STATUS_CLEAR_BUSY, chip.STATUS_CLEAR_BUSY)
    script.idle(420)
    script.read(chip.STATUS, 0, chip.STATUS_CLEAR_BUSY)

    # A write during a clear survives where the clear has passed (table 0, bucket 5) and is
    # overwritten where it has not (table 12, bucket 250)
    early = Entry(script.key_for_bucket(5), 0x0E05, 17)
    late = Entry(early.key, 0x0E05, 17)
    script.write(chip.TABLE_ADDR, 0x005)
    script.write(chip.TABLE_KEY, early.low())
    script.write(chip.TABLE_HIGH, early.high())
    script.write(chip.CONTROL, chip.CLEAR_TABLES)
    script.write(chip.TABLE_CTRL, chip.ENTRY_WRITE)
    script.write(chip.TABLE_ADDR, 0xCFA)
    script.write(chip.TABLE_CTRL, chip.ENTRY_WRITE)
    model.tables.write(12, 0xFA, chip.EMPTY)
    script.poll(chip.STATUS, chip.STATUS_CLEAR_BUSY, 0)
    script.read_entry(0, 0x05)
    script.read_entry(12, 0xFA)
    assert model.tables.read(0, 5) == early and late == early
    script.clear_tables()

    # Aborted frames do nothing
    for edges in (1, 8, 9, 16, 30, 39):
        script.write(chip.TABLE_KEY, 0x5A5A_0000 | edges, edges=edges)
        script.read(chip.TABLE_KEY)
    script.read(chip.TABLE_KEY, edges=20)
    script.read(chip.TABLE_KEY)
    script.write(chip.TABLE_ADDR, 0x3FF)
    script.write(chip.TABLE_HIGH, 0x0102_0304)
    script.write(chip.TABLE_CTRL, chip.ENTRY_WRITE | chip.ADDR_STEP, edges=35)
    script.read(chip.TABLE_ADDR)
    script.write(chip.TABLE_CTRL, chip.ENTRY_READ, edges=39)
    script.read(chip.TABLE_READ_HIGH)
    script.read_entry(3, 0xFF)

    # Frames past their last edge ignore the extra edges
    script.write(chip.TABLE_ADDR, 0x1FE, edges=56)
    script.read(chip.TABLE_ADDR, edges=48)
    script.write(chip.TABLE_KEY, 0x1357_9BDF)
    script.write(chip.TABLE_HIGH, 0xFEDC_BA98)
    script.write(chip.TABLE_CTRL, chip.ENTRY_WRITE | chip.ADDR_STEP, edges=60)
    script.read(chip.TABLE_ADDR, edges=64)
    script.write(chip.TABLE_CTRL, chip.ENTRY_WRITE | chip.ADDR_STEP)
    script.write(chip.TABLE_CTRL, chip.ENTRY_WRITE | chip.ADDR_STEP, edges=130)
    script.read(chip.TABLE_ADDR, edges=100)
    script.read(chip.TABLE_ADDR, edges=130)
    for bucket in (0xFE, 0xFF):
        script.read_entry(1, bucket)
    script.read_entry(2, 0x00)
    script.read_entry(2, 0x01)
    script.write(chip.TABLE_ADDR, 0x1FE)
    script.write(chip.TABLE_CTRL, chip.ENTRY_READ | chip.ADDR_STEP)
    script.read(chip.TABLE_READ_KEY)
    script.read(chip.TABLE_ADDR)
    script.write(chip.TABLE_CTRL, 0)
    script.read(chip.TABLE_ADDR)

    # Write and read together only write; the step alone does nothing
    script.write(chip.TABLE_CTRL, chip.ADDR_STEP)
    script.read(chip.TABLE_ADDR)
    script.write(chip.TABLE_KEY, 0x2468_ACE0)
    script.write(chip.TABLE_HIGH, 0x0BAD_CAFE)
    script.write(chip.TABLE_CTRL, chip.ENTRY_WRITE | chip.ENTRY_READ | chip.ADDR_STEP)
    script.read(chip.TABLE_READ_KEY)
    script.read(chip.TABLE_READ_HIGH)
    script.read(chip.TABLE_ADDR)
    script.read_entry(1, 0xFF)
    script.write(chip.TABLE_CTRL, chip.ENTRY_WRITE | chip.ENTRY_READ)
    script.read(chip.TABLE_READ_KEY)
    script.read(chip.TABLE_ADDR)

    # An aborted core reset leaves the tags alone
    keys = script.hot_keys(4)
    script.spi_sync(0)
    script.traffic(9, keys)
    script.drain()
    script.write(chip.CONTROL, chip.CORE_RESET | chip.COMMAND_RESET | chip.CLEAR_TABLES, edges=39)
    script.idle(30)
    script.tag_status()
    script.read(chip.STATUS)

    # Table reads and writes under full traffic
    victims = []
    for key in keys[:2]:
        for table in range(chip.TABLES):
            entry = model.tables.read(table, chip.bucket_of(key))
            if entry.key == key and entry.priority:
                victims.append((table, key, entry))
                break
    for _ in range(3):
        script.read_in_traffic(chip.RESPONSE_COUNT)
    for table, key, entry in victims:
        script.read_entry(table, chip.bucket_of(key), background=True)
    script.traffic(1100, keys, 0.8)
    script.spi_sync(0)

    # Writes land while lookups of the same buckets go on: the old or the new entry
    for round_number in range(3):
        table, key, entry = victims[round_number % len(victims)]
        bucket = chip.bucket_of(key)
        replacement = Entry(key, script.random.getrandbits(16), script.random.choice([0, 255, entry.priority]))
        script.write(chip.TABLE_ADDR, (table << 8) | bucket)
        script.write(chip.TABLE_KEY, replacement.low())
        script.write(chip.TABLE_HIGH, replacement.high())
        script.write(chip.TABLE_CTRL, chip.ENTRY_WRITE, background=True)
        spare_table = (table + 1 + round_number) % chip.TABLES
        spare_key = script.random_key()
        script.load(spare_table, chip.bucket_of(spare_key), Entry(spare_key, 0x5E00 | round_number, 3),
                    background=True)
        script.read_entry(table, bucket, background=True)
        for _ in range(600):
            mask = script.balanced_mask() | (1 << table) if script.random.random() < 0.7 else script.balanced_mask()
            if len(chip.tables_of(mask)) > 8:
                mask = script.balanced_mask()
            hot = script.random.random()
            script.next_command(mask | (1 << spare_table) if hot > 0.8 and len(chip.tables_of(mask)) < 8 else mask,
                                key if hot < 0.5 else spare_key if hot > 0.8 else script.key_from(keys))
        script.spi_sync()
        for _ in range(20):
            script.next_command((1 << table) | (1 << spare_table), key)
            script.next_command((1 << spare_table), spare_key)
        keys.append(spare_key)
    script.drain()
    script.read_entry(victims[0][0], chip.bucket_of(victims[0][1]))
    script.counters()
    script.tag_status()


def pin_reset(script):
    """rst_n: idle after reset, mid-traffic, during a clear; tables survive, registers do not."""
    script.pin_reset()
    model = script.model
    script.idle(1500)
    script.clear_tables()
    script.idle(300)
    keys = script.hot_keys(6)
    script.write(chip.TABLE_ADDR, 0x2AB)
    script.write(chip.TABLE_KEY, 0x0BAD_F00D)
    script.write(chip.TABLE_HIGH, 0xC0FF_EE00)
    script.spi_sync(0)
    script.traffic(40, keys)
    script.drain()
    script.counters()

    # Mid-traffic, with responses on the bus
    for cycles, count in ((20, 37), (3, 30), (50, 61)):
        for _ in range(count):
            script.next_command(script.balanced_mask(), script.key_from(keys, 0.8), gap=script.random.choice([0, 0, 1]))
        script.pin_reset(cycles, mid_traffic=True)
        for address in (chip.TABLE_ADDR, chip.TABLE_KEY, chip.TABLE_HIGH, chip.STATUS, chip.TAG_STATUS,
                        chip.TABLE_READ_KEY, chip.TABLE_READ_HIGH, *chip.COUNTERS):
            script.read(address)
        script.idle(200)
        # Tables survive rst_n
        for step in range(50):
            script.next_command(script.balanced_mask(), script.key_from(keys, 0.9), eager=step == 0)
        script.drain()
        script.counters()
        script.tag_status()

    # rst_n in the middle of a frame: the clear it carried never happens
    script.write(chip.CONTROL, chip.CLEAR_TABLES, background=True, lands=False)
    script.idle(60)
    script.pin_reset(300)
    script.spi_sync(0)
    script.read(chip.STATUS)
    script.traffic(30, keys, 0.9)
    script.drain()
    script.counters()

    # A clear stops at rst_n
    script.write(chip.CONTROL, chip.CLEAR_TABLES)
    script.read(chip.STATUS, chip.STATUS_CLEAR_BUSY, chip.STATUS_CLEAR_BUSY)
    script.pin_reset(10)
    script.read(chip.STATUS, 0, chip.STATUS_CLEAR_BUSY)
    script.idle(1100)
    script.read(chip.STATUS, 0)
    script.clear_tables()
    script.traffic(20, keys)
    script.drain()
    script.counters()


def core_reset(script):
    """CONTROL bit 0: quiet, mid-traffic, during a clear and with commands held."""
    script.start()
    model = script.model
    keys = script.hot_keys(6)
    script.spi_sync(0)
    script.traffic(30, keys)
    script.command((model.window.expected + 20) % script.tags, 0x00FF, keys[0])
    script.drain()
    script.write(chip.TABLE_KEY, 0x600D_CAFE)
    script.counters()
    script.tag_status()

    # Quiet: counters, sticky bits and registers stay; the tags return to 0
    script.control_reset(chip.CORE_RESET)
    script.tag_status()
    script.counters()
    script.read(chip.STATUS, chip.STATUS_DROP)
    script.read(chip.TABLE_KEY)
    script.read(chip.TABLE_ADDR)
    script.next_command(0x00FF, keys[1], eager=True)
    script.traffic(20, keys)
    script.drain()
    script.counters()

    # Between beat 0 and beat 1: the held beat 0 goes, so beat 1 alone is a framing error
    held = Command(model.window.expected, 0x00FF, keys[2])
    script.beat(True, held.beats()[0])
    script.control_reset(chip.CORE_RESET)
    script.beat(False, held.beats()[1])
    script.next_command(0x0F0F, keys[2])
    script.drain()
    script.counters()
    script.tag_status()

    # Beats sent into the reset are discarded: a hit sent there would change tag 0's response
    script.control_reset(chip.CORE_RESET | chip.CLEAR_COUNTERS, no_wait=True)
    script.wait_low()
    rude = Command(0, 0x00FF, keys[3])
    script.beat(True, rude.beats()[0], rude=True, model=False)
    script.beat(False, rude.beats()[1], rude=True, model=False)
    script.resume()
    script.command(0, 0x0100, script.random_key(), eager=True)
    script.traffic(10, keys)
    script.drain()
    script.counters()
    script.tag_status()

    # Mid-traffic, with the first command in the first cycle that cmd_ready is high
    for pattern in range(3):
        script.traffic(12, keys)
        script.control_reset(chip.CORE_RESET, mid_traffic=True)
        for step in range(160):
            mask = script.balanced_mask() if pattern != 1 else script.random.choice([0x1111, 0x00FF, 0x2222])
            script.next_command(mask, script.key_from(keys), gap=(step + pattern) % 2 if pattern == 2 else 0)
        script.resume()
        script.next_command(script.balanced_mask(), script.key_from(keys), eager=True)
        script.traffic(40, keys)
        script.drain()
        script.clear_counters()
        script.traffic(10, keys)
        script.drain()
        script.counters()
        script.tag_status()

    # Commands held by a clear get no response, and the clear stops
    script.write(chip.CONTROL, chip.CLEAR_TABLES)
    for _ in range(10):
        script.next_command(script.balanced_mask(), script.key_from(keys), limit=script.tags)
    script.control_reset(chip.CORE_RESET)
    script.read(chip.STATUS, 0, chip.STATUS_CLEAR_BUSY)
    script.tag_status()
    script.clear_counters()
    script.clear_tables()
    keys = script.hot_keys(3)
    script.spi_sync(0)
    script.next_command(script.balanced_mask(), script.key_from(keys), eager=True)
    script.traffic(30, keys)
    script.drain()
    script.counters()
    script.tag_status()


def command_reset(script):
    """CONTROL bit 1: between the beats of a command, mid-traffic, with beats sent into it."""
    script.start()
    model = script.model
    keys = script.hot_keys(6)
    script.spi_sync(0)
    script.traffic(25, keys)
    script.drain()
    script.tag_status()

    # Between beat 0 and beat 1: the command comes back lost, and beat 1 alone is a framing error
    for resend in (True, False):
        tag = model.window.expected
        interrupted = Command(tag, 0x00FF, keys[0])
        script.beat(True, interrupted.beats()[0])
        script.control_reset(chip.COMMAND_RESET)
        if resend:
            script.beat(False, interrupted.beats()[1])
        script.command((tag + 1) % script.tags, 0x0F00, keys[1])
        script.drain()
        script.counters()
        script.tag_status()

    # Beats sent while cmd_ready is low are discarded and take no tag
    tag = model.window.expected
    script.control_reset(chip.COMMAND_RESET, no_wait=True)
    script.wait_low()
    rude = Command(tag, 0x00FF, keys[2])
    script.beat(True, rude.beats()[0], rude=True, model=False)
    script.beat(False, rude.beats()[1], rude=True, model=False)
    script.resume()
    script.command(tag, 0x000F, keys[3], eager=True)
    script.drain()
    script.counters()
    script.tag_status()

    # Expected tag, registers and counters are kept; a clear goes on
    script.write(chip.TABLE_KEY, 0x7777_1234)
    script.write(chip.CONTROL, chip.CLEAR_TABLES)
    script.control_reset(chip.COMMAND_RESET)
    script.read(chip.STATUS, chip.STATUS_CLEAR_BUSY, chip.STATUS_CLEAR_BUSY)
    script.tag_status()
    script.read(chip.TABLE_KEY)
    script.poll(chip.STATUS, chip.STATUS_CLEAR_BUSY, 0)
    script.counters()
    keys = script.hot_keys(5)
    script.spi_sync(0)

    # Mid-traffic: the host goes on with its next tag, and what the reset removed comes back lost
    for pattern in range(4):
        script.control_reset(chip.COMMAND_RESET, mid_traffic=True)
        for step in range(170):
            gap = 0 if pattern < 2 else (step % 3 if pattern == 2 else 1)
            mask = script.balanced_mask() if pattern != 3 else script.random.choice([0x0001, 0x1111, 0x8000])
            script.next_command(mask, script.key_from(keys), gap=gap)
        script.resume()
        script.traffic(30, keys)
        script.drain()
        script.counters(framing_slack=pattern + 1)
        script.tag_status()
    script.read(chip.STATUS, 0, chip.STATUS_DROP)


def fast_command_clock(script):
    """cmd_clk 5% fast: the FIFO fills, cmd_ready throttles, and no beat is lost."""
    script.setup(command_period_permille=950, aggressive=True, throttle=True)
    script.start()
    keys = script.hot_keys(5)
    script.spi_sync(0)
    for step in range(900):
        if step % 50 == 25:
            script.next_command(0x1111, script.key_from(keys))
        else:
            script.next_command(script.balanced_mask(), script.key_from(keys))
    script.drain()
    script.throttled()
    script.counters()
    script.tag_status()

    # Command-port resets with the FIFO near full and six beats sent after each fall
    for reset_number in range(4):
        script.traffic(40, keys)
        script.control_reset(chip.COMMAND_RESET, mid_traffic=True)
        script.traffic(200, keys)
        script.resume()
        script.traffic(30, keys)
        script.drain()
        script.counters(framing_slack=reset_number + 1)
        script.tag_status()


def mbist(script):
    """Memory self-test from rst_n, table accesses after it with mbist_en high, the test again, then
    functional mode on the zeroed memories."""
    script.mbist(stay=True)

    # Table port with mbist_en still high, one table of each engine. The written entry is read
    # first, so that the zeros of the untouched one come from the macro.
    for engine in range(4):
        table = script.random.choice(BALANCED_PAIRS[engine])
        bucket = script.random.randrange(chip.BUCKETS)
        entry = Entry(script.random_key(), script.random.randint(1, 0xFFFF), script.random.randint(1, 255))
        script.load(table, bucket, entry)
        script.read_entry(table, bucket)
        script.read_entry(table, (bucket + script.random.randint(1, chip.BUCKETS - 1)) % chip.BUCKETS)
    script.mbist()
    script.read(chip.MBIST_STATUS)
    script.read(chip.ACCEPT_COUNT)
    keys = [script.random_key() for _ in range(4)]
    script.traffic(30, keys)
    script.drain()
    keys = script.hot_keys(4)
    script.spi_sync(0)
    script.traffic(40, keys)
    script.drain()
    script.counters()
    script.tag_status()


def mbist_fault(script):
    """Memory self-test with a coupling fault in every macro (the bench's +sram_fault): all nine fail."""
    script.mbist(fail=0x1FF)
    script.read(chip.MBIST_STATUS)
    script.clear_tables()
    keys = script.hot_keys(2)
    script.spi_sync(0)
    script.traffic(20, keys)
    script.drain()
    script.counters()
    script.tag_status()


# Revision 1.1: STATUS.lost

# The skip's event and the access share a core cycle at offset -5 in this bench; the range leaves the bench
# room to find the step on either side of it
MEETING_OFFSETS = range(-8, -1)
RESET_STATUS_MASK = chip.STATUS_LOST | chip.STATUS_COMMAND_IN_RESET | chip.STATUS_CORE_IN_RESET | chip.STATUS_CLEAR_BUSY


def skip(script, distance, **options):
    """A command that skips distance tags."""
    tag = (script.model.window.expected + distance) % script.tags
    return script.command(tag, script.random.choice([0x0001, 0x0030, 0x00FF]), script.random_key(), **options)


def lost_bit(script):
    """Every skip sets lost, drops and framing errors do not, and only its own bit clears it."""
    script.write(chip.STATUS, chip.STATUS_DROP | chip.STATUS_FRAMING | chip.STATUS_LOST)
    script.read(chip.STATUS, 0)

    # Each bit of the skip count alone
    for distance in (1, 2, 4, 8, 16):
        skip(script, distance)
        script.drain()
        script.read(chip.STATUS, chip.STATUS_LOST)
        script.write(chip.STATUS, chip.STATUS_DROP | chip.STATUS_FRAMING)
        script.read(chip.STATUS, chip.STATUS_LOST)
        script.write(chip.STATUS, chip.STATUS_LOST)
        script.read(chip.STATUS, 0)

    # A drop and a framing error set their own bits alone, and neither clear touches the other's
    script.command((script.model.window.expected + chip.SKIP_WINDOW + 1) % script.tags, 0x0001, script.random_key())
    script.beat(False, 0x0BAD_BEA7)
    script.next_command(0x0002, script.random_key())
    script.drain()
    script.read(chip.STATUS, chip.STATUS_DROP | chip.STATUS_FRAMING)
    skip(script, 3)
    script.drain()
    script.write(chip.STATUS, chip.STATUS_LOST)
    script.read(chip.STATUS, chip.STATUS_DROP | chip.STATUS_FRAMING)
    skip(script, 5)
    script.drain()
    script.write(chip.STATUS, chip.STATUS_DROP | chip.STATUS_FRAMING)
    script.read(chip.STATUS, chip.STATUS_LOST)

    # Clearing the counters leaves it
    script.clear_counters()
    script.read(chip.STATUS, chip.STATUS_LOST)
    script.write(chip.STATUS, chip.STATUS_LOST)
    script.read(chip.STATUS, 0)
    script.counters()


def meeting(script):
    """A skip whose event meets the STATUS clear in one core cycle leaves lost set.

    The bench hands a read at edge 8 and a write at edge 40 to the core over the same toggle, so with the
    skip placed against that edge, a read and a write are taken in the same cycle at the same offset. The
    reads find the last offset at which the event comes before the read's cycle; the clears must then keep
    the bit from the next offset on, which is the one where the event and the clear share a cycle."""
    for offset in MEETING_OFFSETS:
        script.write(chip.STATUS, chip.STATUS_LOST)
        script.read(chip.STATUS, background=True, align=True, sample=True)
        script.align(offset)
        skip(script, 1, limit=0, eager=True)
        script.spi_sync(0)
    for offset in MEETING_OFFSETS:
        script.write(chip.STATUS, chip.STATUS_LOST, background=True, align=True)
        script.align(offset)
        skip(script, 1, limit=0, eager=True)
        script.spi_sync(0)
        script.read(chip.STATUS, sample=True)
    script.check_meeting()
    script.drain()
    script.write(chip.STATUS, chip.STATUS_LOST)
    script.read(chip.STATUS, 0)
    script.counters()
    script.tag_status()


def tags_1_1(script):
    lost_bit(script)
    meeting(script)


def pin_reset_1_1(script):
    """rst_n in mid-traffic clears lost, STATUS is the first frame after it, and the first command after
    it sets lost again by skipping tag 0."""
    keys = script.hot_keys(3)
    script.spi_sync(0)
    for first_access in ("status", "skip"):
        script.traffic(20, keys)
        skip(script, 2)
        script.traffic(25, keys)
        script.pin_reset(20, mid_traffic=True)
        if first_access == "status":
            script.read(chip.STATUS)
            script.traffic(10, keys)
        else:
            script.command(1, script.balanced_mask(), script.key_from(keys), eager=True)
            script.read(chip.STATUS)
        script.drain()
        script.read(chip.STATUS)
        script.counters()
    script.tag_status()


def reset_in_traffic(script, keys, bits, lost_before, sent=160, after=20):
    """A soft reset in mid-traffic, with lost set or clear before it and STATUS read in the frame after it."""
    script.write(chip.STATUS, chip.STATUS_LOST)
    if lost_before:
        skip(script, 4)
    script.traffic(12, keys)
    script.control_reset(bits, mid_traffic=True, status_mask=RESET_STATUS_MASK)
    script.traffic(sent, keys)
    script.resume()
    script.traffic(after, keys)
    script.drain()


def core_reset_1_1(script):
    """The core reset in mid-traffic keeps lost, and the first command after it may set it."""
    keys = script.hot_keys(3)
    script.spi_sync(0)
    for lost_before in (True, False):
        reset_in_traffic(script, keys, chip.CORE_RESET, lost_before)
        script.read(chip.STATUS)
    script.write(chip.STATUS, chip.STATUS_LOST)

    # The first command after the reset skips tag 0
    script.traffic(12, keys)
    script.control_reset(chip.CORE_RESET, mid_traffic=True)
    script.traffic(160, keys)
    script.resume()
    script.command(1, script.balanced_mask(), script.key_from(keys), eager=True)
    script.drain()
    script.read(chip.STATUS)

    # With a clear of the counters in the same write
    script.control_reset(chip.CORE_RESET | chip.CLEAR_COUNTERS, status_mask=RESET_STATUS_MASK)
    script.read(chip.STATUS)
    script.write(chip.STATUS, chip.STATUS_LOST)
    script.read(chip.STATUS)
    script.traffic(10, keys)
    script.drain()
    script.counters()
    script.tag_status()


def command_reset_1_1(script):
    """The command-port reset in mid-traffic keeps lost, and the skips of what it removed set it."""
    keys = script.hot_keys(3)
    script.spi_sync(0)
    script.clear_counters()
    for reset_number, lost_before in enumerate((True, False)):
        reset_in_traffic(script, keys, chip.COMMAND_RESET, lost_before, sent=170, after=30)
        script.read(chip.STATUS, lost_seen=not lost_before)
        script.counters(framing_slack=reset_number + 1)
        script.tag_status()
    script.write(chip.STATUS, chip.STATUS_LOST)
    script.read(chip.STATUS)


# Revision 2.0: 1.1 at 128 tags

def window_wrap(script):
    """The widest skip across the wrap from tag TAGS - 1 to 0 with TAGS - 17 in flight, so that every tag is then
    in flight and the next command is dropped until the ring drains."""
    model = script.model
    window = chip.SKIP_WINDOW
    in_flight = script.tags - window - 1
    keys = script.hot_keys(2)
    script.spi_sync(0)

    # The held commands end 8 tags short of the wrap
    while (model.window.expected + in_flight) % script.tags != script.tags - window // 2:
        script.next_command(0x0010, script.key_from(keys))
    script.drain()
    script.write(chip.CONTROL, chip.CLEAR_TABLES)
    model.hold()
    script.read(chip.STATUS, chip.STATUS_CLEAR_BUSY, chip.STATUS_CLEAR_BUSY)
    for _ in range(in_flight):
        script.next_command(script.balanced_mask(), script.random_key(), limit=script.tags)
    script.command((model.window.expected + window) % script.tags, 0x0101, keys[0], limit=0)
    assert model.window.in_flight == script.tags and model.window.expected == window // 2 + 1
    script.command(model.window.expected, 0x0404, keys[1], limit=0)
    script.tag_status()
    script.poll(chip.STATUS, chip.STATUS_CLEAR_BUSY, 0)
    model.release()
    script.drain()
    script.tag_status()

    # The ring goes on from the expected tag
    keys = script.hot_keys(2)
    script.spi_sync(0)
    script.traffic(20, keys)
    script.drain()
    script.read(chip.STATUS, chip.STATUS_DROP | chip.STATUS_LOST)
    script.write(chip.STATUS, chip.STATUS_DROP | chip.STATUS_LOST)
    script.counters()
    script.tag_status()


def latency_every_tag(script):
    """Four lookups on each of two engines at every tag, without contention. A done count of one tag and engine
    that ran ahead of its lookups would retire the tag late, past the latency bound, or early, before slot 3."""
    key = script.random_key()
    script.load_key([(table, Entry(key, 0x0C00 | table, table)) for table in range(12, 16)])
    script.spi_sync(0)
    for mask in (0x3333, 0xCCCC):
        for _ in range(script.tags):
            script.next_command(mask, key, latency=True)
            script.drain(8)


# Offsets around the cycle in which the table access meets the second lookup
STALL_OFFSETS = range(-9, -2)


def stall_between_lookups(script):
    """A table read that stalls an engine between the two lookups of a command on it. Each engine's command
    hits in its first table alone, and the read is placed against the command's beat 1 at each offset."""
    for engine in range(4):
        first, second = engine, engine + 4
        key = script.random_key()
        script.load(first, chip.bucket_of(key), Entry(key, 0x5700 | engine, 7))
        script.spi_sync(0)
        for offset in STALL_OFFSETS:
            script.write(chip.TABLE_CTRL, chip.ENTRY_READ, background=True, align=True)
            script.align(offset)
            script.next_command((1 << first) | (1 << second), key, limit=0, eager=True)
            script.spi_sync(0)
        script.drain()
    script.counters()
    script.tag_status()


def tags_2_0(script):
    tags_1_1(script)
    window_wrap(script)


# Revision 2.1: 2.0 at 120 MHz

# STATUS in the frame after a command-port reset in traffic. Lost is left out, since the skip of what the
# reset removed may come before that read or after it.
FIRST_FRAME_MASK = chip.STATUS_DROP | chip.STATUS_FRAMING | chip.STATUS_CLEAR_BUSY | chip.STATUS_CORE_IN_RESET \
    | chip.STATUS_COMMAND_IN_RESET


def first_frame(script, write, mask=None):
    """The register access of the first frame that the interface allows after a reset, in the background, so
    that the command after it goes in the first cmd_clk cycle in which the host sees cmd_ready high."""
    if write:
        script.write(chip.TABLE_KEY, script.random.getrandbits(32), background=True)
    else:
        script.read(chip.STATUS, mask=mask, background=True)


def after_first_access(script, keys):
    script.traffic(20, keys)
    script.drain()
    script.read(chip.TABLE_KEY)
    script.read(chip.STATUS)


def pin_reset_2_1(script):
    """rst_n in mid-traffic, then the first frame after it and a command in the first cycle together."""
    pin_reset_1_1(script)
    keys = script.hot_keys(2)
    script.spi_sync(0)
    for write in (False, True):
        script.traffic(30, keys)
        script.pin_reset(20, mid_traffic=True)
        first_frame(script, write)
        script.next_command(script.balanced_mask(), script.key_from(keys), eager=True)
        after_first_access(script, keys)
        script.counters()
        script.tag_status()


def core_reset_2_1(script):
    """The core reset in mid-traffic, with the frame after the CONTROL frame and tag 0's command in the first
    cycle together."""
    core_reset_1_1(script)
    keys = script.hot_keys(2)
    script.spi_sync(0)
    for write in (False, True):
        script.traffic(12, keys)
        script.control_reset(chip.CORE_RESET, mid_traffic=True)
        first_frame(script, write, RESET_STATUS_MASK)
        script.traffic(160, keys)
        script.resume()
        script.next_command(script.balanced_mask(), script.key_from(keys), eager=True)
        after_first_access(script, keys)
        script.tag_status()
    script.clear_counters()
    script.traffic(10, keys)
    script.drain()
    script.counters()


def command_reset_2_1(script):
    """The command-port reset in mid-traffic, with the frame after the CONTROL frame and the host's next command
    in the first cycle together. Every beat 0 waits for cmd_ready high at the pin, so the first one after the
    reset is sent as soon as the port takes it."""
    command_reset_1_1(script)
    keys = script.hot_keys(2)
    script.spi_sync(0)
    script.clear_counters()
    for reset_number, write in enumerate((False, True)):
        script.write(chip.STATUS, chip.STATUS_LOST)
        script.traffic(12, keys, eager=True)
        script.control_reset(chip.COMMAND_RESET, mid_traffic=True)
        first_frame(script, write, FIRST_FRAME_MASK)
        script.traffic(170, keys, eager=True)
        script.resume()
        script.traffic(20, keys)
        script.drain()
        script.read(chip.TABLE_KEY)
        script.read(chip.STATUS, lost_seen=True)
        script.counters(framing_slack=reset_number + 1)
        script.tag_status()
    script.write(chip.STATUS, chip.STATUS_LOST)
    script.read(chip.STATUS)


# Steps that close a run, after any section of a later revision
CLOSINGS = {"latency": latency_figure}

REVISION_SECTIONS = {
    "1.1": {
        "tags": tags_1_1,
        "pin_reset": pin_reset_1_1,
        "core_reset": core_reset_1_1,
        "command_reset": command_reset_1_1,
    },
    "2.0": {
        "latency": latency_every_tag,
        "spi": stall_between_lookups,
        "tags": tags_2_0,
        "pin_reset": pin_reset_1_1,
        "core_reset": core_reset_1_1,
        "command_reset": command_reset_1_1,
    },
}
REVISION_SECTIONS["2.1"] = {
    **REVISION_SECTIONS["2.0"],
    "pin_reset": pin_reset_2_1,
    "core_reset": core_reset_2_1,
    "command_reset": command_reset_2_1,
}


RUNS = {
    "workload": (workload, (1,)),
    "latency": (latency, (1,)),
    "search": (search, (1, 2)),
    "tags": (tags, (1,)),
    "spi": (spi, (1,)),
    "pin_reset": (pin_reset, (1,)),
    "core_reset": (core_reset, (1,)),
    "command_reset": (command_reset, (1,)),
    "fast_cmd": (fast_command_clock, (1,)),
    "mbist": (mbist, (1,)),
    "mbist_fault": (mbist_fault, (1,)),
}


def build(name, seed, revision="1.0"):
    """One run for one revision: the 1.0 run with the revision's expectations, then the revision's own checks."""
    builder, _ = RUNS[name]
    script = Script(name, seed, revision)
    builder(script)
    section = REVISION_SECTIONS.get(revision, {}).get(name)
    if section:
        section(script)
    if name in CLOSINGS:
        CLOSINGS[name](script)
    script.end()
    return script


def case_path(name, seed, revision):
    folder = CASES if revision == "1.0" else CASES / revision
    return folder / f"{name}_{seed}.hex"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing them")
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    stale = []
    for revision in chip.REVISIONS:
        for name in arguments.names or RUNS:
            for seed in RUNS[name][1]:
                path = case_path(name, seed, revision)
                text = build(name, seed, revision).text()
                if arguments.check:
                    if not path.exists() or path.read_text() != text:
                        stale.append(str(path.relative_to(CASES)))
                else:
                    path.parent.mkdir(parents=True, exist_ok=True)
                    path.write_text(text)
    if stale:
        sys.exit(f"stale cases: {', '.join(stale)}")


if __name__ == "__main__":
    main()
