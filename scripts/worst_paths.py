#!/usr/bin/env python3
import re
import sys
from pathlib import Path

MODES = ("full", "low", "shift")
REPEATER = re.compile(r"^(BUF|HB|INV)")
CELL_LINE = re.compile(r"^\s+(?:\d+\s+)?(?:[-\d.]+\s+){2,4}[\^v] (\S+) \((\S+)\)$")


def fail(message):
    print(f"FAIL worst paths: {message}")
    sys.exit(1)


def unit(name):
    match = re.match(r"^((?:g_\w+\[\d+\]\.)?u_\w+)\.", name)
    return match.group(1) if match else "top"


def parse(path):
    if not path.is_file():
        fail(f"missing report {path}")
    text = path.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        fail(f"no paths in {path}")
    paths = []
    for block in blocks:
        start = block.split()[0]
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        group_match = re.search(r"^Path Group: (\S+)", block, re.M)
        slack_match = re.search(r"^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end_match and group_match and slack_match):
            fail(f"unparsed path from {start} in {path}")
        data = block.split("data arrival time")[0]
        lines = data.splitlines()
        launch = [index for index, line in enumerate(lines) if re.search(rf" {re.escape(start)}/\S+ \(", line)
                  or re.search(rf" {re.escape(start)} \(in\)", line)]
        if not launch and "(input port" in block.split("\n")[0]:
            # The report leaves out the input delay line, so the data path of
            # a port begins at the jump in time that the input delay makes.
            times = [(index, float(match.group(1))) for index, line in enumerate(lines)
                     if (match := re.search(r"\s([-\d.]+) [\^v] \S+ \(", line))]
            launch = [index for (index, time), (_, before) in zip(times[1:], times) if time - before > 0.05][:1]
        if not launch:
            fail(f"no launch point of {start} in {path}")
        cells = []
        ram = False
        for line in lines[launch[0]:]:
            match = CELL_LINE.match(line)
            if not match:
                continue
            pin, master = match.groups()
            if master == "fakeregfile_128x64":
                ram = True
            if master != "in" and master != "out" and "/" in pin and pin.rsplit("/", 1)[0] not in (start, end_match.group(1)):
                cells.append(master)
        logic = [master for master in cells if not REPEATER.match(master)]
        pins = [match.group(1) for line in lines if (match := CELL_LINE.match(line))]
        end_pin = pins[-1].rsplit("/", 1)[-1] if pins and "/" in pins[-1] else ""
        paths.append(dict(start=start, end=end_match.group(1), group=group_match.group(1),
                          slack=float(slack_match.group(1)) * 1000.0, depth=len(logic), end_pin=end_pin,
                          repeaters=len(cells) - len(logic), ram=ram or "u_ram" in start or "u_ram" in end_match.group(1)))
    return paths


def limit(path, side):
    start, end = path["start"], path["end"]
    if path["group"] == "asynchronous":
        return "reset recovery" if side == "setup" else "reset removal"
    if "/" not in end and not end.endswith("$"):
        if "." not in end:
            return "output port budget"
    if "." not in start and "/" not in start:
        return "input port budget"
    if re.search(r"u_apb_bridge\.(held_|request_toggle|acknowledge_toggle|response_)", start):
        return "crossing bound, 888.9 ps"
    if re.search(r"(_gate|u_icg)$", end):
        return "clock gate enable"
    if path["end_pin"] == "SI":
        return "scan link, padded to the margin" if path["repeaters"] else "scan link"
    if path["ram"]:
        return "RAM view" + (" setup" if side == "setup" else " hold")
    if side == "hold":
        return "short path, padded to the margin" if path["repeaters"] else "short path"
    return f"logic depth {path['depth']}"


def main():
    if len(sys.argv) != 2:
        fail("usage: worst_paths.py SIGNOFF_RUN_DIR")
    root = Path(sys.argv[1])
    rows = []
    for mode in MODES:
        for side, corner, report in (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt")):
            paths = sorted(parse(root / "timing" / mode / corner / report), key=lambda path: path["slack"])
            seen = set()
            for path in paths:
                if path["end"] in seen:
                    continue
                seen.add(path["end"])
                rows.append((mode, f"{side} {corner}", path["start"], path["end"], unit(path["end"]),
                             str(path["depth"]), f"{path['slack']:.1f}", limit(path, side)))
                if len(seen) == 5:
                    break
            if len(seen) < 5:
                fail(f"only {len(seen)} paths in {mode} {side} at {corner}")
    header = ("mode", "check", "start", "end", "unit", "depth", "slack (ps)", "limited by")
    print(".. list-table::\n   :header-rows: 1\n")
    for row in (header, *rows):
        print("   * - " + "\n     - ".join(f"``{cell}``" if index in (2, 3) else cell for index, cell in enumerate(row)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
