#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BANDS = [(None, 10), (10, 20), (20, 40), (40, 80), (80, 160), (160, None)]


def band_name(low, high):
    if low is None:
        return f"< {high}"
    if high is None:
        return f">= {low}"
    return f"{low}-{high}"


def main():
    parser = argparse.ArgumentParser(description='How much setup slack the cells of each threshold voltage sit on')
    parser.add_argument("--leakage", required=True)
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()
    try:
        leakage = {}
        for line in open(args.leakage):
            if not line.startswith("#"):
                name, value = line.split("\t")
                leakage[name] = float(value)
        modes = []
        for entry in args.tables:
            mode, path = entry.split("=", 1)
            rows = []
            for number, line in enumerate(open(path), 1):
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    raise ValueError(f"{path}:{number}: unread line")
                rows.append(fields)
            if not rows:
                raise ValueError(f"{path}: no cells")
            modes.append((mode, rows))
    except (OSError, ValueError) as error:
        print(f"FAIL Vt slack: {error}")
        return 1
    for mode, rows in modes:
        print(f"{mode} mode: LVT and SLVT cells by the worst setup slack through them (ps)")
        print(f"  {'band':>9s} {'SLVT data':>10s} {'nW':>8s} {'LVT data':>10s} {'nW':>8s} {'SLVT clock':>11s} {'LVT clock':>10s}")
        table = defaultdict(lambda: [0, 0.0])
        for name, master, clock, slack in rows:
            vt = re.search(r"_(R|L|SL)$", master)
            if not vt or vt.group(1) == "R":
                continue
            value = float("inf") if slack == "none" else float(slack)
            for low, high in BANDS:
                if (low is None or value >= low) and (high is None or value < high):
                    key = (band_name(low, high), vt.group(1), clock == "1")
                    table[key][0] += 1
                    table[key][1] += leakage.get(master, 0.0)
                    break
        for low, high in BANDS:
            band = band_name(low, high)
            sl, l = table[(band, "SL", False)], table[(band, "L", False)]
            print(f"  {band:>9s} {sl[0]:10d} {sl[1]:8.0f} {l[0]:10d} {l[1]:8.0f} "
                  f"{table[(band, 'SL', True)][0]:11d} {table[(band, 'L', True)][0]:10d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
