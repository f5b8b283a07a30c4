#!/usr/bin/env python3
"""Copy of a placed DEF with one spare scan flop taken out of its chain."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def net_entries(lines, first, last):
    """Line spans of the net entries between the NETS header and END NETS."""
    entries = []
    start = None
    for index in range(first + 1, last):
        if start is None and lines[index].lstrip().startswith("- "):
            start = index
        if start is not None and lines[index].rstrip().endswith(";"):
            entries.append((start, index + 1))
            start = None
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--flop", help="spare flop to take out (the first one in the DEF when not given)")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")
    flop = args.flop
    if flop is None:
        flop = next((line.split()[1] for line in lines if re.match(r"\s*- spare_\w+_sdff_\d+ ", line)), None)
        if flop is None:
            sys.exit(f"{args.source} holds no spare flop")

    first = next(index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    last = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    shift_in = shift_out = None
    for start, end in net_entries(lines, first, last):
        connections = CONNECTION.findall(" ".join(lines[start:end]))
        if (flop, "SI") in connections:
            shift_in = (start, end)
        if (flop, "QN") in connections:
            shift_out = (start, end)
    if shift_in is None or shift_out is None:
        sys.exit(f"{flop} has no shift input or output net in {args.source}")

    # Bypass the flop: its QN loads move to the net that fed its SI, and SI is left open
    out_text = "\n".join(lines[shift_out[0]:shift_out[1]])
    loads = [(inst, pin) for inst, pin in CONNECTION.findall(out_text) if (inst, pin) != (flop, "QN")]
    for inst, pin in loads:
        out_text = re.sub(rf"\s*\( {re.escape(inst)} {re.escape(pin)} \)", "", out_text, count=1)
    in_text = "\n".join(lines[shift_in[0]:shift_in[1]])
    feeding = in_text.split()[1]
    moved = " ".join(f"( {inst} {pin} )" for inst, pin in loads)
    in_text = in_text.replace(f"( {flop} SI )", moved, 1)

    spans = sorted([(shift_in, in_text), (shift_out, out_text)], reverse=True)
    for (start, end), text in spans:
        lines[start:end] = [text]
    with open(args.target, "w") as handle:
        handle.write("\n".join(lines))
    fed = ", ".join(f"{inst} {pin}" for inst, pin in loads)
    print(f"{flop} taken out of its chain: net {feeding} now feeds {fed}")


if __name__ == "__main__":
    main()
