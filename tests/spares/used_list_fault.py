#!/usr/bin/env python3
"""Bad copy of a used-spare list for the spare check to catch, against the layout the list belongs to."""

import argparse
import re
import sys

FAULTS = ("used_unlisted", "free_listed")
TIE_OUTPUT = re.compile(r"\( spare_g\d+_tielo_\d+ L \)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("def_file")
    parser.add_argument("used_list")
    parser.add_argument("out_list")
    parser.add_argument("--spare", help="spare to leave out or to add; the first listed or a free nand2 by default")
    arguments = parser.parse_args()

    with open(arguments.used_list) as handle:
        lines = handle.readlines()
    entries = [line.split()[0] for line in lines if line.split() and not line.lstrip().startswith("#")]

    # A used spare left out
    if arguments.fault == "used_unlisted":
        if not entries:
            sys.exit(f"{arguments.used_list} lists no used spare to leave out")
        spare = arguments.spare or entries[0]
        if spare not in entries:
            sys.exit(f"{spare} is not in {arguments.used_list}")
        lines = [line for line in lines if not line.split() or line.split()[0] != spare]
        summary = f"{spare} left out of the list"

    # A free spare, still on its ties, added
    else:
        with open(arguments.def_file) as handle:
            text = handle.read()
        components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        if not components:
            sys.exit(f"no COMPONENTS section in {arguments.def_file}")
        masters = dict(re.findall(r"^\s*- (spare_g\d+_\S+) (\S+) ", components.group(1), re.M))
        used_groups = {re.match(r"spare_g(\d+)_", name).group(1) for name in entries if name.startswith("spare_g")}
        candidates = sorted(name for name in masters if re.fullmatch(r"spare_g\d+_nand2_\d+", name)
                            and re.match(r"spare_g(\d+)_", name).group(1) not in used_groups)
        spare = arguments.spare or (candidates[len(candidates) // 2] if candidates else None)
        if not spare or spare not in masters:
            sys.exit(f"no free spare {spare or 'nand2'} in {arguments.def_file}")
        if spare in entries:
            sys.exit(f"{spare} is already in {arguments.used_list}")

        # We take the spare as free only when every net it shares with another pin is one of the group's ties
        nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
        if not nets:
            sys.exit(f"no NETS section in {arguments.def_file}")
        heads = [re.split(r"\s\+\s", entry, maxsplit=1)[0] for entry in nets.group(1).split(";\n")]
        holding = [entry for entry in heads if f"( {spare} " in entry and len(re.findall(r"\( \S+ \S+ \)", entry)) > 1]
        if not holding or not all(TIE_OUTPUT.search(entry) for entry in holding):
            sys.exit(f"{spare} is not on its ties in {arguments.def_file}")
        if lines and not lines[-1].endswith("\n"):
            lines[-1] += "\n"
        lines.append(f"{spare} {masters[spare]} free_spare 0.000\n")
        summary = f"{spare} ({masters[spare]}), still on its ties, added to the list"

    with open(arguments.out_list, "w") as handle:
        handle.writelines(lines)
    print(f"{arguments.fault}: {summary}")


if __name__ == "__main__":
    main()
