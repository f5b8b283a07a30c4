#!/usr/bin/env python3
"""List the arcs and pin loads of two interface timing models that differ by more than a threshold."""

import argparse
import re
from collections import defaultdict

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def read_model(path):
    """Per pin: its capacitance, and per arc (related pin, timing type) the largest value of each table."""
    pins = defaultdict(dict)
    text = open(path).read()
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 1
        end = match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[match.end():end]
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-\d.e]+)", body, re.M)
        if capacitance:
            pins[name]["capacitance"] = float(capacitance.group(1))
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            depth = 1
            stop = timing.end()
            while depth and stop < len(body):
                depth += {"{": 1, "}": -1}.get(body[stop], 0)
                stop += 1
            group = body[timing.end():stop]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', group)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?', group)
            for table in TABLES:
                values = re.search(table + r'\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\)\s*;', group, re.S)
                if values:
                    numbers = [float(x) for x in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values.group(1))]
                    key = f"{related.group(1) if related else '-'} {kind.group(1) if kind else 'combinational'} {table}"
                    pins[name][key] = max(numbers)
    return pins


def arc_kind(key):
    """Setup, hold, clock to output or load, from an arc key of read_model."""
    if key == "capacitance":
        return "pin capacitance"
    for word, kind in (("setup", "setup"), ("hold", "hold"), ("recovery", "recovery"), ("removal", "removal")):
        if word in key:
            return kind
    return "clock to output"


def interface(pin):
    for prefix in ("s_axis_", "sci_", "cfg_", "scan_", "rst_", "clk_"):
        if pin.startswith(prefix):
            return prefix + "*"
    return pin


def summary(before, after):
    """Range of each arc kind over each interface's pins, in both models, with the largest change."""
    groups = defaultdict(lambda: [[], [], []])
    for pin in set(before) & set(after):
        for key in set(before[pin]) & set(after[pin]):
            group = groups[(interface(pin), arc_kind(key))]
            group[0].append(before[pin][key])
            group[1].append(after[pin][key])
            group[2].append(after[pin][key] - before[pin][key])
    print(f"{'pins':10} {'arc or load':16} {'before':>18} {'after':>18} {'change':>18}")
    for (name, kind), (old, new, change) in sorted(groups.items()):
        print(f"{name:10} {kind:16} {min(old):8.2f} {max(old):8.2f}  {min(new):8.2f} {max(new):8.2f}  "
              f"{min(change):+8.2f} {max(change):+8.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=0.5, help="smallest difference listed (ps or fF)")
    parser.add_argument("--by-interface", action="store_true",
                        help="give each interface's range of each arc kind instead of every arc")
    args = parser.parse_args()

    before = read_model(args.before)
    after = read_model(args.after)
    if args.by_interface:
        summary(before, after)
        return
    rows = []
    for pin in sorted(set(before) | set(after)):
        for key in sorted(set(before.get(pin, {})) | set(after.get(pin, {}))):
            old = before.get(pin, {}).get(key)
            new = after.get(pin, {}).get(key)
            if old is None or new is None:
                rows.append((pin, key, old, new))
            elif abs(new - old) > args.threshold:
                rows.append((pin, key, old, new))
    print(f"{'pin':16} {'arc or load':42} {'before':>9} {'after':>9} {'change':>8}")
    for pin, key, old, new in rows:
        change = f"{new - old:+8.2f}" if old is not None and new is not None else "     new" if old is None else "    gone"
        print(f"{pin:16} {key:42} {old if old is not None else '-':>9} {new if new is not None else '-':>9} {change}")
    print(f"{len(rows)} differences over {args.threshold}")


if __name__ == "__main__":
    main()
