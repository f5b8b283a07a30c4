#!/usr/bin/env python3
"""Signal wiring by layer of two routed DEFs of one outline, and the layers on which a metal-only fix changed it."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def read_nets(path, section):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    end = text.find(f"END {section}", start.end())
    if start is None or end < 0:
        sys.exit(f"{path} has no {section} section")
    nets = {}
    for block in text[start.end():end].split(";\n"):
        block = block.strip()
        if not block.startswith("-"):
            continue
        name = block.split()[1]
        nets[name] = wiring(block, units)
    return nets


def wiring(block, units):
    """Segments (layer, start, end), patches (layer, rectangle, None) and vias (name, point) of one net."""
    segments = []
    vias = []
    routed = block.find("+ ROUTED")
    if routed < 0:
        return segments, vias
    for statement in re.split(r"\+ ROUTED|\bNEW\b", block[routed:])[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                coordinates = words[index + 1:close]
                x = points[-1][0] if coordinates[0] == "*" else int(coordinates[0])
                y = points[-1][1] if coordinates[1] == "*" else int(coordinates[1])
                points.append((x, y))
                index = close + 1
            elif words[index] == "RECT":
                segments.append((layer, tuple(words[index + 2:index + 6]), None))
                break
            elif words[index] in ("+", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL"):
                break
            else:
                vias.append((words[index], points[-1] if points else None))
                index += 1
        for first, second in zip(points, points[1:]):
            segments.append((layer, first, second))
    return segments, vias


def summary(nets, units):
    length = Counter()
    vias = Counter()
    for segments, net_vias in nets.values():
        for layer, first, second in segments:
            if second is not None:
                length[layer] += (abs(first[0] - second[0]) + abs(first[1] - second[1])) / units
        for name, _ in net_vias:
            vias[name] += 1
    return length, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--via-layers", required=True, help="technology LEF, for the cut layer of each via")
    args = parser.parse_args()

    cut_of = {}
    text = Path(args.via_layers).read_text()
    for match in re.finditer(r"^VIA (\S+)(.*?)^END \1", text, re.S | re.M):
        layers = re.findall(r"^\s*LAYER (\S+)", match.group(2), re.M)
        cuts = [layer for layer in layers if layer.startswith("V")]
        if cuts:
            cut_of[match.group(1)] = cuts[0]

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(args.before).read_text()).group(1))
    before = read_nets(args.before, "NETS")
    after = read_nets(args.after, "NETS")

    def cut_layer(name):
        if name in cut_of:
            return cut_of[name]
        match = re.match(r"(?:via|VIA)(\d)_?(\d)", name)
        if match:
            return f"V{match.group(1)}"
        sys.exit(f"via {name} has no known cut layer")

    changed = defaultdict(set)
    for name in set(before) | set(after):
        old = before.get(name, ([], []))
        new = after.get(name, ([], []))
        if old == new:
            continue
        for segments, vias in (old, new):
            for layer, _, _ in segments:
                changed[layer].add(name)
            for via, _ in vias:
                changed[cut_layer(via)].add(name)
    old_length, old_vias = summary(before, units)
    new_length, new_vias = summary(after, units)
    old_cuts = Counter()
    new_cuts = Counter()
    for name, count in old_vias.items():
        old_cuts[cut_layer(name)] += count
    for name, count in new_vias.items():
        new_cuts[cut_layer(name)] += count

    print(f"# Signal wiring by layer, {args.before} against {args.after}, written by scripts/layer_changes.py")
    print(f"# nets: {len(before)} and {len(after)}; nets whose wiring differs: "
          f"{len([n for n in set(before) | set(after) if before.get(n) != after.get(n)])}")
    print(f"{'layer':6} {'before':>12} {'after':>12} {'nets changed':>13}")
    layers = [f"{kind}{number}" for number in range(1, 10) for kind in ("M", "V")]
    for layer in layers:
        if layer.startswith("M"):
            first, second = old_length[layer], new_length[layer]
            text_before, text_after = f"{first:.2f} um", f"{second:.2f} um"
        else:
            first, second = old_cuts[layer], new_cuts[layer]
            text_before, text_after = f"{first} vias", f"{second} vias"
        print(f"{layer:6} {text_before:>12} {text_after:>12} {len(changed[layer]):>13}")
    unchanged = [layer for layer in layers if not changed[layer]]
    print(f"# layers without a changed net: {' '.join(unchanged)}")


if __name__ == "__main__":
    main()
