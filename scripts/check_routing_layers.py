#!/usr/bin/env python3
"""Routing of a DEF against the layer plan: no signal above M7, and no metal of ours on an M7 track kept for the modem."""

import argparse
import re
import sys


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def via_tops(text):
    """Top metal level of each via that the DEF defines or takes from the kit (VIAxy)."""
    tops = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
            name = entry.split()[0]
            layers = re.findall(r"\+ LAYERS (\S+) \S+ (\S+)", entry) or [(layer, layer) for layer in re.findall(r"\+ RECT (\S+)", entry)]
            tops[name] = max(layer_level(layer) for pair in layers for layer in pair if layer.startswith("M"))
    return tops


def via_m7_half_widths(text, tech_lef):
    """Half width in x of each via's M7 pad, from the DEF's own vias and the kit's fixed vias, and
    the names of all vias that either defines."""
    widths = {}
    names = set()
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
            name = entry.split()[0]
            names.add(name)
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
            if layers and "M7" in layers.groups():
                cut_x = int(re.search(r"\+ CUTSIZE (\d+)", entry).group(1))
                spacing_x = int(re.search(r"\+ CUTSPACING (\d+)", entry).group(1))
                enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry).groups()]
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
                columns = int(rowcol.group(2)) if rowcol else 1
                side = enclosure[0] if layers.group(1) == "M7" else enclosure[2]
                widths[name] = (columns * cut_x + (columns - 1) * spacing_x) / 2 + side
            for x_low, x_high in re.findall(r"\+ RECT M7 \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", entry):
                widths[name] = max(widths.get(name, 0), abs(int(x_low)), abs(int(x_high)))
    if tech_lef:
        with open(tech_lef) as stream:
            lef = stream.read()
        units = int(re.search(r"DATABASE MICRONS (\d+)", lef).group(1))
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef, re.S | re.M):
            names.add(name)
            rect = re.search(r"LAYER M7 ;\s*RECT (\S+) \S+ (\S+) \S+ ;", body)
            if rect:
                widths[name] = max(abs(float(value)) for value in rect.groups()) * units
    return widths, names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--top-layer", type=int, default=7, help="highest metal for signal wires")
    parser.add_argument("--m7-width", type=float, default=0.032, help="M7 wire and reserved track width in um")
    parser.add_argument("--tech-lef", help="technology LEF, for the M7 pads of the kit's fixed vias in the power grid")
    args = parser.parse_args()

    with open(args.def_file) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start, count, step = (int(value) for value in
                          re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text, re.M).groups())
    half_width = args.m7_width * units / 2
    tops = via_tops(text)

    # Every third M7 track from the first is kept for the modem. A wire or via pad on M7 may
    # not overlap the minimum-width strip on such a track.
    def on_reserved(low, high):
        first = int((low - half_width - start) // step)
        for index in range(max(first, 0), min(int((high + half_width - start) // step) + 1, count)):
            track = start + index * step
            if index % 3 == 0 and low < track + half_width and high > track - half_width:
                return True
        return False

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    statement = re.compile(r"(?:ROUTED|NEW) (\S+)((?: TAPER| TAPERRULE \S+| STYLE \d+)*) ((?:\( [^)]*\) ?)+)(\S+)?")
    faults = []
    wires = 0
    for entry in re.split(r"^\s*- ", nets, flags=re.M)[1:]:
        net = entry.split()[0]
        scale = 1 if "+ NONDEFAULTRULE" not in entry else 2
        for layer, options, points, via in statement.findall(entry):
            level = layer_level(layer)
            coordinates = []
            for point in re.findall(r"\( ([^)]*)\)", points):
                x, y = point.split()[:2]
                previous = coordinates[-1] if coordinates else (0, 0)
                coordinates.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            wires += 1
            top = level
            if via and not via.startswith("("):
                kit = re.fullmatch(r"VIA(\d)(\d)", via)
                top = int(kit.group(2)) if kit else tops.get(via, level)
            if max(level, top) > args.top_layer:
                faults.append(f"{net}: wire or via on layer {max(level, top)} at {coordinates[0]}")
                continue
            # A via from below lands its M7 pad at the last point of the statement.
            if level == 7:
                xs = [x for x, _ in coordinates]
                extra = half_width * (scale - 1) if "TAPER" not in options else 0
            elif top == 7:
                xs = [coordinates[-1][0]]
                extra = 0
            else:
                continue
            if on_reserved(min(xs) - extra, max(xs) + extra):
                faults.append(f"{net}: M7 metal on a reserved track at {coordinates[-1] if level != 7 else coordinates[0]}")

    # Power grid: its M7 wires and via pads, the stacks to the M9 straps among them, stay off the
    # reserved tracks too. A pad of a via that nothing defines is a fault, since it can't be placed.
    pads, known_vias = via_m7_half_widths(text, args.tech_lef)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    shapes = 0
    special_statement = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+)((?: \+ \S+(?: \S+)?)*?) ((?:\( [^)]*\) ?)+)([^\s;]+)?")
    for entry in re.split(r"^\s*- ", special.group(1) if special else "", flags=re.M)[1:]:
        net = entry.split()[0]
        for layer, width, _, points, via in special_statement.findall(entry):
            coordinates = []
            for point in re.findall(r"\( ([^)]*)\)", points):
                x, y = point.split()[:2]
                previous = coordinates[-1] if coordinates else (0, 0)
                coordinates.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            if via and not via.startswith("("):
                if via not in known_vias:
                    faults.append(f"{net}: via {via} is defined neither in the DEF nor in the technology LEF")
                    continue
                if via not in pads:
                    continue
                shapes += 1
                x = coordinates[-1][0]
                if on_reserved(x - pads[via], x + pads[via]):
                    faults.append(f"{net}: M7 pad of {via} on a reserved track at {coordinates[-1]}")
            elif layer == "M7":
                shapes += 1
                xs = [x for x, _ in coordinates]
                if on_reserved(min(xs) - int(width) / 2, max(xs) + int(width) / 2):
                    faults.append(f"{net}: M7 power wire on a reserved track at {coordinates[0]}")

    print(f"check_routing_layers: {wires} wire statements, {shapes} M7 power shapes, M7 tracks from {start} every {3 * step} reserved")
    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    if faults:
        print(f"FAIL: {len(faults)} wires or vias break the layer plan")
        return 1
    print(f"PASS: no signal wire above M{args.top_layer}, no wire or via pad of ours on a reserved M7 track")
    return 0


if __name__ == "__main__":
    sys.exit(main())
