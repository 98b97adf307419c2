#!/usr/bin/env python3
"""Time the same paths with two timers, and count the cells whose inputs share a net.

A probe, not a check: it writes each timer's figures side by side and fails only where a
session can't run or leaves out a figure. The timers are named on the command line.
"""
import argparse
import collections
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
RESULT = re.compile(r"^(setup|hold|outputs) (-?\d+\.\d+)(?: (\S+))?$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--timer", action="append", required=True, metavar="NAME=COMMAND",
                        help="a timer and its command; give two")
    parser.add_argument("--top-final", default="build/zcull/final")
    parser.add_argument("--tile-final", default="build/zcull_tile/final")
    parser.add_argument("--flat-netlists", nargs=2, default=["build/signoff/zcull_tile/layout/final.v",
                                                              "build/signoff/zcull/layout/final.v"])
    parser.add_argument("--flat-parasitics", default="build/flat_timing",
                        help="the stitched parasitics that make flat-timing writes")
    parser.add_argument("--handoff-sdc", default="build/zcull/handoff_sdc")
    parser.add_argument("--sram-lib", default="build/lib/fakeregfile_64x64.lib")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "bist"],
                        help="modes whose resolved hand-off constraints time the flat design")
    parser.add_argument("--port", default="rast_dzdy[113]", help="the port whose hold the views probe traces")
    parser.add_argument("--out", default="build/probe/timers")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def tied_inputs(netlist):
    # instances with two or more input pins on one net, and the pins so joined, by cell
    by_cell, pins = collections.Counter(), 0
    text = Path(netlist).read_text()
    for cell, _, body in CELL.findall(text):
        nets = collections.Counter(net for pin, net in PIN.findall(body)
                                   if pin not in OUTPUT_PINS and net and not net.startswith("1'b"))
        shared = sum(count for count in nets.values() if count > 1)
        if shared:
            by_cell[cell] += 1
            pins += shared
    return by_cell, pins


def sessions(args):
    slow = os.environ.get("SLOW_LIBS", "").split()
    fast = os.environ.get("FAST_LIBS", "").split()
    macros = os.environ.get("SLOW_MACRO_LIBS", "").split()
    if not slow or not fast or not macros:
        raise SystemExit("FAIL SLOW_LIBS, FAST_LIBS or SLOW_MACRO_LIBS is empty: run through make")
    plan = [("views", "slow", {
        "PROBE_KIND": "port", "PROBE_PORT": args.port, "PROBE_LIBS": " ".join(slow + macros),
        "PROBE_NETLISTS": f"{args.top_final}/zcull.v", "PROBE_TOP": "zcull",
        "PROBE_SPEF": f"{args.top_final}/zcull.spef", "PROBE_SDC": "constraints/views/zcull.sdc"})]
    for mode in args.modes:
        for corner, libs, spef in (("slow", slow, "SS"), ("fast", fast, "FF")):
            plan.append((mode, corner, {
                "PROBE_KIND": "flat", "PROBE_LIBS": " ".join(libs + [args.sram_lib]),
                "PROBE_NETLISTS": " ".join(args.flat_netlists), "PROBE_TOP": "zcull",
                "PROBE_SPEF": f"{args.flat_parasitics}/stitched_{spef}.spef",
                "PROBE_SDC": f"{args.handoff_sdc}/zcull_{mode}_{corner}.sdc"}))
    # the project's own func constraints on the same flat design, whose mean clock arrival then
    # counts the tiles' registers too
    plan.append(("own-func", "slow", dict(plan[1][2], PROBE_SDC="constraints/zcull/func.sdc")))
    return plan


def run(args, timer, command, probe, corner, environment):
    prefix = Path(args.out) / f"{probe}_{corner}_{timer}"
    results = prefix.with_suffix(".txt")
    results.unlink(missing_ok=True)
    files = environment["PROBE_LIBS"].split() + environment["PROBE_NETLISTS"].split()
    files += [environment["PROBE_SPEF"], environment["PROBE_SDC"]]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        return [f"missing input {name}" for name in missing], {}
    with open(prefix.with_suffix(".log"), "w") as log:
        status = subprocess.run(
            command.split() + ["-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
                               str(Path(__file__).with_name("timer_probe.tcl"))],
            env=os.environ | environment | {"PROBE_OUT": str(results)},
            stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    faults, figures, done = ([] if status == 0 else [f"exit status {status}"]), {}, False
    lines = results.read_text().splitlines() if results.exists() else []
    for line in lines:
        match = RESULT.match(line)
        if match:
            figures[match.group(1)] = (float(match.group(2)), match.group(3) or args.port)
        elif line == "done":
            done = True
        else:
            faults.append(f"unparsed line: {line}")
    if not done:
        faults.append("results end before their last line")
    expected = {"hold"} if probe == "views" else {"setup", "hold", "outputs"}
    faults += [f"no {check} figure" for check in sorted(expected - set(figures))]
    return faults, figures


def main():
    args = parse_arguments()
    timers = [item.split("=", 1) for item in args.timer]
    if len(timers) != 2 or any(len(item) != 2 or not item[1] for item in timers):
        print("FAIL give two timers as NAME=COMMAND")
        return 1
    Path(args.out).mkdir(parents=True, exist_ok=True)
    plan = [(timer, command, probe, corner, environment)
            for probe, corner, environment in sessions(args) for timer, command in timers]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda item: run(args, *item), plan))

    faults = []
    names = [timer for timer, _ in timers]
    lines = [f"probe     corner  check    {names[0]:>10}  {names[1]:>10}  difference  endpoint ({names[1]})"]
    table = {}
    for (timer, _, probe, corner, _), (session_faults, figures) in zip(plan, outcomes):
        faults += [f"{probe} {corner} {timer}: {fault}" for fault in session_faults]
        for check, figure in figures.items():
            table.setdefault((probe, corner, check), {})[timer] = figure
    for (probe, corner, check), by_timer in table.items():
        if len(by_timer) == 2:
            first, second = by_timer[names[0]][0], by_timer[names[1]][0]
            lines.append(f"{probe:9} {corner:7} {check:7}  {first:10.2f}  {second:10.2f}  {second - first:10.2f}"
                         f"  {by_timer[names[1]][1]}")
    for label, final in (("tile", args.tile_final + "/zcull_tile.v"), ("top", args.top_final + "/zcull.v")):
        if not os.path.isfile(final):
            faults.append(f"missing netlist {final}")
            continue
        by_cell, pins = tied_inputs(final)
        common = ", ".join(f"{cell} {count}" for cell, count in by_cell.most_common(3))
        lines.append(f"{label}: {sum(by_cell.values())} instances with inputs on one net, {pins} pins ({common})")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("FAIL" if faults else "DONE")
    (Path(args.out) / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
