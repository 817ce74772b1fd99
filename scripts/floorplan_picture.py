#!/usr/bin/env python3
import argparse
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_ingress", 0xd62728),
    ("u_syndrome", 0xff7f0e),
    ("u_locator", 0xc9b800),
    ("u_error_value", 0x8c564b),
    ("g_engine[0]", 0x1b3f8f),
    ("g_engine[1]", 0x3f7fd0),
    ("g_engine[2]", 0x1aa6b7),
    ("g_engine[3]", 0x8fbfe8),
    ("u_slow_dispatch", 0xf08fd0),
    ("u_replay_buffer", 0x8a5cc2),
    ("u_release", 0x2ca02c),
    ("u_counters", 0x00665a),
    ("u_apb", 0xffe24a),
    ("u_apb_bridge", 0xa0721a),
    ("u_clock_mux", 0xff00ff),
]
UNIT_NAMES = {name for name, _ in UNITS}
OTHER_COLOUR = 0x9a9a9a
PHYSICAL_COLOUR = 0xe6e6e6
RAM_COLOUR = 0xcfc6de
PIN_EDGE_COLOUR = 0xc00000
CORE_COLOUR = 0x0050c8

MUX_CELLS = ["u_clock_mux/u_core_test_mux", "u_clock_mux/u_hbm_gate", "u_clock_mux/u_soc_gate",
             "u_clock_mux/u_combine", "u_clock_mux/u_pclk_test_mux"]
ROOT_GATE = re.compile(r"(^|/)u_\w+_gate/u_icg$")
PHYSICAL_MASTER = re.compile(r"^(DECAP|FILLER|TAPCELL)")
SPARE = re.compile(r"^(spare_c\d+)_")
SPARE_COLOUR = 0x000000

# the viewer's smallest bitmap font advances 8 px a character
WIDTH_PX = 900
CHAR_PX = 8
LINE_PX = 14


class PictureError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "").replace(".", "/")


def read_lefs(paths):
    macros = {}
    site_heights = {}
    for path in paths:
        if not Path(path).is_file():
            raise PictureError(f"no LEF at {path}")
        macro = pin = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "size": None, "class": "", "signal_pins": [], "clock_pins": []}
                macros[words[1]] = macro
                pin = None
            elif key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif key == "SIZE" and site is not None and macro is None:
                site_heights[site] = float(words[3])
            elif key == "END" and len(words) == 2 and words[1] == site:
                site = None
            elif macro is None:
                continue
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif key == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif key == "END" and pin is None and len(words) == 2 and words[1] == macro["name"]:
                macro = None
            elif key == "END" and pin is not None and len(words) == 2 and words[1] == pin["name"]:
                if pin["use"] in ("SIGNAL", "CLOCK"):
                    macro["signal_pins"] += pin["rects"]
                    if "clk" in pin["name"].lower():
                        macro["clock_pins"] += pin["rects"]
                pin = None
    return macros, site_heights


def read_def(path):
    scale = 1000.0
    die = None
    rows = []
    components = []
    in_components = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
                elif words[0] == "ROW":
                    site, x, y = words[2], float(words[3]) / scale, float(words[4]) / scale
                    count, step = int(words[7]), float(words[11]) / scale
                    rows.append((site, x, y, count * step))
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                components.append(parse_component(statement, scale))
            statement = []
    if die is None:
        raise PictureError(f"no DIEAREA in {path}")
    if not components:
        raise PictureError(f"no COMPONENTS in {path}")
    return die, rows, components


def parse_component(words, scale):
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = float(words[index + 2]) / scale, float(words[index + 3]) / scale
            return name, master, (x, y), words[index + 5]
    return name, master, None, None


# DEF orientations, turned about the origin. The placement point is the lower
# left corner of the turned outline.
ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FE": db.DTrans.M135, "FW": db.DTrans.M45}


def placement(macro, location, orientation):
    if orientation not in ORIENTATIONS:
        raise PictureError(f"orientation {orientation} is not drawn")
    width, height = macro["size"]
    turn = db.DTrans(ORIENTATIONS[orientation], 0, 0)
    outline = turn * db.DBox(0, 0, width, height)
    return db.DTrans(db.DVector(location[0] - outline.left, location[1] - outline.bottom)) * turn


def pin_edges(macro):
    width, height = macro["size"]
    tolerance = 0.001
    edges = set()
    for x1, y1, x2, y2 in macro["signal_pins"]:
        if x1 <= tolerance:
            edges.add("west")
        elif x2 >= width - tolerance:
            edges.add("east")
        elif y1 <= tolerance:
            edges.add("south")
        elif y2 >= height - tolerance:
            edges.add("north")
    return edges


def edge_bar(macro, edge, thickness):
    width, height = macro["size"]
    return {"west": db.DBox(0, 0, thickness, height),
            "east": db.DBox(width - thickness, 0, width, height),
            "south": db.DBox(0, 0, width, thickness),
            "north": db.DBox(0, height - thickness, width, height)}[edge]


def unit_of(plain):
    top = plain.split("/")[0]
    return top if top in UNIT_NAMES else None


def gate_label(plain):
    parts = plain.split("/")[:-1]
    if len(parts) > 1:
        return re.sub(r"^[gu]_", "", parts[-2])
    return re.sub(r"^u_|_gate$", "", parts[0])


class Canvas:
    def __init__(self, box, scale):
        self.view = lay.LayoutView()
        index = self.view.create_layout(False)
        self.layout = self.view.cellview(index).layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.view.select_cell(self.top.cell_index(), index)
        self.box = box
        self.scale = scale
        self.layers = {}

    def px(self, pixels):
        return pixels / self.scale

    # layers draw in the order they are added, the last on top
    def layer(self, name, fill=None, frame=None, width=1, style=0):
        number = len(self.layers) + 1
        index = self.layout.layer(number, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = name
        node.dither_pattern = 0 if fill is not None else 1
        node.fill_color = fill if fill is not None else 0xffffff
        node.frame_color = frame if frame is not None else (fill if fill is not None else 0)
        node.width = width
        node.line_style = style
        self.view.insert_layer(self.view.end_layers(), node)
        self.layers[name] = index
        return index

    def add(self, name, shape):
        self.top.shapes(self.layers[name]).insert(shape)

    def text(self, name, string, x, y, halign=db.HAlign.HAlignCenter):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.size = self.px(LINE_PX)
        label.halign = halign
        label.valign = db.VAlign.VAlignCenter
        self.add(name, label)

    def render(self, width, height):
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-font", "0"), ("default-font-size", "0"), ("apply-text-trans", "true"),
                           ("text-lazy-rendering", "false")):
            self.view.set_config(key, value)
        self.view.max_hier()
        return self.view.get_pixels_with_options(width, height, 1, 1, 1.0, self.box).to_png_data()


def text_width(string):
    return len(string) * CHAR_PX


def place_labels(canvas, marks, area, obstacles, radii):
    placed = []
    taken = list(obstacles)
    for point, label in marks:
        width = canvas.px(text_width(label) + 8)
        height = canvas.px(LINE_PX + 1)
        found = None
        for radius_px in radii:
            radius = canvas.px(radius_px)
            for step in range(32):
                angle = 2 * math.pi * step / 32
                centre = db.DPoint(point.x + 1.5 * radius * math.cos(angle), point.y + radius * math.sin(angle))
                box = db.DBox(centre.x - width / 2, centre.y - height / 2, centre.x + width / 2, centre.y + height / 2)
                if area.contains(box.p1) and area.contains(box.p2) and not any(box.overlaps(other) for other in taken):
                    found = box
                    break
            if found:
                break
        if found is None:
            # no room on the rings: the free place nearest the mark
            step = canvas.px(4)
            best = None
            y = area.bottom + height / 2
            while y + height / 2 <= area.top:
                x = area.left + width / 2
                while x + width / 2 <= area.right:
                    box = db.DBox(x - width / 2, y - height / 2, x + width / 2, y + height / 2)
                    if not any(box.overlaps(other) for other in taken):
                        distance = box.center().distance(point)
                        if best is None or distance < best[0]:
                            best = (distance, box)
                    x += step
                y += step
            if best is not None:
                found = best[1]
        if found is None:
            raise PictureError(f"no room for the label {label}")
        taken.append(found.enlarged(canvas.px(2), canvas.px(2)))
        placed.append((point, label, found))
    return placed


def draw_labels(canvas, marks, area, obstacles, radii=(14, 22, 32, 44, 58, 74, 92, 112, 136, 164, 196, 232)):
    for point, label, box in place_labels(canvas, marks, area, obstacles, radii):
        near = db.DPoint(min(max(point.x, box.left), box.right), min(max(point.y, box.bottom), box.top))
        canvas.add("leader", db.DPath([point, near], 0))
        canvas.add("label", box)
        canvas.text("text", label, box.center().x, box.center().y)


def square(point, half):
    return db.DBox(point, point).enlarged(half, half)


def diamond(point, half):
    return db.DPolygon([point + db.DVector(0, half), point + db.DVector(half, 0),
                        point + db.DVector(0, -half), point + db.DVector(-half, 0)])


def png_with_text(png, entries):
    chunks = b""
    for key, value in entries:
        data = key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(data)) + b"tEXt" + data + struct.pack(">I", zlib.crc32(b"tEXt" + data))
    header_end = 8 + 25
    return png[:header_end] + chunks + png[header_end:]


def collect(database, macros):
    die, rows, components = read_def(database)
    found = {"die": db.DBox(*die), "rows": rows, "units": {name: [] for name, _ in UNITS},
             "other": [], "physical": [], "rams": [], "roots": [], "mux": {}, "spares": {}}
    for name, master, location, orientation in components:
        plain = plain_name(name)
        if master not in macros:
            raise PictureError(f"{plain}: master {master} is in none of the LEFs")
        if location is None:
            raise PictureError(f"{plain} is not placed")
        macro = macros[master]
        turn = placement(macro, location, orientation)
        outline = turn * db.DBox(0, 0, *macro["size"])
        if macro["class"].startswith("BLOCK"):
            found["rams"].append((plain, orientation, macro, turn))
        elif PHYSICAL_MASTER.match(master):
            found["physical"].append(outline)
        elif SPARE.match(plain):
            found["spares"].setdefault(SPARE.match(plain).group(1), []).append(outline)
        elif unit_of(plain):
            found["units"][unit_of(plain)].append(outline)
        else:
            found["other"].append(outline)
        if ROOT_GATE.search(plain):
            found["roots"].append((plain, outline))
        if plain in MUX_CELLS:
            found["mux"][plain] = outline

    empty = [name for name, outlines in found["units"].items() if not outlines]
    if empty:
        raise PictureError(f"no cells in {', '.join(empty)}")
    if not found["rams"]:
        raise PictureError("no RAM, that is no instance of a CLASS BLOCK macro")
    if not found["roots"]:
        raise PictureError("no root clock gate, that is no instance matching u_*_gate/u_icg")
    absent = [name for name in MUX_CELLS if name not in found["mux"]]
    if absent:
        raise PictureError(f"clock mux cells not found: {', '.join(absent)}")
    if not rows:
        raise PictureError("no ROW in the DEF, so no core outline")
    return found


def draw(database, lefs, source):
    macros, site_heights = read_lefs(lefs)
    found = collect(database, macros)
    die, rows = found["die"], found["rows"]
    row_height = site_heights.get(rows[0][0])
    if row_height is None:
        raise PictureError(f"site {rows[0][0]} is in none of the LEFs")
    core = db.DBox(min(row[1] for row in rows), min(row[2] for row in rows),
                   max(row[1] + row[3] for row in rows), max(row[2] for row in rows) + row_height)
    # rams where no row is left, such as a row of them along an edge, count as
    # core, up to the next whole row
    for plain, orientation, macro, turn in found["rams"]:
        core += turn * db.DBox(0, 0, *macro["size"])
    whole_rows = math.ceil(round(core.height() / row_height, 6))
    core = db.DBox(core.left, core.bottom, core.right, core.bottom + whole_rows * row_height)

    # frame, in um around the die
    legend_px, left_px, gap_px, right_px, top_px, bottom_px = 200, 58, 14, 6, 26, 34
    scale = (WIDTH_PX - legend_px - left_px - gap_px - right_px) / die.width()
    height_px = int(round(top_px + die.height() * scale + bottom_px))
    frame = db.DBox(die.left - left_px / scale, die.bottom - bottom_px / scale,
                    die.left + (WIDTH_PX - left_px) / scale, die.bottom + (height_px - bottom_px) / scale)
    canvas = Canvas(frame, scale)
    px = canvas.px

    canvas.layer("physical", PHYSICAL_COLOUR)
    canvas.layer("other", OTHER_COLOUR)
    for name, colour in UNITS:
        canvas.layer(name, colour)
    canvas.layer("ram", RAM_COLOUR, frame=0x202020)
    canvas.layer("pin edge", PIN_EDGE_COLOUR)
    canvas.layer("clock pin", 0x000000)
    canvas.layer("inset cell", None, frame=0xffffff)
    canvas.layer("die", None, frame=0x000000, width=2)
    canvas.layer("core", None, frame=CORE_COLOUR, style=2)
    canvas.layer("leader", None, frame=0x000000)
    canvas.layer("mark", None, frame=0x000000, width=2)
    canvas.layer("spare", SPARE_COLOUR)
    canvas.layer("cluster", None, frame=SPARE_COLOUR, width=2)
    canvas.layer("label", 0xffffff, frame=0x000000)
    # Texts go on a layer of line width 0, or the viewer marks each origin
    # with a dot.
    canvas.layer("text", None, width=0)

    groups = [("physical", found["physical"]), ("other", found["other"])] + list(found["units"].items())
    for layer, outlines in groups:
        for outline in outlines:
            canvas.add(layer, outline)

    # ram row
    for plain, orientation, macro, turn in found["rams"]:
        outline = turn * db.DBox(0, 0, *macro["size"])
        canvas.add("ram", outline)
        for edge in pin_edges(macro):
            canvas.add("pin edge", turn * edge_bar(macro, edge, px(4)))
        if macro["clock_pins"]:
            x1, y1, x2, y2 = macro["clock_pins"][0]
            pin = turn * db.DPoint((x1 + x2) / 2, (y1 + y2) / 2)
            inward = 1 if pin.x < outline.center().x else -1
            canvas.add("clock pin", db.DPolygon([pin + db.DVector(0, px(4)), pin - db.DVector(0, px(4)),
                                                 pin + db.DVector(inward * px(7), 0)]))
        short = re.sub(r"^u_replay_buffer/|(/u_ram)+$", "", plain)
        short = {"u_syndrome_ram": "syn", "u_tag_ram": "tag"}.get(short, re.sub(r"\D", "", short) or short)
        canvas.text("text", short, outline.center().x, outline.center().y + px(8))
        canvas.text("text", orientation, outline.center().x, outline.center().y - px(8))

    canvas.add("die", die)
    canvas.add("core", core)

    # spare cells, each cluster framed
    spare_count = 0
    for outlines in found["spares"].values():
        extent = db.DBox()
        for outline in outlines:
            canvas.add("spare", outline.enlarged(px(1), px(1)))
            extent += outline
        canvas.add("cluster", extent.enlarged(px(3), px(3)))
        spare_count += len(outlines)

    # The mux cells next to the hbm gate are a few um apart, too close to
    # label on the die, so they are drawn again in an inset.
    mux = found["mux"]
    anchor = mux["u_clock_mux/u_hbm_gate"].center()
    cluster = {name: box for name, box in mux.items() if box.center().distance(anchor) < 6.0}
    spread = db.DBox()
    for box in cluster.values():
        spread += box

    marks = []
    for name, box in mux.items():
        if name not in cluster:
            canvas.add("mark", diamond(box.center(), px(6)))
            marks.append((box.center(), name.split("/")[-1]))
    for plain, box in found["roots"]:
        canvas.add("mark", square(box.center(), px(5)))
        marks.append((box.center(), gate_label(plain)))
    canvas.add("mark", spread.enlarged(px(4), px(4)))
    marks.append((spread.center(), "clock mux, inset"))
    obstacles = [square(point, px(7)) for point, _ in marks]
    draw_labels(canvas, marks, die.enlarged(px(-2), px(-2)), obstacles)

    # dimensions
    y = die.bottom - px(14)
    x = die.left - px(14)
    for path in ([(die.left, y - px(5)), (die.left, y + px(5))], [(die.right, y - px(5)), (die.right, y + px(5))],
                 [(die.left, y), (die.right, y)], [(x - px(5), die.bottom), (x + px(5), die.bottom)],
                 [(x - px(5), die.top), (x + px(5), die.top)], [(x, die.bottom), (x, die.top)]):
        canvas.add("leader", db.DPath([db.DPoint(*point) for point in path], 0))
    caption = f"die {die.width():.2f} um"
    canvas.add("label", square(db.DPoint(die.center().x, y), px(7)).enlarged(px(text_width(caption) / 2 - 2), 0))
    canvas.text("text", caption, die.center().x, y)
    canvas.add("label", square(db.DPoint(x, die.center().y), px(15)).enlarged(px(12), 0))
    canvas.text("text", f"{die.height():.2f}", x, die.center().y + px(7))
    canvas.text("text", "um", x, die.center().y - px(7))

    title = f"Bongora-RSD floorplan, {source}"
    canvas.text("text", title, die.left, die.top + px(top_px / 2), db.HAlign.HAlignLeft)

    # legend
    left = die.right + px(gap_px)
    y = die.top + px(top_px / 2)
    swatch = px(14)

    def entry(string, layer=None, shape=None):
        nonlocal y
        y -= px(LINE_PX)
        middle = db.DPoint(left + swatch / 2, y)
        if layer:
            canvas.add(layer, shape(middle) if shape else square(middle, px(5)).enlarged(px(2), 0))
        canvas.text("text", string, left + swatch + px(6), y, db.HAlign.HAlignLeft)

    canvas.text("text", "standard cells", left, y, db.HAlign.HAlignLeft)
    for name, outlines in found["units"].items():
        entry(f"{name:<15}{len(outlines):>6}", name)
    entry(f"{'buffers, other':<15}{len(found['other']):>6}", "other")
    entry(f"{'fill, tap':<15}{len(found['physical']):>6}", "physical")
    y -= px(4)
    entry(f"RAM ({len(found['rams'])})", "ram")
    entry("RAM pin edge", "pin edge", lambda point: square(point, px(2)).enlarged(px(5), 0))
    entry("RAM clock pins", "clock pin",
          lambda point: db.DPolygon([point + db.DVector(-px(3), px(4)), point + db.DVector(-px(3), -px(4)),
                                     point + db.DVector(px(4), 0)]))
    entry("root clock gate", "mark", lambda point: square(point, px(5)))
    entry("clock mux cell", "mark", lambda point: diamond(point, px(6)))
    if spare_count:
        entry(f"spares {spare_count} in {len(found['spares'])}", "cluster", lambda point: square(point, px(6)))
    entry(f"core {core.width():.2f}x{core.height():.2f} um", "core")

    # inset
    inset = db.DBox(left, frame.bottom + px(4), frame.right - px(2), y - px(14))
    span = max(spread.width() * 1.7, spread.height() * 2.2 * inset.width() / inset.height())
    window = db.DBox(spread.center().x - span / 2, spread.center().y - span * inset.height() / inset.width() / 2,
                     spread.center().x + span / 2, spread.center().y + span * inset.height() / inset.width() / 2)
    magnify = inset.width() / window.width()
    into = db.DCplxTrans(magnify, 0, False, inset.p1 - window.p1 * magnify)
    for layer, outlines in groups:
        for outline in outlines:
            if outline.overlaps(window):
                clipped = into * (outline & window)
                canvas.add(layer, clipped)
                canvas.add("inset cell", clipped)
    canvas.add("die", inset)
    marks = []
    for name, box in cluster.items():
        canvas.add("mark", into * box)
        marks.append(((into * box).center(), name.split("/")[-1]))
    draw_labels(canvas, marks, inset.enlarged(px(-2), px(-2)), [into * box for box in cluster.values()],
                (26, 34, 44, 56, 70))

    png = canvas.render(WIDTH_PX, height_px)
    generator = "scripts/floorplan_picture.py"
    return png_with_text(png, [("Title", title), ("Software", generator), ("Source", str(database)),
                               ("Comment", f"Generated by {generator} from {database}.")])


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a placed or routed DEF.")
    parser.add_argument("database", help="DEF, or an .odb with its DEF beside it")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--lef", action="append", required=True, help="technology or cell LEF, repeated")
    parser.add_argument("--run", help="run that made the database, for the title")
    args = parser.parse_args()

    database = Path(args.database)
    if database.suffix == ".odb":
        database = database.with_suffix(".def")
    run = args.run or next((part for part in reversed(database.parts) if re.fullmatch(r"r\d+", part)), None)
    source = f"run {run}, {database.name}" if run else str(database)
    try:
        if not database.is_file():
            raise PictureError(f"no database at {database} (an .odb is read through the DEF beside it)")
        png = draw(database, args.lef, source)
    except PictureError as error:
        print(f"floorplan picture: {error}", file=sys.stderr)
        return 1
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_bytes(png)
    print(f"floorplan picture: {args.output}, {len(png) // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
