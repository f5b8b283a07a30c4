"""Whole-block model on short slots."""

import random
from pathlib import Path

import pytest

from model import block, channel, polar, sci
from model.gen_cases import build_case
from model.intake import Beat


def slot_beats(rng, c, slot, first, subchannels, three_sym, n_id, a_len, snr_db=20.0):
    signals = [channel.make_candidate(rng, a_len, three_sym, snr_db) for _ in range(subchannels)]
    beats = []
    for sym_idx in range(3 if three_sym else 2):
        samples = channel.symbol_samples(rng, signals, slot, first + sym_idx, sym_idx, n_id)
        beats += channel.symbol_beats(c, first + sym_idx, samples, rng)
    return signals, beats


def test_slot_records_carry_the_payload():
    rng = random.Random(70)
    model = block.Block()
    widths = (3, 4, 5, 2, 1, 2, 2, 1, 5, 1, 0, 3)
    register = sci.sci_register(4, 5, 2, 1, 1, 0, 3)
    assert sci.field_widths(register) == widths
    model.write(block.carrier_address(1, block.CARRIER_CFG), block.carrier_cfg(2, False, 3))
    model.write(block.carrier_address(1, block.CARRIER_DMRS_ID), 999)
    model.write(block.carrier_address(1, block.CARRIER_SCI), register)
    model.write(block.ARM, block.arm_value(12, 0b0010))
    assert model.pending.mask == 0b0010

    signals, beats = slot_beats(rng, 1, 12, 3, 2, False, 999, sum(widths))
    model.sequence = 255
    result = model.run_slot(beats)
    assert model.carrier_info(1) == sum(widths) | (polar.threshold(sum(widths) + 24, 360) << 16)
    assert [f["sequence"] for f in map(sci.unpack_record, result.records)] == [255, 0]
    for sub, word in enumerate(result.records):
        fields = sci.unpack_record(word)
        assert (fields["carrier"], fields["subchannel"], fields["slot"]) == (1, sub, 12)
        assert fields["crc_ok"] == 1 and fields["incomplete"] == 0 and fields["three_sym"] == 0
        assert fields["a_len"] == sum(widths)
        values = sci.fields_from_payload(signals[sub].payload, widths)
        assert [fields[name] for name in sci.FIELD_NAMES] == values
    assert sum(result.drops.values()) == 0


def test_arm_rules():
    model = block.Block()
    model.write(block.ARM, block.arm_value(1, 0b0001))
    model.write(block.carrier_address(0, block.CARRIER_CFG), block.carrier_cfg(1))
    model.write(block.ARM, block.arm_value(2, 0b0011))
    assert model.arm_overrun and model.pending.slot == 1 and model.pending.mask == 1
    assert model.pending.carriers[0].work.subchannels == 10

    # An arm with mask 0 gives no records and every beat is dropped as idle
    model = block.Block()
    model.write(block.ARM, block.arm_value(3, 0))
    result = model.run_slot([Beat(0, 1, k) for k in range(4)])
    assert result.records == [] and result.drops["idle"] == 4


def test_subchannel_register_limits():
    assert block.effective_subchannels(0) == 1
    assert block.effective_subchannels(15) == 10
    assert block.effective_subchannels(block.CARRIER_CFG_RESET) == 10


def test_stopped_stream_closes_on_the_timeout():
    rng = random.Random(71)
    model = block.Block()
    model.write(block.carrier_address(0, block.CARRIER_CFG), block.carrier_cfg(1, True, 1))
    model.write(block.ARM, block.arm_value(0, 1))
    _, beats = slot_beats(rng, 0, 0, 1, 1, True, 0, 44)
    result = model.run_slot(beats[:200])
    assert result.timed_out and len(result.records) == 1
    assert sci.unpack_record(result.records[0])["incomplete"] == 1


def test_small_case_is_current(tmp_path):
    build_case("small", tmp_path)
    committed = Path(__file__).resolve().parents[2] / "tests" / "cases" / "small"
    for path in sorted((tmp_path / "small").iterdir()):
        assert path.read_text() == (committed / path.name).read_text(), path.name


# End-of-slot flag

def two_carrier_slot(rng, release):
    """Carriers 0 (S 2) and 2 (S 1), written 2 first; the records of one slot and the next."""
    model = block.Block(end_of_slot_flag=block.end_of_slot_flag(release))
    model.write(block.carrier_address(0, block.CARRIER_CFG), block.carrier_cfg(2, False, 1))
    model.write(block.carrier_address(2, block.CARRIER_CFG), block.carrier_cfg(1, False, 1))
    model.write(block.ARM, block.arm_value(6, 0b0101))
    _, beats_0 = slot_beats(rng, 0, 6, 1, 2, False, 0, 44)
    _, beats_2 = slot_beats(rng, 2, 6, 1, 1, False, 0, 44)
    first = model.run_slot(beats_2 + beats_0)
    model.write(block.ARM, block.arm_value(7, 0b0100))
    _, beats_2 = slot_beats(rng, 2, 7, 1, 1, False, 0, 44)
    second = model.run_slot(beats_2)
    return first, second


def test_release_names():
    assert not block.end_of_slot_flag("1.0")
    assert block.end_of_slot_flag("1.1")
    with pytest.raises(ValueError):
        block.end_of_slot_flag("2.0")
    assert not block.Block().end_of_slot_flag


def test_flag_marks_the_last_record_of_each_slot():
    released = two_carrier_slot(random.Random(72), "1.0")
    flagged = two_carrier_slot(random.Random(72), "1.1")
    assert released[0].done_order == [2, 0]
    for old, new in zip(released, flagged):
        assert len(new.records) == len(old.records) > 0
        assert [sci.unpack_record(w)["end_of_slot"] for w in old.records] == [0] * len(old.records)
        assert [sci.unpack_record(w)["end_of_slot"] for w in new.records] == [0] * (len(new.records) - 1) + [1]
        assert new.records[:-1] == old.records[:-1]
        assert new.records[-1] == old.records[-1] | (1 << sci.END_OF_SLOT_BIT)
    last = sci.unpack_record(flagged[0].records[-1])
    assert (last["carrier"], last["subchannel"], last["sequence"]) == (0, 1, 2)
    assert sci.unpack_record(flagged[1].records[0])["sequence"] == 3


def test_timeout_flags_the_last_carrier_in_carrier_order():
    rng = random.Random(73)
    model = block.Block(end_of_slot_flag=True)
    for c in (1, 3):
        model.write(block.carrier_address(c, block.CARRIER_CFG), block.carrier_cfg(2, True, 1))
    model.write(block.ARM, block.arm_value(9, 0b1010))
    _, beats = slot_beats(rng, 3, 9, 1, 2, True, 0, 44)
    result = model.run_slot(beats[:300])
    assert result.timed_out and result.done_order == [1, 3]
    fields = [sci.unpack_record(w) for w in result.records]
    assert [(f["carrier"], f["subchannel"]) for f in fields] == [(1, 0), (1, 1), (3, 0), (3, 1)]
    assert [f["end_of_slot"] for f in fields] == [0, 0, 0, 1]
    assert all(f["incomplete"] for f in fields)


def test_zero_mask_arm_gives_no_flag():
    model = block.Block(end_of_slot_flag=True)
    model.write(block.ARM, block.arm_value(4, 0))
    assert model.run_slot([Beat(0, 1, k) for k in range(4)]).records == []


# Deadline-missed flag

def closed_slot(model, figure, slot=5, seed=80):
    """One subchannel on carrier 0, closed with the given DEADLINE figure."""
    model.write(block.carrier_address(0, block.CARRIER_CFG), block.carrier_cfg(1, False, 1))
    model.write(block.ARM, block.arm_value(slot, 0b0001))
    _, beats = slot_beats(random.Random(seed), 0, slot, 1, 1, False, 0, 44)
    return model.run_slot(beats, deadline_cycles=figure)


def missed(model):
    return bool((model.status() >> block.STATUS_DEADLINE_MISSED) & 1)


def test_deadline_flag_releases():
    assert [block.deadline_missed_flag(r) for r in block.RELEASES] == [False, False, True]
    assert block.end_of_slot_flag("1.5")
    with pytest.raises(ValueError):
        block.deadline_missed_flag("2.0")
    assert not block.Block().deadline_missed_flag


def test_flag_is_set_above_the_limit_only():
    model = block.Block(deadline_missed_flag=True)
    result = closed_slot(model, block.DEADLINE_LIMIT)
    assert len(result.records) == 1
    assert model.deadline == 90000 and not missed(model)
    closed_slot(model, block.DEADLINE_LIMIT + 1)
    assert model.deadline == 90001 and missed(model)
    assert model.status() == 1 << 10


def test_saturated_figure_counts_as_above():
    for figure in (block.DEADLINE_SATURATED, block.DEADLINE_SATURATED + 1, 3 << 20):
        model = block.Block(deadline_missed_flag=True)
        closed_slot(model, figure)
        assert model.deadline == 0xFFFFF and missed(model)


def test_flag_clears_on_a_write_of_bit_10_only():
    model = block.Block(deadline_missed_flag=True)
    closed_slot(model, 120000)
    model.write(block.STATUS, 0xFFFFFFFF & ~(1 << 10))
    assert missed(model)
    model.write(block.STATUS, 0)
    assert missed(model)
    model.write(block.STATUS, 1 << 10)
    assert not missed(model) and model.deadline == 120000

    # A later slot in time leaves it clear, a late one sets it again
    closed_slot(model, 4000, slot=6)
    assert not missed(model) and model.deadline == 4000
    closed_slot(model, 95000, slot=7)
    assert missed(model)


def test_timeout_slot_sets_the_flag():
    rng = random.Random(81)
    model = block.Block(end_of_slot_flag=True, deadline_missed_flag=True)
    model.write(block.carrier_address(0, block.CARRIER_CFG), block.carrier_cfg(1, True, 1))
    model.write(block.ARM, block.arm_value(0, 1))
    _, beats = slot_beats(rng, 0, 0, 1, 1, True, 0, 44)
    result = model.run_slot(beats[:200], deadline_cycles=91000)
    assert result.timed_out and len(result.records) == 1
    assert model.status() == (1 << block.STATUS_TIMEOUT) | (1 << block.STATUS_DEADLINE_MISSED)
    model.write(block.STATUS, 1 << block.STATUS_TIMEOUT)
    assert model.status() == 1 << block.STATUS_DEADLINE_MISSED


def test_core_reset_clears_the_flag_and_cfg_reset_leaves_it():
    model = block.Block(deadline_missed_flag=True)
    closed_slot(model, 100000)
    model.cfg_reset()
    assert missed(model) and model.deadline == 100000

    # A core reset cuts the next slot before its close
    model.write(block.ARM, block.arm_value(8, 0b0001))
    model.reset()
    assert not missed(model) and model.deadline == 0 and model.pending is None
    result = model.run_slot([Beat(0, 1, k) for k in range(4)], deadline_cycles=200000)
    assert result.records == [] and not missed(model) and model.deadline == 0


def test_zero_mask_slot_never_sets_the_flag():
    model = block.Block(deadline_missed_flag=True)
    closed_slot(model, 150000)
    model.write(block.STATUS, 1 << 10)
    model.write(block.ARM, block.arm_value(9, 0))
    result = model.run_slot([Beat(0, 1, k) for k in range(4)], deadline_cycles=200000)
    assert result.records == [] and not missed(model)
    assert model.deadline == 150000


def test_flag_reads_zero_before_release_1_5():
    for release in ("1.0", "1.1"):
        model = block.Block(end_of_slot_flag=block.end_of_slot_flag(release),
                            deadline_missed_flag=block.deadline_missed_flag(release))
        closed_slot(model, block.DEADLINE_SATURATED)
        assert model.deadline == 0xFFFFF and model.status() == 0


def test_release_1_5_records_are_1_1_records():
    older = block.Block(end_of_slot_flag=block.end_of_slot_flag("1.1"))
    newer = block.Block(end_of_slot_flag=block.end_of_slot_flag("1.5"), deadline_missed_flag=True)
    assert closed_slot(older, 95000).records == closed_slot(newer, 95000).records
