#!/usr/bin/env python3
"""Write an ECO's gates from the netlist of its gate module, with each port joined to the layout."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Netlist, output_pins  # noqa: E402

BOUNDARY = ("DFF", "SDF", "DLL", "DHL", "ICG", "TIE", "fake")


def read_ports(path):
    joins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 3 or words[1] not in ("pop_n", "register", "target", "spare_flop", "d_net", "spare_target"):
            sys.exit(f"{path}:{number}: unreadable line")
        joins[words[0]] = words[1:]
    return joins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef-dir", type=Path, required=True)
    parser.add_argument("--ports", type=Path, required=True, help="what each module port joins in the layout")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    outputs = output_pins(args.lef_dir)
    netlist = Netlist(args.netlist, outputs)
    if netlist.conflicts:
        sys.exit("\n".join(netlist.conflicts))
    joins = read_ports(args.ports)

    # Every gate of the module, in order from its inputs
    for name, cell in netlist.cells.items():
        if cell.startswith(BOUNDARY):
            sys.exit(f"the gate module holds {name} ({cell}); it may hold plain gates only")
    used = {netlist.resolve(net) for pins in netlist.pins.values() for net in pins.values()}
    targets = [(port, words) for port, words in joins.items() if words[0] in ("target", "spare_target")]
    sources = {port: words for port, words in joins.items() if words[0] not in ("target", "spare_target")}
    for port in sources:
        if netlist.resolve(port) in netlist.driver:
            sys.exit(f"{port} is driven inside the module but joined as a source")
    for port, _ in targets:
        if netlist.resolve(port) not in netlist.driver and netlist.resolve(port) not in sources:
            sys.exit(f"nothing in the module drives {port}")
    unjoined = [net for net in used if net not in netlist.driver and net not in sources]
    if unjoined:
        sys.exit("module inputs without a join: " + " ".join(sorted(unjoined)))

    produced = set(sources)
    ordered = []
    pending = list(netlist.cells)
    while pending:
        progress = False
        for name in list(pending):
            cell = netlist.cells[name]
            inputs = [netlist.resolve(n) for p, n in netlist.pins[name].items() if p not in outputs[cell]]
            if all(n in produced for n in inputs):
                ordered.append(name)
                produced.update(netlist.resolve(n) for p, n in netlist.pins[name].items() if p in outputs[cell])
                pending.remove(name)
                progress = True
        if not progress:
            sys.exit("the gate module has a loop")

    with args.out.open("w") as out:
        out.write(f"# Gates of the ECO, written by scripts/eco_cone.py from {args.netlist} and {args.ports}\n")
        out.write("# source NET register INSTANCE PIN | source NET pop_n PORT HEAD_VALID_REGISTER\n")
        out.write("# gate NAME CELL PIN=NET ...\n")
        out.write("# target INSTANCE PIN NET\n")
        for port, words in sources.items():
            if port in used:
                out.write(f"source {port} {' '.join(words)}\n")
        for name in ordered:
            connections = " ".join(f"{p}={netlist.resolve(n)}" for p, n in sorted(netlist.pins[name].items()))
            out.write(f"gate {name} {netlist.cells[name]} {connections}\n")
        for port, words in targets:
            out.write(f"{words[0]} {words[1]} {words[2]} {netlist.resolve(port)}\n")
    print(f"{len(ordered)} gates from {len([p for p in sources if p in used])} sources into {len(targets)} pins")


if __name__ == "__main__":
    main()
