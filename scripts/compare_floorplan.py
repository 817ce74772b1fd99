#!/usr/bin/env python3
import argparse
import re
import sys


def section(text, name, path):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s\s*$" % (name, name), text, re.M | re.S)
    if not match:
        raise ValueError("%s: no %s section" % (path, name))
    return match.group(1)


def statements(body):
    items = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ValueError("unparsed statement: %s" % " ".join(words[:8]))
        items[words[1]] = " ".join(words[2:])
    return items


def floorplan(path, ram_master):
    with open(path) as stream:
        text = stream.read()
    plan = {}
    for keyword in ("UNITS", "DIEAREA"):
        match = re.search(r"^%s (.*);\s*$" % keyword, text, re.M)
        if not match:
            raise ValueError("%s: no %s line" % (path, keyword))
        plan[keyword] = {"": match.group(1).strip()}
    plan["ROW"] = {words[1]: " ".join(words[2:]) for words in
                   (line.split() for line in re.findall(r"^ROW .*;", text, re.M))}
    if not plan["ROW"]:
        raise ValueError("%s: no rows" % path)
    plan["PINS"] = statements(section(text, "PINS", path))
    components = statements(section(text, "COMPONENTS", path))
    plan["RAM"] = {name: value for name, value in components.items() if value.split()[0] == ram_master}
    if not plan["RAM"]:
        raise ValueError("%s: no %s" % (path, ram_master))
    plan["SPECIALNETS"] = statements(section(text, "SPECIALNETS", path))
    return plan


def main():
    parser = argparse.ArgumentParser(description='Compare the floorplan of a layout with that of an earlier release')
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("reference", help="DEF of the earlier release")
    parser.add_argument("--ram", default="fakeregfile_128x64", help="RAM master")
    args = parser.parse_args()
    try:
        layout = floorplan(args.layout, args.ram)
        reference = floorplan(args.reference, args.ram)
    except (OSError, ValueError) as error:
        print("FAIL floorplan comparison: %s" % error)
        return 1

    failed = 0
    for kind in ("UNITS", "DIEAREA", "ROW", "PINS", "RAM", "SPECIALNETS"):
        ours, theirs = layout[kind], reference[kind]
        differ = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
        if differ:
            failed += 1
            print("FAIL  %s: %d of %d differ, first %s" % (kind, len(differ), len(theirs), ", ".join(differ[:5])))
            for name in differ[:3]:
                print("      %s\n        layout    %s\n        reference %s" % (
                    name, ours.get(name, "(missing)")[:160], theirs.get(name, "(missing)")[:160]))
        else:
            print("ok    %s: %d the same" % (kind, len(theirs)))
    print("floorplan comparison: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
