"""Summary of scripts/wire_estimates.tcl's table.

Ratio of extracted to estimated wire capacitance by half-perimeter band, the
count of nets routed far longer than estimated, and the worst of them.

    python3 scripts/wire_estimates.py table.txt
"""
import statistics
import sys


def main(path):
    header = None
    rows = []
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                header = line.strip()
                continue
            if line.startswith("net "):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"unparsed line: {line!r}")
            name, hpwl, pins, estimate, extracted = fields
            rows.append((name, float(hpwl), int(pins), float(estimate), float(extracted)))
    if header is None or not rows:
        raise SystemExit(f"{path}: no header or no nets")
    print(header)
    print(f"{len(rows)} nets with a half perimeter of 20 um or more")
    print("half perimeter (um)   nets   extracted/estimate median   90th percentile")
    for low, high in ((20, 50), (50, 100), (100, 200), (200, 400), (400, 800), (800, 1e9)):
        band = sorted(r[4] / r[3] for r in rows if low <= r[1] < high and r[3] > 0)
        if band:
            label = f"{low}-{int(high)}" if high < 1e9 else f"{low}+"
            print(f"{label:>20}   {len(band):5}   {statistics.median(band):6.2f}   "
                  f"{band[int(0.9 * len(band))]:6.2f}")
    long_nets = [r for r in rows if r[3] > 0 and r[4] > 2 * r[3] and r[4] - r[3] > 30]
    print(f"nets with more than twice the estimate and over 30 fF more: {len(long_nets)}")
    print("largest differences: net, half perimeter um, pins, estimate fF, extracted fF")
    for row in sorted(rows, key=lambda r: r[3] - r[4])[:10]:
        print("  ", *row)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    main(sys.argv[1])
