#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = {"slow": "SLOW", "typical": "TYPICAL", "fast": "FAST"}
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
RESULT = re.compile(r"^port (\S+) (input|output) (-|-?\d+\.\d+) (-|-?\d+\.\d+)$")
SUPPLIES = {"VDD", "VSS"}


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Time every port of a block from its netlist and from its views, and compare.")
    parser.add_argument("--block", default="zcull")
    parser.add_argument("--netlist", default="build/zcull/final/zcull.v")
    parser.add_argument("--spef", default="build/zcull/final/zcull.spef")
    parser.add_argument("--views", default="build/zcull/views")
    parser.add_argument("--sdc", default="constraints/views/zcull.sdc")
    parser.add_argument("--clocks", nargs="+", default=["clk:690", "tck:20000"],
                        help="the view side's clocks, as port:period, which the views' constraints set")
    parser.add_argument("--cases", nargs="*", default=["scan_en", "scan_in*"],
                        help="ports that the views' constraints hold at 0, held so on the view side too")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps that a view may be optimistic")
    parser.add_argument("--out", default="build/checks/views")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side")
    parser.add_argument("--threads", type=int, default=2, help="threads per session")
    parser.add_argument("--sta", default="sta", help="timer command")
    return parser.parse_args()


def block_ports(netlist, block):
    # the block's ports, bit by bit, from its module's declarations
    ports, inside = {}, False
    with open(netlist) as stream:
        for line in stream:
            if line.startswith(f"module {block} ") or line.startswith(f"module {block}("):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = DECLARATION.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    width = None if high is None else (int(high), int(low))
                    ports[name] = (direction, width)
                elif re.match(r"^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()", line):
                    break
    return ports


def port_bits(ports):
    bits = set()
    for name, (direction, width) in ports.items():
        if width is None:
            bits.add(name)
        else:
            high, low = width
            step = 1 if high >= low else -1
            bits.update(f"{name}[{index}]" for index in range(low, high + step, step))
    return bits


def write_wrapper(ports, block, path):
    names = sorted(ports)
    lines = [f"module {block}_view_check ({', '.join(names)});"]
    for name in names:
        direction, width = ports[name]
        range_text = "" if width is None else f"[{width[0]}:{width[1]}] "
        lines.append(f"  {direction} {range_text}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  {block} u_block ({connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def lef_pins(path, block):
    pins, inside = set(), False
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:2] == ["MACRO", block]:
                inside = True
            elif inside and fields[:1] == ["PIN"] and len(fields) > 1:
                pins.add(fields[1])
            elif inside and fields[:2] == ["END", block]:
                break
    return pins


def run_session(args, side, corner, environment):
    prefix = Path(args.out) / f"{side}_{corner}"
    results = prefix.with_suffix(".txt")
    results.unlink(missing_ok=True)
    environment = dict(environment, VIEWS_SIDE=side, VIEWS_OUT=str(results))
    command = [args.sta, "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
               str(Path(__file__).with_name("check_views.tcl"))]
    with open(prefix.with_suffix(".log"), "w") as log:
        status = subprocess.run(command, env=os.environ | environment, stdout=log, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL).returncode
    return read_results(results, status)


def read_results(path, status):
    faults, slacks, done = [], {}, False
    if status != 0:
        faults.append(f"timer exit status {status}")
    if not path.exists():
        return faults + ["no results written"], slacks
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = RESULT.match(line)
        if match:
            name, direction, setup, hold = match.groups()
            slacks[name] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
        elif line == "done":
            done = True
        else:
            faults.append(f"{path.name} line {number} unparsed: {line}")
    if not done:
        faults.append(f"{path.name} ends before its last line")
    return faults, slacks


def compare(block_side, view_side, tolerance):
    # A view may be pessimistic, since it merges the paths behind each port into one arc, but
    # never more optimistic than the tolerance.
    faults, optimism, pessimism, timed = [], 0.0, 0.0, 0
    for name in sorted(set(block_side) | set(view_side)):
        if name not in block_side or name not in view_side:
            faults.append(f"{name} on one side only")
            continue
        if block_side[name][0] != view_side[name][0]:
            faults.append(f"{name} is an {block_side[name][0]} of the block and an {view_side[name][0]} of the view")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            block_slack, view_slack = block_side[name][index], view_side[name][index]
            if block_slack is None and view_slack is None:
                continue
            if block_slack is None or view_slack is None:
                faults.append(f"{name} {check}: timed on the {'view' if block_slack is None else 'block'}'s side only")
                continue
            timed += 1
            difference = view_slack - block_slack
            optimism = max(optimism, difference)
            pessimism = max(pessimism, -difference)
            if difference > tolerance:
                faults.append(f"{name} {check}: block {block_slack:.2f} ps, view {view_slack:.2f} ps")
    return faults, optimism, pessimism, timed


def main():
    args = parse_arguments()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    faults = []

    inputs = [args.netlist, args.spef, args.sdc, str(Path(args.views) / f"{args.block}.lef")]
    inputs += [str(Path(args.views) / f"{args.block}_{corner}.lib") for corner in args.corners]
    missing = [name for name in inputs if not os.path.isfile(name)]
    if missing:
        for name in missing:
            print(f"FAIL missing input {name}")
        return 1

    ports = block_ports(args.netlist, args.block)
    if not ports:
        print(f"FAIL no ports of {args.block} in {args.netlist}")
        return 1
    bits = port_bits(ports)
    pins = lef_pins(Path(args.views) / f"{args.block}.lef", args.block)
    for name in sorted(bits - pins):
        faults.append(f"lef: no pin {name}")
    for name in sorted(pins - bits - SUPPLIES):
        faults.append(f"lef: pin {name} is no port of the netlist")
    for name in sorted(SUPPLIES - pins):
        faults.append(f"lef: no supply pin {name}")
    wrapper = out / "wrapper.v"
    write_wrapper(ports, args.block, wrapper)

    plan = []
    for corner in args.corners:
        prefix = CORNERS[corner]
        cells = os.environ.get(f"{prefix}_LIBS", "").split()
        macros = os.environ.get(f"{prefix}_MACRO_LIBS", "").split()
        if not cells:
            print(f"FAIL {prefix}_LIBS is empty: run through make, which exports the kit's libraries")
            return 1
        view = str(Path(args.views) / f"{args.block}_{corner}.lib")
        plan.append(("block", corner, {"VIEWS_LIBS": " ".join(cells + macros), "VIEWS_NETLIST": args.netlist,
                                       "VIEWS_TOP": args.block, "VIEWS_SPEF": args.spef, "VIEWS_SDC": args.sdc}))
        plan.append(("view", corner, {"VIEWS_LIBS": view, "VIEWS_NETLIST": str(wrapper),
                                      "VIEWS_TOP": f"{args.block}_view_check",
                                      "VIEWS_CLOCKS": " ".join(args.clocks), "VIEWS_CASES": " ".join(args.cases)}))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = dict(zip([(side, corner) for side, corner, _ in plan],
                            pool.map(lambda item: run_session(args, *item), plan)))

    lines = ["corner   checks timed  view optimistic by (ps)  view pessimistic by (ps)  faults"]
    for corner in args.corners:
        block_faults, block_side = sessions[("block", corner)]
        view_faults, view_side = sessions[("view", corner)]
        corner_faults = [f"block: {fault}" for fault in block_faults] + [f"view: {fault}" for fault in view_faults]
        if not block_side:
            corner_faults.append("block: no port timed")
        compared, optimism, pessimism, timed = compare(block_side, view_side, args.tolerance)
        corner_faults += compared
        lines.append(f"{corner:8} {timed:12}  {optimism:23.2f}  {pessimism:24.2f}  {len(corner_faults):6}")
        faults += [f"{corner}: {fault}" for fault in corner_faults]

    lines += [f"FAIL {fault}" for fault in faults[:40]]
    if len(faults) > 40:
        lines.append(f"FAIL {len(faults) - 40} more")
    lines.append("FAIL" if faults else "PASS")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
