#!/usr/bin/env python3
"""Compare the block's LEF abstract with its final DEF, and keep both off the reserved M7 tracks."""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LAYER_BOX = re.compile(r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \(\s*(-?\d+) (-?\d+)\s*\) \(\s*(-?\d+) (-?\d+)\s*\)")


def microns_to_dbu(value, dbu):
    return round(float(value) * dbu)


def read_lef(path, dbu):
    """Size, pins (direction and shapes) and obstructions of the abstract, in database units."""
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (microns_to_dbu(words[1], dbu), microns_to_dbu(words[3], dbu))
        elif words[0] == "PIN" and not in_obstruction:
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": set()}
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(microns_to_dbu(value, dbu) for value in words[-4:])
            if in_obstruction:
                obstructions[layer].append(box)
            elif pin:
                pins[pin]["shapes"].add((layer, box))
        elif words[0] == "OBS":
            in_obstruction = True
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    return size, pins, obstructions


def orient(dx, dy, orientation):
    return {
        "N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
        "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx),
    }[orientation]


def placed_box(box, origin, orientation):
    (x0, y0), (x1, y1) = orient(box[0], box[1], orientation), orient(box[2], box[3], orientation)
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1), origin[0] + max(x0, x1), origin[1] + max(y0, y1))


def via_m7_reach(tech_lef, def_vias, dbu):
    """How far each via's M7 shape reaches east and west of the via's point."""
    reach = {}
    via = None
    layer = None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "VIA":
            via = words[1]
        elif words[0] == "LAYER" and via:
            layer = words[1]
        elif words[0] == "RECT" and via and layer == "M7":
            reach[via] = (microns_to_dbu(words[1], dbu), microns_to_dbu(words[3], dbu))
        elif words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
    for name, text in def_vias.items():
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
        if layers and "M7" in layers.groups():
            cut = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
            spacing = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups()]
            enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            columns = int(rowcol.group(2)) if rowcol else 1
            side = enclosure[0] if layers.group(1) == "M7" else enclosure[2]
            half = (columns * cut[0] + (columns - 1) * spacing[0]) / 2 + side
            reach[name] = (-half, half)
        for rect in re.finditer(r"\+ RECT M7 \(\s*(-?\d+) -?\d+\s*\) \(\s*(-?\d+) -?\d+\s*\)", text):
            reach[name] = (int(rect.group(1)), int(rect.group(2)))
    return reach


def read_def(path, tech_lef, dbu, m7_width):
    """Die, pins, M7 track grid and the x extents of every M7 wire and via landing of the DEF."""
    die = None
    pins = {}
    m7_tracks = None
    vias = {}
    m7_spans = []
    section = None
    statement = ""
    reach = None
    for line in open(path):
        if section is None:
            if line.startswith("DIEAREA"):
                die = [int(v) for v in re.findall(r"-?\d+", line)]
            elif line.startswith("TRACKS X") and line.rstrip().endswith("LAYER M7 ;"):
                start, count, step = (int(v) for v in re.findall(r"-?\d+", line)[:3])
                m7_tracks = (start, count, step)
            elif re.match(r"(PINS|VIAS|NETS|SPECIALNETS) ", line):
                section = line.split()[0]
                if section in ("NETS", "SPECIALNETS") and reach is None:
                    reach = via_m7_reach(tech_lef, vias, dbu)
                    m7_via = re.compile(r"\s(" + "|".join(map(re.escape, reach)) + r")\b")
            continue
        if line.startswith("END " + section):
            section = None
            continue
        if section in ("PINS", "VIAS"):
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            name = re.match(r"\s*-\s+(\S+)", text).group(1)
            if section == "VIAS":
                vias[name] = text
                continue
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            shapes = set()
            for port in re.split(r"\+ PORT\b", text)[1:] or [text]:
                placed = PLACED.search(port) or PLACED.search(text)
                origin = (int(placed.group(1)), int(placed.group(2)))
                for layer, *box in LAYER_BOX.findall(port):
                    shapes.add((layer, placed_box([int(v) for v in box], origin, placed.group(3))))
            pins[name] = {"direction": direction.group(1) if direction else None, "shapes": shapes}
            continue

        # Routing: only statements on M7, or with a via that lands on it
        if "M7" not in line and not m7_via.search(line):
            continue
        match = re.search(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(?:\s+(\d+))?(.*)", line)
        if not match:
            continue
        layer, width, rest = match.group(1), match.group(2), match.group(3)
        half = (int(width) if width and int(width) > 0 else m7_width) / 2
        points = []
        for x, y in POINT.findall(rest):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        if layer == "M7":
            for (x0, _), (x1, _) in zip(points, points[1:]):
                m7_spans.append((min(x0, x1) - half, max(x0, x1) + half, line.strip()))
            rect = re.search(r"RECT \(\s*(-?\d+) -?\d+ (-?\d+) -?\d+\s*\)", rest)
            if rect and points:
                m7_spans.append((points[-1][0] + int(rect.group(1)), points[-1][0] + int(rect.group(2)), line.strip()))
        tokens = re.sub(r"\([^)]*\)", " ", rest).split()
        for token in tokens:
            if token in reach and points:
                low, high = reach[token]
                m7_spans.append((points[-1][0] + low, points[-1][0] + high, line.strip()))
    return die, pins, m7_tracks, m7_spans


def reserved_hits(spans, tracks, clearance):
    """Spans that come within a wire's spacing of a reserved track (every third, from the first)."""
    start, count, step = tracks
    period = 3 * step
    last = start + (count - 1) * step
    hits = []
    for low, high, what in spans:
        first = max(0, int(-(-(low - clearance - start) // period)))
        track = start + first * period
        while track <= last and track - clearance < high:
            if low < track + clearance:
                hits.append((track, low, high, what))
                break
            track += period
    return hits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    # M7 rules of the kit: a wire on a reserved track needs its width and spacing clear
    tech = open(args.tech_lef).read()
    dbu = int(re.search(r"DATABASE MICRONS (\d+)", tech).group(1))
    m7_rules = re.search(r"^LAYER M7\b(.*?)^END M7", tech, re.S | re.M).group(1)
    m7_width = microns_to_dbu(re.search(r"^\s*WIDTH ([\d.]+)", m7_rules, re.M).group(1), dbu)
    m7_spacing = microns_to_dbu(re.search(r"^\s*SPACING ([\d.]+)", m7_rules, re.M).group(1), dbu)
    clearance = m7_width / 2 + m7_spacing

    size, lef_pins, obstructions = read_lef(args.lef, dbu)
    die, def_pins, tracks, m7_spans = read_def(args.def_file, args.tech_lef, dbu, m7_width)
    failures = []

    # Outline
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        failures.append(f"SIZE {size} differs from the DIEAREA {die_size} (database units)")

    # Pins, by name, direction and shapes
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} of the LEF is not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        if lef_pins[name]["direction"] != def_pins[name]["direction"]:
            failures.append(f"pin {name} is {lef_pins[name]['direction']} in the LEF, {def_pins[name]['direction']} in the DEF")
        if lef_pins[name]["shapes"] != def_pins[name]["shapes"]:
            extra = sorted(lef_pins[name]["shapes"] - def_pins[name]["shapes"])[:2]
            missing = sorted(def_pins[name]["shapes"] - lef_pins[name]["shapes"])[:2]
            failures.append(f"pin {name} has other shapes in the LEF: LEF only {extra}, DEF only {missing}")

    # Reserved M7 tracks
    if tracks is None:
        failures.append("the DEF has no M7 track grid")
    else:
        lef_spans = [(box[0], box[2], f"OBS M7 {box}") for box in obstructions.get("M7", [])]
        for name, pin in lef_pins.items():
            lef_spans += [(box[0], box[2], f"pin {name} M7 {box}") for layer, box in pin["shapes"] if layer == "M7"]
        for track, low, high, what in reserved_hits(lef_spans, tracks, clearance)[:5]:
            failures.append(f"LEF metal on the reserved M7 track at x={track}: {what}")
        for track, low, high, what in reserved_hits(m7_spans, tracks, clearance)[:5]:
            failures.append(f"DEF metal on the reserved M7 track at x={track}: x {low}..{high} in '{what[:80]}'")

    signal_pins = [name for name in def_pins if name not in ("VDD", "VSS")]
    reserved = 0 if tracks is None else len(range(0, tracks[1], 3))
    print(f"abstract {args.lef}: SIZE {size[0] / dbu} x {size[1] / dbu} um, DIEAREA {die_size[0] / dbu} x {die_size[1] / dbu} um")
    print(f"pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF ({len(signal_pins)} signal)")
    print(f"M7: {reserved} reserved tracks, clearance {clearance / dbu} um, {len(obstructions.get('M7', []))} LEF obstructions"
          f" and {len(m7_spans)} DEF wires and landings checked")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: abstract matches the final DEF, reserved M7 tracks open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
