#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

SCALE = 6  # pixels per micron
GAP = 24   # pixels between panels
COLOURS = {"R": (205, 205, 205), "L": (40, 110, 220), "SL": (220, 40, 40)}
BACKGROUND = (255, 255, 255)
OTHER = (90, 90, 90)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise ValueError("no cell sizes in the LEFs")
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not die or not section:
        raise ValueError(f"{path}: no units, die area or COMPONENTS section")
    scale = int(units.group(1))
    cells = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unread component: {statement[:80]}")
        cells.append((match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5)))
    if len(cells) != int(section.group(1)):
        raise ValueError(f"{path}: {len(cells)} components read, {section.group(1)} declared")
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return width, height, cells


def draw(panels, sizes):
    widths = [int(w * SCALE) + 1 for w, h, c in panels]
    height = max(int(h * SCALE) + 1 for w, h, c in panels)
    total = sum(widths) + GAP * (len(panels) - 1)
    image = [bytearray(bytes(BACKGROUND) * total) for _ in range(height)]
    offset = 0
    for (die_w, die_h, cells), panel_width in zip(panels, widths):
        for master, x, y, orient in cells:
            if master not in sizes:
                raise ValueError(f"no LEF size for {master}")
            w, h = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                w, h = h, w
            vt = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            filled = vt and not re.match(r"(TAPCELL|FILLER|DECAP)", master)
            colour = COLOURS[vt.group(1)] if filled else OTHER
            x0, x1 = int(x * SCALE) + offset, int((x + w) * SCALE) + offset
            y0, y1 = int(y * SCALE), int((y + h) * SCALE)
            for row in range(max(y0, 0), min(y1, height)):
                line = image[height - 1 - row]
                if filled:
                    for column in range(x0, min(x1, offset + panel_width)):
                        line[3 * column:3 * column + 3] = bytes(colour)
                elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                    # rams: outline only
                    if row in (y0, y1 - 1):
                        for column in range(x0, min(x1, offset + panel_width)):
                            line[3 * column:3 * column + 3] = bytes(colour)
                    else:
                        for column in (x0, min(x1, offset + panel_width) - 1):
                            line[3 * column:3 * column + 3] = bytes(colour)
        offset += panel_width + GAP
    return total, height, image


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    text = b"Comment\x00written by scripts/vt_map_picture.py: RVT grey, LVT blue, SLVT red"
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"tEXt", text) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as stream:
        stream.write(png)


def main():
    parser = argparse.ArgumentParser(description='Threshold-voltage map of routed layouts, side by side, as one PNG')
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("defs", nargs="+")
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lef)
        panels = [read_def(path) for path in args.defs]
        width, height, rows = draw(panels, sizes)
        write_png(args.out, width, height, rows)
    except (OSError, ValueError) as error:
        print(f"FAIL Vt map: {error}")
        return 1
    print(f"Vt map: {len(panels)} layouts in {args.out}, {width} by {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
