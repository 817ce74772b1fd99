#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUFFIX = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>R|L|SL)$")
# implant layers that mark a threshold voltage, by the LEF's own names
IMPLANT = re.compile(r"^(SLVT|LVT|RVT|SRAM)(N|P)$")


class LefError(Exception):
    pass


def parse(path):
    """Returns {macro: {key: value}} with pins and obstructions as sorted tuples."""
    macros = {}
    macro = None
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        where = f"{path}:{number}"
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "pins": {}, "obs": []}
            continue
        if in_port or in_obs:
            if key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"{where}: shape before a layer")
                shape = (layer, key, tuple(round(float(v), 4) for v in words[1:]))
                if in_port:
                    macro["pins"][pin]["shapes"].append(shape)
                else:
                    macro["obs"].append(shape)
            elif key == "END":
                if in_port:
                    in_port = False
                else:
                    in_obs = False
                layer = None
            elif key in ("WIDTH", "CLASS"):
                pass
            else:
                raise LefError(f"{where}: unread line in a port or obstruction: {raw.strip()}")
            continue
        if pin is not None:
            if key == "PORT":
                in_port = True
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key in ("DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                macro["pins"][pin][key] = " ".join(words[1:])
            else:
                raise LefError(f"{where}: unread line in pin {pin}: {raw.strip()}")
            continue
        if key == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"shapes": []}
        elif key == "OBS":
            in_obs = True
        elif key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            macro[key] = " ".join(words[1:])
        elif key == "FOREIGN":
            macro[key] = " ".join(words[2:])
        elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
            macros[macro["name"]] = macro
            macro = None
        else:
            raise LefError(f"{where}: unread line in macro {macro['name']}: {raw.strip()}")
    if macro is not None:
        raise LefError(f"{path}: macro {macro['name']} has no END")
    return macros


def geometry(macro):
    """What must match between twins; implant layers by their rectangles alone."""
    pins = {}
    for name, pin in macro["pins"].items():
        pins[name] = (pin.get("DIRECTION"), pin.get("USE"), pin.get("SHAPE"), tuple(sorted(pin["shapes"])))
    obs = tuple(sorted(s for s in macro["obs"] if not IMPLANT.match(s[0])))
    implant = tuple(sorted((s[1], s[2]) for s in macro["obs"] if IMPLANT.match(s[0])))
    return {
        "class": macro.get("CLASS"),
        "origin": macro.get("ORIGIN"),
        "foreign offset": macro.get("FOREIGN"),
        "size": macro.get("SIZE"),
        "site": macro.get("SITE"),
        "symmetry": macro.get("SYMMETRY"),
        "pin names": tuple(sorted(pins)),
        "pins": pins,
        "obstructions": obs,
        "implant outline": implant,
    }


def compare(twins):
    """Names of the properties in which the twins differ."""
    first_vt, first = twins[0]
    reference = geometry(first)
    differs = []
    for vt, macro in twins[1:]:
        other = geometry(macro)
        for key in reference:
            if reference[key] != other[key]:
                if key == "pins":
                    for name in reference["pins"]:
                        if reference["pins"][name] != other["pins"].get(name):
                            differs.append(f"pin {name} ({first_vt} vs {vt})")
                else:
                    differs.append(f"{key} ({first_vt} vs {vt})")
    return differs


def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage twins in the kit's cell LEFs")
    parser.add_argument("--lef", nargs=3, required=True, metavar=("R", "L", "SL"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        cells = {}
        for path in args.lef:
            for name, macro in parse(path).items():
                match = SUFFIX.match(name)
                if not match:
                    raise LefError(f"{path}: macro {name} has no threshold-voltage suffix")
                cells.setdefault(match["base"], {})[match["vt"]] = macro
    except (OSError, LefError) as error:
        print(f"FAIL Vt twins: {error}")
        return 1
    rows = []
    failures = 0
    for base in sorted(cells):
        found = cells[base]
        if set(found) != {"R", "L", "SL"}:
            rows.append((base, "incomplete", "only " + " ".join(sorted(found))))
            failures += 1
            continue
        differs = compare([(vt, found[vt]) for vt in ("R", "L", "SL")])
        if differs:
            rows.append((base, "differs", "; ".join(differs)))
            failures += 1
        else:
            rows.append((base, "same", ""))
    if not rows:
        print("FAIL Vt twins: no cells read")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("# written by scripts/check_vt_pairs.py from " + " ".join(args.lef) + "\n")
        stream.write("base\tverdict\tdifference\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    same = sum(1 for row in rows if row[1] == "same")
    if failures:
        for base, verdict, text in rows:
            if verdict != "same":
                print(f"  {base}: {verdict}: {text}")
        print(f"FAIL Vt twins: {failures} of {len(rows)} cells differ between R, L and SL")
        return 1
    print(f"PASS Vt twins: {same} of {len(rows)} cells have R, L and SL twins of the same outline, "
          "site, pins and obstructions, implant layer names aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
