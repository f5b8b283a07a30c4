"""Whole-block model: registers, slot arming, intake, LLR buffer, decoding and SCI records."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

from model import frontend, polar, ratematch, sci
from model.intake import CARRIERS, DROP_REASONS, PRBS_PER_SUBCHANNEL, Beat, CarrierWork, Intake

# Register map
ID = 0x0000
ARM = 0x0004
STATUS = 0x0008
TIMEOUT = 0x000C
LLR_GAIN = 0x0010
DEADLINE = 0x0014
RECORDS = 0x0018
DROP_IDLE = 0x0020
DROP_CARRIER = 0x0024
DROP_SYMBOL = 0x0028
DROP_POOL = 0x002C
DROP_ORDER = 0x0030
CARRIER_BASE = 0x0100
CARRIER_STRIDE = 0x10
CARRIER_CFG = 0x0
CARRIER_DMRS_ID = 0x4
CARRIER_SCI = 0x8
CARRIER_INFO = 0xC

ID_VALUE = 0x50534343
CARRIER_CFG_RESET = 0x11A
TIMEOUT_RESET = 200000
LLR_GAIN_RESET = 64

# Sticky STATUS bits, each cleared by a write of one
STATUS_OVERRUN = 8
STATUS_TIMEOUT = 9
STATUS_DEADLINE_MISSED = 10

# DEADLINE figures in core cycles
DEADLINE_LIMIT = 90000
DEADLINE_SATURATED = 0xFFFFF

# Releases of the record format: from 1.1 bit 84 flags the last record of a slot. Release 1.5 keeps
# 1.1's records and adds the deadline-missed flag in STATUS.
RELEASES = ("1.0", "1.1", "1.5")


def check_release(release):
    if release not in RELEASES:
        raise ValueError(f"unknown release {release}; known: {', '.join(RELEASES)}")


def end_of_slot_flag(release):
    check_release(release)
    return release != "1.0"


def deadline_missed_flag(release):
    check_release(release)
    return release == "1.5"


def carrier_address(carrier, offset):
    return CARRIER_BASE + CARRIER_STRIDE * carrier + offset


def carrier_cfg(subchannels=10, three_sym=True, first_symbol=1):
    return (subchannels & 0xF) | (int(three_sym) << 4) | ((first_symbol & 0xF) << 8)


def arm_value(slot, mask):
    return (slot & 0x1F) | ((mask & 0xF) << 8)


def effective_subchannels(cfg):
    return min(max(cfg & 0xF, 1), 10)


@dataclass
class CarrierSetting:
    """One carrier of the working set, as copied at the arm."""
    cfg: int
    dmrs_id: int
    sci_register: int

    @property
    def work(self):
        return CarrierWork(subchannels=effective_subchannels(self.cfg), three_sym=bool((self.cfg >> 4) & 1),
                           first_symbol=(self.cfg >> 8) & 0xF)

    @property
    def widths(self):
        return sci.field_widths(self.sci_register)

    @property
    def a_len(self):
        return sum(self.widths)

    @property
    def coded_bits(self):
        return 540 if self.work.three_sym else 360

    @property
    def threshold(self):
        return polar.threshold(self.a_len + 24, self.coded_bits)


@dataclass
class ArmSet:
    slot: int
    mask: int
    llr_gain: int
    carriers: list


@dataclass
class Candidate:
    carrier: int
    subchannel: int
    incomplete: bool
    llrs: list
    choice: dict
    record: int


@dataclass
class SlotResult:
    slot: int
    mask: int
    candidates: list = field(default_factory=list)
    drops: dict = field(default_factory=dict)
    done_order: list = field(default_factory=list)
    timed_out: bool = False

    @property
    def records(self):
        return [c.record for c in self.candidates]


class Block:
    def __init__(self, end_of_slot_flag=False, deadline_missed_flag=False):
        self.end_of_slot_flag = end_of_slot_flag
        self.deadline_missed_flag = deadline_missed_flag
        self.reset()

    def reset(self):
        """A core reset loses every register, the slot in flight and the pending arm."""
        self.cfg = [CARRIER_CFG_RESET] * CARRIERS
        self.dmrs_id = [0] * CARRIERS
        self.sci = [sci.SCI_RESET] * CARRIERS
        self.llr_gain = LLR_GAIN_RESET
        self.timeout = TIMEOUT_RESET
        self.pending = None
        self.working = None
        self.arm_overrun = False
        self.timeout_seen = False
        self.deadline = 0
        self.deadline_missed = False
        self.sequence = 0
        self.intake = Intake()
        self.buffer = {}

    def cfg_reset(self):
        """A clk_cfg reset alone stops the register port's handshake and leaves every register of the core."""

    # Register reads

    def status(self):
        """The sticky bits of STATUS. The untimed model has no live bits, so bits 4:0 and 14:12 read 0."""
        return ((self.arm_overrun << STATUS_OVERRUN) | (self.timeout_seen << STATUS_TIMEOUT)
                | (self.deadline_missed << STATUS_DEADLINE_MISSED))

    # Register writes

    def write(self, address, data):
        address &= 0xFFFC
        if address == ARM:
            if self.pending is not None:
                self.arm_overrun = True
                return
            carriers = [CarrierSetting(self.cfg[c], self.dmrs_id[c], self.sci[c]) for c in range(CARRIERS)]
            self.pending = ArmSet(slot=data & 0x1F, mask=(data >> 8) & 0xF, llr_gain=self.llr_gain,
                                  carriers=carriers)
        elif address == STATUS:
            if (data >> STATUS_OVERRUN) & 1:
                self.arm_overrun = False
            if (data >> STATUS_TIMEOUT) & 1:
                self.timeout_seen = False
            if (data >> STATUS_DEADLINE_MISSED) & 1:
                self.deadline_missed = False
        elif address == TIMEOUT:
            self.timeout = data & 0xFFFFFF
        elif address == LLR_GAIN:
            self.llr_gain = data & 0xFF
        elif CARRIER_BASE <= address < CARRIER_BASE + CARRIERS * CARRIER_STRIDE:
            c = (address - CARRIER_BASE) // CARRIER_STRIDE
            offset = (address - CARRIER_BASE) % CARRIER_STRIDE
            if offset == CARRIER_CFG:
                self.cfg[c] = data & 0xF1F
            elif offset == CARRIER_DMRS_ID:
                self.dmrs_id[c] = data & 0xFFFF
            elif offset == CARRIER_SCI:
                self.sci[c] = data & 0xFFFF

    def carrier_info(self, c):
        """CARRIER_INFO of the working set."""
        setting = self.working.carriers[c]
        return setting.a_len | (setting.threshold << 16)

    # Slots

    def run_slot(self, beats, deadline_cycles=0):
        """Arm the pending set, feed one slot's beats, close it and decode its candidates.

        The beats are taken as accepted while the slot is active. A slot whose carriers are not
        all done after the last beat closes on the timeout. The model keeps no time, so the caller
        gives the slot's figure for DEADLINE, the cycles from its last stored PSCCH beat to the
        acceptance of its last record.
        """
        before = dict(self.intake.drops)
        arm, self.pending = self.pending, None
        if arm is None or arm.mask == 0:
            self.working = arm
            self.intake.start_slot({})
            for beat in beats:
                self.intake.beat(beat)
            return SlotResult(slot=arm.slot if arm else 0, mask=0, drops=self.drop_delta(before))

        self.working = arm
        enabled = [c for c in range(CARRIERS) if (arm.mask >> c) & 1]
        self.intake.start_slot({c: arm.carriers[c].work for c in enabled})
        for beat in beats:
            self.intake.beat(beat)
        if self.intake.active:
            self.intake.timeout()

        result = SlotResult(slot=arm.slot, mask=arm.mask, done_order=list(self.intake.done_order),
                            timed_out=self.intake.timed_out)
        remaining = sum(arm.carriers[c].work.subchannels for c in self.intake.done_order)
        for c in self.intake.done_order:
            self.write_carrier(c)
            mask = self.intake.incomplete_mask(c)
            for sub in range(arm.carriers[c].work.subchannels):
                remaining -= 1
                last = self.end_of_slot_flag and remaining == 0
                result.candidates.append(self.decode(c, sub, bool((mask >> sub) & 1), end_of_slot=last))
        result.drops = self.drop_delta(before)
        self.timeout_seen |= result.timed_out
        self.close_slot(deadline_cycles)
        return result

    def close_slot(self, deadline_cycles):
        """DEADLINE takes the slot's figure, and from release 1.5 a figure above the limit sets the flag.

        In the block the flag follows DEADLINE by a cycle, and a write of one to bit 10 in that
        cycle loses to the set. Only a slot that gives records closes here.
        """
        self.deadline = min(deadline_cycles, DEADLINE_SATURATED)
        if self.deadline_missed_flag and self.deadline > DEADLINE_LIMIT:
            self.deadline_missed = True

    def drop_delta(self, before):
        return {reason: self.intake.drops[reason] - before[reason] for reason in before}

    # LLR buffer

    def write_carrier(self, c):
        arm = self.working
        setting = arm.carriers[c]
        work = setting.work
        for sym_idx in range(work.symbols):
            prbs = [self.intake.prb_samples(c, sym_idx, prb)
                    for prb in range(work.subchannels * PRBS_PER_SUBCHANNEL)]
            words = frontend.symbol_words(prbs, arm.slot, work.first_symbol + sym_idx, sym_idx, setting.dmrs_id,
                                          arm.llr_gain)
            for prb, word in enumerate(words):
                sub, p = divmod(prb, PRBS_PER_SUBCHANNEL)
                self.buffer[frontend.word_address(c, sub, sym_idx, p)] = word

    def candidate_llrs(self, c, sub):
        setting = self.working.carriers[c]
        llrs = []
        for sym_idx in range(setting.work.symbols):
            for p in range(PRBS_PER_SUBCHANNEL):
                llrs += frontend.unpack_word(self.buffer[frontend.word_address(c, sub, sym_idx, p)])
        return llrs

    # Decoding and records

    def decode(self, c, sub, incomplete, end_of_slot=False):
        arm = self.working
        setting = arm.carriers[c]
        llrs = self.candidate_llrs(c, sub)
        alpha = ratematch.rate_recover(llrs, setting.coded_bits)
        choice = polar.decode_candidate(alpha, setting.a_len, setting.coded_bits)
        record = sci.record(choice["payload"], setting.widths, carrier=c, subchannel=sub, slot=arm.slot,
                            crc_ok=choice["crc_ok"], incomplete=incomplete,
                            three_sym=setting.work.three_sym, list_rank=choice["list_rank"],
                            pm=choice["pm"], sequence=self.sequence, end_of_slot=end_of_slot)
        self.sequence = (self.sequence + 1) % 256
        return Candidate(carrier=c, subchannel=sub, incomplete=incomplete, llrs=llrs, choice=choice,
                         record=record)


# Case folders

def read_hex(path):
    values = []
    for line in path.read_text().split():
        if set(line) == {"f"}:
            break
        values.append(int(line, 16))
    return values


def run_case(folder, release="1.0"):
    """Replay a tests/cases/<case> folder; returns the SlotResult of every slot."""
    model = Block(end_of_slot_flag=end_of_slot_flag(release), deadline_missed_flag=deadline_missed_flag(release))
    results = []
    index = 0
    while (folder / f"slot{index}_cfg.hex").exists():
        for value in read_hex(folder / f"slot{index}_cfg.hex"):
            model.write(value >> 32, value & 0xFFFFFFFF)
        beats = [Beat.from_line(v) for v in read_hex(folder / f"slot{index}_beats.hex")]
        results.append(model.run_slot(beats))
        index += 1
    return results


def main():
    """python3 -m model.block [--release 1.1] tests/cases/<case> ... compares the folders with the model."""
    parser = argparse.ArgumentParser(description="Compare case folders with the block model.")
    parser.add_argument("--release", choices=RELEASES, default="1.0", help="record format of the vectors")
    parser.add_argument("folders", nargs="+", type=Path)
    args = parser.parse_args()
    mismatches = 0
    for folder in args.folders:
        for index, result in enumerate(run_case(folder, args.release)):
            expected = read_hex(folder / f"slot{index}_records.hex")
            drops = read_hex(folder / f"slot{index}_drops.hex")
            if drops != [result.drops[r] for r in DROP_REASONS]:
                mismatches += 1
                print(f"{folder.name} slot {index}: drops {result.drops}, file {drops}")
            for n, word in enumerate(result.records):
                fields = sci.unpack_record(word)
                same = n < len(expected) and expected[n] == word
                mismatches += not same
                print(f"{folder.name} slot {index} record {n}: {word:024x} {'ok ' if same else 'DIFF'} "
                      f"carrier {fields['carrier']} sub {fields['subchannel']} crc_ok {fields['crc_ok']} "
                      f"incomplete {fields['incomplete']} rank {fields['list_rank']} pm {fields['pm']} "
                      f"seq {fields['sequence']} end {fields['end_of_slot']}")
            if len(expected) != len(result.records):
                mismatches += 1
                print(f"{folder.name} slot {index}: {len(result.records)} records, file has {len(expected)}")
    print(f"{mismatches} mismatches")
    sys.exit(1 if mismatches else 0)


if __name__ == "__main__":
    main()
