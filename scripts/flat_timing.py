#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from handoff_sdc import file_sha256, recorded_layout

MODES = ["func", "shift", "capture", "bist"]
CORNERS = {"slow": ("SLOW_LIBS", "SS"), "fast": ("FAST_LIBS", "FF")}

# messages that the kit's libraries and the constraints give in every session
EXPECTED_MESSAGES = [
    re.compile(r"^Warning \d+: \S+\.lib(\.gz)? line \d+, timing group from output port\.$"),
    re.compile(r"^Warning \d+: No common period was found between clocks \S+ and \S+\.$"),
    # a clock gate's test enable released by the session where the mode holds scan_en at 1,
    # which the timer reports on checking the constraints
    re.compile(r"^Warning \d+: propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\.$"),
]
PROGRESS = re.compile(r"^flat: (\S+(?: \S+)?) (\d+)$")

RESULT_FIELDS = {"session": 4, "released": 2, "slack": 4, "slew": 5, "annotation": 5, "crossing": 14, "done": 1}
UNCONSTRAINED = re.compile(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$")


# Stitching. OpenSTA keeps a net that crosses a tile pin as the driver's side alone when each
# level's file is read with read_spef -path, so the wire from the tile pin to the first cell
# inside is lost. The files are therefore merged into one, with each tile's port net joined to
# the top's net at the pin node and the tile's other nets renamed under the instance.
NODE_OFFSET = 1000000
INDEX = re.compile(r"^\*(\d+)(?::(.*))?$")


def read_spef(path):
    header, names, ports, nets = [], {}, [], []
    section, net = "header", None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = {"name": fields[1], "total": float(fields[2]), "conn": [], "cap": [], "res": []}
                section = "net"
            elif section.startswith("net") and line in ("*CONN", "*CAP", "*RES"):
                section = "net" + line[1:].lower()
            elif line.startswith("*END"):
                nets.append(net)
                section = "between"
            elif section == "header":
                header.append(line)
            elif section == "names" and line.strip():
                index, name = line.split(maxsplit=1)
                names[int(index[1:])] = name
            elif section == "ports" and line.strip():
                ports.append(line)
            elif section.startswith("net") and line.strip():
                net[section[3:]].append(line.split())
            elif line.strip() and section != "between":
                raise ValueError(f"{path}: unexpected line in {section}: {line}")
    return header, names, ports, nets


def units(header):
    return [line for line in header if line.split()[:1] in (["*T_UNIT"], ["*C_UNIT"], ["*R_UNIT"], ["*DIVIDER"],
                                                             ["*DELIMITER"], ["*BUS_DELIMITER"])]


def stitch_spef(top_path, tile_path, tile_master, out_path):
    top_header, top_names, top_ports, top_nets = read_spef(top_path)
    tile_header, tile_names, tile_ports, tile_nets = read_spef(tile_path)
    if units(top_header) != units(tile_header):
        raise ValueError(f"{top_path} and {tile_path} differ in units or delimiters")

    # tile instances and the top's net at each of their pins
    tiles = {}
    at_pin = {}
    for position, net in enumerate(top_nets):
        for conn in net["conn"]:
            if conn[0] == "*I" and len(conn) >= 5 and conn[3] == "*D" and conn[4] == tile_master:
                instance, pin = conn[1].split(":", 1)
                tiles[int(instance[1:])] = top_names[int(instance[1:])]
                at_pin[(int(instance[1:]), pin)] = position
    if not tiles:
        raise ValueError(f"{top_path} connects no {tile_master}")

    port_names = {[field for field in line.split() if field != "*P"][0] for line in tile_ports}
    port_net = {}
    for position, net in enumerate(tile_nets):
        ports = [conn[1] for conn in net["conn"] if conn[0] == "*P"]
        if len(ports) > 1:
            raise ValueError(f"{tile_path}: net {net['name']} has {len(ports)} ports")
        if ports:
            port_net[int(net["name"][1:])] = (position, ports[0])

    last = max(top_names)
    span = max(tile_names)
    merged = {}
    with open(out_path, "w") as out:
        out.write("\n".join(top_header) + "\n*NAME_MAP\n")
        out.writelines(f"*{index} {name}\n" for index, name in top_names.items())
        offsets = {}
        for number, instance in enumerate(sorted(tiles, key=lambda index: tiles[index])):
            offsets[instance] = last + number * span
            out.writelines(f"*{index + offsets[instance]} {tiles[instance]}/{name}\n"
                           for index, name in tile_names.items())
        out.write("\n*PORTS\n" + "\n".join(top_ports) + "\n")

        def renamer(instance):
            offset = offsets[instance]

            def rename(token):
                match = INDEX.match(token)
                if match is None:
                    return f"*{instance}:{token}" if token in port_names else token
                index, rest = int(match.group(1)), match.group(2)
                if index in port_net and rest is not None and rest.isdigit():
                    joined = at_pin.get((instance, port_net[index][1]))
                    if joined is not None:
                        return f"{top_nets[joined]['name']}:{int(rest) + NODE_OFFSET}"
                return f"*{index + offset}" + ("" if rest is None else f":{rest}")
            return rename

        def inner(net, rename):
            conn = [[conn[0], rename(conn[1])] + conn[2:] for conn in net["conn"] if conn[0] != "*P"]
            cap = [[rename(token) for token in line[1:-1]] + line[-1:] for line in net["cap"]]
            res = [[rename(token) for token in line[1:-1]] + line[-1:] for line in net["res"]]
            return conn, cap, res

        def write_net(name, total, conn, cap, res):
            out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            out.writelines(" ".join(line) + "\n" for line in conn)
            if cap:
                out.write("*CAP\n")
                out.writelines(f"{number} {' '.join(line)}\n" for number, line in enumerate(cap, 1))
            if res:
                out.write("*RES\n")
                out.writelines(f"{number} {' '.join(line)}\n" for number, line in enumerate(res, 1))
            out.write("*END\n")

        joined_at = {}
        for (instance, pin), position in at_pin.items():
            joined_at.setdefault(position, []).append((instance, pin))
        port_position = {pin: position for position, pin in port_net.values()}

        for position, net in enumerate(top_nets):
            total = net["total"]
            conn = list(net["conn"])
            cap = [line[1:] for line in net["cap"]]
            res = [line[1:] for line in net["res"]]
            for instance, pin in joined_at.get(position, []):
                if pin not in port_position:
                    continue
                inner_net = tile_nets[port_position[pin]]
                more = inner(inner_net, renamer(instance))
                conn += more[0]
                cap += more[1]
                res += more[2]
                total += inner_net["total"]
                merged[(instance, pin)] = True
            write_net(net["name"], total, conn, cap, res)

        for instance in sorted(offsets):
            rename = renamer(instance)
            for net in tile_nets:
                index = int(net["name"][1:])
                if index in port_net and (instance, port_net[index][1]) in merged:
                    continue
                conn, cap, res = inner(net, rename)
                if index in port_net:
                    conn.append(["*I", f"*{instance}:{port_net[index][1]}", "I"])
                write_net(rename(net["name"]), net["total"], conn, cap, res)
    return len(tiles), len(merged)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Flat timing of zcull with its tiles read as netlists.")
    parser.add_argument("--top-netlist", default="build/signoff/zcull/layout/final.v")
    parser.add_argument("--top-parasitics", default="build/signoff/zcull/parasitics",
                        help="folder with SS.spef and FF.spef")
    parser.add_argument("--tile-netlist", default="build/signoff/zcull_tile/layout/final.v")
    parser.add_argument("--tile-parasitics", default="build/signoff/zcull_tile/parasitics",
                        help="folder with SS.spef and FF.spef")
    parser.add_argument("--top-layout", default="build/zcull/final/zcull.def",
                        help="the top's current final layout, which the top's run must have judged")
    parser.add_argument("--tile-layout", default="build/zcull_tile/final/zcull_tile.def",
                        help="the tile's current final layout, which the tile's run must have judged")
    parser.add_argument("--sram-lib", default="build/lib/fakeregfile_64x64.lib")
    parser.add_argument("--constraints", default="constraints/zcull",
                        help="the project's mode files, MODE.sdc, read where --resolved is not given")
    parser.add_argument("--resolved", metavar="DIR",
                        help="read the hand-off's resolved files, TOP_MODE_CORNER.sdc, instead, whose port "
                             "budgets count from the top's register at the mean clock arrival, as at sign-off")
    parser.add_argument("--extra-sdc", action="append", default=[],
                        help="read after the mode's constraints")
    parser.add_argument("--by-level", action="store_true",
                        help="read each level's parasitics with read_spef -path instead of stitching them")
    parser.add_argument("--top", default="zcull")
    parser.add_argument("--tile-master", default="zcull_tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--unannotated-limit", type=int, default=5)
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side")
    parser.add_argument("--threads", type=int, default=2, help="threads per session")
    parser.add_argument("--sta", default="sta", help="timer command")
    return parser.parse_args()


def session_inputs(args, mode, corner):
    libs_variable, spef = CORNERS[corner]
    libs = os.environ.get(libs_variable, "").split()
    if not libs:
        raise SystemExit(f"{libs_variable} is empty: run through make, which exports the kit's libraries")
    return {
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_TOP": args.top,
        "FLAT_TILE_MASTER": args.tile_master,
        "FLAT_TILE_COUNT": str(args.tiles),
        "FLAT_LIBS": " ".join(libs + [args.sram_lib]),
        "FLAT_TILE_NETLIST": args.tile_netlist,
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_TILE_SPEF": os.path.join(args.tile_parasitics, f"{spef}.spef"),
        "FLAT_TOP_SPEF": os.path.join(args.top_parasitics, f"{spef}.spef"),
        "FLAT_STITCHED_SPEF": os.path.join(args.out, f"stitched_{spef}.spef"),
        "FLAT_SDC": (os.path.join(args.resolved, f"{args.top}_{mode}_{corner}.sdc") if args.resolved
                     else os.path.join(args.constraints, f"{mode}.sdc")),
        "FLAT_EXTRA_SDC": " ".join(args.extra_sdc),
        "FLAT_PREFIX": os.path.join(args.out, f"{mode}_{corner}"),
    }


def missing_files(inputs):
    files = inputs["FLAT_LIBS"].split() + inputs["FLAT_EXTRA_SDC"].split()
    files += [inputs[key] for key in
              ("FLAT_TILE_NETLIST", "FLAT_TOP_NETLIST", "FLAT_TILE_SPEF", "FLAT_TOP_SPEF", "FLAT_SDC")]
    return [name for name in files if not os.path.isfile(name)]


def stale_inputs(args):
    """Each level's netlist and parasitics must come from one sign-off run (the folder that holds
    layout/ and parasitics/), and that run's report must list the level's current final layout
    with the content that it has now; otherwise the flat timing would judge another layout."""
    faults = []
    for level, netlist, parasitics, layout in (("top", args.top_netlist, args.top_parasitics, args.top_layout),
                                                ("tile", args.tile_netlist, args.tile_parasitics, args.tile_layout)):
        run = os.path.dirname(os.path.dirname(os.path.abspath(netlist)))
        if os.path.dirname(os.path.abspath(parasitics)) != run:
            faults.append(f"{level}: netlist {netlist} and parasitics {parasitics} come from different runs")
            continue
        report = os.path.join(run, "report.json")
        try:
            with open(report) as stream:
                judged = json.load(stream)["inputs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            faults.append(f"{level}: no list of judged inputs in {report}: {error}")
            continue
        if not os.path.isfile(layout):
            faults.append(f"{level}: no layout {layout}")
        elif layout not in judged:
            faults.append(f"{level}: the run in {run} did not judge {layout}")
        elif judged[layout] != file_sha256(layout):
            faults.append(f"{level}: the run in {run} judged another {layout} than the current one")
    return faults


def stale_resolved(args, sessions):
    """Resolved constraints name in their header the final layout that they were resolved on,
    which must be the top's current one: their reference registers are that layout's."""
    if not args.resolved or not os.path.isfile(args.top_layout):
        return []
    current = file_sha256(args.top_layout)
    faults = []
    for name in sorted({session["FLAT_SDC"] for session in sessions}):
        recorded = recorded_layout(Path(name).read_text())
        if recorded is None:
            faults.append(f"top: resolved constraints {name} name no layout")
        elif recorded[1] != current:
            faults.append(f"top: resolved constraints {name} were resolved on another layout than the current "
                          f"{args.top_layout}")
    return faults


def stitch_corner(args, sessions):
    if args.by_level or not sessions:
        return
    first = sessions[0]
    top, tile, stitched = first["FLAT_TOP_SPEF"], first["FLAT_TILE_SPEF"], first["FLAT_STITCHED_SPEF"]

    # the stitched file is kept while its inputs and this script stay as they were
    stamp = "".join(f"{os.path.abspath(name)} {os.stat(name).st_size} {os.stat(name).st_mtime_ns}\n"
                    for name in (top, tile, __file__))
    stamp_file = Path(stitched + ".inputs")
    if not os.path.exists(stitched) or not stamp_file.exists() or stamp_file.read_text() != stamp:
        started = time.monotonic()
        partial = stitched + ".partial"
        count, joined = stitch_spef(top, tile, args.tile_master, partial)
        os.replace(partial, stitched)
        stamp_file.write_text(stamp)
        print(f"stitched {count} tiles into {stitched}, {joined} pins joined, "
              f"{time.monotonic() - started:.0f} s", flush=True)
    for session in sessions:
        session["FLAT_TOP_SPEF"] = stitched
        session["FLAT_TILE_SPEF"] = ""


def run_session(args, inputs):
    prefix = Path(inputs["FLAT_PREFIX"])
    for suffix in (".txt", ".paths", ".log", ".unconstrained", ".slew"):
        prefix.with_suffix(suffix).unlink(missing_ok=True)
    script = Path(__file__).with_name("flat_timing.tcl")
    command = [args.sta, "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", str(script)]
    started = time.monotonic()
    with open(prefix.with_suffix(".log"), "w") as log:
        status = subprocess.run(command, env=os.environ | inputs, stdout=log, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL).returncode
    return status, time.monotonic() - started


def check_log(prefix):
    faults, steps = [], {}
    for line in Path(prefix).with_suffix(".log").read_text(errors="replace").splitlines():
        if not line.strip():
            continue
        progress = PROGRESS.match(line)
        if progress:
            steps[progress.group(1)] = int(progress.group(2))
        elif not any(pattern.match(line) for pattern in EXPECTED_MESSAGES):
            faults.append(f"log: {line}")
    return faults, steps


def read_results(prefix):
    faults, results = [], {"slack": {}, "crossings": [], "done": False}
    name = Path(prefix).with_suffix(".txt")
    if not name.exists():
        return ["no results written"], results
    for number, line in enumerate(name.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or RESULT_FIELDS.get(fields[0]) != len(fields):
            faults.append(f"{name.name} line {number} unparsed: {line}")
            continue
        try:
            if fields[0] == "slack":
                results["slack"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "slew":
                results["slew"] = {"over": int(fields[1]), "clock_pins": int(fields[2]),
                                   "clock_worst": float(fields[3]), "clock_pin": fields[4]}
            elif fields[0] == "released":
                results["released"] = int(fields[1])
            elif fields[0] == "annotation":
                results["annotation"] = dict(zip(("unannotated", "partial", "unloaded", "boundary"),
                                                 map(int, fields[1:])))
            elif fields[0] == "crossing":
                tile, direction, pin, check, launch_kind, capture_kind, launch, capture = fields[1:9]
                latency = [None if value == "-" else float(value) for value in fields[9:13]]
                results["crossings"].append({
                    "tile": tile, "direction": direction, "pin": pin, "check": check,
                    "launch_kind": launch_kind, "capture_kind": capture_kind,
                    "launch": launch, "capture": capture,
                    "launch_latency": latency[0:2], "capture_latency": latency[2:4],
                    "slack": float(fields[13])})
            elif fields[0] == "done":
                results["done"] = True
        except ValueError:
            faults.append(f"{name.name} line {number} unparsed: {line}")
    if not results["done"]:
        faults.append("results end before their last line")
    unconstrained_faults, results["unconstrained"] = read_unconstrained(prefix)
    faults += unconstrained_faults
    return faults, results


def read_unconstrained(prefix):
    # the timer's list of endpoints without a timing check; each one is a fault
    name = Path(prefix).with_suffix(".unconstrained")
    if not name.exists():
        return ["no list of unconstrained endpoints written"], None
    faults, endpoints, stated = [], [], None
    for line in name.read_text().splitlines():
        count = UNCONSTRAINED.match(line)
        if count and stated is None:
            stated = int(count.group(1))
        elif line.startswith("  ") and line.strip() and stated is not None:
            endpoints.append(line.strip())
        elif line.strip() and not any(pattern.match(line) for pattern in EXPECTED_MESSAGES):
            faults.append(f"{name.name} unparsed: {line}")
    if stated is not None and stated != len(endpoints):
        faults.append(f"{name.name} states {stated} unconstrained endpoints and lists {len(endpoints)}")
    faults += [f"unconstrained endpoint {endpoint}" for endpoint in endpoints[:50]]
    if len(endpoints) > 50:
        faults.append(f"{len(endpoints) - 50} more unconstrained endpoints")
    return faults, len(endpoints)


def check_session(args, status, results):
    faults = []
    if status != 0:
        faults.append(f"timer exit status {status}")
    for check in ("setup", "hold"):
        if check not in results["slack"]:
            faults.append(f"no {check} slack")
        elif results["slack"][check][0] < 0:
            faults.append(f"{check} WNS {results['slack'][check][0]:.2f} ps")
    slew = results.get("slew")
    if slew is None:
        faults.append("no slew count")
    else:
        if slew["over"] > 0:
            faults.append(f"{slew['over']} pins over their slew limit")
        if slew["clock_pins"] == 0:
            faults.append("no pin of a clock network found")
    annotation = results.get("annotation")
    if annotation is None:
        faults.append("no annotation count")
    else:
        lacking = annotation["unannotated"] + annotation["partial"] + annotation["boundary"]
        if lacking > args.unannotated_limit:
            faults.append(f"{annotation['unannotated']} unannotated nets, {annotation['partial']} partially annotated "
                          f"and {annotation['boundary']} more across tile pins, limit {args.unannotated_limit}")
    worst = {}
    for crossing in results["crossings"]:
        key = (crossing["check"], crossing["tile"], crossing["pin"])
        if crossing["slack"] < 0 and (key not in worst or crossing["slack"] < worst[key]["slack"]):
            worst[key] = crossing
    for (check, tile, pin), crossing in sorted(worst.items(), key=lambda item: item[1]["slack"]):
        faults.append(f"{check} slack {crossing['slack']:.2f} ps across {tile}/{pin} "
                      f"({crossing['launch']} to {crossing['capture']})")
    return faults


def skew_rows(results):
    rows = {}
    for crossing in results["crossings"]:
        if crossing["launch_kind"] != "register" or crossing["capture_kind"] != "register":
            continue
        row = rows.setdefault(crossing["tile"], {
            "pins": set(), "top": [], "tile": [], "setup_skew": None, "hold_skew": None,
            "setup_slack": None, "hold_slack": None})
        row["pins"].add((crossing["direction"], crossing["pin"]))
        launch_side, capture_side = ("top", "tile") if crossing["direction"] == "in" else ("tile", "top")
        row[launch_side] += crossing["launch_latency"]
        row[capture_side] += crossing["capture_latency"]
        # Skew is taken between the midpoints of each register's early and late arrival, so that
        # the derates on the shared part of the tree do not count. A capture clock early of its
        # launch costs setup, one late of it costs hold.
        skew = (sum(crossing["capture_latency"]) - sum(crossing["launch_latency"])) / 2
        if crossing["check"] == "setup":
            row["setup_skew"] = skew if row["setup_skew"] is None else min(row["setup_skew"], skew)
        else:
            row["hold_skew"] = skew if row["hold_skew"] is None else max(row["hold_skew"], skew)
        key = crossing["check"] + "_slack"
        row[key] = crossing["slack"] if row[key] is None else min(row[key], crossing["slack"])
    return rows


def unregistered_pins(results):
    pins = {}
    for crossing in results["crossings"]:
        both = crossing["launch_kind"] == "register" and crossing["capture_kind"] == "register"
        key = (crossing["tile"], crossing["direction"], crossing["pin"])
        pins[key] = pins.get(key, True) and both
    return sorted({f"{direction} {pin}" for (tile, direction, pin), both in pins.items() if not both})


def number(value):
    return "-" if value is None else f"{value:.1f}"


def summary_lines(sessions):
    lines = ["mode     corner  setup WNS   setup TNS   hold WNS    hold TNS  time(s)  faults  unconstrained"
             "  gates released  slew over  clock pins  clock slew"]
    for (mode, corner), session in sessions.items():
        slack = session["results"]["slack"]
        setup, hold = slack.get("setup", (None, None)), slack.get("hold", (None, None))
        slew = session["results"].get("slew", {})
        lines.append(f"{mode:8} {corner:6} {number(setup[0]):>10} {number(setup[1]):>11} {number(hold[0]):>10}"
                     f" {number(hold[1]):>11} {session['seconds']:8.0f}  {len(session['faults']):6}"
                     f"  {session['results'].get('unconstrained', '-')!s:>13}  {session['results'].get('released', '-')!s:>14}"
                     f"  {slew.get('over', '-')!s:>9}  {slew.get('clock_pins', '-')!s:>10}  {number(slew.get('clock_worst')):>10}")
    lines += ["", "port registers across the tile pins, in ps (insertion from the clk port; skew is capture "
              "minus launch)",
              "mode     corner  tile     pins  top insertion  tile insertion  setup skew  hold skew"
              "  setup slack  hold slack"]
    for (mode, corner), session in sessions.items():
        for tile, row in sorted(skew_rows(session["results"]).items()):
            top = f"{min(row['top']):.1f}-{max(row['top']):.1f}" if row["top"] else "-"
            inner = f"{min(row['tile']):.1f}-{max(row['tile']):.1f}" if row["tile"] else "-"
            lines.append(f"{mode:8} {corner:6} {tile:8} {len(row['pins']):5} {top:>14} {inner:>15}"
                         f" {number(row['setup_skew']):>11} {number(row['hold_skew']):>10}"
                         f" {number(row['setup_slack']):>12} {number(row['hold_slack']):>11}")
    for (mode, corner), session in sessions.items():
        pins = unregistered_pins(session["results"])
        if pins:
            lines.append(f"{mode} {corner}: not registered on both sides: {' '.join(pins)}")
    for (mode, corner), session in sessions.items():
        slew = session["results"].get("slew")
        if slew:
            lines.append(f"{mode} {corner}: worst clock-network slew {slew['clock_worst']:.1f} ps at {slew['clock_pin']}")
    for (mode, corner), session in sessions.items():
        for fault in session["faults"][:20]:
            lines.append(f"FAIL {mode} {corner}: {fault}")
        if len(session["faults"]) > 20:
            lines.append(f"FAIL {mode} {corner}: {len(session['faults']) - 20} more")
    return lines


def main():
    args = parse_arguments()
    os.makedirs(args.out, exist_ok=True)
    plan = [(mode, corner) for mode in args.modes for corner in args.corners]
    inputs = {key: session_inputs(args, *key) for key in plan}

    missing = sorted({name for session in inputs.values() for name in missing_files(session)})
    if missing:
        for name in missing:
            print(f"FAIL missing input {name}")
        return 1

    stale = stale_inputs(args) + stale_resolved(args, inputs.values())
    if stale:
        for fault in stale:
            print(f"FAIL stale input {fault}")
        return 1

    for corner in args.corners:
        try:
            stitch_corner(args, [inputs[key] for key in plan if key[1] == corner])
        except (OSError, ValueError) as error:
            print(f"FAIL stitching the {corner} parasitics: {error}")
            return 1

    def run(key):
        try:
            return key, *run_session(args, inputs[key])
        except OSError as error:
            return key, f"can't start {args.sta}: {error}", 0.0

    sessions = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (mode, corner), status, seconds in pool.map(run, plan):
            prefix = inputs[(mode, corner)]["FLAT_PREFIX"]
            log_faults, steps = check_log(prefix)
            result_faults, results = read_results(prefix)
            faults = log_faults + result_faults + check_session(args, status, results)
            sessions[(mode, corner)] = {"results": results, "faults": faults, "seconds": seconds, "steps": steps}
            print(f"{mode} {corner}: {seconds:.0f} s, {len(faults)} faults", flush=True)

    lines = summary_lines(sessions)
    Path(args.out, "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    failed = any(session["faults"] for session in sessions.values())
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
