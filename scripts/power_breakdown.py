#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

GROUPS = ("Clock", "Sequential", "Combinational", "Macro", "Total")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def unit_of(name):
    parts = name.replace("\\", "").replace("/", ".").split(".")
    if len(parts) == 1:
        # tree, port, repair and hold buffers that the layout added
        return "top level"
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def load_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise ValueError(f"unread {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Power of one database by group, and its standard-cell leakage by threshold voltage and by unit, from the idle power check's reports")
    parser.add_argument("--cells", required=True)
    parser.add_argument("corners", nargs="+")
    args = parser.parse_args()
    try:
        cells = {}
        for number, line in enumerate(open(args.cells), 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{args.cells}:{number}: unread line")
            cells[fields[0]] = (fields[1], fields[2] == "1")
        results = []
        for entry in args.corners:
            corner, folder = entry.split("=", 1)
            windows = {w: load_json(f"{folder}/{w}.power.json") for w in ("full", "idle")}
            instances = load_json(f"{folder}/full.instances.json")
            results.append((corner, windows, instances))
    except (OSError, ValueError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    for corner, windows, instances in results:
        print(f"{corner}: power by group, mW (internal + switching + leakage)")
        print(f"  {'group':14s} {'full load':>10s} {'leakage':>9s} {'idle':>10s} {'leakage':>9s}")
        for group in GROUPS:
            try:
                row = [float(windows[w][group][k]) * 1e3 for w in ("full", "idle") for k in ("total", "leakage")]
            except (KeyError, TypeError, ValueError):
                print(f"FAIL power breakdown: {corner} has no group {group}")
                return 1
            print(f"  {group:14s} {row[0]:10.3f} {row[1]:9.4f} {row[2]:10.3f} {row[3]:9.4f}")
        cells_full = (float(windows["full"]["Total"]["total"]) - float(windows["full"]["Macro"]["total"])) * 1e3
        cells_idle = (float(windows["idle"]["Total"]["total"]) - float(windows["idle"]["Macro"]["total"])) * 1e3
        print(f"  {'cells':14s} {cells_full:10.3f} {'':9s} {cells_idle:10.3f}   idle/full {100 * cells_idle / cells_full:.1f}%")

        by_vt = defaultdict(lambda: [0, 0.0])
        by_unit = defaultdict(lambda: defaultdict(float))
        unknown = 0
        for record in instances:
            name = record["name"]
            leak = float(record["leakage"]) * 1e3
            if name not in cells:
                # taps, fill, decaps and rams: not in the cell table
                continue
            master, clock = cells[name]
            match = re.search(r"_(R|L|SL)$", master)
            if not match:
                # the rams, whose leakage is their Liberty view's
                if not master.startswith("fakeregfile_"):
                    unknown += 1
                continue
            vt = VT_NAMES[match.group(1)]
            key = (vt, "clock" if clock else "data")
            by_vt[key][0] += 1
            by_vt[key][1] += leak
            by_unit[unit_of(name)][vt] += leak
        total = sum(v[1] for v in by_vt.values())
        print(f"{corner}: standard-cell leakage in the full-load window, mW (total {total:.4f})")
        for vt in VT_NAMES.values():
            for kind in ("data", "clock"):
                count, leak = by_vt[(vt, kind)]
                print(f"  {vt:5s} {kind:6s} {count:6d} cells {leak:9.4f}")
        print(f"{corner}: standard-cell leakage by unit, mW")
        print(f"  {'unit':24s} {'RVT':>8s} {'LVT':>8s} {'SLVT':>8s} {'total':>8s}")
        for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
            row = by_unit[unit]
            print(f"  {unit:24s} {row['RVT']:8.4f} {row['LVT']:8.4f} {row['SLVT']:8.4f} {sum(row.values()):8.4f}")
        if unknown:
            print(f"FAIL power breakdown: {unknown} cells of no threshold voltage")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
