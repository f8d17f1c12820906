#!/usr/bin/env python3
"""Writes release 1.1's design.json: release 1.0's, with the RTL read from the patched copy
and the bench comparing release 1.1's soft words."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=pathlib.Path, help="release 1.0's design.json")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL, from the project's root")
    parser.add_argument("--soft-cases", required=True, help="folder of the expected soft words, from the project's root")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    rtl = args.rtl.rstrip("/")
    files = design["files"]
    if not all(path.startswith("rtl/") for path in files):
        raise SystemExit(f"{args.design}: every RTL file must lie in rtl/")
    design["files"] = [rtl + path[len("rtl"):] for path in files]

    # Verilator takes the value as written, so the quotes make it a string.
    bench = design["bench"]
    defines = dict(bench.get("defines") or {})
    defines["SOFT_CASES"] = f'"{args.soft_cases.rstrip("/")}"'
    bench["defines"] = defines

    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
