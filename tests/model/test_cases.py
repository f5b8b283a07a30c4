"""Format of the committed test vector files."""

import re
import shutil
import subprocess
from pathlib import Path

import pytest

from model import gen_cases, sci
from model.intake import Beat

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
ECO1_PATCH = "eco/eco1/cases.patch"
DIGITS = {"cfg": 12, "beats": 20, "records": 24, "drops": 4}


def values(path, digits):
    lines = path.read_text().splitlines()
    assert lines[-1] == "f" * digits
    body = lines[:-1]
    assert all(re.fullmatch(f"[0-9a-f]{{{digits}}}", line) for line in body)
    return [int(line, 16) for line in body]


@pytest.mark.parametrize("case", ["workload", "mixed", "malformed", "small"])
def test_case_files(case):
    folder = CASES / case
    slots = sorted(int(p.name[4:-8]) for p in folder.glob("slot*_cfg.hex"))
    assert slots == list(range(len(slots))) and slots
    assert len((folder / "case.txt").read_text().splitlines()) == len(slots)
    sequence = 0
    for k in slots:
        cfg = values(folder / f"slot{k}_cfg.hex", DIGITS["cfg"])
        assert cfg[-1] >> 32 == 0x0004
        beats = [Beat.from_line(v) for v in values(folder / f"slot{k}_beats.hex", DIGITS["beats"])]
        assert all(Beat.from_line(b.line()) == b for b in beats[:50])
        assert len(values(folder / f"slot{k}_drops.hex", DIGITS["drops"])) == 5
        for word in values(folder / f"slot{k}_records.hex", DIGITS["records"]):
            fields = sci.unpack_record(word)
            assert fields["sequence"] == sequence % 256 and fields["upper"] == 0
            assert fields["end_of_slot"] == 0
            sequence += 1


# The 1.1 vectors of ECO 1, committed as a patch to the released ones

@pytest.fixture(scope="module")
def release_11(tmp_path_factory):
    work = tmp_path_factory.mktemp("release_11")
    text = gen_cases.cases_patch("1.1", work, ECO1_PATCH)
    return work, text


def test_eco1_patch_is_current(release_11):
    _, text = release_11
    assert (ROOT / ECO1_PATCH).read_text() == text, f"regenerate with {gen_cases.patch_command('1.1', ECO1_PATCH)}"


def test_eco1_patch_sets_only_the_flag(release_11, tmp_path):
    generated, _ = release_11
    patched = tmp_path / "tests" / "cases"
    shutil.copytree(CASES, patched)
    subprocess.run(["patch", "-p1", "--forward", "-s", "-d", str(tmp_path), "-i", str(ROOT / ECO1_PATCH)], check=True)

    slots = len(list(CASES.glob("*/slot*_records.hex")))
    flagged = 0
    for case in gen_cases.CASES:
        for path in sorted((CASES / case).iterdir()):
            new = (patched / case / path.name).read_text()
            assert new == (generated / case / path.name).read_text(), path.name
            if not path.name.endswith("_records.hex"):
                assert new == path.read_text(), path.name
                continue
            old = values(path, DIGITS["records"])
            now = values(patched / case / path.name, DIGITS["records"])
            assert len(now) == len(old)
            if old:
                assert now[:-1] == old[:-1]
                assert now[-1] == old[-1] | (1 << sci.END_OF_SLOT_BIT) and now[-1] != old[-1]
                assert sci.unpack_record(now[-1])["upper"] == 0
                flagged += 1
    assert flagged == slots
