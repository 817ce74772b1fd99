#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict

VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ORDER = ("R", "L", "SL")


def read(path):
    cells = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[2] not in ("0", "1"):
                raise ValueError(f"{path}:{number}: unread line: {line.rstrip()}")
            cells[fields[0]] = (fields[1], fields[2] == "1")
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def vt_of(master):
    match = VT.search(master)
    return match.group(1) if match else "other"


def main(arguments):
    if len(arguments) < 2 or any("=" not in a for a in arguments):
        print("usage: vt_origins.py STAGE=TABLE [STAGE=TABLE ...]: where the cells of each threshold voltage came from, stage by stage")
        return 1
    stages = []
    try:
        for argument in arguments:
            name, path = argument.split("=", 1)
            stages.append((name, read(path)))
    except (OSError, ValueError) as error:
        print(f"FAIL Vt origins: {error}")
        return 1

    print("cells by threshold voltage after each stage (clock-net cells in brackets)")
    print(f"{'stage':18s} {'RVT':>14s} {'LVT':>14s} {'SLVT':>14s} {'SLVT %':>7s}")
    for name, cells in stages:
        counts = Counter(vt_of(m) for m, _ in cells.values())
        clock = Counter(vt_of(m) for m, c in cells.values() if c)
        total = sum(counts[v] for v in ORDER)
        row = " ".join(f"{counts[v]:7d} [{clock[v]:4d}]" for v in ORDER)
        print(f"{name:18s} {row} {100.0 * counts['SL'] / total:6.2f}%")

    final_name, final = stages[-1]
    print()
    print(f"{final_name} LVT and SLVT cells by the stage at which each took its threshold voltage")
    origins = defaultdict(Counter)
    for inst, (master, clock) in final.items():
        vt = vt_of(master)
        if vt not in ("L", "SL"):
            continue
        origin = None
        for index, (name, cells) in enumerate(stages):
            if inst in cells and vt_of(cells[inst][0]) == vt:
                # the first stage from which it keeps this threshold voltage
                if all(inst in later and vt_of(later[inst][0]) == vt for _, later in stages[index:]):
                    previous = stages[index - 1][1] if index else None
                    if index == 0:
                        how = "in the netlist"
                    elif inst not in previous:
                        how = "added"
                    else:
                        how = "changed from " + {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(
                            vt_of(previous[inst][0]), vt_of(previous[inst][0]))
                    origin = (name, how)
                    break
        if origin is None:
            origin = (final_name, "unknown")
        origins[(vt, "clock" if clock else "data")][origin] += 1
    for key in sorted(origins):
        vt, kind = key
        total = sum(origins[key].values())
        print(f"  {('SLVT' if vt == 'SL' else 'LVT')} {kind} cells: {total}")
        for (name, how), count in sorted(origins[key].items(), key=lambda item: [s for s, _ in stages].index(item[0][0])):
            print(f"    {name:18s} {how:22s} {count:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
