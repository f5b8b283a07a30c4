#!/usr/bin/env python3
"""Holds the spare cells of a placed or final pscch_top layout to release 1.4's plan, or to a fix's used list."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

CHAINS = 16
COVER_UM = 25.0
AREA_SHARE_PERCENT = (1.0, 2.0)
CLOCK_PORT = "clk_core"
SCAN_ENABLE_PORT = "scan_en"
SUPPLIES = ("VDD", "VSS")

# One group, by function, masters in the order of the names
GROUP = [
    ("inv", ["INVx2_ASAP7_75t_R"] * 2 + ["INVx2_ASAP7_75t_L"] * 2),
    ("buf", ["BUFx4_ASAP7_75t_R"]),
    ("nand2", ["NAND2x1_ASAP7_75t_R"] * 3),
    ("nor2", ["NOR2x1_ASAP7_75t_R"] * 3),
    ("and2", ["AND2x2_ASAP7_75t_R"]),
    ("or2", ["OR2x2_ASAP7_75t_R"]),
    ("aoi22", ["AOI22x1_ASAP7_75t_R"] * 2),
    ("oai22", ["OAI22x1_ASAP7_75t_R"] * 2),
    ("xor2", ["XOR2x1_ASAP7_75t_R"]),
    ("xnor2", ["XNOR2x1_ASAP7_75t_R"]),
    ("sdff", ["SDFHx1_ASAP7_75t_R"] * 2),
    ("tielo", ["TIELOx1_ASAP7_75t_R"] * 2),
]
PLAN = {f"{function}_{index}": master for function, masters in GROUP for index, master in enumerate(masters, 1)}
FLOP = "sdff"
TIE = "tielo"
SPARE_NAME = re.compile(r"spare_g(\d{2,})_([a-z0-9]+)_(\d+)")
NOT_FUNCTIONAL = ("TAPCELL", "FILLER", "DECAP")

failures = []


class InputError(Exception):
    pass


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def summary():
    print(f"pscch spare check: {len(failures)} failed")
    return 1 if failures else 0


def unescape(name):
    return name.replace("\\", "")


def listed(items, limit=5):
    items = sorted(items)
    text = ", ".join(str(item) for item in items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


# LEF: class, size and signal pins of the masters

def read_lef(lef_dir):
    if not os.path.isdir(lef_dir):
        raise InputError(f"no LEF folder {lef_dir}")
    paths = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir)) if name.endswith(".lef")]
    if not paths:
        raise InputError(f"no LEF file in {lef_dir}")
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "pins": {}}
                elif not name:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif not pin and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif not pin and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF: components, pins and the connections of every net

def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise InputError(f"no {name} section in {path}")
    return match.group(1)


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise InputError(f"no UNITS in {path}")
    design = {"units": int(units.group(1)), "components": {}, "nets": {}, "special": {}, "inputs": set()}

    for entry in section(text, "COMPONENTS", path).split(";"):
        words = entry.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            raise InputError(f"component entry does not parse: {' '.join(words)[:80]}")
        component = {"master": words[2], "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
        design["components"][unescape(words[1])] = component

    # Connections come before the first property; the routing after it holds points that look like them
    for name, target in (("NETS", "nets"), ("SPECIALNETS", "special")):
        for entry in section(text, name, path).split(";\n"):
            words = entry.split()
            if not words:
                continue
            if len(words) < 2 or words[0] != "-":
                raise InputError(f"{name} entry does not parse: {' '.join(words)[:80]}")
            head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            design[target][unescape(words[1])] = [(unescape(inst), unescape(pin)) for inst, pin in connections
                                                  if inst != "*"]
    if not design["components"] or not design["nets"]:
        raise InputError(f"no components or no nets in {path}")

    # Input ports drive their nets; without a PINS section no net counts as driven from a port
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if pins:
        for name, direction in re.findall(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", pins.group(1), re.M):
            if direction == "INPUT":
                design["inputs"].add(unescape(name))
    return design


# Database report: name, master, dont_touch, status, VDD net, VSS net

def read_database(path):
    if not os.path.isfile(path):
        raise InputError(f"no database report {path}")
    cells = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 6 or words[2] not in ("0", "1"):
                raise InputError(f"database report line {number} does not parse: {line.strip()[:80]}")
            name, master, dont_touch, status, vdd, vss = words
            cells[name] = {"master": master, "dont_touch": dont_touch == "1", "status": status,
                           "VDD": vdd, "VSS": vss}
    if not cells:
        raise InputError(f"database report {path} lists no spare")
    return cells


# Used list: instance, master, the fix's gate it implements and its distance in um

def read_used(path):
    if not os.path.isfile(path):
        raise InputError(f"no used-spare list {path}")
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                distance = float(words[3]) if len(words) == 4 else None
            except ValueError:
                distance = None
            if distance is None or not math.isfinite(distance) or distance < 0 or words[2] == "-":
                raise InputError(f"used-spare list line {number} does not parse: {line.strip()[:80]}")
            name, master, gate, _ = words
            if name in used:
                raise InputError(f"used-spare list line {number} names {name} again")
            used[name] = {"master": master, "gate": gate, "distance": distance}
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--database", required=True, help="spare report of the same layout's database")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--list", help="write the spare list for hand-off here")
    parser.add_argument("--used", help="spares a metal-only fix has taken into use")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef_dir)
        design = read_def(arguments.def_file)
        database = read_database(arguments.database)
        used = read_used(arguments.used) if arguments.used else None
    except (InputError, OSError, ValueError, IndexError) as error:
        check(False, f"inputs read: {error}")
        return summary()

    units = design["units"]
    components = design["components"]
    unknown = {component["master"] for component in components.values() if component["master"] not in masters}
    check(not unknown, "every master of the DEF found in the LEF files"
          + (f" ({len(unknown)} not: {listed(unknown)})" if unknown else ""))
    if unknown:
        return summary()

    net_of_pin = {}
    for nets in (design["special"], design["nets"]):
        for net, connections in nets.items():
            for inst, pin in connections:
                net_of_pin[(inst, pin)] = net

    def connections_of(net):
        return design["nets"].get(net) or design["special"].get(net) or []

    def pins_of(inst, direction):
        pins = masters[components[inst]["master"]]["pins"]
        return sorted(pin for pin, info in pins.items()
                      if info["direction"] == direction and info["use"] not in ("POWER", "GROUND"))

    def area(inst):
        width, height = masters[components[inst]["master"]]["size"]
        return width * height

    # Spares by group and function
    spares = {}
    misnamed = []
    groups = defaultdict(dict)
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            misnamed.append(name)
            continue
        group, function, index = int(match.group(1)), match.group(2), int(match.group(3))
        spares[name] = {"group": group, "function": function, "master": component["master"]}
        groups[group][f"{function}_{index}"] = component["master"]
    check(bool(spares), f"spare cells in the DEF ({len(spares)} found)")
    if not spares:
        return summary()
    check(not misnamed, "every spare named spare_gNN_function_K"
          + (f" ({len(misnamed)} not: {listed(misnamed)})" if misnamed else ""))

    last = max(groups)
    gaps = [f"g{number:02d}" for number in range(1, last + 1) if number not in groups]
    check(not gaps, f"spare groups numbered g01 to g{last:02d} without a gap ({len(groups)} groups; "
                    f"group missing: {listed(gaps) or 'none'})")
    incomplete = {}
    for group, members in sorted(groups.items()):
        problems = [f"{cell} missing" for cell in PLAN if cell not in members]
        problems += [f"{cell} not planned" for cell in members if cell not in PLAN]
        problems += [f"{cell} is {members[cell]}" for cell in PLAN if cell in members and members[cell] != PLAN[cell]]
        if problems:
            incomplete[group] = problems
    check(not incomplete, f"every spare group whole, with the {len(PLAN)} planned cells and masters "
                          f"({len(groups) - len(incomplete)} of {len(groups)} whole" +
          "".join(f"; g{group:02d}: {listed(problems, 3)}" for group, problems in list(incomplete.items())[:3]) + ")")
    whole = sorted(group for group in groups if group not in incomplete)

    for function, planned in GROUP:
        found = defaultdict(int)
        for spare in spares.values():
            if spare["function"] == function:
                found[spare["master"]] += 1
        wanted = defaultdict(int)
        for master in planned:
            wanted[master] += len(groups)
        masters_text = ", ".join(f"{count} {master}" for master, count in sorted(found.items()))
        check(dict(found) == dict(wanted), f"spare {function}: {sum(found.values())} cells, {len(planned)} in each "
                                           f"of {len(groups)} groups ({masters_text or 'none'})")
    unplanned = {spare["function"] for spare in spares.values()} - {function for function, _ in GROUP}
    check(not unplanned, f"no spare of an unplanned function ({listed(unplanned) or 'none'})")

    spare_area = sum(area(name) for name in spares)
    flops = sorted(name for name, spare in spares.items() if spare["function"] == FLOP)
    functional = [name for name, component in components.items()
                  if name not in spares and masters[component["master"]]["class"].split()[:1] == ["CORE"]
                  and not component["master"].startswith(NOT_FUNCTIONAL)]
    functional_area = sum(area(name) for name in functional)
    share = 100.0 * spare_area / functional_area if functional_area else 0.0
    low, high = AREA_SHARE_PERCENT
    check(low <= share <= high, f"spare area {spare_area:.3f} um2 in {len(groups)} groups ({len(spares)} cells, "
                                f"{len(flops)} spare flops) is {share:.2f}% of the functional standard-cell area "
                                f"({functional_area:.3f} um2 in {len(functional)} cells), within {low} to {high}%")

    # Database against the DEF
    only_def = sorted(set(spares) - set(database))
    only_database = sorted(set(database) - set(spares))
    other_master = sorted(name for name in spares if name in database
                          and database[name]["master"] != spares[name]["master"])
    check(not (only_def or only_database or other_master),
          f"database report lists the DEF's {len(spares)} spares with their masters "
          f"(only in the DEF: {listed(only_def) or 'none'}; only in the database: {listed(only_database) or 'none'}; "
          f"other master: {listed(other_master) or 'none'})")

    # What drives each spare input
    def tie_of(net, group):
        drivers = [(inst, pin) for inst, pin in connections_of(net)
                   if inst in components and pin in pins_of(inst, "OUTPUT")]
        own = [inst for inst, pin in drivers if inst in spares and spares[inst]["function"] == TIE
               and spares[inst]["group"] == group and pin == "L"]
        return own[0] if len(drivers) == 1 and own else None

    def drivers_of(net):
        return [(inst, pin) for inst, pin in design["nets"].get(net, [])
                if (inst == "PIN" and pin in design["inputs"])
                or (inst in components and pin in pins_of(inst, "OUTPUT"))]

    def kind_of(net, group):
        if net and tie_of(net, group):
            return "own tie"
        drivers = drivers_of(net) if net else []
        if len(drivers) != 1:
            return "other"
        inst, _ = drivers[0]
        if inst != "PIN" and components[inst]["master"].startswith("TIE"):
            return "tie"
        return "functional"

    kinds = {}
    for name, spare in sorted(spares.items()):
        if spare["function"] == TIE:
            continue
        inputs = ["D"] if spare["function"] == FLOP else pins_of(name, "INPUT")
        kinds[name] = {pin: kind_of(net_of_pin.get((name, pin)), spare["group"]) for pin in inputs}

    def pin_text(name, pin):
        return f"{name}/{pin} on {net_of_pin.get((name, pin)) or 'no net'}"

    # Used spares against the list
    chosen = set(used or {})
    unlisted_use = set()
    if used is not None:
        unlisted_use = {name for name, pins in kinds.items() if name not in chosen and "functional" in pins.values()}
        present = sorted(name for name in chosen if name in spares and spares[name]["function"] != TIE)
        absent = sorted(name for name in chosen if name not in spares)
        used_flops = [name for name in present if spares[name]["function"] == FLOP]
        check(not absent, f"every listed spare in the layout ({len(used)} listed, {len(present) - len(used_flops)} "
                          f"gates and {len(used_flops)} flops; not in the layout: {listed(absent) or 'none'})")
        other_master = [f"{name} is {spares[name]['master']}, listed {used[name]['master']}"
                        for name in sorted(chosen) if name in spares and spares[name]["master"] != used[name]["master"]]
        check(not other_master, f"every listed spare of its listed master "
                                f"(other master: {listed(other_master) or 'none'})")
        listed_ties = sorted(name for name in chosen if name in spares and spares[name]["function"] == TIE)
        check(not listed_ties, f"no tie cell listed as used (ties listed: {listed(listed_ties) or 'none'})")
        implementers = defaultdict(list)
        for name, entry in used.items():
            implementers[entry["gate"]].append(name)
        twice = [f"{gate} by {' and '.join(sorted(names))}" for gate, names in implementers.items() if len(names) > 1]
        check(not twice, f"every gate of the fix implemented by one spare "
                         f"({len(implementers)} gates; named twice: {listed(twice) or 'none'})")

        in_use = [name for name, pins in kinds.items() if "functional" in pins.values()]
        check(not unlisted_use, f"no used spare missing from the list ({len(in_use)} spares with an input on a "
                                f"functional net, {len(present)} listed; missing: {listed(unlisted_use) or 'none'})")
        still_tied = [pin_text(name, pin) for name in present for pin, kind in kinds[name].items()
                      if kind in ("own tie", "tie")]
        check(not still_tied, f"no listed spare still tied ({len(present)} listed; "
                              f"input on a tie: {listed(still_tied) or 'none'})")
        functional_pins = sum(1 for name in present for kind in kinds[name].values() if kind == "functional")
        loose = [pin_text(name, pin) for name in present for pin, kind in kinds[name].items() if kind == "other"]
        check(not loose, f"every input of a used spare driven by one functional cell or input port "
                         f"({functional_pins} pins; undriven, on a rail or with several drivers: "
                         f"{listed(loose) or 'none'})")

    # Free spares on the group's own ties
    scope = "" if used is None else "free "
    free = sorted(name for name in spares if name not in chosen and name not in unlisted_use)
    tied = 0
    off_tie = []
    for name in free:
        for pin, kind in kinds.get(name, {}).items():
            if kind == "own tie":
                tied += 1
            else:
                off_tie.append(pin_text(name, pin))
    check(not off_tie, f"every {scope}spare gate input and spare flop D on a tie net of its own group "
                       f"({tied} pins; not on a tie: {listed(off_tie) or 'none'})")

    # Free gate outputs open
    outputs = 0
    driving = []
    for name in free:
        spare = spares[name]
        if spare["function"] in (FLOP, TIE):
            continue
        for pin in pins_of(name, "OUTPUT"):
            outputs += 1
            net = net_of_pin.get((name, pin))
            others = [connection for connection in connections_of(net) if connection != (name, pin)] if net else []
            if others:
                driving.append(f"{name}/{pin} drives {net}")
    check(not driving, f"every {scope}spare gate output open ({outputs} outputs; driving: {listed(driving) or 'none'})")

    # Database: supplies, dont_touch, placement
    in_database = sorted(name for name in spares if name in database)
    unsupplied = [f"{name} {supply} on {database[name][supply]}" for name in in_database for supply in SUPPLIES
                  if database[name][supply] != supply]
    check(not unsupplied, f"VDD and VSS on every spare in the database ({len(in_database)} cells; "
                          f"offenders: {listed(unsupplied) or 'none'})")
    free_in_database = [name for name in free if name in database]
    touch_wrong = []
    for name in free_in_database:
        wanted = spares[name]["function"] != FLOP
        if database[name]["dont_touch"] != wanted:
            touch_wrong.append(f"{name} dont_touch {int(database[name]['dont_touch'])}")
    marked = sum(1 for name in free_in_database if database[name]["dont_touch"])
    free_flops = sum(1 for name in free if spares[name]["function"] == FLOP)
    check(not touch_wrong, f"dont_touch on every {scope}spare gate and tie and on no spare flop ({marked} set, "
                           f"{free_flops} flops; wrong: {listed(touch_wrong) or 'none'})")

    # A listed spare with every input still on a tie is reported once, as still tied, and not again here
    if used is not None:
        rewired = [name for name in present if name in database
                   and not all(kind in ("own tie", "tie") for kind in kinds[name].values())]
        still_set = [name for name in rewired if database[name]["dont_touch"]]
        check(not still_set, f"dont_touch cleared on every used spare ({len(rewired)} rewired spares; "
                             f"still set: {listed(still_set) or 'none'})")
    unfirm = [f"{name} {database[name]['status']}" for name in in_database if database[name]["status"] != "FIRM"]
    spread = []
    for group in whole:
        rows = sorted({components[name]["location"][1] for name, spare in spares.items()
                       if spare["group"] == group and components[name]["location"]})
        height = round(masters[PLAN["inv_1"]]["size"][1] * units)
        if len(rows) != 3 or rows[2] - rows[0] != 2 * height:
            spread.append(f"g{group:02d}")
    check(not unfirm and not spread, f"every spare FIRM in the database and each whole group in three adjacent "
                                     f"rows (not FIRM: {listed(unfirm) or 'none'}; "
                                     f"groups spread: {listed(spread) or 'none'})")

    # Scan chains, followed from scan_in through SI and QN, the lockup latch's D and Q, and repair buffers
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}

    def next_in_chain(net, k):
        frontier = [(net, False)]
        for _ in range(6):
            following = []
            for current, inverted in frontier:
                connections = connections_of(current)
                if ("PIN", f"scan_out[{k}]") in connections and not inverted:
                    return "end", None
                for inst, pin in connections:
                    if inst == "PIN" or inst not in components:
                        continue
                    master = components[inst]["master"]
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

    chain_of = {}
    seen = set()
    for k in range(CHAINS):
        net = net_of_pin.get(("PIN", f"scan_in[{k}]"))
        length = 0
        ended = False
        stop = "no net on the port" if not net else None
        while net:
            kind, inst = next_in_chain(net, k)
            if kind == "end":
                ended = True
                break
            if kind == "flop" and inst not in seen:
                seen.add(inst)
                length += 1
                if inst in spares:
                    chain_of[inst] = (k, length)
                net = net_of_pin.get((inst, "QN"))
                stop = f"after {inst}"
            elif kind == "latch":
                net = net_of_pin.get((inst, "Q"))
                stop = f"after {inst}"
            else:
                stop = f"at net {net}"
                break
        on_chain = sum(1 for chain, _ in chain_of.values() if chain == k)
        check(ended, f"scan chain {k}: scan_in[{k}] to scan_out[{k}], {length} flops, {on_chain} spare"
                     + ("" if ended else f", broken {stop}"))
    used_note = "" if used is None else f", {len(used_flops)} used"
    off_chain = [name for name in flops if name not in chain_of]
    check(not off_chain, f"every spare flop on a scan chain ({len(flops) - len(off_chain)} of {len(flops)}{used_note}; "
                         f"off a chain: {listed(off_chain) or 'none'})")

    # Clock and scan enable, traced back to their ports
    def driver_of(net):
        for inst, pin in connections_of(net):
            if inst in components and pin in pins_of(inst, "OUTPUT"):
                return inst, pin
        return None

    def traced_to(net, port):
        for depth in range(64):
            if not net:
                return None
            if ("PIN", port) in connections_of(net):
                return depth
            driver = driver_of(net)
            if not driver:
                return None
            inst, pin = driver
            master = components[inst]["master"]
            if master.startswith("ICG") and pin == "GCLK":
                net = net_of_pin.get((inst, "CLK"))
            elif master.startswith(("BUF", "INV", "HB")) and pin == "Y":
                net = net_of_pin.get((inst, "A"))
            else:
                return None
        return None

    for pin, port, label in (("CLK", CLOCK_PORT, "clocked from"), ("SE", SCAN_ENABLE_PORT, "on the scan enable from")):
        depths = {name: traced_to(net_of_pin.get((name, pin)), port) for name in flops}
        lost = [f"{name}/{pin} on {net_of_pin.get((name, pin)) or 'no net'}"
                for name, depth in depths.items() if depth is None]
        deepest = max((depth for depth in depths.values() if depth is not None), default=0)
        check(not lost, f"every spare flop {label} {port} ({len(flops) - len(lost)} of {len(flops)}{used_note}, "
                        f"up to {deepest} cells from the port; lost: {listed(lost) or 'none'})")

    # Cover: each functional cell's centre within COVER_UM (Manhattan) of a whole group's centre
    def box(name):
        x, y = components[name]["location"]
        width, height = masters[components[name]["master"]]["size"]
        if components[name]["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units, y / units, x / units + width, y / units + height

    # With a used list we measure to the groups still whole and free and only report it, since a group that
    # gave up a spare to the fix is no longer whole
    occupied = {spares[name]["group"] for name in chosen | unlisted_use if name in spares}
    centres = {}
    for group in whole:
        if group in occupied:
            continue
        boxes = [box(name) for name, spare in spares.items()
                 if spare["group"] == group and components[name]["location"]]
        if not boxes:
            continue
        x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        centres[group] = ((x0 + x1) / 2, (y0 + y1) / 2)
    unplaced = [name for name in functional if not components[name]["location"]]
    worst = (-1.0, None, None, None)
    points = sorted(centres.items())
    if points:
        for name in functional:
            if not components[name]["location"]:
                continue
            x0, y0, x1, y1 = box(name)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            distance, group = min((abs(x - cx) + abs(y - cy), group) for group, (cx, cy) in points)
            if distance > worst[0]:
                worst = (distance, name, (x, y), group)
    distance, name, point, group = worst
    if name:
        where = f"worst {name} at ({point[0]:.3f}, {point[1]:.3f}) um, {distance:.2f} um from g{group:02d}"
    else:
        where = "no whole group or no placed functional cell"
    if used is None:
        check(name is not None and distance <= COVER_UM and not unplaced,
              f"{COVER_UM:g} um cover: every functional cell ({len(functional)}) within {COVER_UM:g} um of a whole "
              f"group's centre ({len(centres)} groups), {where}"
              + (f"; unplaced: {listed(unplaced)}" if unplaced else ""))
    else:
        print(f"INFO {COVER_UM:g} um cover over the {len(centres)} of {len(groups)} groups whose cells are all free, "
              f"{where}" + (f"; unplaced: {listed(unplaced)}" if unplaced else "") +
              f" (reported, not held, since a group with a used spare is no longer whole)")

    # Hand-off list
    if arguments.list:
        gate_column = "" if used is None else " gate"
        gate_note = "" if used is None else "; gate of the fix a used spare implements, - when free"
        with open(arguments.list, "w") as handle:
            handle.write(f"# spare cells of {os.path.basename(arguments.def_file)}: instance function master group "
                         f"x_um y_um chain position{gate_column} (lower-left corner; chain and position from scan_in, "
                         f"flops only{gate_note})\n")
            for name, spare in sorted(spares.items(), key=lambda item: (item[1]["group"], item[0])):
                location = components[name]["location"]
                x, y = (f"{value / units:.3f}" for value in location) if location else ("-", "-")
                chain, position = (str(value) for value in chain_of[name]) if name in chain_of else ("-", "-")
                gate = "" if used is None else " " + (used[name]["gate"] if name in used else "-")
                handle.write(f"{name} {spare['function']} {spare['master']} g{spare['group']:02d} {x} {y} "
                             f"{chain} {position}{gate}\n")
        print(f"spare list: {len(spares)} cells written to {arguments.list}")

    return summary()


if __name__ == "__main__":
    sys.exit(main())
