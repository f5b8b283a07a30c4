#!/usr/bin/env python3
"""Power on the workload by part of the block, from a sign-off run's power report.

Reads the run's power/instances.tsv (power by instance), power/clocks.log (the clock and sequential
groups), report.json (the total) and activity/activity.tcl (toggle rates), and the limits' macro figures,
which sign-off adds to each memory instance. Prints power by part and the clock activity of every memory
clock pin. Fails if a file or a section is missing, a line does not parse, or the parts do not add up to
the run's total.
"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

MEMORY_PARTS = {
    "fakeregfile_128x64": "Four path banks",
    "fakeram7_256x32": "Survivor memory",
    "fakeram_256x128": "Five LLR macros",
}

# Register parts: the front end and the decoder by their units, the rest by top-level unit
UNIT_NAMES = {
    "u_frontend.u_intake": "intake",
    "u_frontend.u_chest": "channel estimation",
    "u_frontend.u_mmse": "MMSE",
    "u_frontend.u_demap": "demapper",
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def register_unit(name):
    parts = name.split(".")
    if len(parts) >= 2:
        two = ".".join(parts[:2])
        if two in UNIT_NAMES:
            return UNIT_NAMES[two]
        match = re.match(r"g_path\[(\d+)\]$", parts[1])
        if parts[0] == "u_decoder" and match:
            return f"decoder list path {match.group(1)}"
        if parts[0] == "u_decoder" and re.match(r"u_bank_\d+$|u_survivor_ram$", parts[1]):
            return "decoder memory read data"
        if parts[0] == "u_llr_buffer" and re.match(r"u_llr_ram_\d+$", parts[1]):
            return "LLR buffer read data"
        if parts[0] in ("u_frontend", "u_decoder"):
            return parts[0][2:] + " (other)"
    if len(parts) == 1:
        return "top"
    return parts[0][2:]


def read_groups(path):
    groups = {}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if line.startswith("GROUP ") and len(fields) == 3 and fields[1] in ("clock", "sequential"):
            groups[fields[2]] = fields[1]
        elif line.startswith("CLOCK ") and len(fields) == 4:
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}:{number} does not parse: {line[:80]}")
    if not finished:
        fail(f"{path} has no end line, so its groups may be cut short")
    return groups


def read_activity(path, frequency_hz):
    """Clock and enable pins of the memories: share of cycles with a rising edge, and share of time high."""
    pins = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    lines = path.read_text().splitlines()
    # The data lines are followed by the loop that applies them
    while lines and not lines[-1].startswith("set "):
        lines.pop()
    if not lines:
        fail(f"{path} holds no activity")
    for number, line in enumerate(lines, 1):
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number} does not parse: {line[:80]}")
        name, rate, duty = match.groups()
        name = name.replace("\\[", "[").replace("\\]", "]")
        if re.search(r"\.u_macro\.(rclk|wclk|clk|ren_in|wen_in|ce_in)$", name):
            pins[name] = (float(rate) / (2.0 * frequency_hz), float(duty))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder of one configuration's sign-off run")
    parser.add_argument("--limits", type=Path, required=True, help="locked limits, for the macro figures")
    parser.add_argument("--frequency-mhz", type=float, default=1000.0 / 1.176, help="clk_core frequency")
    args = parser.parse_args()

    for name in ("power/instances.tsv", "power/clocks.log", "report.json", "activity/activity.tcl"):
        if not (args.run / name).is_file():
            fail(f"{args.run / name} is missing")

    limits = tomllib.loads(args.limits.read_text())
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{args.limits} gives no [power] macro_mw")

    report = json.loads((args.run / "report.json").read_text())
    try:
        total_mw = report["checks"]["power"]["figures"]["power_mw"]["value"]
    except (KeyError, TypeError):
        fail(f"{args.run / 'report.json'} has no power_mw figure")

    groups = read_groups(args.run / "power/clocks.log")

    parts = defaultdict(float)
    registers = defaultdict(float)
    flops = defaultdict(int)
    macro_counts = defaultdict(int)
    lines = (args.run / "power/instances.tsv").read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("power/instances.tsv has no header line")
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"power/instances.tsv:{number} does not parse: {line[:80]}")
        name, cell = fields[0], fields[1]
        try:
            total = float(fields[5]) * 1e3
        except ValueError:
            fail(f"power/instances.tsv:{number} has no number: {line[:80]}")
        seen.add(name)
        if cell in MEMORY_PARTS:
            parts[MEMORY_PARTS[cell]] += total
            macro_counts[cell] += 1
        elif groups.get(name) == "clock":
            parts["Clock tree and gates"] += total
        elif groups.get(name) == "sequential":
            parts["Registers"] += total
            registers[register_unit(name)] += total
            flops[register_unit(name)] += 1
        else:
            parts["Other logic"] += total
    missing = [name for name in groups if name not in seen]
    if missing:
        fail(f"{len(missing)} grouped instances are not in power/instances.tsv, such as {missing[0]}")

    specification = sum(macro_mw[cell] * count for cell, count in macro_counts.items())
    if set(macro_counts) != set(MEMORY_PARTS):
        fail("the power report lacks a memory type: " + " ".join(sorted(set(MEMORY_PARTS) - set(macro_counts))))
    parts["Specification's macro figures"] = specification

    order = ["Specification's macro figures", "Four path banks", "Survivor memory", "Five LLR macros",
             "Registers", "Clock tree and gates", "Other logic"]
    summed = sum(parts[name] for name in order)
    print(f"Power on the workload at TT by part, from {args.run}")
    for name in order:
        print(f"  {name:32s} {parts[name]:7.2f} mW")
    print(f"  {'Sum':32s} {summed:7.2f} mW (sign-off's total {total_mw:.2f} mW)")
    print("Registers by unit: power, flops and latches, power per flop")
    for unit, value in sorted(registers.items(), key=lambda item: -item[1]):
        print(f"  {unit:32s} {value:7.2f} mW {flops[unit]:6d} {1e3 * value / flops[unit]:6.2f} uW")

    pins = read_activity(args.run / "activity/activity.tcl", args.frequency_mhz * 1e6)
    clocks = [name for name in pins if re.search(r"clk$", name)]
    if len(clocks) != 14:
        fail(f"{len(clocks)} memory clock pins in the activity file, where the block has 14")
    print("Memory clock and enable pins: share of cycles with a rising edge, share of time high")
    for name in sorted(pins):
        edges, high = pins[name]
        print(f"  {name:40s} {100.0 * edges:6.2f} % {100.0 * high:6.2f} %")

    if abs(summed - total_mw) > 0.01:
        fail(f"the parts add up to {summed:.3f} mW, not to sign-off's {total_mw:.3f} mW")


if __name__ == "__main__":
    main()
