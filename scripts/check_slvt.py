#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.35
CELL_NAME = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL|SRAM)")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeregfile_128x64"}


class CheckError(Exception):
    pass


def components(path):
    if not path.exists():
        raise CheckError(f"missing {path}")
    text = path.read_text(errors="replace")
    match = re.search(r"^\s*COMPONENTS\s+([0-9]+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "-" and len(words) >= 3:
            masters.append(words[2])
        else:
            raise CheckError(f"unread statement in the COMPONENTS of {path}: {' '.join(words)[:80]}")
    if len(masters) != declared:
        raise CheckError(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def main():
    if len(sys.argv) != 2:
        print("FAIL SLVT share: usage check_slvt.py DEF")
        return 1
    path = Path(sys.argv[1])
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0, "physical": 0, "macro": 0}
    try:
        for master in components(path):
            match = CELL_NAME.fullmatch(master)
            if master in MACROS:
                counts["macro"] += 1
            elif not match:
                raise CheckError(f"{master} in {path} is neither a kit cell nor a known macro")
            elif PHYSICAL_ONLY.match(match.group(1)):
                counts["physical"] += 1
            else:
                counts[match.group(2)] += 1
    except CheckError as error:
        print(f"FAIL SLVT share: {error}")
        return 1

    cells = counts["R"] + counts["L"] + counts["SL"] + counts["SRAM"]
    if cells == 0:
        print(f"FAIL SLVT share: no standard cells in {path}")
        return 1
    share = counts["SL"] / cells
    print(f"{path}: {cells} standard cells, {counts['R']} RVT, {counts['L']} LVT, {counts['SL']} SLVT, "
          f"{counts['SRAM']} SRAM-Vt; not counted: {counts['physical']} taps, fill and decaps, {counts['macro']} macros")
    summary = f"{counts['SL']} of {cells} cells, {share * 100:.2f}% (limit {SLVT_LIMIT * 100:.0f}%)"
    if share > SLVT_LIMIT:
        print(f"FAIL SLVT share: {summary}")
        return 1
    print(f"PASS SLVT share: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
