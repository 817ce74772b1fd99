#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

IDLE_LIMIT = 0.15
UNANNOTATED_LIMIT = 0.05
TIMEOUT_S = 3600
WINDOW_FIGURES = {
    "full": ("full_start_ns", "full_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}
UNIT_SECONDS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class CheckError(Exception):
    pass


def bench_figures(log):
    if not log.exists():
        raise CheckError(f"missing simulation log {log}")
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if not lines or lines[-1] != "BENCH PASS" or any(line == "BENCH FAIL" for line in lines):
        raise CheckError(f"the workload did not pass on the netlist, see {log}")
    figures = {}
    for line in lines:
        if not line.startswith("FIGURE "):
            continue
        match = re.fullmatch(r"FIGURE (\S+) (-?[0-9.]+)", line)
        if not match:
            raise CheckError(f"unread line in {log}: {line}")
        figures[match.group(1)] = float(match.group(2))
    for names in WINDOW_FIGURES.values():
        for name in names:
            if name not in figures:
                raise CheckError(f"{log} has no FIGURE {name}")
    return figures


def vcd_tick_seconds(vcd):
    if not vcd.exists():
        raise CheckError(f"missing activity dump {vcd}")
    header = ""
    with vcd.open(errors="replace") as stream:
        for line in stream:
            header += line
            if "$enddefinitions" in line or len(header) > 1_000_000:
                break
    match = re.search(r"\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        raise CheckError(f"no timescale in the header of {vcd}")
    return int(match.group(1)) * UNIT_SECONDS[match.group(2)]


def annotation(path):
    if not path.exists():
        raise CheckError(f"missing {path}")
    counts = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"\s*(\S+)\s+([0-9]+)\s*", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip():
            raise CheckError(f"unread line in {path}: {line}")
    if "unannotated" not in counts or "vcd" not in counts:
        raise CheckError(f"{path} gives no count of pins from the dump and of pins without activity")
    return counts["vcd"], counts["unannotated"], sum(counts.values())


def power(path):
    if not path.exists():
        raise CheckError(f"missing power report {path}")
    try:
        groups = json.loads(path.read_text())
        totals = {name: float(groups[name]["total"]) for name in groups}
        leakage = {name: float(groups[name]["leakage"]) for name in groups}
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"unread power report {path}: {error}")
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if name not in totals:
            raise CheckError(f"power report {path} has no group {name}")
    totals["Cells"] = totals["Total"] - totals["Macro"]
    totals["CellsLeakage"] = leakage["Total"] - leakage["Macro"]
    return totals


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power against full load")
    parser.add_argument("--tool", required=True, help="command of the layout tool that runs the Tcl")
    parser.add_argument("--database", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path, help="log of the workload run on the netlist")
    parser.add_argument("--vcd", required=True, type=Path)
    parser.add_argument("--scope", default="workload_dump/bench/dut", help="the design under test in the dump")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--corner", default="TT", help="library corner of the analysis")
    parser.add_argument("--instances", action="store_true", help="also write each window's table of instances")
    args = parser.parse_args()

    try:
        figures = bench_figures(args.log)
        tick = vcd_tick_seconds(args.vcd)
        windows = []
        for window, (start, end) in WINDOW_FIGURES.items():
            begin = round(figures[start] * 1e-9 / tick)
            finish = round(figures[end] * 1e-9 / tick)
            if finish <= begin:
                raise CheckError(f"the {window} window ends at {figures[end]} ns, before it starts")
            windows += [window, str(begin), str(finish)]

        args.out.mkdir(parents=True, exist_ok=True)
        for report in [*args.out.glob("*.json"), *args.out.glob("*.txt")]:
            report.unlink()
        script = Path(__file__).resolve().with_name("idle_power.tcl")
        env = dict(os.environ, CHECK_DB=str(args.database), CHECK_VCD=str(args.vcd), CHECK_SCOPE=args.scope,
                   CHECK_WINDOWS=" ".join(windows), CHECK_OUT=str(args.out), CHECK_CORNER=args.corner,
                   CHECK_INSTANCES="1" if args.instances else "0")
        command = shlex.split(args.tool) + ["-threads", args.threads, "-exit", "-no_init", str(script)]
        log = args.out / "power.log"
        try:
            with log.open("w") as stream:
                run = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"power analysis ran past {TIMEOUT_S} s, log {log}")
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
        if run.returncode != 0:
            lines = log.read_text(errors="replace").splitlines()
            reasons = [line for line in lines if line.startswith(("[ERROR", "Error"))] or lines[-1:]
            raise CheckError(f"power analysis failed ({'; '.join(reasons)}), log {log}")

        fanout_file = args.out / "clock_fanout.txt"
        fanout = re.fullmatch(r"([0-9]+) ([0-9]+)", fanout_file.read_text().strip()) if fanout_file.exists() else None
        if not fanout:
            raise CheckError(f"no clock fanout in {fanout_file}")
        largest_fanout, tree_fanout_limit = map(int, fanout.groups())

        results = {}
        for window in WINDOW_FIGURES:
            from_dump, unannotated, pins = annotation(args.out / f"{window}.annotation.txt")
            if from_dump == 0 or unannotated > UNANNOTATED_LIMIT * pins:
                raise CheckError(f"{window} window: {unannotated} of {pins} pins have no activity from the dump")
            results[window] = power(args.out / f"{window}.power.json")
    except CheckError as error:
        print(f"FAIL idle power: {error}")
        return 1

    print(f"standard-cell power of {args.database} at {args.corner}, activity from {args.vcd}")
    print(f"{'window':8} {'from ns':>10} {'to ns':>10} {'seq mW':>8} {'comb mW':>8} {'clock mW':>8} {'cells mW':>9} "
          f"{'leakage mW':>10} {'macros mW':>10}")
    for window, (start, end) in WINDOW_FIGURES.items():
        row = results[window]
        print(f"{window:8} {figures[start]:10.1f} {figures[end]:10.1f} {row['Sequential'] * 1e3:8.3f} "
              f"{row['Combinational'] * 1e3:8.3f} {row['Clock'] * 1e3:8.3f} {row['Cells'] * 1e3:9.3f} "
              f"{row['CellsLeakage'] * 1e3:10.4f} {row['Macro'] * 1e3:10.3f}")
    full = results["full"]["Cells"]
    idle = results["idle"]["Cells"]
    if full <= 0 or idle <= 0:
        print(f"FAIL idle power: a window shows no standard-cell power (full {full:.3e} W, idle {idle:.3e} W)")
        return 1
    ratio = idle / full
    summary = (f"idle {idle * 1e3:.3f} mW, full load {full * 1e3:.3f} mW, ratio {ratio * 100:.1f}% "
               f"(limit {IDLE_LIMIT * 100:.0f}%)")
    if largest_fanout > tree_fanout_limit:
        print(f"FAIL idle power: no clock tree in {args.database} (a clk_core net drives {largest_fanout} clock "
              f"pins), so both windows lack the power of the tree and {summary} means little")
        return 1
    if ratio > IDLE_LIMIT:
        print(f"FAIL idle power: {summary}")
        return 1
    print(f"PASS idle power: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
