#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

UNITS_NW = {"1pW": 1e-3, "10pW": 1e-2, "100pW": 1e-1, "1nW": 1.0, "10nW": 10.0, "100nW": 100.0,
            "1uW": 1e3, "1mW": 1e6}


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def cells_of(path):
    text = read(path)
    unit = re.search(r'leakage_power_unit\s*:\s*"?([0-9]+[a-zA-Z]+)"?\s*;', text)
    if not unit or unit.group(1) not in UNITS_NW:
        raise ValueError(f"{path}: no leakage_power_unit that this script knows")
    scale = UNITS_NW[unit.group(1)]
    found = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        # the cell's own groups come before its first pin
        head = re.split(r"\n\s*pin\s*\(", body, maxsplit=1)[0]
        total = None
        conditional = {}
        for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", head):
            fields = group.group(1)
            pg = re.search(r"related_pg_pin\s*:\s*(\S+)\s*;", fields)
            value = re.search(r"value\s*:\s*([-0-9.eE+]+)\s*;", fields)
            if not value:
                raise ValueError(f"{path}: cell {name} has a leakage group without a value")
            pin = pg.group(1) if pg else "VDD"
            if pin not in ("VDD", "VSS"):
                continue
            if "when" in fields:
                conditional.setdefault(pin, []).append(float(value.group(1)) * scale)
                continue
            total = (total or 0.0) + float(value.group(1)) * scale
        if total is None and conditional:
            total = sum(sum(values) / len(values) for values in conditional.values())
        if total is None:
            single = re.search(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;", head)
            if single:
                total = float(single.group(1)) * scale
        if total is None:
            raise ValueError(f"{path}: cell {name} has no leakage value")
        found[name] = total
    if not found:
        raise ValueError(f"{path}: no cells")
    return found


def main():
    parser = argparse.ArgumentParser(description="Leakage of each standard cell at one corner, from the kit's Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    table = {}
    try:
        for path in args.libs:
            table.update(cells_of(path))
    except (OSError, ValueError) as error:
        print(f"FAIL cell leakage: {error}")
        return 1
    with open(args.out, "w") as stream:
        stream.write("# written by scripts/cell_leakage.py\n")
        for name in sorted(table):
            stream.write(f"{name}\t{table[name]:.6f}\n")
    print(f"cell leakage: {len(table)} cells from {len(args.libs)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
