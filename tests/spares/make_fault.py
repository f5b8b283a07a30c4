#!/usr/bin/env python3
"""Writes a bad copy of a spare layout (DEF and database report) for the spare check to catch."""

import argparse
import os
import re
import sys

FAULTS = ("group_removed", "input_on_rail", "flop_off_chain")


def sections(text, name):
    """Start and end of a DEF section's body, and its entries with their closing ';\\n'."""
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"no {name} section")
    entries = re.findall(r".*?;\n", match.group(2), re.S)
    return match, entries


def rewrite(text, name, entries):
    match, _ = sections(text, name)
    count = sum(1 for entry in entries if entry.lstrip().startswith("-"))
    body = f"{name} {count} ;\n" + "".join(entries)
    return text[:match.start()] + body + text[match.end(2):]


def head(entry):
    return re.split(r"\s\+\s", entry, maxsplit=1)[0]


def entry_name(entry):
    words = entry.split()
    return words[1] if len(words) > 1 and words[0] == "-" else None


def drop_reference(entry, pattern):
    parts = re.split(r"(\s\+\s)", entry, maxsplit=1)
    parts[0], count = re.subn(rf"\( {pattern} \) ?", "", parts[0])
    return "".join(parts), count


def add_reference(entry, reference):
    parts = re.split(r"(\s\+\s)", entry, maxsplit=1)
    if len(parts) == 1:
        return entry.rstrip().rstrip(";").rstrip() + f" {reference} ;\n"
    parts[0] = parts[0].rstrip() + f" {reference}"
    return "".join(parts)


def net_holding(entries, inst, pin):
    for index, entry in enumerate(entries):
        if f"( {inst} {pin} )" in head(entry):
            return index
    sys.exit(f"no net on {inst}/{pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("def_file")
    parser.add_argument("database")
    parser.add_argument("out_dir")
    parser.add_argument("--group", type=int, help="spare group to spoil; the middle one by default")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    with open(arguments.database) as handle:
        report = handle.readlines()
    numbers = sorted({int(number) for number in re.findall(r"^\s*- spare_g(\d+)_", text, re.M)})
    if not numbers:
        sys.exit("no spare group in the DEF")
    group = arguments.group or numbers[len(numbers) // 2]
    prefix = f"spare_g{group:02d}_"
    _, components = sections(text, "COMPONENTS")
    _, nets = sections(text, "NETS")
    _, special = sections(text, "SPECIALNETS")

    if arguments.fault == "group_removed":
        kept = [entry for entry in components if not (entry_name(entry) or "").startswith(prefix)]
        removed = len(components) - len(kept)
        references = 0
        dropped = 0
        for entries in (nets, special):
            for index, entry in enumerate(entries):
                entry, count = drop_reference(entry, re.escape(prefix) + r"\S+ \S+")
                references += count
                if count and not re.search(r"\( \S+ \S+ \)", head(entry)):
                    entry = ""
                    dropped += 1
                entries[index] = entry
        text = rewrite(text, "COMPONENTS", kept)
        text = rewrite(text, "NETS", [entry for entry in nets if entry])
        text = rewrite(text, "SPECIALNETS", [entry for entry in special if entry])
        report = [line for line in report if not line.startswith(prefix)]
        summary = f"g{group:02d} removed: {removed} cells, {references} pin references, {dropped} nets left empty"

    elif arguments.fault == "input_on_rail":
        inst = prefix + "nand2_1"
        index = net_holding(nets, inst, "A")
        tie = entry_name(nets[index])
        nets[index], _ = drop_reference(nets[index], re.escape(f"{inst} A"))
        rail = next((i for i, entry in enumerate(special) if entry_name(entry) == "VSS"), None)
        if rail is None:
            sys.exit("no VSS special net")
        special[rail] = add_reference(special[rail], f"( {inst} A )")
        text = rewrite(text, "NETS", nets)
        text = rewrite(text, "SPECIALNETS", special)
        summary = f"{inst}/A moved from {tie} to VSS"

    else:
        flop = prefix + "sdff_1"
        into = net_holding(nets, flop, "SI")
        out = net_holding(nets, flop, "QN")
        following = [reference for reference in re.findall(r"\( \S+ \S+ \)", head(nets[out]))
                     if reference != f"( {flop} QN )"]
        if not following:
            sys.exit(f"{flop} drives nothing from QN")
        for reference in following:
            nets[out], _ = drop_reference(nets[out], re.escape(reference[2:-2]))
        nets[into], _ = drop_reference(nets[into], re.escape(f"{flop} SI"))
        for reference in following:
            nets[into] = add_reference(nets[into], reference)
        tie = net_holding(nets, prefix + "tielo_1", "L")
        nets[tie] = add_reference(nets[tie], f"( {flop} SI )")
        text = rewrite(text, "NETS", nets)
        summary = (f"{flop} taken out of its chain: {entry_name(nets[into])} now reaches "
                   f"{' '.join(following)}, SI on {entry_name(nets[tie])}")

    os.makedirs(arguments.out_dir, exist_ok=True)
    with open(os.path.join(arguments.out_dir, f"{arguments.fault}.def"), "w") as handle:
        handle.write(text)
    with open(os.path.join(arguments.out_dir, f"{arguments.fault}.spares.txt"), "w") as handle:
        handle.writelines(report)
    print(f"{arguments.fault}: {summary}")


if __name__ == "__main__":
    main()
