"""Pull-in study of the closed loops: how often they lock from a given carrier offset.

Usage: python3 model/pull_in.py [--seeds N] [--windows N] [--jobs N] OFFSET_MHZ ...

Each offset is run at both signs and at symbol-rate offsets of 0, +1,000 and
-1,000 ppm, with N seeds each (random carrier and timing phase, plant of the
model document: 12 dB, 10 kHz combined linewidth, 500 Hz per LSB, three
cycles of laser delay), default gains and block length. A run counts as locked
when make_cases' lock criterion is met within the run; its decision errors are
counted from the lock window on, with the sign ambiguity of BPSK taken out.
Prints one line a run and one summary line an offset and symbol-rate offset.
"""

import argparse
import sys
from multiprocessing import Pool

import make_cases

PPMS = (0.0, 1000.0, -1000.0)


def one(job):
    offset_hz, ppm, seed, windows = job
    segment = make_cases.Segment(
        make_cases.parameters(seed, frequency_offset=offset_hz, symbol_rate_ppm=ppm), windows)
    built = make_cases.build(segment)
    summary = built.summary
    return offset_hz, ppm, seed, summary["lock"], summary.get("errors"), summary.get("symbols_checked")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("offsets", nargs="+", type=float, help="carrier offsets in MHz, each run at both signs")
    parser.add_argument("--seeds", type=int, default=16)
    parser.add_argument("--windows", type=int, default=12000)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    jobs = []
    for magnitude in args.offsets:
        for sign in (1.0, -1.0):
            for ppm in PPMS:
                for seed in range(args.seeds):
                    jobs.append((sign * magnitude * 1e6, ppm, 100 + seed, args.windows))
    with Pool(args.jobs) as pool:
        results = pool.map(one, jobs)
    groups = {}
    for offset_hz, ppm, seed, lock, errors, checked in results:
        print(f"run offset {offset_hz / 1e6:+.2f} MHz ppm {ppm:+.0f} seed {seed} lock {lock} "
              f"errors {errors} checked {checked}")
        group = groups.setdefault((abs(offset_hz), ppm), [0, 0, 0])
        group[0] += 1
        if lock is None:
            group[1] += 1
        elif errors:
            group[2] += 1
    for (magnitude, ppm), (runs, unlocked, with_errors) in sorted(groups.items()):
        print(f"summary offset +-{magnitude / 1e6:.2f} MHz ppm {ppm:+.0f}: runs {runs} "
              f"not locked {unlocked} locked with decision errors {with_errors}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
