#!/usr/bin/env python3
"""Copy of a spare layout (DEF and database report) with one spare gate taken into use, and its used list."""

import argparse
import os
import re
import sys

from make_fault import add_reference, drop_reference, entry_name, head, rewrite, sections

REFERENCE = re.compile(r"\( (\S+) (\S+) \)")
TIE_OUTPUT = re.compile(r"\( spare_g\d+_tielo_\d+ L \)")
FLOP_MASTER = re.compile(r"^(SDF|DFF)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("database")
    parser.add_argument("out_dir")
    parser.add_argument("--spare", help="spare gate to use; the middle group's nand2_1 by default")
    parser.add_argument("--gate", default="test_nand2", help="gate of the fix it stands for in the list")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    with open(arguments.database) as handle:
        report = handle.readlines()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"no UNITS in {arguments.def_file}")
    units = int(units.group(1))

    # Placed components
    _, components = sections(text, "COMPONENTS")
    cells = {}
    for entry in components:
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    numbers = sorted({int(number) for number in re.findall(r"^spare_g(\d+)_", "\n".join(cells), re.M)})
    if not numbers:
        sys.exit("no placed spare group in the DEF")
    spare = arguments.spare or f"spare_g{numbers[len(numbers) // 2]:02d}_nand2_1"
    if spare not in cells:
        sys.exit(f"no placed {spare} in the DEF")
    master, spare_x, spare_y = cells[spare]

    # The spare's pins on tie nets, and the nearest flops' outputs to take their place
    _, nets = sections(text, "NETS")
    net_of = {}
    for index, entry in enumerate(nets):
        for inst, pin in REFERENCE.findall(head(entry)):
            net_of[(inst, pin)] = index
    tied = sorted(pin for (inst, pin), index in net_of.items()
                  if inst == spare and TIE_OUTPUT.search(head(nets[index])))
    if not tied:
        sys.exit(f"{spare} has no input on a tie net")
    flops = sorted((abs(x - spare_x) + abs(y - spare_y), name) for name, (kind, x, y) in cells.items()
                   if FLOP_MASTER.match(kind) and not name.startswith("spare_") and (name, "QN") in net_of)
    sources = flops[:len(tied)]
    if len(sources) < len(tied):
        sys.exit(f"fewer functional flops than the {len(tied)} inputs of {spare}")

    moves = []
    for pin, (_, flop) in zip(tied, sources):
        tie = net_of[(spare, pin)]
        functional = net_of[(flop, "QN")]
        nets[tie], count = drop_reference(nets[tie], re.escape(f"{spare} {pin}"))
        if count != 1:
            sys.exit(f"{spare}/{pin} not found once on {entry_name(nets[tie])}")
        nets[functional] = add_reference(nets[functional], f"( {spare} {pin} )")
        moves.append(f"{pin} from {entry_name(nets[tie])} to {entry_name(nets[functional])}")
    text = rewrite(text, "NETS", nets)

    # dont_touch cleared in the report
    cleared = 0
    for index, line in enumerate(report):
        words = line.split()
        if words and words[0] == spare:
            words[2] = "0"
            report[index] = " ".join(words) + "\n"
            cleared += 1
    if cleared != 1:
        sys.exit(f"{spare} is on {cleared} lines of {arguments.database}, not one")

    distance = sources[-1][0] / units
    os.makedirs(arguments.out_dir, exist_ok=True)
    with open(os.path.join(arguments.out_dir, "used_spare.def"), "w") as handle:
        handle.write(text)
    with open(os.path.join(arguments.out_dir, "used_spare.spares.txt"), "w") as handle:
        handle.writelines(report)
    with open(os.path.join(arguments.out_dir, "used_spare.txt"), "w") as handle:
        handle.write(f"# used spares of {os.path.basename(arguments.def_file)}: instance master gate distance_um\n")
        handle.write(f"{spare} {master} {arguments.gate} {distance:.3f}\n")
    print(f"used_spare: {spare} ({master}) stands for {arguments.gate}, {'; '.join(moves)}, dont_touch cleared")


if __name__ == "__main__":
    main()
