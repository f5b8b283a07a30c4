#!/usr/bin/env python3
"""Copy of a DEF with spare groups renamed to functional names, so that the floorplan check counts them as logic."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--groups", type=int, default=0,
                        help="how many groups to rename, lowest numbers first (all when 0)")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    groups = sorted(set(re.findall(r"^\s*- spare_(g\d+)_\S+ ", text, re.M)), key=lambda group: int(group[1:]))
    if not groups:
        sys.exit(f"{args.source} holds no spare group")
    chosen = groups[:args.groups] if args.groups else groups

    # Rename cells and nets alike, so the connections stay whole
    pattern = re.compile(r"(?<![\w.\\])spare_(" + "|".join(chosen) + r")_")
    text, count = pattern.subn(r"u_glue_\1_", text)

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{len(chosen)} of {len(groups)} spare groups renamed to u_glue_* ({count} names) in {args.target}")


if __name__ == "__main__":
    main()
