# Hold cells' area share and worst hold slack for each mode and corner
# Usage: python3 hold_report.py HOLD_SHARE_LOG SLACK_FILE... > REPORT

import re
import sys


def main(share_log, slack_files):
    rows = {}
    with open(share_log) as f:
        for line in f:
            m = re.match(r"(PASS|FAIL) (\w+)/(\w+): (\S+)%, (\d+) cells of (\d+) um2 in (\d+) um2 \((.*)\)", line)
            if m:
                verdict, mode, corner, share, cells, area, total, limit = m.groups()
                rows[(mode, corner)] = [verdict, share, cells, area, total, limit]
    slacks = {}
    spefs = {}
    for path in slack_files:
        with open(path) as f:
            for line in f:
                if line.startswith("#") or not line.strip():
                    continue
                mode, corner, setup, hold, spef = line.split()
                slacks[(mode, corner)] = (setup, hold)
                spefs[corner] = spef
    failures = []
    out = ["# Hold cells (hold repair and scan-mode port delay chains) against the standard-cell area,",
           "# from scripts/hold_share.tcl, with each mode's and corner's worst slacks from",
           "# scripts/handoff/timing.tcl (SPEF: %s)." % ", ".join("%s %s" % item for item in sorted(spefs.items())),
           "# mode corner share_pct hold_cells hold_area_um2 cell_area_um2 limit worst_hold_ns worst_setup_ns"]
    for mode in ("func", "scan"):
        for corner in ("slow", "typ", "fast"):
            row = rows.get((mode, corner))
            slack = slacks.get((mode, corner))
            if row is None or slack is None:
                failures.append("%s/%s: %s missing" % (mode, corner, "share" if row is None else "slack"))
                continue
            verdict, share, cells, area, total, limit = row
            out.append("%s %s %s %s %s %s %s %s %s" % (mode, corner, share, cells, area, total,
                                                       limit.replace(" ", "_"), slack[1], slack[0]))
            if verdict != "PASS":
                failures.append("%s/%s: share %s%% (%s)" % (mode, corner, share, limit))
    print("\n".join(out))
    for line in failures:
        print("FAIL " + line, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
