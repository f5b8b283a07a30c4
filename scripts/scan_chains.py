#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write what the shift simulation expects."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAIN_COUNT = 16
SPARE_PREFIX = "spare_"
CLOCK_PORTS = ("clk_core", "clk_cfg")
LEF_NAMES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef",
             "fakeregfile_128x64.lef", "fakeram7_256x32.lef"]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;\s*$")


def output_pins(lef_dir):
    outputs = defaultdict(set)
    for name in LEF_NAMES:
        macro = None
        pin = None
        for line in (lef_dir / name).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def read_statements(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # Escaped names end at white space and may hold ';', so split on ';' only outside them.
    statement = []
    escaped = False
    for char in text:
        if escaped:
            statement.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            statement.append(char)
            continue
        statement.append(char)
        if char == ";":
            yield "".join(statement).strip()
            statement = []


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.conflicts = []
        aliases = {}
        for statement in read_statements(path):
            assign = ASSIGN.match(statement)
            if assign:
                aliases[clean(assign.group(1))] = clean(assign.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if cell not in outputs:
                continue
            self.cells[name] = cell
            connections = {pin: clean(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin in outputs[cell]:
                    if net in self.driver:
                        self.conflicts.append(f"net {net} driven by {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.aliases = aliases
        self.outputs = outputs
        for port, net in aliases.items():
            if port in self.driver:
                self.conflicts.append(f"{port} driven by {self.driver[port][0]} and by net {net}")

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def output_net(self, name):
        for pin, net in self.pins[name].items():
            if pin in self.outputs[self.cells[name]]:
                return net
        return None


def kind(cell):
    for prefix, label in (("SDF", "scan_flop"), ("DLL", "latch"), ("DHL", "latch"), ("ICG", "clock_gate"),
                          ("INV", "inverter"), ("BUF", "buffer"), ("HB", "buffer")):
        if cell.startswith(prefix):
            return label
    return "other"


def clock_domains(netlist):
    """Clock port of every flop and latch, traced through clock gates, buffers and inverters."""
    names = defaultdict(list)
    for alias in netlist.aliases:
        names[netlist.resolve(alias)].append(alias)
    domains = defaultdict(set)
    for clock in CLOCK_PORTS:
        frontier = [clock]
        seen = set(frontier)
        while frontier:
            next_nets = []
            for net in frontier:
                for name, pin in [load for alias in [net] + names[net] for load in netlist.loads[alias]]:
                    label = kind(netlist.cells[name])
                    if label in ("scan_flop", "latch") and pin == "CLK":
                        domains[name].add(clock)
                        continue
                    if (label == "clock_gate" and pin == "CLK") or (label in ("buffer", "inverter") and pin == "A"):
                        output = netlist.output_net(name)
                        output = output and netlist.resolve(output)
                        if output and output not in seen:
                            seen.add(output)
                            next_nets.append(output)
            frontier = next_nets
    return {name: "/".join(sorted(clocks)) for name, clocks in domains.items()}


def trace_chain(netlist, index):
    net = netlist.resolve(f"scan_out[{index}]")
    cells = []
    flop_count = 0
    inversions = 0
    while net != f"scan_in[{index}]":
        if net not in netlist.driver:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                raise ValueError(f"chain {index} starts at {net}")
            raise ValueError(f"chain {index}: net {net} has no driver after {flop_count} flops")
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        label = kind(cell)
        if label == "scan_flop" and pin == "QN":
            cells.append((name, "flop"))
            flop_count += 1
            inversions += 1
            net = netlist.pins[name].get("SI")
        elif label == "latch" and pin == "Q":
            cells.append((name, "latch"))
            net = netlist.pins[name].get("D")
        elif label in ("buffer", "inverter"):
            inversions += label == "inverter"
            net = netlist.pins[name].get("A")
        else:
            raise ValueError(f"chain {index}: {cell} {name} ({pin}) lies on the shift path")
        if net is None:
            raise ValueError(f"chain {index}: {name} has an open scan input")
        net = netlist.resolve(net)
        if len(cells) > len(netlist.cells):
            raise ValueError(f"chain {index} loops")
    cells.reverse()
    return cells, inversions


def enable_inversions(netlist, flop):
    net = netlist.resolve(netlist.pins[flop].get("SE", ""))
    inversions = 0
    while net != "scan_en":
        if net not in netlist.driver:
            raise ValueError(f"{flop}: SE net {net} does not come from scan_en")
        name, _ = netlist.driver[net]
        label = kind(netlist.cells[name])
        if label not in ("buffer", "inverter"):
            raise ValueError(f"{flop}: SE passes {netlist.cells[name]} {name}")
        inversions += label == "inverter"
        net = netlist.resolve(netlist.pins[name]["A"])
    return inversions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef-dir", type=Path, required=True)
    parser.add_argument("--hex", type=Path, required=True, help="chain lengths and polarities for $readmemh")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, output_pins(args.lef_dir))
    scan_flops = {name for name, cell in netlist.cells.items() if kind(cell) == "scan_flop"}
    spare_flops = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    domains = clock_domains(netlist)
    problems = list(netlist.conflicts)
    chains = []
    for index in range(CHAIN_COUNT):
        try:
            chains.append(trace_chain(netlist, index))
        except ValueError as error:
            problems.append(str(error))
            chains.append(([], 0))
    flop_lists = [[name for name, role in cells if role == "flop"] for cells, _ in chains]

    # Every scan flop on exactly one chain
    owner = {}
    for index, flops in enumerate(flop_lists):
        for flop in flops:
            if flop in owner:
                problems.append(f"{flop} lies on chains {owner[flop]} and {index}")
            owner[flop] = index
    missing = sorted(scan_flops - owner.keys())
    if missing and spare_flops:
        problems.append(f"{len(missing)} scan flops on no chain ({len(spare_flops.intersection(missing))} spare), "
                        f"first {missing[0]}")
    elif missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    lengths = [len(flops) for flops in flop_lists]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    # Shift enable must reach every scan flop without inversion
    for flop in sorted(scan_flops):
        try:
            if enable_inversions(netlist, flop) % 2:
                problems.append(f"{flop}: SE inverted from scan_en")
        except ValueError as error:
            problems.append(str(error))

    unclocked = sorted(flop for flop in scan_flops if flop not in domains)
    if unclocked:
        problems.append(f"{len(unclocked)} scan flops take no clock from {' or '.join(CLOCK_PORTS)}, first {unclocked[0]}")

    # Lockup latches and clock changes along each chain
    # A lockup latch must run on the clock of the flop ahead of it, because it holds that
    # flop's bit while the flop of the other clock, which may be clocked late, still samples.
    crossings = []
    for index, (cells, _) in enumerate(chains):
        found = []
        position = 0
        previous = None
        latch = None
        for name, role in cells:
            if role == "latch":
                latch = name
                continue
            position += 1
            if previous is not None:
                before, after = domains.get(previous, "none"), domains.get(name, "none")
                if latch is not None:
                    found.append((latch, position - 1, before, after))
                    if domains.get(latch, "none") != before:
                        problems.append(f"chain {index}: latch {latch} runs on {domains.get(latch, 'no clock')}, "
                                        f"the flop ahead of it on {before}")
                elif before != after:
                    problems.append(f"chain {index}: {previous} ({before}) shifts into {name} ({after}) "
                                    f"without a lockup latch")
            elif latch is not None:
                problems.append(f"chain {index}: latch {latch} sits between scan_in[{index}] and the first flop")
            previous = name
            latch = None
        if latch is not None:
            problems.append(f"chain {index}: latch {latch} sits between the last flop and scan_out[{index}]")
        crossings.append(found)

    # Summary
    # Spare counts appear only when the netlist has spare flops: the reports of releases 1.0 to 1.3
    # are committed views and are compared byte for byte.
    def flop_count(flops):
        if not spare_flops:
            return f"{len(flops)} flops"
        return f"{len(flops)} flops ({len(spare_flops.intersection(flops))} spare)"

    spare_total = f" ({len(spare_flops)} spare)" if spare_flops else ""
    lines = [f"{len(scan_flops)} scan flops{spare_total}, {len(netlist.cells)} cells"]
    for index, ((cells, inversions), flops) in enumerate(zip(chains, flop_lists)):
        if not flops:
            lines.append(f"chain {index:2d}: not traced")
            continue
        polarity = "inverted" if inversions % 2 else "true"
        lines.append(f"chain {index:2d}: {flop_count(flops)}, {inversions} inversions ({polarity}), "
                     f"{len(cells) - len(flops)} latches, {flops[0]} .. {flops[-1]}")
    lines += [f"problem: {text}" for text in problems[:50]]
    if len(problems) > 50:
        lines.append(f"problem: {len(problems) - 50} more")
    summary = list(lines)

    # Each chain in shift order, flop positions counted from scan_in
    for index, ((cells, inversions), flops) in enumerate(zip(chains, flop_lists)):
        lines += ["", f"chain {index:2d}"]
        if not flops:
            lines.append("not traced")
            continue
        polarity = "inverted" if inversions % 2 else "true"
        lines.append(f"scan_in[{index}] to scan_out[{index}], {flop_count(flops)}, {inversions} inversions "
                     f"({polarity})")
        runs = []
        for position, flop in enumerate(flops, 1):
            domain = domains.get(flop, "none")
            if runs and runs[-1][0] == domain:
                runs[-1][2] = position
            else:
                runs.append([domain, position, position])
        lines.append("clocks: " + ", ".join(f"{domain} flops {first} to {last}" for domain, first, last in runs))
        for latch, position, before, after in crossings[index]:
            lines.append(f"lockup latch {latch} ({netlist.cells[latch]}, {domains.get(latch, 'no clock')}) "
                         f"between flops {position} ({before}) and {position + 1} ({after})")
        if not crossings[index]:
            lines.append("lockup latch: none")
        position = 0
        for name, role in cells:
            if role == "latch":
                lines.append(f"{'latch':>5}  {name}  {domains.get(name, 'none')}")
                continue
            position += 1
            lines.append(f"{position:5d}  {name}  {domains.get(name, 'none')}")

    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(summary))
    print(f"shift order of every chain in {args.report}")

    # One line a chain, {length[15:0], inverted}, then the terminator
    with args.hex.open("w") as handle:
        for (_, inversions), flops in zip(chains, flop_lists):
            handle.write(f"{len(flops):04x}{inversions % 2:04x}\n")
        handle.write("ffffffff\n")

    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
