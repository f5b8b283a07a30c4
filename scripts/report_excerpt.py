#!/usr/bin/env python3
"""Short excerpt of a sign-off run's report.json: one line a check, in the order the checks ended, with
their notes, the items of the frozen and goals checks, and the verdict.

Usage: report_excerpt.py REPORT_JSON [REPORT_JSON ...]
"""
import json
import re
import sys


def collapse(notes):
    """Join runs of notes that differ only in a port's bit index, as sign-off's log does."""
    out, index = [], 0
    while index < len(notes):
        match = re.match(r"(\w+)\[(\d+)\](.*)$", notes[index])
        end = index + 1
        if match:
            pattern = re.escape(match.group(1)) + r"\[\d+\]" + re.escape(match.group(3)) + "$"
            while end < len(notes) and re.match(pattern, notes[end]):
                end += 1
        if end - index > 2:
            last = re.match(r"\w+\[(\d+)\]", notes[end - 1]).group(1)
            out.append(f"{match.group(1)}[{match.group(2)}] ... {match.group(1)}[{last}]{match.group(3)}"
                       f" ({end - index} notes, one a port)")
        else:
            out.extend(notes[index:end])
        index = end
    return out


def excerpt(path):
    with open(path) as stream:
        report = json.load(stream)
    lines = [f"== {report['name']} (top {report['top']}, release bars: {report['release']})"]
    checks = sorted(report["checks"].items(), key=lambda kv: kv[1]["seconds"])
    passed, not_applicable, failed = [], [], []
    for name, check in checks:
        status = check["status"]
        items = check["items"]
        if status == "n/a":
            not_applicable.append(name)
            text = "; ".join(collapse(check["notes"])) or "not applicable"
            lines.append(f"N/A   {name:<12} {text}")
            continue
        (passed if status == "pass" else failed).append(name)
        good = sum(item["status"] == "pass" for item in items)
        lines.append(f"{status.upper():<5} {name:<12} {good} of {len(items)} items passed, "
                     f"{check['seconds']:.0f} s")
        if name in ("frozen", "goals") or status != "pass":
            for item in items:
                lines.append(f"        {item['status']}: {item['name']}: {item['text']}")
        for note in collapse(check["notes"]):
            lines.append(f"        note: {note}")
    if report["not_run"]:
        lines.append(f"not run: {', '.join(report['not_run'])}")
    verdict = f"SIGNOFF {report['verdict']} {report['name']}: {len(passed)} passed"
    if failed:
        verdict += f"; failed: {', '.join(failed)}"
    if not_applicable:
        verdict += f"; not applicable: {', '.join(not_applicable)}"
    lines.append(verdict)
    return lines


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for index, path in enumerate(sys.argv[1:]):
        if index:
            print()
        print("\n".join(excerpt(path)))


if __name__ == "__main__":
    main()
