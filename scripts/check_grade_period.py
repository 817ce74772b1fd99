#!/usr/bin/env python3
import argparse
import json
import re
import sys


def fail(message):
    print("FAIL grade period: %s" % message)
    return 1


def main():
    parser = argparse.ArgumentParser(description='Check that a speed grade judges one clk_hbm period everywhere')
    parser.add_argument("--period-file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--written", nargs="*", default=[], help="constraints as the timer wrote them, one a mode")
    parser.add_argument("--other", type=float, nargs="*", default=[888.9], help="other releases' periods, ps")
    args = parser.parse_args()

    text = open(args.period_file).read()
    found = re.findall(r"^set hbm_period ([0-9.]+)\s*$", text, re.M)
    if len(found) != 1:
        return fail("%s holds %d hbm_period lines, expected one" % (args.period_file, len(found)))
    period_ps = float(found[0])
    period_ns = round(period_ps / 1000, 4)
    faults = []

    design = json.load(open(args.design))
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_hbm"]
    if len(clocks) != 1:
        faults.append("design file has %d clk_hbm clocks" % len(clocks))
    for clock in clocks:
        for key in ("period_ns", "target_ns"):
            if clock.get(key) != period_ns:
                faults.append("design file clk_hbm %s is %s, not %s" % (key, clock.get(key), period_ns))
    runs = design.get("bench", {}).get("plusargs", [])
    if not runs:
        faults.append("design file lists no bench runs")
    for run in runs:
        given = re.findall(r"\+period_ns=([0-9.]+)", run)
        if len(given) != 1 or float(given[0]) != period_ns:
            faults.append("bench run '%s' does not give +period_ns=%s" % (run, period_ns))

    if not args.written:
        faults.append("no written constraints given")
    for path in args.written:
        sdc = open(path).read()
        hbm = re.findall(r"create_clock -name clk_hbm -period ([0-9.]+)", sdc)
        if len(hbm) != 1 or float(hbm[0]) != period_ps:
            faults.append("%s: clk_hbm period %s, not %s" % (path, hbm, period_ps))
        joined = re.sub(r"\\\n\s*", " ", sdc)
        bounds = []
        for line in joined.splitlines():
            if line.startswith("set_max_delay"):
                value = line.split()[-1]
                if not re.fullmatch(r"[0-9.]+", value):
                    faults.append("%s: unparsed bound: %s" % (path, line[:100]))
                    continue
                bounds.append(float(value))
        if not bounds:
            faults.append("%s: no set_max_delay read" % path)
        wrong = sorted(set(value for value in bounds if value != period_ps))
        if wrong:
            faults.append("%s: crossing bounds of %s ps" % (path, wrong))
        for other in args.other:
            if re.search(r"(?<![0-9.])%s0*(?![0-9])" % re.escape(str(other)), sdc):
                faults.append("%s: holds %s" % (path, other))
        print("%s: clk_hbm %s ps, %d bounds of %s ps" % (path, hbm[0] if hbm else "none", len(bounds),
                                                        sorted(set(bounds))))

    for fault in faults:
        print("FAIL grade period: %s" % fault)
    if faults:
        return 1
    print("PASS grade period: %s ps in the design file, %d bench runs and %d written constraint sets"
          % (period_ps, len(runs), len(args.written)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
