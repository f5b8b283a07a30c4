#!/usr/bin/env python3
"""The open-item judge on a listed miss and on five bad cases, each of which must fail with its own message."""
import os
import subprocess
import sys
import tempfile

ROW = "check_example  release 9.9, final layout: functional utilization 54.51% against 51.5% to 54.5%\n"
MISS = "FAIL functional utilization 54.51% (cells 10267.5 um2) within -0.5/+2.5 points of 52.0%\n"
OTHER = "FAIL all 16 chains run from scan_in to scan_out (broken: [3])\n"

# name: (pending rows, log, status, expected exit, expected text)
CASES = {
    "listed_miss": (ROW, "PASS a\n" + MISS, 1, 0, "OPEN check_example"),
    "stale_row": (ROW, "PASS a\n", 0, 1, "must be removed"),
    "figure_moved": (ROW, MISS.replace("54.51", "54.62"), 1, 1, "does not name this miss"),
    "second_miss": (ROW, MISS + OTHER, 1, 1, "does not name this miss"),
    "unlisted": ("", MISS, 1, 1, "not listed"),
    "crashed": (ROW, "Traceback (most recent call last):\n", 1, 1, "without a FAIL line"),
}

script = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "open_item.py")
failed = 0
with tempfile.TemporaryDirectory() as work:
    for name, (rows, log, status, expected, text) in CASES.items():
        pending = os.path.join(work, name + ".pending")
        log_file = os.path.join(work, name + ".log")
        with open(pending, "w") as handle:
            handle.write(rows)
        with open(log_file, "w") as handle:
            handle.write(log)
        result = subprocess.run([sys.executable, script, "check_example", log_file, "--status", str(status),
                                 "--pending", pending], capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if text in line]
        if result.returncode != expected or not lines:
            print(f"{name}: exit {result.returncode}, wanted {expected} with '{text}'\n{result.stdout}")
            failed += 1
        else:
            print(f"{name}: exit {result.returncode}: {lines[0]}")
print("open-item judge: every case as expected" if not failed else f"open-item judge: {failed} cases wrong")
sys.exit(1 if failed else 0)
