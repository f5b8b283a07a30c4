#!/usr/bin/env python3
"""Holds a placed DEF of pscch_top and its layout settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# Utilization is 52% at the floorplan by construction (within 0.1%). Placement may drop
# synthesis buffers (timing-driven placement removes them first) and adds port buffers,
# the scan_en tree and design repair, so the placed design may lie 0.5 points below and
# 2.5 points above it. More than that means the netlist grew and the outline is stale.
UTILIZATION_TARGET = 52.0
UTILIZATION_BELOW = 0.5
UTILIZATION_ABOVE = 2.5

# Spare groups (release 1.4 on) stay out of that window, which holds the functional design only,
# and have a budget of their own as a share of the functional standard-cell area.
SPARE_PREFIX = "spare_"
SPARE_SHARE_LOW = 1.0
SPARE_SHARE_HIGH = 2.0

# The outline is 3:2 on a 2.16 um height step, which alone moves the ratio by up to 1.5%.
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.02

HALO_UM = 2.0
CHAINS = 16

MACRO_PLAN = {
    r"u_llr_buffer\.u_llr_ram_[024]\.u_macro": "FN",
    r"u_llr_buffer\.u_llr_ram_[13]\.u_macro": "N",
    r"u_decoder\.u_bank_[01]\.u_macro": "FN",
    r"u_decoder\.u_bank_[23]\.u_macro": "N",
    r"u_decoder\.u_survivor_ram\.u_macro": "N",
}
FLUSH_NORTH = r"u_llr_buffer\.u_llr_ram_\d|u_decoder\.u_bank_[02]"
FLUSH_EAST = r"u_decoder\.u_bank_[23]|u_decoder\.u_survivor_ram"

PIN_EDGES = [
    (r"s_axis_", "west"),
    (r"sci_", "east"),
    (r"cfg_|scan_|clk_|rst_", "south"),
]

PIN_COUNTS = {"west": 68, "east": 98, "south": 120}

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def unescape(name):
    return name.replace("\\", "")


# LEF: sizes and classes of the masters

def read_lef(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF: the sections that the checks need

def read_def(path):
    design = {
        "components": {},
        "pins": {},
        "nets": {},
        "rows": [],
        "tracks": {},
        "blockages": [],
        "vias": {},
        "special": [],
    }
    with open(path) as handle:
        text = handle.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"][(layer, axis)] = (int(start), int(count), int(step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "location": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = tuple(int(value) for value in words[index + 1:index + 5])
        design["components"][unescape(words[1])] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": words[4] if len(words) > 4 and words[3] == "NET" else None, "layer": None,
               "box": None, "location": None,
               "supply": bool(re.search(r"\+ USE (POWER|GROUND)", entry))}
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if layer and placed:
            pin["layer"] = layer.group(1)
            pin["box"] = tuple(int(value) for value in layer.groups()[1:])
            pin["location"] = (int(placed.group(1)), int(placed.group(2)))
        design["pins"][unescape(words[1])] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0])
        design["nets"][unescape(words[1])] = [(unescape(inst), pin) for inst, pin in connections]

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            layer = re.search(r"- LAYER (\S+)", entry)
            placement = re.search(r"- PLACEMENT", entry)
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                kind = layer.group(1) if layer else ("SOFT" if "+ SOFT" in entry else "PLACEMENT")
                if placement or layer:
                    design["blockages"].append((kind, tuple(int(value) for value in rect.groups())))

    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            design["vias"][words[1]] = entry

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for segment in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)[^()]*((?:\( [^)]* \) ?)+)(\S*)", section.group(1)):
            layer, width, points, via = segment.groups()
            coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            design["special"].append((layer, int(width), coordinates, via))
    return design


def via_layer_boxes(definition, layer):
    """Boxes that a DEF via puts on one metal layer, relative to its origin."""
    boxes = []
    for rect in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition):
        if rect.group(1) == layer:
            boxes.append(tuple(int(value) for value in rect.groups()[1:]))
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) (\S+) (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                     r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", definition, re.S)
    if rule:
        cut_x, cut_y, bottom, _, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = rule.groups()
        rows, columns = 1, 1
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", definition)
        if rowcol:
            rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
        width = columns * int(cut_x) + (columns - 1) * int(space_x)
        height = rows * int(cut_y) + (rows - 1) * int(space_y)
        for name, enclosure_x, enclosure_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
            if name == layer:
                half_x = width / 2 + int(enclosure_x)
                half_y = height / 2 + int(enclosure_y)
                boxes.append((-half_x, -half_y, half_x, half_y))
    return boxes


def read_config(path, settings=None):
    """Settings of a layout configuration, following its includes (a grade's settings include 1.0's)."""
    settings = {} if settings is None else settings
    with open(path) as config:
        joined = config.read().replace("\\\n", " ")
    for line in joined.splitlines():
        included = re.match(r"\s*include\s+(\S+)", line)
        if included:
            target = re.sub(r"\$\((\w+)\)", lambda name: settings.get(name.group(1), ""), included.group(1))
            read_config(os.path.normpath(target), settings)
            continue
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            value = match.group(2).split("#")[0].strip()
            if value == "$(abspath $(dir $(lastword $(MAKEFILE_LIST))))":
                value = os.path.dirname(os.path.abspath(path))
            settings[match.group(1)] = value
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF (detailed placement or later)")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is a final one, which no longer carries the M7 obstructions")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    masters = read_lef([os.path.join(arguments.lef_dir, name) for name in sorted(os.listdir(arguments.lef_dir))
                        if name.endswith(".lef")])
    design = read_def(arguments.def_file)
    settings = read_config(arguments.config)
    units = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    # Outline
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[0] + row[2] * row[4] for row in design["rows"])
    core_y1 = max(row[1] + 270 * units // 1000 for row in design["rows"])
    core_width = (core_x1 - core_x0) / units
    core_height = (core_y1 - core_y0) / units
    ratio = core_width / core_height
    check(core_width > core_height, f"long side east-west: core {core_width:.3f} x {core_height:.3f} um")
    check(abs(ratio / ASPECT_TARGET - 1) <= ASPECT_TOLERANCE,
          f"outline ratio {ratio:.3f} within {ASPECT_TOLERANCE:.0%} of 3:2")

    # Utilization: functional cells without taps, fill and decap, plus macros, over the core; spares apart
    cell_area = 0.0
    macro_area = 0.0
    spare_area = 0.0
    spare_cells = 0
    spare_groups = set()
    unplaced = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            check(False, f"master {component['master']} of {name} found in the LEF files")
            continue
        if component["status"] is None:
            unplaced += 1
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif (master["class"].startswith("CORE WELLTAP") or master["class"].startswith("CORE SPACER")
              or component["master"].startswith(("TAPCELL", "FILLER", "DECAP"))):
            continue
        elif name.startswith(SPARE_PREFIX):
            spare_area += area
            spare_cells += 1
            spare_groups.add(name[len(SPARE_PREFIX):].split("_")[0])
        else:
            cell_area += area
    core_area = core_width * core_height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    within = UTILIZATION_TARGET - UTILIZATION_BELOW <= utilization <= UTILIZATION_TARGET + UTILIZATION_ABOVE
    window = f"within -{UTILIZATION_BELOW}/+{UTILIZATION_ABOVE} points of {UTILIZATION_TARGET}%"
    check(unplaced == 0, f"every instance placed ({unplaced} not)")
    if spare_cells:
        check(within, f"functional utilization {utilization:.2f}% (cells {cell_area:.1f} um2 without the spares, "
                      f"macros {macro_area:.1f} um2) {window}")
        share = 100.0 * spare_area / cell_area
        added = 100.0 * spare_area / core_area
        check(SPARE_SHARE_LOW <= share <= SPARE_SHARE_HIGH,
              f"spare cells {spare_area:.1f} um2 ({spare_cells} cells in {len(spare_groups)} groups), "
              f"{share:.2f}% of the functional cell area within {SPARE_SHARE_LOW}% to {SPARE_SHARE_HIGH}%, "
              f"adding {added:.2f} points (utilization {utilization + added:.2f}% with them)")
    else:
        check(within, f"utilization {utilization:.2f}% (cells {cell_area:.1f} um2, macros {macro_area:.1f} um2) "
                      f"{window}")
        print(f"INFO no spare cells (no instance named {SPARE_PREFIX}*)")

    # Macros: orientation, keep-out on the pin side, flush edges, keep-outs free of cells
    halo = round(HALO_UM * units)
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    check(len(macros) == 10, f"ten macros ({len(macros)} found)")
    hard_blockages = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    keepouts = []
    for name, component in sorted(macros.items()):
        expected = next((orient for pattern, orient in MACRO_PLAN.items() if re.fullmatch(pattern, name)), None)
        check(expected is not None and component["orient"] == expected,
              f"{name} orientation {component['orient']} (plan {expected})")
        check(component["status"] == "FIXED", f"{name} fixed")
        width, height = masters[component["master"]]["size"]
        x0, y0 = component["location"]
        x1, y1 = x0 + round(width * units), y0 + round(height * units)
        pins_east = component["orient"] in ("FN", "S")
        strip = (x1, y0, x1 + halo, y1) if pins_east else (x0 - halo, y0, x0, y1)
        covered = any(b[0] <= strip[0] and b[1] <= strip[1] and b[2] >= strip[2] and b[3] >= strip[3]
                      for b in hard_blockages)
        check(covered, f"{name} has a {HALO_UM:g} um keep-out on its {'east' if pins_east else 'west'} pin side")
        keepouts.append(strip)
        if re.match(FLUSH_NORTH, name):
            check(y1 == core_y1, f"{name} flush with the north core edge")
        if re.match(FLUSH_EAST, name):
            check(x1 == core_x1, f"{name} flush with the east core edge")
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"], {})
        if name in macros or component["location"] is None or master.get("class", "").startswith("CORE WELLTAP"):
            continue
        width, height = master["size"]
        x0, y0 = component["location"]
        x1, y1 = x0 + round(width * units), y0 + round(height * units)
        for kx0, ky0, kx1, ky1 in keepouts:
            if x0 < kx1 and x1 > kx0 and y0 < ky1 and y1 > ky0:
                intruders.append(name)
    check(not intruders, f"no cell inside a pin-side keep-out ({len(intruders)} found: {intruders[:3]})")

    # Pins by edge
    misplaced = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    for name, pin in signal_pins.items():
        if pin["location"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        bx0, by0, bx1, by1 = pin["box"]
        edges = {"west": x + bx0 <= die_x0, "east": x + bx1 >= die_x1,
                 "south": y + by0 <= die_y0, "north": y + by1 >= die_y1}
        edge = next((side for side, touches in edges.items() if touches), None)
        wanted = next((side for pattern, side in PIN_EDGES if re.match(pattern, name)), None)
        if edge != wanted:
            misplaced.append(f"{name} on {edge}, wanted {wanted}")
    check(not misplaced, f"pin sides ({len(signal_pins)} signal pins): " + ", ".join(misplaced[:5]))
    counts = defaultdict(int)
    for name in signal_pins:
        counts[next((side for pattern, side in PIN_EDGES if re.match(pattern, name)), None)] += 1
    check(dict(counts) == PIN_COUNTS, f"pins by edge {dict(counts)} (plan {PIN_COUNTS})")
    clock = design["pins"].get("clk_core", {}).get("location")
    middle = (core_x0 + core_x1) / 2
    check(clock is not None and abs(clock[0] - middle) <= 0.05 * (core_x1 - core_x0),
          "clk_core within 5% of the middle of the south edge")

    # Scan chains, followed from scan_in through SI and QN (and the lockup latch)
    net_of_pin = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of_pin[(inst, pin)] = net
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDF")}
    spare_flops = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    seen = set()
    lengths = []
    spares_per_chain = []
    broken = []
    def next_in_chain(net, k):
        """What the shift data reaches from a net, through buffers and inverter pairs that repair may have added."""
        frontier = [(net, False)]
        for _ in range(6):
            following = []
            for current, inverted in frontier:
                connections = design["nets"].get(current, [])
                if ("PIN", f"scan_out[{k}]") in connections and not inverted:
                    return "end", None
                for inst, pin in connections:
                    if inst == "PIN":
                        continue
                    master = design["components"][inst]["master"]
                    if pin == "SI" and inst in scan_flops and not inverted:
                        return "flop", inst
                    if pin == "D" and master.startswith("DLL") and not inverted:
                        return "latch", inst
                    if pin == "A" and master.startswith(("BUF", "HB")):
                        following.append((net_of_pin.get((inst, "Y")), inverted))
                    if pin == "A" and master.startswith("INV"):
                        following.append((net_of_pin.get((inst, "Y")), not inverted))
            frontier = [item for item in following if item[0]]
        return None, None

    for k in range(CHAINS):
        net = net_of_pin.get(("PIN", f"scan_in[{k}]"))
        length = 0
        spares = 0
        ended = False
        for _ in range(len(scan_flops) + 2):
            kind, inst = next_in_chain(net, k) if net else (None, None)
            if kind == "end":
                ended = True
                break
            if kind == "flop" and inst not in seen:
                seen.add(inst)
                length += 1
                spares += inst in spare_flops
                net = net_of_pin.get((inst, "QN"))
            elif kind == "latch":
                net = net_of_pin.get((inst, "Q"))
            else:
                break
        lengths.append(length)
        spares_per_chain.append(spares)
        if not ended:
            broken.append(k)

    check(not broken, f"all {CHAINS} chains run from scan_in to scan_out (broken: {broken})")
    balanced = max(lengths) - min(lengths) <= 1
    if spare_flops:
        chained_spares = len(seen & spare_flops)
        check(seen == scan_flops, f"every scan flop in a chain ({len(seen)} of {len(scan_flops)}, "
                                  f"spare {chained_spares} of {len(spare_flops)})")
        check(balanced, f"chains balanced within one flop, spares included: {min(lengths)} to {max(lengths)} "
                        f"({min(spares_per_chain)} to {max(spares_per_chain)} of them spare)")
    else:
        check(seen == scan_flops, f"every scan flop in a chain ({len(seen)} of {len(scan_flops)})")
        check(balanced, f"chains balanced within one flop: {min(lengths)} to {max(lengths)}")

    # Flow settings
    check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
          f"signal routing on M2 to M7 over the cells' M1 "
          f"({settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')})")
    check(settings.get("CORE_TARGET_UTILIZATION") == "52" and settings.get("CORE_ASPECT") == "1.5",
          "flow sizes the core for 52% at 3:2")
    check("DFFHQx4" in settings.get("DONT_USE_CELLS", ""), "DFFHQx4 kept out, since it has no scan twin")

    # M7 reservation, and no supply shape on a reserved track
    start, count, step = design["tracks"][("M7", "X")]
    reserved = [start + step * index for index in range(0, count, 3)]
    obstructions = [box for kind, box in design["blockages"] if kind == "M7"]
    full_height = {(box[0] + box[2]) // 2 for box in obstructions if box[1] <= die_y0 and box[3] >= die_y1}
    missing = [x for x in reserved if x not in full_height]
    if arguments.routed:
        print(f"SKIP every third M7 track reserved over the die ({len(reserved)} tracks): a final DEF carries no "
              f"routing obstructions, so check_routing_layers.py holds those tracks free of metal instead")
    else:
        check(not missing and len(obstructions) == len(reserved),
              f"every third M7 track reserved over the die ({len(reserved)} tracks, {len(obstructions)} "
              f"obstructions, {len(missing)} missing)")
    half = {x: (x - step // 4, x + step // 4) for x in reserved}
    touching = 0
    for layer, width, coordinates, via in design["special"]:
        boxes = []
        if via and via in design["vias"]:
            x, y = (int(value) for value in coordinates[-1])
            boxes = [(x + a, y + b, x + c, y + d) for a, b, c, d in via_layer_boxes(design["vias"][via], "M7")]
        elif layer == "M7" and len(coordinates) >= 2 and not via:
            (xa, ya), (xb, yb) = coordinates[0], coordinates[1]
            xa, ya = int(xa), int(ya)
            xb = xa if xb == "*" else int(xb)
            yb = ya if yb == "*" else int(yb)
            boxes = [(min(xa, xb) - width // 2, min(ya, yb), max(xa, xb) + width // 2, max(ya, yb))]
        for x0, _, x1, _ in boxes:
            low = math.floor((x0 - start) / step / 3) * 3
            for index in range(max(low, 0), low + int((x1 - x0) / step) + 6, 3):
                track = start + index * step
                if index < count and half.get(track) and x0 < half[track][1] and x1 > half[track][0]:
                    touching += 1
    check(touching == 0, f"no supply shape on a reserved M7 track ({touching} found)")

    print(f"pscch floorplan check: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
