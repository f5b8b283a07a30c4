#!/usr/bin/env python3
"""Judge one of the project's own checks against its row in the open-item list."""
import argparse
import re
import sys


def read_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def failed_item(line):
    # The item's name up to and including its first figure, such as "functional utilization 54.51%"
    match = re.match(r"FAIL (\D*?\d[\d.,]*%?)", line)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("key", help="the check's key in the list, without a colon")
    parser.add_argument("log", help="the check's output")
    parser.add_argument("--status", type=int, required=True, help="the check's exit status")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    if ":" in args.key:
        print(f"FAIL {args.key}: a key with a colon belongs to sign-off, not to the project's own checks")
        return 1
    rows = read_rows(args.pending)
    reason = rows.get(args.key)
    with open(args.log) as handle:
        failures = [line.rstrip("\n") for line in handle if line.startswith("FAIL")]

    if args.status == 0:
        if failures:
            print(f"FAIL {args.key}: the check exited 0 with {len(failures)} FAIL lines")
            return 1
        if reason is not None:
            print(f"FAIL {args.key}: the check passes, so its row in {args.pending} must be removed")
            return 1
        print(f"PASS {args.key}")
        return 0

    for line in failures:
        print(line)
    if not failures:
        print(f"FAIL {args.key}: the check exited {args.status} without a FAIL line")
        return 1
    if reason is None:
        print(f"FAIL {args.key}: not listed in {args.pending}")
        return 1

    unlisted = [line for line in failures if not failed_item(line) or failed_item(line) not in reason]
    for line in unlisted:
        print(f"FAIL {args.key}: the row does not name this miss and its figure: {line}")
    if unlisted:
        return 1
    print(f"OPEN {args.key}: {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
