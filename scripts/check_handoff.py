#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import subprocess
import sys

MODES = ("full", "low", "shift")
CORNERS = ("SS", "TT", "FF")
DESIGN = "bongora_rsd"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


# paths as printed: relative to the checkout where they lie inside it
def shown(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return path if relative.startswith("..") else relative


# The kit has no layout for the RAM, so the merge leaves its cell empty.
EMPTY_ALLOWED = re.compile(r"fakeregfile_.*")

OBSTRUCTION_LAYERS = ["M%d" % index for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
PIN_LAYERS = ["M4", "M5"]
PIN_CLEARANCE_UM = 0.072

# The hand-off constraints name the reference pin found at SS, while the
# committed ones find it again at each corner, so at TT and FF the two may
# differ by the arrival gap between those registers.
SDC_TOLERANCE_PS = 1.0

# The views may read worse than sign-off, never better by more than this.
# On the same files the timer here reads setup up to 2.6 ps better than
# sign-off's (low mode at SS, a crossing bound launched from pclk, where it
# takes a faster slew out of the pclk test mux), so setup has more room.
SIGNOFF_TOLERANCE_PS = {"setup": 3.0, "hold": 0.5}

# shift hold at SS: a scan input's capture clock runs through the scan
# clock test mux, whose late output slew the timer here reads as 25.0 ps and
# sign-off as 32.4 ps at the same load (3.70 fF) and the same delay, so the
# capture register's clock comes 1.8 ps later in sign-off and hold reads
# 1.3 ps better here (speed grade 1200, scan_in[4] to engine 2's theta).
# The launch side and every other mode agree within 0.1 ps.
# shift hold at TT and FF: the scan inputs' budgets count from the register
# nearest the mean scan_clk arrival, and two candidates lie within 1.2 ps
# of each other. On ECO 2 sign-off takes g_engine[0]'s theta[2][2] at TT
# (1.2 ps earlier) where the views' constraints name slow_entries[5][0],
# so hold on scan_in[4] reads 1.1 ps better on the views; at FF the views
# read 0.5 ps better in release 2.0 already.
# full and low hold at SS and TT: the APB inputs' capture clock runs through
# the pclk test mux, whose late output slew the timer here reads as 13.0 ps
# and sign-off as 20.6 ps at the same load (1.20 fF), so the next buffer
# and the capture register's clock come 2.4 ps later in sign-off at SS, and
# hold on apb_pwdata[3] reads 2.0 ps better here at SS and 0.6 ps at TT
# (release 3.0, whose APB pins lie 9 um from the bridge's registers).
SIGNOFF_TOLERANCE_EXCEPTIONS_PS = {
    ("hold", "shift", "SS"): (2.0, "scan clock test mux slew"),
    ("hold", "shift", "TT"): (2.0, "reference register of the scan inputs"),
    ("hold", "shift", "FF"): (1.0, "reference register of the scan inputs"),
    ("hold", "full", "SS"): (2.5, "pclk test mux slew"),
    ("hold", "low", "SS"): (2.5, "pclk test mux slew"),
    ("hold", "full", "TT"): (1.0, "pclk test mux slew"),
    ("hold", "low", "TT"): (1.0, "pclk test mux slew"),
}

SESSION_LIMIT_S = 1800

failures = []
notes = []


def fail(message):
    failures.append(message)
    print("FAIL handoff: " + message, flush=True)


def view_files():
    names = [DESIGN + suffix for suffix in (".gds", ".lef", ".v", ".spef")]
    names += ["%s_%s_%s.sdc" % (DESIGN, mode, corner) for mode in MODES for corner in CORNERS]
    names += ["%s_%s_%s.lib" % (DESIGN, mode, corner) for mode in MODES for corner in CORNERS]
    return names


def run_session(args, name, variables):
    log = os.path.join(args.out, name + ".log")
    environment = dict(os.environ, CHECK_VIEWS=args.views, **variables)
    environment.setdefault("FLOW_HOME", os.path.dirname(os.path.dirname(PLATFORM)))
    environment.setdefault("FLOW_DIR", args.out)
    command = args.tool.split() + ["-threads", str(args.threads), "-exit", "-no_init",
                                   os.path.join(HERE, "check_handoff.tcl")]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_LIMIT_S, cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        fail("%s session ran past %d s, log %s" % (name, SESSION_LIMIT_S, shown(log)))
        return False
    except OSError as error:
        fail("%s session could not start (%s)" % (name, error))
        return False
    if status != 0:
        with open(log) as stream:
            lines = stream.read().splitlines()
        reason = next((line for line in lines if line.startswith(("FAIL", "Error"))), lines[-1] if lines else "no output")
        fail("%s session failed (%s), log %s" % (name, reason, shown(log)))
        return False
    return True


def read_result(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("setup", "hold") and len(words) == 2:
                figures[words[0]] = float(words[1])
            elif words[0] == "clocks":
                figures["clocks"] = words[1:]
            else:
                raise ValueError("unparsed line in %s: %s" % (path, line.rstrip()))
    if "setup" not in figures or "hold" not in figures:
        raise ValueError("no setup or hold slack in " + path)
    return figures


def check_timing(args):
    results = {}
    ports = None
    for mode in MODES:
        for corner in CORNERS:
            for source, sdc in (("handoff", os.path.join(args.views, "%s_%s_%s.sdc" % (DESIGN, mode, corner))),
                                ("committed", os.path.join(args.constraints, "%s_%s.sdc" % (DESIGN, mode)))):
                name = "timing_%s_%s_%s" % (source, mode, corner)
                result = os.path.join(args.out, name + ".result")
                if os.path.exists(result):
                    os.remove(result)
                variables = dict(CHECK_STEP="timing", CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_SDC=sdc,
                                 CHECK_COMMITTED="1" if source == "committed" else "0", CHECK_RESULT=result)
                if ports is None and source == "handoff":
                    ports = os.path.join(args.out, "netlist_ports.txt")
                    variables["CHECK_PORTS"] = ports
                    variables["CHECK_MASTERS"] = os.path.join(args.out, "netlist_masters.txt")
                if not run_session(args, name, variables):
                    continue
                try:
                    results[(source, mode, corner)] = read_result(result)
                except (OSError, ValueError) as error:
                    fail(str(error))
    return results, ports


def netlist_ports(path):
    found = {}
    if path is None or not os.path.exists(path):
        fail("the timer listed no ports of the netlist")
        return found
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 2:
                fail("unparsed port line: " + line.rstrip())
                continue
            found[words[0]] = words[1]
    if not found:
        fail("the netlist has no ports")
    return found


def netlist_masters(path):
    found = {}
    if not os.path.exists(path):
        fail("the timer listed no cells of the netlist")
        return found
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 2 or not words[1].isdigit():
                fail("unparsed cell line: " + line.rstrip())
                continue
            found[words[0]] = int(words[1])
    if not found:
        fail("the netlist has no cells")
    return found


def signoff_slacks(path):
    if not path:
        notes.append("sign-off comparison not run: no sign-off report named")
        return None
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
        return {(check, mode, corner): 1000 * figures["%s_slack_%s_%s_ns" % (check, mode, corner)]
                for check in ("setup", "hold") for mode in MODES for corner in CORNERS}
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail("sign-off slacks unreadable from %s (%s)" % (shown(path), error))
        return None


def report_timing(results, signoff):
    print("\nworst slack in ps: hand-off views in the timer, committed constraints on the same views, sign-off")
    print("%-6s %-6s %9s %9s %9s %9s %9s %9s" % ("mode", "corner", "setup", "committed", "sign-off",
                                                   "hold", "committed", "sign-off"))
    for mode in MODES:
        for corner in CORNERS:
            row = []
            for check in ("setup", "hold"):
                for source in ("handoff", "committed"):
                    figures = results.get((source, mode, corner))
                    row.append("%9.1f" % figures[check] if figures else "%9s" % "-")
                row.append("%9.1f" % signoff[(check, mode, corner)] if signoff else "%9s" % "-")
            print("%-6s %-6s %s" % (mode, corner, " ".join(row)))
    print()

    for mode in MODES:
        for corner in CORNERS:
            own = results.get(("handoff", mode, corner))
            committed = results.get(("committed", mode, corner))
            if not own or not committed:
                continue
            if own["clocks"] != committed["clocks"]:
                fail("%s %s: clocks %s from the hand-off constraints, %s from the committed ones"
                     % (mode, corner, own["clocks"], committed["clocks"]))
            for check in ("setup", "hold"):
                gap = own[check] - committed[check]
                if abs(gap) > SDC_TOLERANCE_PS:
                    fail("%s %s %s: %.1f ps with the hand-off constraints, %.1f ps with the committed ones"
                         % (mode, corner, check, own[check], committed[check]))
                if own[check] < 0:
                    fail("%s %s %s slack %.1f ps on the hand-off views" % (mode, corner, check, own[check]))
                if signoff:
                    gap = own[check] - signoff[(check, mode, corner)]
                    allowed, reason = SIGNOFF_TOLERANCE_EXCEPTIONS_PS.get(
                        (check, mode, corner), (SIGNOFF_TOLERANCE_PS[check], ""))
                    if gap > SIGNOFF_TOLERANCE_PS[check] and gap <= allowed:
                        notes.append("%s %s %s reads %.1f ps better on the hand-off views than in sign-off"
                                     " (allowed %.1f ps: %s)"
                                     % (mode, corner, check, gap, allowed, reason))
                    if gap > allowed:
                        fail("%s %s %s: %.1f ps on the hand-off views, %.1f ps in sign-off"
                             % (mode, corner, check, own[check], signoff[(check, mode, corner)]))
                    elif gap < -2:
                        notes.append("%s %s %s reads %.1f ps worse on the hand-off views than in sign-off"
                                     % (mode, corner, check, -gap))


def lef_directions(path):
    directions = {}
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                directions[pin] = words[1].lower()
            elif words[:1] == ["OBS"]:
                break
    return directions


def check_layout(args, ports):
    try:
        import klayout.db as db
    except ImportError:
        try:
            import pya as db
        except ImportError:
            fail("no klayout module in " + sys.executable)
            return

    # abstract
    lef = os.path.join(args.views, DESIGN + ".lef")
    options = db.LoadLayoutOptions()
    options.lefdef_config.read_lef_with_def = False
    abstract = db.Layout()
    abstract.read(os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"), options)
    abstract.read(lef, options)
    names = [cell.name for cell in abstract.top_cells()]
    if names != [DESIGN]:
        fail("the LEF holds %s, not the one macro %s" % (names, DESIGN))
        return
    macro = abstract.cell(DESIGN)
    unit = abstract.dbu

    layers = {}
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        if "." in info.name:
            metal, purpose = info.name.split(".", 1)
            layers[(metal, purpose)] = index

    pins = {}
    for (metal, purpose), index in layers.items():
        if purpose != "LABEL":
            continue
        for shape in macro.shapes(index).each(db.Shapes.STexts):
            pins.setdefault(shape.text_string, {}).setdefault(metal, []).append(shape.text_pos)

    signal_pins = set(pins) - {"VDD", "VSS"}
    missing = sorted(set(ports) - signal_pins)
    extra = sorted(signal_pins - set(ports))
    if missing:
        fail("LEF lacks %d netlist ports: %s" % (len(missing), " ".join(missing[:10])))
    if extra:
        fail("LEF has %d pins that the netlist lacks: %s" % (len(extra), " ".join(extra[:10])))
    directions = lef_directions(lef)
    wrong = sorted(name for name in signal_pins & set(ports) if directions.get(name) != ports[name])
    if wrong:
        fail("LEF pin directions differ from the netlist's on %d pins: %s" % (len(wrong), " ".join(wrong[:10])))

    for net in ("VDD", "VSS"):
        found = sorted(pins.get(net, {}))
        if found != SUPPLY_LAYERS:
            fail("LEF supply pin %s on %s, not on %s" % (net, found or "no layer", " and ".join(SUPPLY_LAYERS)))
    stray = sorted(name for name in signal_pins if not set(pins[name]) <= set(PIN_LAYERS))
    if stray:
        fail("%d LEF signal pins off %s: %s" % (len(stray), " and ".join(PIN_LAYERS), " ".join(stray[:10])))

    obstructed = sorted(metal for (metal, purpose), index in layers.items()
                        if purpose == "OBS" and not macro.shapes(index).is_empty())
    if obstructed != sorted(OBSTRUCTION_LAYERS):
        fail("LEF obstructions on %s, not on %s" % (" ".join(obstructed), " ".join(OBSTRUCTION_LAYERS)))

    # each pin needs a clear window on its own layer
    clearance = int(round(PIN_CLEARANCE_UM / unit)) - 1
    blocked = 0
    for metal in OBSTRUCTION_LAYERS:
        if (metal, "PIN") not in layers or (metal, "OBS") not in layers:
            continue
        pin_region = db.Region(macro.shapes(layers[(metal, "PIN")]))
        obstruction = db.Region(macro.shapes(layers[(metal, "OBS")]))
        blocked += (pin_region.sized(clearance) & obstruction).count()
    if blocked:
        fail("LEF obstructions reach within %.3f um of signal pins in %d places" % (PIN_CLEARANCE_UM, blocked))

    size = macro.dbbox()
    print("LEF: %d signal pins, supply pins %s, obstructions on %s, size %.3f by %.3f um"
          % (len(signal_pins), ", ".join("%s on %s" % (net, "/".join(sorted(pins.get(net, {})))) for net in ("VDD", "VSS")),
             " ".join(obstructed), size.width(), size.height()))

    # layout
    gds = os.path.join(args.views, DESIGN + ".gds")
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        fail("GDS top cells %s, not %s" % (tops, DESIGN))
        return
    top = layout.cell(DESIGN)
    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - size.width()) > 1e-3 \
            or abs(box.height() - size.height()) > 1e-3:
        fail("GDS top cell spans %s, the LEF %.3f by %.3f um" % (box, size.width(), size.height()))

    with open(os.path.join(PLATFORM, "KLayout", "asap7.lyt")) as stream:
        lyt = stream.read()
    label_layers = {}
    for metal, layer, datatype in re.findall(r"'(M\d)\.LABEL : (\d+)/(\d+)'", lyt):
        label_layers[(int(layer), int(datatype))] = metal
    if not label_layers:
        fail("no label layers in the kit's layer map")
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = label_layers.get((info.layer, info.datatype))
        if metal is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, []).append((metal, shape.text_dpos))

    if set(labels) != set(pins):
        fail("GDS labels and LEF pins differ: %d only in the GDS (%s), %d only in the LEF (%s)"
             % (len(set(labels) - set(pins)), " ".join(sorted(set(labels) - set(pins))[:10]),
                len(set(pins) - set(labels)), " ".join(sorted(set(pins) - set(labels))[:10])))
    misplaced = []
    for name, places in labels.items():
        if name not in pins:
            continue
        for metal, point in places:
            if metal not in pins[name]:
                misplaced.append("%s on %s" % (name, metal))
                continue
            key = (metal, "PIN")
            probe = db.Box(int(round(point.x / unit)) - 1, int(round(point.y / unit)) - 1,
                           int(round(point.x / unit)) + 1, int(round(point.y / unit)) + 1)
            touching = db.Region(macro.shapes(layers[key])).interacting(db.Region(probe))
            if touching.is_empty():
                misplaced.append("%s at %.3f %.3f" % (name, point.x, point.y))
    if misplaced:
        fail("%d GDS labels lie off their LEF pin: %s" % (len(misplaced), ", ".join(misplaced[:10])))

    # cells of the netlist against the layout's instances
    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
    empty = []
    for name, count in sorted(args.masters.items()):
        cell = layout.cell(name)
        if cell is None or placed.get(name, 0) != count:
            fail("netlist has %d %s, the GDS %d" % (count, name, placed.get(name, 0)))
        elif cell.is_empty() or cell.bbox().empty():
            if EMPTY_ALLOWED.fullmatch(name):
                empty.append("%s (%d placed)" % (name, count))
            else:
                fail("GDS cell %s has no geometry" % name)
    for name in placed:
        cell = layout.cell(name)
        if name not in args.masters and (cell.is_empty() and not EMPTY_ALLOWED.fullmatch(name)):
            fail("GDS cell %s has no geometry" % name)
    routed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 0 and 20 <= info.layer <= 90 and info.layer % 10 == 0 and not top.shapes(index).is_empty():
            routed.append(info.layer)
    if sorted(routed) != list(range(20, 100, 10)):
        fail("GDS top cell has wires on layers %s, not on M2 to M9" % sorted(routed))
    if empty:
        notes.append("GDS cells without geometry, placed as empty boxes: " + ", ".join(empty))
    print("GDS: top %s, %.3f by %.3f um, %d labels, %d netlist masters placed with geometry, wires on %d metal layers"
          % (DESIGN, box.width(), box.height(), sum(len(places) for places in labels.values()),
             len(args.masters) - len(empty), len(routed)))


def lib_attribute(text, name):
    match = re.search(r"^\s*%s\s*:\s*\"?([^;\"]+)\"?\s*;" % name, text, re.M)
    return match.group(1).strip() if match else None


def kit_corner(corner):
    path = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_INVBUF_RVT_%s_nldm_220122.lib.gz" % corner)
    with gzip.open(path, "rt") as stream:
        text = stream.read(20000)
    return float(lib_attribute(text, "nom_voltage")), float(lib_attribute(text, "nom_temperature"))


def read_cell_report(path):
    pins = {}
    arcs = []
    section = "head"
    with open(path) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if section == "head":
            if line.startswith(("Cell ", "Library ", "File ")):
                continue
            section = "pins"
        if section == "pins":
            if line == "Timing arcs":
                section = "arcs"
                continue
            if not line.strip():
                continue
            words = line.split()
            if len(words) in (2, 3) and line.startswith(" "):
                pins[words[0]] = words[1]
                continue
            raise ValueError("unparsed pin line in %s: %s" % (path, line))
        elif section == "arcs":
            match = re.fullmatch(r" (\S+) -> (\S+)", line)
            if match:
                arcs.append([match.group(1), match.group(2), None])
            elif line.startswith("  ") and arcs and arcs[-1][2] is None and "->" not in line:
                arcs[-1][2] = line.strip()
            elif re.fullmatch(r"  [\^v] -> [\^v]", line) or not line.strip():
                continue
            else:
                raise ValueError("unparsed arc line in %s: %s" % (path, line))
    if section != "arcs":
        raise ValueError("no timing arcs in " + path)
    return pins, arcs


# The eleven RAMs' leakage from their Liberty view, the same at every corner
# (128.9 uW each), in pW: a model's cell_leakage_power must exceed it.
RAM_LEAKAGE_PW = 11 * 128.9e6
LEAKAGE_TOLERANCE = 0.05


def signoff_leakage(path):
    if not path:
        return None
    try:
        with open(path) as stream:
            return 1e9 * float(json.load(stream)["figures"]["leakage_power_mw"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail("sign-off leakage unreadable from %s (%s)" % (shown(path), error))
        return None


def check_liberty(args, ports):
    insertion = {}
    leakages = {}
    for mode in MODES:
        for corner in CORNERS:
            name = "%s_%s_%s" % (DESIGN, mode, corner)
            run_session(args, "liberty_%s_%s" % (mode, corner), dict(CHECK_STEP="liberty", CHECK_LIBRARY=name, CHECK_OUT=args.out))
            try:
                pins, arcs = read_cell_report(os.path.join(args.out, name + ".cell.txt"))
            except (OSError, ValueError) as error:
                fail("%s not listed by the timer (%s)" % (name, error))
                pins, arcs = None, []
            signals = {}
            roles = {}
            if pins is not None:
                signals = {pin: direction for pin, direction in pins.items() if direction not in ("power", "ground")}
                if signals != ports:
                    differ = sorted(set(signals.items()) ^ set(ports.items()))
                    fail("%s pins differ from the netlist ports: %s" % (name, differ[:10]))
                for start, end, role in arcs:
                    roles[role] = roles.get(role, 0) + 1
                for role in ("setup", "hold", "Reg Clk to Q"):
                    if not roles.get(role):
                        fail("%s has no %s arcs" % (name, role))

            with open(os.path.join(args.views, name + ".lib")) as stream:
                text = stream.read()
            library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
            if not library or library.group(1) != name:
                fail("%s.lib holds library %s" % (name, library.group(1) if library else "none"))
            voltage, temperature = lib_attribute(text, "nom_voltage"), lib_attribute(text, "nom_temperature")
            expected = kit_corner(corner)
            if voltage is None or temperature is None or (float(voltage), float(temperature)) != expected:
                fail("%s.lib is at %s V and %s C, the kit's %s at %s V and %s C"
                     % (name, voltage, temperature, corner, expected[0], expected[1]))
            leakage = lib_attribute(text, "cell_leakage_power")
            try:
                leakages[(mode, corner)] = float(leakage)
            except (TypeError, ValueError):
                fail("%s.lib states no cell_leakage_power" % name)
            else:
                if leakages[(mode, corner)] <= RAM_LEAKAGE_PW:
                    fail("%s.lib leaks %.0f pW, no more than the RAMs' %.0f pW"
                         % (name, leakages[(mode, corner)], RAM_LEAKAGE_PW))
            tree = re.findall(r"timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([-\d.]+)",
                              text)
            if not tree:
                fail("%s.lib has no clock tree delay" % name)
                continue
            insertion[(mode, corner)] = max(float(value) for value in tree)
            print("%s: %d pins, %d arcs (%s), at %s V %s C, clock tree up to %.1f ps"
                  % (name, len(signals), len(arcs), ", ".join("%d %s" % (count, role) for role, count in sorted(roles.items())),
                     voltage, temperature, insertion[(mode, corner)]))

    # Leakage at SS, 100 C, above that at TT; TT within 5% of sign-off's
    # figure, which weighs the states by the workload's activity.
    reference = signoff_leakage(getattr(args, "signoff", ""))
    for mode in MODES:
        slow, typical = leakages.get((mode, "SS")), leakages.get((mode, "TT"))
        if slow is None or typical is None:
            continue
        print("%s leakage: SS %.4f mW, TT %.4f mW, FF %s mW"
              % (mode, slow * 1e-9, typical * 1e-9,
                 "%.4f" % (leakages[(mode, "FF")] * 1e-9) if (mode, "FF") in leakages else "none"))
        if slow <= typical:
            fail("%s leakage at SS (%.0f pW) not above TT (%.0f pW)" % (mode, slow, typical))
        if reference is not None and abs(typical - reference) > LEAKAGE_TOLERANCE * reference:
            fail("%s leakage at TT %.4f mW, sign-off %.4f mW" % (mode, typical * 1e-9, reference * 1e-9))

    # The slow view must be slower than the typical, and that than the fast.
    for mode in MODES:
        delays = [insertion.get((mode, corner)) for corner in CORNERS]
        if None in delays:
            continue
        if not delays[0] > 1.05 * delays[1] > 1.05 * 1.05 * delays[2]:
            fail("%s clock tree delays by corner %s do not fall from SS to TT to FF"
                 % (mode, ", ".join("%s %.1f ps" % pair for pair in zip(CORNERS, delays))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--signoff", default="")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"),
                        help="folder of the committed mode constraints")
    args = parser.parse_args()
    args.views = os.path.abspath(args.views)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name.endswith((".result", ".cell.txt")) or name.startswith("netlist_"):
            os.remove(os.path.join(args.out, name))

    absent = [name for name in view_files()
              if not os.path.isfile(os.path.join(args.views, name)) or os.path.getsize(os.path.join(args.views, name)) == 0]
    for name in absent:
        fail("missing or empty view " + shown(os.path.join(args.views, name)))
    if absent:
        return 1

    results, port_list = check_timing(args)
    ports = netlist_ports(port_list)
    report_timing(results, signoff_slacks(args.signoff))
    args.masters = netlist_masters(os.path.join(args.out, "netlist_masters.txt"))
    check_liberty(args, ports)
    check_layout(args, ports)

    for note in notes:
        print("NOTE handoff: " + note)
    if failures:
        print("FAIL handoff views: %d faults" % len(failures))
        return 1
    print("PASS handoff views in %s" % shown(args.views))
    return 0


if __name__ == "__main__":
    sys.exit(main())
