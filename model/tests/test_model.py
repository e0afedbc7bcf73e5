"""Hand-worked cases from the interface specification, checked against the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import pytest  # noqa: E402

import amasya_model as chip  # noqa: E402
from amasya_model import Chip, Command, Entry, Response  # noqa: E402


def test_hash_example():
    assert chip.bucket_of(0x01_0000_0001) == 0x11


def test_hash_rotates_each_byte():
    assert chip.bucket_of(0x00_0000_0080) == 0x80
    assert chip.bucket_of(0x00_0000_8000) == 0x01
    assert chip.bucket_of(0x00_0080_0000) == 0x02
    assert chip.bucket_of(0x00_8000_0000) == 0x04
    assert chip.bucket_of(0x80_0000_0000) == 0x08
    assert chip.bucket_of(0xFF_FFFF_FFFF) == 0xFF


def test_table_placement():
    # Table 13 lives in engine 1, at {2'b11, b}
    assert chip.engine_of(13) == 1
    assert chip.sram_index(13, 0x01_0000_0001) == 0x311
    assert chip.lookups_per_engine(0x00FF) == [2, 2, 2, 2]
    assert chip.lookups_per_engine(0x1111) == [4, 0, 0, 0]


def test_bad_masks():
    assert chip.is_bad_mask(0x0000)
    assert chip.is_bad_mask(0x01FF)
    assert not chip.is_bad_mask(0x00FF)
    assert not chip.is_bad_mask(0x8000)


def test_response_format():
    assert Response(0x2A, chip.HIT, 12, 0xBEEF).beats() == (0x2A4C, 0xBEEF)
    assert Response(5, chip.LOST).beats() == (0x05C0, 0)
    assert Response(63, chip.ERROR).beats() == (0x3F80, 0)


def test_command_format():
    command = Command(7, 0x1111, 0xAB_1234_5678)
    assert command.beats() == (0x07_1111_AB, 0x1234_5678)
    assert Command.from_beats(*command.beats()) == command


def test_entry_registers():
    entry = Entry(key=0xC3_0000_0001, result=0x1234, priority=0x80)
    assert entry.high() == 0x80_1234_C3
    assert entry.word() == 0x80_1234_C3_0000_0001
    assert Entry.from_registers(entry.low(), entry.high()) == entry


def test_winner_rules():
    tables = chip.Tables()
    key = 0x01_0000_0001
    tables.write(3, 0x11, Entry(key, 0x0303, 7))
    tables.write(9, 0x11, Entry(key, 0x0909, 7))
    tables.write(12, 0x11, Entry(key, 0x0C0C, 6))
    tables.write(1, 0x11, Entry(key, 0x0101, 0))
    # Equal priorities: the lower table, across engines
    assert tables.search(1, 0x1208, key) == Response(1, chip.HIT, 3, 0x0303)
    # Priority beats table number
    assert tables.search(2, 0x1200, key) == Response(2, chip.HIT, 9, 0x0909)
    # Priority 0 never hits, and a different key misses
    assert tables.search(3, 0x0002, key) == Response(3, chip.MISS)
    assert tables.search(4, 0x0008, key ^ 0x80_0000_0008) == Response(4, chip.MISS)
    assert tables.search(5, 0x0000, key) == Response(5, chip.ERROR)


def test_tag_window_skip_and_drop():
    window = chip.TagWindow()
    window.expected = 60
    assert window.decide(2) == ("accept", [60, 61, 62, 63, 0, 1])
    assert window.decide(12)[0] == "accept"
    assert window.decide(13)[0] == "drop"
    assert window.decide(64)[0] == "drop"
    window.in_flight = 47
    assert window.decide(12) == ("accept", [(60 + step) % 64 for step in range(16)])
    window.in_flight = 48
    assert window.decide(12)[0] == "drop"
    assert window.decide(11)[0] == "accept"
    window.in_flight = 64
    assert window.decide(60)[0] == "drop"


@pytest.mark.parametrize("revision", chip.REVISIONS)
def test_framing_and_replaced_beat0(revision):
    model = Chip(revision=revision)
    assert model.beat(False, 0x1234) == []
    first = Command(0, 0x0001, 5)
    second = Command(1, 0x0001, 6)
    model.beat(True, first.beats()[0])
    model.beat(True, second.beats()[0])
    responses = model.beat(False, second.beats()[1])
    assert responses == [Response(0, chip.LOST), Response(1, chip.MISS)]
    assert model.read(chip.FRAMING_COUNT) == 2
    assert model.read(chip.LOST_COUNT) == 1
    lost = chip.STICKY_BITS[revision] & chip.STATUS_LOST
    assert model.read(chip.STATUS) == chip.STATUS_FRAMING | lost


def test_drop_sets_sticky_bit_and_keeps_expected_tag():
    model = Chip()
    assert model.command(Command(20, 0x0001, 1)) is None
    assert model.read(chip.STATUS) == chip.STATUS_DROP
    assert model.read(chip.DROP_COUNT) == 1
    assert model.read(chip.TAG_STATUS) == 0
    model.write(chip.STATUS, chip.STATUS_DROP)
    assert model.read(chip.STATUS) == 0


def test_table_load_steps_into_next_table():
    model = Chip()
    model.write(chip.TABLE_ADDR, 0x3FF)
    model.write(chip.TABLE_KEY, 0x0000_0001)
    model.write(chip.TABLE_HIGH, 0x0500_0701)
    model.write(chip.TABLE_CTRL, chip.ENTRY_WRITE | chip.ADDR_STEP)
    assert model.read(chip.TABLE_ADDR) == 0x400
    assert model.tables.read(3, 0xFF) == Entry(0x01_0000_0001, 0x0007, 5)
    model.write(chip.TABLE_ADDR, 0x3FF)
    model.write(chip.TABLE_CTRL, chip.ENTRY_READ)
    assert (model.read(chip.TABLE_READ_KEY), model.read(chip.TABLE_READ_HIGH)) == (0x0000_0001, 0x0500_0701)
    assert model.read(chip.TABLE_CTRL) == 0


def test_table_control_corner_cases():
    model = Chip()
    model.write(chip.TABLE_ADDR, 0x105)
    model.write(chip.TABLE_CTRL, chip.ADDR_STEP)
    assert model.read(chip.TABLE_ADDR) == 0x105
    model.write(chip.TABLE_KEY, 0x99)
    model.write(chip.TABLE_HIGH, 0x0100_0000)
    model.write(chip.TABLE_CTRL, chip.ENTRY_WRITE | chip.ENTRY_READ | chip.ADDR_STEP)
    assert model.tables.read(1, 5) == Entry(0x99, 0, 1)
    assert model.read(chip.TABLE_READ_KEY) == 0
    assert model.read(chip.TABLE_ADDR) == 0x106


def test_reset_effects():
    model = Chip()
    model.write(chip.TABLE_KEY, 0x55)
    model.tables.write(0, 0, Entry(0, 1, 1))
    model.command(Command(0, 0x0001, 0))
    model.command(Command(20, 0x0001, 0))
    model.core_reset()
    assert model.read(chip.TAG_STATUS) == 0
    assert model.read(chip.ACCEPT_COUNT) == 1
    assert model.read(chip.STATUS) == chip.STATUS_DROP
    assert model.read(chip.TABLE_KEY) == 0x55
    model.pin_reset()
    assert model.read(chip.ACCEPT_COUNT) == 0
    assert model.read(chip.TABLE_KEY) == 0
    assert model.read(chip.STATUS) == 0
    assert model.tables.read(0, 0) == Entry(0, 1, 1)


def test_register_map():
    model = Chip()
    assert model.read(chip.ID) == 0x414D_5301
    assert Chip(revision="1.1").read(chip.ID) == 0x414D_5302
    assert model.read(chip.CONFIG) == 64
    assert model.read(0x0D) == 0
    model.write(0x7F, 0xFFFF_FFFF)
    assert model.read(0x7F) == 0


def test_revision_2_0_registers():
    model = Chip(revision="2.0")
    assert model.read(chip.ID) == 0x414D_5303
    assert model.read(chip.CONFIG) == 128
    assert model.defined_bits(chip.STATUS) == 0x3F


def test_revision_2_1_registers():
    # The 120 MHz grade: 2.0's tags and STATUS bits under an ID of its own
    model = Chip(revision="2.1")
    assert model.read(chip.ID) == 0x414D_5304
    assert model.read(chip.ID) & 0xFF == 0x04
    assert model.read(chip.CONFIG) == 128
    assert model.tags == Chip(revision="2.0").tags
    assert model.defined_bits(chip.STATUS) == 0x3F
    assert model.sticky_bits == chip.STATUS_DROP | chip.STATUS_FRAMING | chip.STATUS_LOST


def test_window_wrap_at_128_tags_in_2_1():
    model = Chip(revision="2.1")
    model.hold()
    for tag in range(120):
        model.command(Command(tag, 0x0001, 0))
    model.window.retire(9)
    responses = model.command(Command(8, 0x0001, 0))
    assert [response.tag for response in responses] == list(range(120, 128)) + list(range(9))
    assert model.read(chip.TAG_STATUS) == (128 << 16) | (9 << 8) | 9
    assert model.command(Command(9, 0x0001, 0)) is None
    assert model.read(chip.STATUS) == chip.STATUS_DROP | chip.STATUS_LOST


def test_window_wrap_at_128_tags():
    # The specification's example: the widest skip across the wrap fills the ring
    model = Chip(revision="2.0")
    model.hold()
    for tag in range(120):
        model.command(Command(tag, 0x0001, 0))
    model.window.retire(9)
    assert model.window.in_flight == 111 and model.window.expected == 120
    responses = model.command(Command(8, 0x0001, 0))
    assert [response.tag for response in responses] == list(range(120, 128)) + list(range(9))
    assert [response.status for response in responses] == [chip.LOST] * 16 + [chip.MISS]
    assert model.read(chip.TAG_STATUS) == (128 << 16) | (9 << 8) | 9
    assert model.command(Command(9, 0x0001, 0)) is None
    assert model.read(chip.STATUS) == chip.STATUS_DROP | chip.STATUS_LOST
    assert model.window.decide(64) == ("drop", None)
    assert model.window.decide(0x80 | 9) == ("drop", None)


def test_revision_names():
    assert Chip().revision == "1.0"
    with pytest.raises(ValueError):
        Chip(revision="1.2")


def test_status_bits_checked():
    assert Chip().defined_bits(chip.STATUS) == 0x1F
    assert Chip(revision="1.1").defined_bits(chip.STATUS) == 0x3F
    assert Chip(revision="1.1").defined_bits(chip.ID) == 0xFFFF_FFFF


def test_skip_leaves_bit_5_low_in_1_0():
    model = Chip()
    model.command(Command(3, 0x0001, 0))
    assert model.read(chip.LOST_COUNT) == 3
    assert model.read(chip.STATUS) == 0
    model.write(chip.STATUS, 0xFFFF_FFFF)
    assert model.read(chip.STATUS) == 0


def test_lost_set_by_any_skip_and_cleared_by_its_own_bit():
    model = Chip(revision="1.1")
    model.command(Command(0, 0x0001, 0))
    assert model.read(chip.STATUS) == 0
    for distance in (1, 2, 4, 8, 16):
        responses = model.command(Command((model.window.expected + distance) % chip.TAGS, 0x0001, 0))
        assert [response.status for response in responses] == [chip.LOST] * distance + [chip.MISS]
        assert model.read(chip.STATUS) == chip.STATUS_LOST
        model.write(chip.STATUS, chip.STATUS_DROP | chip.STATUS_FRAMING)
        assert model.read(chip.STATUS) == chip.STATUS_LOST
        model.write(chip.STATUS, chip.STATUS_LOST)
        assert model.read(chip.STATUS) == 0


def test_lost_apart_from_drop_and_framing():
    model = Chip(revision="1.1")
    model.command(Command(40, 0x0001, 0))
    model.beat(False, 0x1234)
    assert model.read(chip.STATUS) == chip.STATUS_DROP | chip.STATUS_FRAMING
    model.command(Command(2, 0x0001, 0))
    model.write(chip.STATUS, chip.STATUS_LOST)
    assert model.read(chip.STATUS) == chip.STATUS_DROP | chip.STATUS_FRAMING
    model.write(chip.CONTROL, chip.CLEAR_COUNTERS)
    model.command(Command(4, 0x0001, 0))
    model.write(chip.CONTROL, chip.CLEAR_COUNTERS)
    assert model.read(chip.STATUS) & chip.STATUS_LOST


def test_lost_over_resets():
    model = Chip(revision="1.1")
    model.command(Command(5, 0x0001, 0))
    model.write(chip.CONTROL, chip.COMMAND_RESET)
    assert model.read(chip.STATUS) == chip.STATUS_LOST
    model.write(chip.CONTROL, chip.CORE_RESET)
    assert model.read(chip.STATUS) == chip.STATUS_LOST
    assert model.read(chip.TAG_STATUS) == 0
    model.pin_reset()
    assert model.read(chip.STATUS) == 0
    # The first command after a reset may skip, and sets the bit again
    model.command(Command(1, 0x0001, 0))
    assert model.read(chip.STATUS) == chip.STATUS_LOST
