#!/usr/bin/env python3
"""Stuck-at fault coverage of the final netlists of both levels under full-scan capture."""
import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|SDFL)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = {"TIEHIx1": 1, "TIELOx1": 0}
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
MACRO = "fakeregfile_64x64"
TILE = "zcull_tile"

LEVELS = {
    "zcull_tile": {
        "netlist": "build/zcull_tile/final/zcull_tile.v",
        "unknown": {"clk"},
        "constant": {"scan_en": 0},
        "unobserved": {"scan_out"},
        "constant_pins": {},
        # no state outside the chains but the lockup latches, which only the scan path reads
        "access_run": False,
    },
    "zcull": {
        "netlist": "build/zcull/final/zcull.v",
        "unknown": {"clk", "tck"},
        "constant": {"scan_en": 0},
        "unobserved": {"scan_out"},
        # the TAP holds SCAN_MODE through capture, as the capture mode's constraints set it
        "constant_pins": {"u_test_mode_buf.u_buf/Y": 1},
        "access_run": True,
    },
}


# liberty functions

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    if cell:
                        cells[cell] = {"inputs": [], "outputs": {}}
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
                if match and pin:
                    if match.group(1) == "input":
                        cells[cell]["inputs"].append(pin)
                    else:
                        cells[cell]["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"\s*;", line)
                if match and pin:
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            node = inner
        elif re.match(r"[A-Za-z_]", token or ""):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected '{token}' in function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        children = [factor()]
        while peek() in ("*", "&") or (peek() and (peek() in "(!" or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            children.append(factor())
        return children[0] if len(children) == 1 else ("and", children)

    def exclusive():
        children = [term()]
        while peek() == "^":
            take()
            children.append(term())
        return children[0] if len(children) == 1 else ("xor", children)

    def expression():
        children = [exclusive()]
        while peek() in ("+", "|"):
            take()
            children.append(exclusive())
        return children[0] if len(children) == 1 else ("or", children)

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in function {text}")
    return tree


def support(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "not":
        return support(tree[1])
    return set().union(*(support(child) for child in tree[1]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(child, values) for child in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) & 1


# verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]")


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0
    ranges, directions, instances = {}, {}, []

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f"{path}: expected '{expected}', found '{token}'")
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(net):
        if net in ranges:
            high, low = ranges[net]
            step = -1 if high >= low else 1
            return [f"{net}[{index}]" for index in range(high, low + step, step)]
        return [net]

    def expression():
        if tokens[position] == ")":
            return []
        if tokens[position] == "{":
            take("{")
            items = expression()
            while tokens[position] == ",":
                take(",")
                items += expression()
            take("}")
            return items
        token = take()
        if re.match(r"\d+'", token):
            raise ValueError(f"{path}: constant {token} in a connection is not handled")
        net = name(token)
        if tokens[position] == "[":
            take("[")
            index = take()
            take("]")
            return [f"{net}[{index}]"]
        return bits(net)

    while take() != "module":
        pass
    if name(take()) != top:
        raise ValueError(f"{path}: first module is not {top}")
    while take() != ";":
        pass
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            span = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                span = (high, low)
            while True:
                net = name(take())
                if span:
                    ranges[net] = span
                if token != "wire":
                    directions[net] = token
                if take() == ";":
                    break
            continue
        cell, instance = token, name(take())
        take("(")
        connections = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            connections[pin] = expression()
            take(")")
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        instances.append((cell, instance, connections))
    ports = {net: (direction, bits(net)) for net, direction in directions.items()}
    return ports, instances


def macro_ports(path):
    ports = {}
    for direction, width, pin in re.findall(r"^\s*(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)",
                                            Path(path).read_text(), re.MULTILINE):
        ports[pin] = direction
    return ports


# capture model

def combine(kind, count):
    table = 0
    for row in range(1 << count):
        ones = bin(row).count("1")
        value = {"and": ones == count, "or": ones > 0, "xor": ones & 1}[kind]
        table |= int(value) << row
    return table


class Model:
    def __init__(self):
        self.lines = []
        self.count = 0

    def name(self):
        self.count += 1
        return f"n{self.count}"

    def define(self, identifier, kind, *rest):
        self.lines.append(" ".join(["node", identifier, kind, *map(str, rest)]))
        return identifier

    def node(self, kind, *rest):
        return self.define(self.name(), kind, *rest)

    def gate(self, table, inputs, identifier=None):
        digits = max(1, (1 << len(inputs)) // 4)
        return self.define(identifier or self.name(), "gate", f"{table:0{digits}x}", *inputs)

    def function(self, tree, pins, identifier=None):
        names = [pin for pin in pins if pin in support(tree)]
        if len(names) <= 6:
            table = 0
            for row in range(1 << len(names)):
                table |= evaluate(tree, {pin: (row >> index) & 1 for index, pin in enumerate(names)}) << row
            return self.gate(table, [pins[pin] for pin in names], identifier)
        if tree[0] == "not":
            return self.gate(0b01, [self.function(tree[1], pins)], identifier)
        children = [self.function(child, pins) for child in tree[1]]
        while len(children) > 6:
            children = children[6:] + [self.gate(combine(tree[0], 6), children[:6])]
        return self.gate(combine(tree[0], len(children)), children, identifier)


def build(level, settings, libraries, tile_ports):
    ports, instances = read_netlist(settings["netlist"], level)
    used = {cell for cell, _, _ in instances if cell not in (MACRO, TILE) and not PHYSICAL.match(cell)}
    liberty = read_liberty(libraries, used)
    missing = sorted(used - set(liberty))
    if missing:
        raise ValueError(f"cells without a Liberty view: {' '.join(missing[:10])}")
    macro = macro_ports("models/fakeregfile_64x64.sv")

    # drivers and loads
    drivers, loads, by_name = {}, {}, {}
    for cell, instance, connections in instances:
        if PHYSICAL.match(cell):
            if connections:
                raise ValueError(f"physical cell {instance} has connections")
            continue
        by_name[instance] = (cell, connections)
        for pin, nets in connections.items():
            direction = pin_direction(cell, pin, liberty, macro, tile_ports)
            for index, net in enumerate(nets):
                bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                if direction != "output":
                    loads.setdefault(net, []).append((cell, instance, bit))
                elif net in drivers:
                    raise ValueError(f"net {net} has two drivers")
                else:
                    drivers[net] = (cell, instance, bit)
    for port, (direction, nets) in ports.items():
        for net in nets:
            if direction == "input":
                drivers[net] = ("port", port, net)
            else:
                loads.setdefault(net, []).append(("port", port, net))

    def net_of(instance, pin):
        nets = by_name[instance][1].get(pin, [])
        return nets[0] if nets else None

    # scan chains, followed from the scan inputs
    chained, scan_cells = set(), set()
    pending = list(ports.get("scan_in", ("input", []))[1])
    seen = set(pending)
    while pending:
        net = pending.pop()
        for cell, instance, pin in loads.get(net, []):
            following = None
            if SCAN_FLOP.match(cell) and pin == "SI":
                chained.add(instance)
                following = net_of(instance, "QN")
            elif LATCH.match(cell) and pin == "D":
                scan_cells.add(instance)
                following = net_of(instance, "Q")
            elif REPEATER.match(cell) and pin == "A":
                scan_cells.add(instance)
                following = net_of(instance, "Y")
            elif cell == TILE and pin.startswith("scan_in"):
                outputs = by_name[instance][1]["scan_out"]
                following = outputs[len(outputs) - 1 - int(pin[len("scan_in["):-1])]
            if following and following not in seen:
                seen.add(following)
                pending.append(following)

    unchained = sorted(instance for instance, (cell, _) in by_name.items()
                       if SCAN_FLOP.match(cell) and instance not in chained)
    if unchained:
        raise ValueError(f"{len(unchained)} scan flops are in no chain, {unchained[0]} among them")

    # repeaters that feed only scan, scan-enable or clock pins
    def feeding_only(accepts):
        members, changed = set(), True
        while changed:
            changed = False
            for instance, (cell, _) in by_name.items():
                if instance in members or not REPEATER.match(cell):
                    continue
                sinks = loads.get(net_of(instance, "Y"), [])
                if sinks and all(accepts(*sink) or sink[1] in members for sink in sinks):
                    members.add(instance)
                    changed = True
        return members

    def scan_pin(cell, instance, pin):
        return ((SCAN_FLOP.match(cell) and pin == "SI") or (LATCH.match(cell) and pin == "D")
                or (cell == TILE and pin.startswith("scan_in")) or (cell == "port" and instance == "scan_out"))

    def enable_pin(cell, instance, pin):
        return (SCAN_FLOP.match(cell) and pin == "SE") or (cell == TILE and pin == "scan_en")

    def clock_pin(cell, instance, pin):
        return ((pin == "CLK" and cell not in (MACRO, TILE, "port")) or (cell == MACRO and pin in ("rclk", "wclk"))
                or (cell == TILE and pin == "clk"))

    scan_path = feeding_only(scan_pin) & scan_cells
    enable_tree = feeding_only(enable_pin)
    clock_tree = feeding_only(clock_pin)

    def clock_gate_of(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "port":
                return None
            cell, instance, _ = driver
            if CLOCK_GATE.match(cell):
                return instance
            if not REPEATER.match(cell):
                return None
            net = net_of(instance, "A")
        return None

    model = Model()
    stems, sites, observed, access = {}, [], [], []

    # sources
    for port, (direction, nets) in ports.items():
        for net in nets:
            if direction != "input":
                continue
            if port in settings["constant"]:
                stems[net] = model.node("const", settings["constant"][port])
            elif port in settings["unknown"]:
                stems[net] = model.node("unknown")
            else:
                stems[net] = model.node("input")
    combinational = []
    for instance, (cell, connections) in by_name.items():
        if cell in (MACRO, TILE):
            directions = macro if cell == MACRO else tile_ports
            for pin, nets in connections.items():
                if directions.get(pin) == "output":
                    for net in nets:
                        source = "input" if cell == TILE and pin != "scan_out" else "unknown"
                        stems[net] = model.node(source)
            continue
        base = cell.split("_ASAP7")[0]
        for pin in liberty[cell]["outputs"]:
            net = net_of(instance, pin)
            if net is None:
                continue
            if base in TIE:
                stems[net] = model.node("const", TIE[base])
            elif SCAN_FLOP.match(cell):
                stems[net] = model.node("input" if instance in chained else "unknown")
            elif PLAIN_FLOP.match(cell) or LATCH.match(cell) or CLOCK_GATE.match(cell):
                stems[net] = model.node("unknown")
            else:
                stems[net] = model.name()
        if not (base in TIE or SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell) or LATCH.match(cell)
                or CLOCK_GATE.match(cell)):
            combinational.append((instance, cell))

    # nets that the test setup holds
    held = {}
    for target, value in settings["constant_pins"].items():
        suffix, pin = target.rsplit("/", 1)
        matches = [instance for instance in by_name if instance.endswith(suffix)]
        if len(matches) != 1:
            raise ValueError(f"{len(matches)} instances match {suffix}")
        net = net_of(matches[0], pin)
        held[net] = stems[net]
        stems[net] = model.node("const", value)

    def stem(net):
        if net not in stems:
            raise ValueError(f"net {net} has no driver")
        return stems[net]

    def branch(instance, pin, role):
        net = net_of(instance, pin)
        if net is None:
            return None
        node = model.gate(0b10, [stem(net)])
        sites.append((instance, pin, node, role))
        return node

    def role_of(instance, default="logic"):
        if instance in clock_tree:
            return "clock"
        if instance in scan_path:
            return "scan"
        if instance in enable_tree:
            return "enable"
        return default

    # combinational cells
    for instance, cell in combinational:
        role = role_of(instance)
        pins = {}
        for pin in liberty[cell]["inputs"]:
            node = branch(instance, pin, role)
            if node is None:
                raise ValueError(f"{instance}/{pin} is unconnected")
            pins[pin] = node
        for pin, function in liberty[cell]["outputs"].items():
            net = net_of(instance, pin)
            if net is None:
                continue
            if function is None:
                raise ValueError(f"{cell}/{pin} has no function")
            identifier = held.get(net, stems[net])
            model.function(parse_function(function), pins, identifier)
            sites.append((instance, pin, stems[net], role))

    # clock gates, then flops and latches
    enables = {}
    for instance, (cell, connections) in by_name.items():
        if CLOCK_GATE.match(cell):
            enable = branch(instance, "ENA", "logic")
            test_enable = branch(instance, "SE", "enable")
            enables[instance] = model.gate(0b1110, [enable, test_enable])
            access += [enable, test_enable]
            sites += [(instance, "CLK", None, "clock"), (instance, "GCLK", None, "clock")]
    for instance, (cell, connections) in by_name.items():
        base = cell.split("_ASAP7")[0]
        if base in TIE:
            for pin in liberty[cell]["outputs"]:
                if net_of(instance, pin):
                    sites.append((instance, pin, stems[net_of(instance, pin)], "logic"))
            continue
        if SCAN_FLOP.match(cell):
            in_chain = instance in chained
            data = branch(instance, "D", "logic")
            scan_in = branch(instance, "SI", "scan" if in_chain else "logic")
            scan_enable = branch(instance, "SE", "enable" if in_chain else "logic")
            sites.append((instance, "CLK", None, "clock"))
            state = stems.get(net_of(instance, "QN")) if net_of(instance, "QN") else None
            if state is not None:
                sites.append((instance, "QN", state, "logic"))
            if not in_chain:
                access += [data, scan_in, scan_enable]
                continue
            gate = clock_gate_of(net_of(instance, "CLK"))
            if gate is None:
                rows = 0
                for row in range(8):
                    select, value, shifted = ((row >> index) & 1 for index in range(3))
                    rows |= (1 - (shifted if select else value)) << row
                observed.append(model.gate(rows, [scan_enable, data, scan_in]))
            elif state is None:
                raise ValueError(f"gated scan flop {instance} has no QN net")
            else:
                rows = 0
                for row in range(32):
                    on, select, value, shifted, old = ((row >> index) & 1 for index in range(5))
                    rows |= ((1 - (shifted if select else value)) if on else old) << row
                observed.append(model.gate(rows, [enables[gate], scan_enable, data, scan_in, state]))
            continue
        if PLAIN_FLOP.match(cell) or LATCH.match(cell):
            role = "scan" if LATCH.match(cell) and instance in scan_cells else "logic"
            for pin in liberty[cell]["inputs"]:
                if pin == "CLK":
                    sites.append((instance, pin, None, "clock"))
                else:
                    access.append(branch(instance, pin, role))
            for pin in liberty[cell]["outputs"]:
                if net_of(instance, pin):
                    sites.append((instance, pin, stems[net_of(instance, pin)], role))

    # macro and tile pins
    for instance, (cell, connections) in by_name.items():
        if cell == MACRO:
            for pin, nets in connections.items():
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    sites.append((instance, bit, None, "bist"))
                    if macro.get(pin) == "input":
                        access.append(stem(net))
        elif cell == TILE:
            for pin, nets in connections.items():
                if tile_ports.get(pin) == "input" and pin not in ("scan_in", "scan_en", "clk"):
                    observed += [stem(net) for net in nets]

    # primary outputs
    for port, (direction, nets) in ports.items():
        if direction == "output" and port not in settings["unobserved"]:
            observed += [stem(net) for net in nets]
    # where untestable faults lie, by the combinational cones around the SRAMs and non-scan flops
    def holds_state(cell):
        return SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell) or LATCH.match(cell) or CLOCK_GATE.match(cell)

    def cone(nets, forward):
        found, pending = set(), list(nets)
        while pending:
            net = pending.pop()
            neighbours = loads.get(net, []) if forward else [drivers[net]] if net in drivers else []
            for cell, instance, _ in neighbours:
                if cell in ("port", MACRO, TILE) or holds_state(cell) or instance in found:
                    continue
                found.add(instance)
                pins = liberty[cell]["outputs"] if forward else liberty[cell]["inputs"]
                pending += [net_of(instance, pin) for pin in pins if net_of(instance, pin)]
        return found

    macro_nets = {"output": [], "input": []}
    for instance, (cell, connections) in by_name.items():
        if cell == MACRO:
            for pin, nets in connections.items():
                macro_nets[macro.get(pin, "input")] += nets
    plain = [instance for instance, (cell, _) in by_name.items() if PLAIN_FLOP.match(cell)]
    after_sram = cone(macro_nets["output"], True)
    before_sram = cone(macro_nets["input"], False)
    around_plain = cone([net_of(instance, "QN") for instance in plain if net_of(instance, "QN")], True)
    around_plain |= cone([net for instance in plain for pin, nets in by_name[instance][1].items()
                          if pin not in ("CLK", "QN") for net in nets], False)
    where, joined = {}, set()
    for instance, (cell, connections) in by_name.items():
        if cell in (MACRO, TILE):
            continue
        if PLAIN_FLOP.match(cell):
            where[instance] = "non-scan flops"
        elif cell.split("_ASAP7")[0] in TIE:
            where[instance] = "tie cells"
        elif instance in after_sram:
            where[instance] = "after the SRAM outputs"
        elif instance in before_sram:
            where[instance] = "ahead of the SRAM inputs"
        elif instance in around_plain:
            where[instance] = "around non-scan flops"
        nets = [connections[pin][0] for pin in liberty[cell]["inputs"] if connections.get(pin)]
        if len(nets) != len(set(nets)):
            joined.add(instance)

    flops = sum(1 for cell, _ in by_name.values() if SCAN_FLOP.match(cell))
    return {"model": model, "sites": [site for site in sites if site[2] is not None or site[3] in ("clock", "bist")],
            "observed": observed, "access": [node for node in access if node], "chained": len(chained),
            "access_run": settings["access_run"], "where": where, "joined": joined,
            "scan_flops": flops, "cells": len(by_name)}


def pin_direction(cell, pin, liberty, macro, tile_ports):
    if cell == MACRO:
        direction = macro.get(pin)
    elif cell == TILE:
        direction = tile_ports.get(pin)
    else:
        view = liberty[cell]
        direction = "output" if pin in view["outputs"] else "input" if pin in view["inputs"] else None
    if direction is None:
        raise ValueError(f"{cell} has no pin {pin}")
    return direction


# engine runs and classes

def run_engine(engine, lines, faults, folder, name, options, observe_extra=(), access=False):
    # the faults are shared out over several engine runs side by side, each on the whole circuit
    text = []
    for line in lines:
        if access and line.startswith("node ") and line.split()[2] == "unknown":
            line = line.replace(" unknown", " input")
        text.append(line)
    text += [f"observe {node}" for node in observe_extra]
    text = "\n".join(text) + "\n"
    shards = [faults[index::options.jobs] for index in range(options.jobs)]
    shards = [shard for shard in shards if shard]

    def one(index):
        circuit = folder / f"{name}_{index}.circuit"
        circuit.write_text(text + "".join(f"fault {node} {value}\n" for node, value in shards[index]))
        result = folder / f"{name}_{index}.result"
        result.unlink(missing_ok=True)
        command = [str(engine), str(circuit), "--out", str(result), "--timeout", str(options.timeout),
                   "--stall", str(options.stall), "--seed", str(index + 1),
                   "--work", str(folder / f"{name}_{index}.work")]
        command += ["--solver", options.solver] if options.solver else []
        with open(folder / f"{name}_{index}.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not result.exists():
            raise RuntimeError(f"engine exit status {status} on {circuit} (log {folder / f'{name}_{index}.log'})")
        return read_result(result, shards[index])

    started = time.monotonic()
    classes, counts = {}, {}
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for shard_classes, shard_counts in pool.map(one, range(len(shards))):
            classes.update(shard_classes)
            # each run draws its own random patterns; the solver's patterns add up
            counts["random"] = max(counts.get("random", 0), shard_counts.get("random", 0))
            counts["deterministic"] = counts.get("deterministic", 0) + shard_counts.get("deterministic", 0)
    return classes, counts, time.monotonic() - started


def read_result(result, faults):
    classes, counts, done = {}, {}, False
    for number, line in enumerate(result.read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["fault"] and len(fields) == 4:
            classes[(fields[1], int(fields[2]))] = fields[3]
        elif fields[:1] == ["patterns"] and len(fields) == 3:
            counts[fields[1]] = int(fields[2])
        elif line == "done":
            done = True
        else:
            raise RuntimeError(f"{result} line {number} unparsed: {line}")
    if not done or set(classes) != set(faults):
        raise RuntimeError(f"{result} is incomplete")
    return classes, counts


def judge(level, built, engine, folder, options):
    # Faults on the scan path and the scan enable's stuck-at-0 can't show in capture, where the
    # enable is held at 0, so the chain test alone is credited with them.
    lines = built["model"].lines + [f"observe {node}" for node in built["observed"]]
    faults = []
    for instance, pin, node, role in built["sites"]:
        if node is not None and role not in ("scan", "clock"):
            faults += [(node, value) for value in (0, 1) if not (role == "enable" and value == 0)]
    faults = list(dict.fromkeys(faults))
    first, counts, seconds = run_engine(engine, lines, faults, folder, "capture", options)
    second = {}
    if built["access_run"]:
        left = [fault for fault in faults if first[fault] != "detected"]
        second, _, more = run_engine(engine, lines, left, folder, "access", options, built["access"], access=True)
        seconds += more

    classes = {}
    for instance, pin, node, role in built["sites"]:
        for value in (0, 1):
            fault = (node, value)
            if role == "bist":
                outcome = "bist"
            elif fault not in first:
                outcome = "chain"
            elif first[fault] == "detected":
                outcome = "detected"
            elif "aborted" in (first[fault], second.get(fault)):
                outcome = "aborted"
            elif second.get(fault) == "detected":
                outcome = "blocked"
            else:
                outcome = "redundant"
            classes[(instance, pin, value)] = outcome
    return classes, counts, seconds


CLASSES = [
    ("detected", "detected by capture patterns"),
    ("chain", "detected by the chain test (scan path, scan enable, clocks; by rule)"),
    ("blocked", "testable only through non-scan cells or the SRAM arrays"),
    ("redundant", "untestable in the capture model with full access"),
    ("aborted", "undecided"),
]


def summary(level, classes, counts, built, seconds, copies=1):
    totals = {name: 0 for name, _ in CLASSES}
    bist = 0
    for outcome in classes.values():
        if outcome == "bist":
            bist += 1
        else:
            totals[outcome] += 1
    total = sum(totals.values())
    found = totals["detected"] + totals["chain"]
    lines = [f"{level}: {built['cells']} cells, {built['scan_flops']} scan flops, {built['chained']} in chains, "
             f"up to {counts.get('random', 0)} random patterns kept a run and {counts.get('deterministic', 0)} "
             f"from the solver, {seconds:.0f} s",
             f"{'class':<10} {'faults':>9}  meaning"]
    for name, meaning in CLASSES:
        lines.append(f"{name:<10} {totals[name]:>9}  {meaning}")
    lines.append(f"{'total':<10} {total:>9}  stuck-at 0 and 1 on every pin of every logic cell")
    lines.append(f"{'bist':<10} {bist:>9}  SRAM macro pins, exercised by the March C- BIST (by rule, not counted above)")
    lines.append(f"fault coverage {100 * found / total:.2f}%, test coverage {100 * found / (total - totals['redundant']):.2f}%")
    redundant = [instance for (instance, _, _), outcome in classes.items() if outcome == "redundant"]
    lines.append(f"redundant on cells with two inputs on one net: {sum(name in built['joined'] for name in redundant)}, "
                 f"on tie cells: {sum(built['where'].get(name) == 'tie cells' for name in redundant)}")
    blocked = {}
    for (instance, _, _), outcome in classes.items():
        if outcome == "blocked":
            place = built["where"].get(instance, "elsewhere")
            blocked[place] = blocked.get(place, 0) + 1
    if blocked:
        lines.append("blocked " + ", ".join(f"{place}: {count}" for place, count in sorted(blocked.items(),
                                                                                       key=lambda item: -item[1])))
    return lines, {name: totals[name] * copies for name in totals}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=list(LEVELS))
    parser.add_argument("--engine", default="build/stuck_at/engine")
    parser.add_argument("--out", default="build/checks/stuck_at")
    parser.add_argument("--timeout", type=int, default=60, help="seconds per fault for the solver")
    parser.add_argument("--stall", type=int, default=16, help="random words without a new detection before the solver")
    parser.add_argument("--jobs", type=int, default=8, help="engine runs side by side")
    parser.add_argument("--solver", help="solver command, to which the engine appends the problem's path, "
                        "instead of the engine's own (z3)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="read this netlist instead of the level's final one")
    args = parser.parse_args()
    libraries = os.environ.get("SLOW_LIBS", "").split()
    if not libraries:
        print("FAIL SLOW_LIBS is empty: run through make, which exports the kit's libraries")
        return 1
    settings = {level: dict(LEVELS[level]) for level in LEVELS}
    for item in args.netlist:
        level, _, path = item.partition("=")
        if level not in settings or not path:
            print(f"FAIL bad --netlist {item}")
            return 1
        settings[level]["netlist"] = path
    for level in args.levels:
        if not Path(settings[level]["netlist"]).is_file():
            print(f"FAIL missing input {settings[level]['netlist']}")
            return 1
    if not Path(args.engine).is_file():
        print(f"FAIL missing engine {args.engine}")
        return 1
    tile_netlist = settings[TILE]["netlist"]
    tile_ports = {name: direction for name, (direction, _) in read_netlist(tile_netlist, TILE)[0].items()} \
        if Path(tile_netlist).is_file() else {}

    def one(level):
        folder = Path(args.out) / level
        folder.mkdir(parents=True, exist_ok=True)
        built = build(level, settings[level], libraries, tile_ports)
        classes, counts, seconds = judge(level, built, args.engine, folder, args)
        with open(folder / "faults.txt", "w") as stream:
            for (instance, pin, value), outcome in sorted(classes.items()):
                if outcome not in ("detected", "chain", "bist"):
                    stream.write(f"{outcome} {instance}/{pin} stuck-at-{value}\n")
        return built, classes, counts, seconds

    failed = False
    report, chip = [], {}
    with ThreadPoolExecutor(max_workers=1) as pool:
        futures = {level: pool.submit(one, level) for level in args.levels}
        for level, future in futures.items():
            try:
                built, classes, counts, seconds = future.result()
            except (ValueError, RuntimeError, OSError, IndexError, KeyError) as error:
                report.append(f"FAIL {level}: {error}")
                failed = True
                continue
            lines, totals = summary(level, classes, counts, built, seconds, 8 if level == TILE else 1)
            report += lines + [""]
            for name, count in totals.items():
                chip[name] = chip.get(name, 0) + count
            aborted = sum(outcome == "aborted" for outcome in classes.values())
            if aborted:
                report.append(f"FAIL {level}: {aborted} faults undecided")
                failed = True
    if not failed and set(args.levels) == set(LEVELS):
        total = sum(chip.values())
        found = chip["detected"] + chip["chain"]
        report.append(f"chip (eight tiles and the top): {total} faults, fault coverage {100 * found / total:.2f}%, "
                      f"test coverage {100 * found / (total - chip['redundant']):.2f}%")
    report.append("FAIL" if failed else "PASS")
    Path(args.out).mkdir(parents=True, exist_ok=True)
    Path(args.out, "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
