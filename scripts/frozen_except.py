#!/usr/bin/env python3
"""Writes the removed cells of the ECO's patch record into the except list of
release 1.1's [frozen] table, which must be the configuration's last table.
Sign-off's frozen check does not count antenna diodes, and fails on a listed
name that matches no change, so removed diodes (by their master in the start
DEF) are left out."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", type=pathlib.Path, help="patch record (build/eco/patch_cells.txt)")
    parser.add_argument("config", type=pathlib.Path, help="release 1.1's sign-off configuration")
    parser.add_argument("--start-def", type=pathlib.Path, required=True, help="the start database's DEF")
    args = parser.parse_args()

    masters = {}
    in_components = False
    for line in args.start_def.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            words = line.split()
            masters[words[1].replace("\\", "")] = words[2]
    if not masters:
        sys.exit(f"{args.start_def}: no component read")

    removed = []
    for line in args.record.read_text().splitlines():
        kind, _, rest = line.partition(" ")
        if kind == "removed":
            removed.append(rest.split()[0].replace("\\", ""))
        elif kind != "added":
            sys.exit(f"{args.record}: unread line {line!r}")
    if not removed:
        sys.exit(f"{args.record}: no removed cell")
    missing = [name for name in removed if name not in masters]
    if missing:
        sys.exit(f"{args.start_def}: removed cells missing: {' '.join(missing[:5])}")
    diodes = sorted(name for name in removed if masters[name].startswith("sg13g2_antenna"))
    removed = [name for name in removed if name not in diodes]
    for name in diodes:
        print(f"{name}: a removed antenna diode, which the frozen check does not count")

    text = args.config.read_text()
    head, marker, tail = text.rpartition("\n[frozen]\n")
    if not marker or "\n[" in tail:
        sys.exit(f"{args.config}: [frozen] is not the last table")
    lines = [line for line in tail.splitlines() if line and not line.startswith(("except", "  \"", "]", "# written by"))]
    names = ",\n".join(f"  {json.dumps(name)}" for name in sorted(removed))
    lines.append(f"# written by scripts/frozen_except.py from the patch record\nexcept = [\n{names}\n]")
    args.config.write_text(head + marker + "\n".join(lines) + "\n")
    print(f"{len(removed)} removed cells written to {args.config}")


if __name__ == "__main__":
    main()
