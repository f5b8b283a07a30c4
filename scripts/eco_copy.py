#!/usr/bin/env python3
"""Make the patched copy of the released sources for an ECO or a speed grade."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["design.json", "rtl", "tb", "tests/cases"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patches", type=Path, nargs="+",
                        help="folders with patches and their series file, applied in the order given")
    parser.add_argument("out", type=Path, help="folder of the copy, relative to the project's root")
    args = parser.parse_args()

    if args.out.is_absolute():
        sys.exit("the copy's folder must be relative to the project's root")
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)

    # Released sources
    for name in SOURCES:
        source = Path(name)
        target = args.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)

    # Patches in the order of each series file; any hunk that does not apply stops the copy
    for folder in args.patches:
        series = (folder / "series").read_text().split()
        for name in series:
            patch = (folder / name).resolve()
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s",
                                     "-d", str(args.out), "-i", str(patch)],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"{folder / name} does not apply:\n{result.stdout}{result.stderr}")
            print(f"applied {folder / name}")

    # The copy's description names its own files; spec and model stay the project's
    design_file = args.out / "design.json"
    design = json.loads(design_file.read_text())
    prefix = args.out.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + name for name in bench[key]]
    design_file.write_text(json.dumps(design, indent=2) + "\n")

    missing = [name for name in design["files"] + bench["files"] + bench["data"] if not Path(name).exists()]
    if missing:
        sys.exit("the copy lacks " + " ".join(missing))
    print(f"wrote {design_file}")


if __name__ == "__main__":
    main()
