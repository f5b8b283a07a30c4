#!/usr/bin/env python3
"""Write the testbench vectors of tests/cases/ from the transmitter and the block model."""

import argparse
import difflib
import random
import sys
import tempfile
from dataclasses import dataclass, field, replace
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import block, channel, sci
from model.intake import DROP_REASONS, Beat

REPO = Path(__file__).resolve().parent.parent
COMMITTED = REPO / "tests" / "cases"
SEED = 20261220
CLEAN_SNR_DB = 8.0


@dataclass
class CarrierPlan:
    subchannels: int = 10
    three_sym: bool = True
    first_symbol: int = 1
    dmrs_id: int = 0
    sci_register: int = sci.SCI_RESET
    signals: list = field(default_factory=list)

    @property
    def symbols(self):
        return list(range(self.first_symbol, self.first_symbol + (3 if self.three_sym else 2)))

    @property
    def a_len(self):
        return sci.payload_length(self.sci_register)


@dataclass
class SlotPlan:
    slot: int
    carriers: dict
    description: str
    llr_gain: int = block.LLR_GAIN_RESET
    extra_writes: list = field(default_factory=list)
    beats: list = field(default_factory=list)

    @property
    def mask(self):
        return sum(1 << c for c in self.carriers)

    def writes(self):
        out = list(self.extra_writes)
        out.append((block.LLR_GAIN, self.llr_gain))
        for c in range(4):
            plan = self.carriers.get(c, CarrierPlan())
            out.append((block.carrier_address(c, block.CARRIER_CFG),
                        block.carrier_cfg(plan.subchannels, plan.three_sym, plan.first_symbol)))
            out.append((block.carrier_address(c, block.CARRIER_DMRS_ID), plan.dmrs_id))
            out.append((block.carrier_address(c, block.CARRIER_SCI), plan.sci_register))
        out.append((block.ARM, block.arm_value(self.slot, self.mask)))
        return out


# Signals and streams

def add_signals(rng, plan, snr_db=20.0, low_snr=None, corrupt=(), covers=None):
    """One transmitted candidate per subchannel; low_snr maps a subchannel to its own SNR."""
    effective = min(max(plan.subchannels, 1), 10)
    low_snr = low_snr or {}
    plan.signals = []
    for sub in range(effective):
        cover = covers[sub % len(covers)] if covers else None
        plan.signals.append(channel.make_candidate(rng, plan.a_len, plan.three_sym, low_snr.get(sub, snr_db),
                                                   cover=cover, corrupt=sub in corrupt))


def carrier_symbol(rng, slot, c, plan, symbol, mean_idle=5):
    """Beats of one PSCCH symbol of a carrier, in order, TLAST on the last subcarrier."""
    samples = channel.symbol_samples(rng, plan.signals, slot.slot, symbol, symbol - plan.first_symbol,
                                     plan.dmrs_id)
    return channel.symbol_beats(c, symbol, samples, rng, mean_idle)


def noise_symbol(rng, c, symbol, count, mean_idle=5, tlast=True):
    """A symbol that carries no PSCCH for this slot (only noise-like samples)."""
    beats = []
    for k in range(count):
        pair = tuple((rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(2))
        beats.append(Beat(carrier=c, symbol=symbol, subcarrier=k, samples=pair,
                          tlast=tlast and k == count - 1, idle=rng.randint(0, 2 * mean_idle)))
    return beats


def interleaved_stream(rng, slot, carrier_order=None, mean_idle=5):
    """Symbol by symbol, and carrier by carrier inside each symbol."""
    order = carrier_order or sorted(slot.carriers)
    beats = []
    for symbol in range(14):
        for c in order:
            plan = slot.carriers[c]
            if symbol in plan.symbols:
                beats += carrier_symbol(rng, slot, c, plan, symbol, mean_idle)
    return beats


# Cases

def workload(rng):
    slots = []
    for index, (number, firsts, snr_db) in enumerate(((4, (1, 1, 1, 1), 20.0), (5, (1, 2, 1, 2), 10.0))):
        carriers = {c: CarrierPlan(first_symbol=firsts[c], dmrs_id=0x1000 * (index + 1) + 37 * c)
                    for c in range(4)}
        slot = SlotPlan(slot=number, carriers=carriers,
                        description=f"slot {number}: 4 carriers x 10 subchannels, 3 symbols from "
                                    f"{'/'.join(map(str, firsts))}, A = 44, {snr_db:.0f} dB")
        for plan in carriers.values():
            add_signals(rng, plan, snr_db=snr_db)
        slot.beats = interleaved_stream(rng, slot)
        slots.append(slot)
    return slots


def mixed(rng):
    slots = []

    carriers = {
        0: CarrierPlan(subchannels=4, three_sym=True, first_symbol=1, dmrs_id=11,
                       sci_register=sci.sci_register(0, 5, 0, 0, 0, 0, 2)),
        1: CarrierPlan(subchannels=7, three_sym=False, first_symbol=2, dmrs_id=65535,
                       sci_register=sci.sci_register(6, 9, 3, 1, 1, 0, 3)),
        3: CarrierPlan(subchannels=10, three_sym=False, first_symbol=1, dmrs_id=512,
                       sci_register=sci.sci_register(15, 9, 7, 3, 3, 1, 7)),
    }
    slot = SlotPlan(slot=19, carriers=carriers,
                    description=f"slot 19: carriers 0 (S 4, 3 sym, A {carriers[0].a_len}), "
                                f"1 (S 7, 2 sym, A {carriers[1].a_len}), 3 (S 10, 2 sym, widths above their "
                                f"maxima so A {carriers[3].a_len}); low SNR and corrupted payloads on some "
                                f"subchannels")
    add_signals(rng, carriers[0], corrupt={2}, covers=(0, 1, 2))
    add_signals(rng, carriers[1], low_snr={1: -3.0, 4: 0.0, 6: -6.0}, corrupt={5}, covers=(2, 1, 0))
    add_signals(rng, carriers[3], low_snr={8: -4.0, 9: 1.0}, covers=(1, 2, 0, 0))
    slot.beats = interleaved_stream(rng, slot, carrier_order=[3, 1, 0])
    slots.append(slot)

    carriers = {
        1: CarrierPlan(subchannels=3, three_sym=True, first_symbol=0, dmrs_id=7,
                       sci_register=sci.sci_register(2, 5, 1, 2, 0, 1, 0)),
        2: CarrierPlan(subchannels=15, three_sym=False, first_symbol=5, dmrs_id=40000,
                       sci_register=sci.sci_register(9, 9, 4, 2, 2, 1, 4)),
    }
    slot = SlotPlan(slot=2, carriers=carriers, llr_gain=40,
                    description=f"slot 2: carriers 2 (S 15 acting as 10, 2 sym from 5, A {carriers[2].a_len}) "
                                f"and 1 (S 3, 3 sym from 0, reserved 0 acting as 2, A {carriers[1].a_len}), "
                                f"carrier by carrier, LLR_GAIN 40, 8 dB")
    add_signals(rng, carriers[1], snr_db=8.0, covers=(1,))
    add_signals(rng, carriers[2], snr_db=8.0, low_snr={3: -5.0}, corrupt={7}, covers=(2, 0))
    for c in (2, 1):
        plan = carriers[c]
        for symbol in plan.symbols:
            slot.beats += carrier_symbol(rng, slot, c, plan, symbol)
    slots.append(slot)
    return slots


def malformed(rng):
    slots = []

    # Slot 0: every kind of malformed input on two carriers
    carriers = {
        0: CarrierPlan(subchannels=2, three_sym=True, first_symbol=1, dmrs_id=300),
        1: CarrierPlan(subchannels=3, three_sym=False, first_symbol=2, dmrs_id=301,
                       sci_register=sci.sci_register(5, 9, 2, 1, 1, 1, 2)),
    }
    slot = SlotPlan(slot=7, carriers=carriers, extra_writes=[(block.TIMEOUT, 60000)],
                    description="slot 7: carriers 0 (S 2, 3 sym) and 1 (S 3, 2 sym) with non-PSCCH "
                                "symbols, a disabled carrier, a short symbol, missing and extra TLAST, "
                                "out-of-pool and out-of-order beats; TIMEOUT 60000")
    add_signals(rng, carriers[0])
    add_signals(rng, carriers[1])
    c0, c1 = carriers[0], carriers[1]
    s = slot.beats

    s += noise_symbol(rng, 0, 0, 240)
    s += noise_symbol(rng, 1, 1, 360)
    s += noise_symbol(rng, 2, 1, 120)

    # Carrier 0 symbol 1 cut short after 130 subcarriers
    short = carrier_symbol(rng, slot, 0, c0, 1)[:130]
    short[-1] = replace(short[-1], tlast=True)
    s += short

    # Carrier 1 symbol 2 without TLAST, closed by the next carrier symbol
    beats = carrier_symbol(rng, slot, 1, c1, 2)
    beats[-1] = replace(beats[-1], tlast=False)
    s += beats

    # Carrier 0 symbol 2 with an extra TLAST at subcarrier 150
    beats = carrier_symbol(rng, slot, 0, c0, 2)
    beats[150] = replace(beats[150], tlast=True)
    s += beats

    # Carrier 0 symbol 3 with a repeated and a swapped subcarrier
    beats = carrier_symbol(rng, slot, 0, c0, 3)
    beats = beats[:50] + [beats[49]] + beats[50:]
    beats[161], beats[162] = beats[162], beats[161]
    s += beats

    # Carrier 0 is done, carrier 1 still open
    s += noise_symbol(rng, 0, 4, 24)

    # Carrier 1 symbol 3 on a wider pool than configured
    samples = channel.symbol_samples(rng, c1.signals + [c1.signals[0]], slot.slot, 3, 1, c1.dmrs_id)
    s += channel.symbol_beats(1, 3, samples, rng)
    slots.append(slot)

    # Slot 1: the stream stops inside the second symbol and the timeout closes the slot
    carriers = {0: CarrierPlan(subchannels=2, three_sym=True, first_symbol=1, dmrs_id=302)}
    slot = SlotPlan(slot=8, carriers=carriers,
                    description="slot 8: carrier 0 (S 2, 3 sym); the stream stops after 60 subcarriers of "
                                "symbol 2, so the slot closes on the timeout")
    add_signals(rng, carriers[0])
    slot.beats = carrier_symbol(rng, slot, 0, carriers[0], 1) + carrier_symbol(rng, slot, 0, carriers[0], 2)[:60]
    slots.append(slot)

    # Slot 2: a clean slot; symbol 0 reopens the carrier after the stopped stream
    carriers = {0: CarrierPlan(subchannels=2, three_sym=True, first_symbol=1, dmrs_id=303)}
    slot = SlotPlan(slot=9, carriers=carriers,
                    description="slot 9: clean, carrier 0 (S 2, 3 sym) after a non-PSCCH symbol 0")
    add_signals(rng, carriers[0])
    slot.beats = noise_symbol(rng, 0, 0, 240) + interleaved_stream(rng, slot)
    slots.append(slot)
    return slots


def small(rng):
    slots = []
    for number, three_sym, gain in ((0, True, 64), (1, False, 64), (17, True, 90), (18, True, 64)):
        carriers = {0: CarrierPlan(subchannels=2, three_sym=three_sym, first_symbol=1, dmrs_id=number * 3)}
        slot = SlotPlan(slot=number, carriers=carriers, llr_gain=gain,
                        description=f"slot {number}: carrier 0 (S 2, {3 if three_sym else 2} sym, A 44), "
                                    f"LLR_GAIN {gain}, 20 dB")
        add_signals(rng, carriers[0])
        slot.beats = interleaved_stream(rng, slot)
        slots.append(slot)
    return slots


CASES = {"workload": workload, "mixed": mixed, "malformed": malformed, "small": small}


# Output

def write_hex(path, values, digits):
    lines = [f"{v:0{digits}x}" for v in values]
    lines.append("f" * digits)
    path.write_text("\n".join(lines) + "\n")


def build_case(name, out_dir, release="1.0"):
    rng = random.Random(f"{SEED}-{name}")
    slots = CASES[name](rng)
    model = block.Block(end_of_slot_flag=block.end_of_slot_flag(release))
    case_dir = out_dir / name
    case_dir.mkdir(parents=True, exist_ok=True)
    summary = []
    correct = total = clean = 0
    for index, slot in enumerate(slots):
        writes = slot.writes()
        for address, data in writes:
            model.write(address, data)
        result = model.run_slot(slot.beats)

        write_hex(case_dir / f"slot{index}_cfg.hex", [(a << 32) | d for a, d in writes], 12)
        write_hex(case_dir / f"slot{index}_beats.hex", [b.line() for b in slot.beats], 20)
        write_hex(case_dir / f"slot{index}_records.hex", result.records, 24)
        write_hex(case_dir / f"slot{index}_drops.hex", [result.drops[r] for r in DROP_REASONS], 4)
        summary.append(slot.description)

        for cand in result.candidates:
            signal = slot.carriers[cand.carrier].signals[cand.subchannel]
            total += 1
            good = cand.choice["crc_ok"] and cand.choice["payload"] == signal.payload
            correct += good
            if signal.snr_db >= CLEAN_SNR_DB and not signal.corrupt and not cand.incomplete:
                clean += 1
                if not good:
                    print(f"  {name} slot {index}: carrier {cand.carrier} subchannel {cand.subchannel} "
                          f"failed at {signal.snr_db} dB")
        failed = sum(not c.choice["crc_ok"] for c in result.candidates)
        print(f"{name} slot {index}: {len(result.records)} records, {failed} with crc_ok = 0, "
              f"drops {result.drops}, carrier order {result.done_order}"
              + (", timeout" if result.timed_out else ""))
    (case_dir / "case.txt").write_text("\n".join(summary) + "\n")
    print(f"{name}: {correct} of {total} candidates give the transmitted payload with crc_ok = 1 "
          f"({clean} complete, uncorrupted candidates at {CLEAN_SNR_DB:.0f} dB or more)")


# Vectors of a later release, as a patch to the committed ones

def patch_command(release, patch):
    return f"python3 model/gen_cases.py --release {release} --patch {patch}"


def cases_patch(release, work_dir, patch):
    """Text of the patch that turns the committed vectors into those of the release."""
    lines = [f"Vectors of release {release}, as a patch to the committed tests/cases.\n",
             f"Written by `{patch_command(release, patch)}`; do not edit by hand.\n", "\n"]
    for name in CASES:
        build_case(name, work_dir, release)
        for path in sorted((work_dir / name).iterdir()):
            committed = COMMITTED / name / path.name
            if not committed.exists():
                raise SystemExit(f"{committed} is not committed; a patch of this kind only changes files")
            relative = f"tests/cases/{name}/{path.name}"
            lines += difflib.unified_diff(committed.read_text().splitlines(keepends=True),
                                          path.read_text().splitlines(keepends=True),
                                          f"a/{relative}", f"b/{relative}")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", type=Path, default=COMMITTED, help="folder of the case folders")
    parser.add_argument("names", nargs="*", help=f"cases to write, of {', '.join(CASES)} (default: all)")
    parser.add_argument("--release", choices=block.RELEASES, default="1.0", help="record format")
    parser.add_argument("--patch", type=Path,
                        help="write the release's vectors as a patch to the committed ones instead, to this file "
                             "(relative to the project's root)")
    args = parser.parse_args()
    unknown = sorted(set(args.names) - set(CASES))
    if unknown:
        parser.error(f"unknown cases: {', '.join(unknown)}")

    if args.patch:
        with tempfile.TemporaryDirectory() as work:
            text = cases_patch(args.release, Path(work), args.patch.as_posix())
        (REPO / args.patch).write_text(text)
        print(f"wrote {args.patch}")
        return

    for name in args.names or list(CASES):
        build_case(name, args.out, args.release)


if __name__ == "__main__":
    main()
