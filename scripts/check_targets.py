#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

SLVT_LIMIT = 25.0
HOLD_LIMIT = 7.0
CHAIN_COUNT = 16
CHAIN_SPREAD = 2.0
UTILIZATION_TARGET = 72.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT = 8.0
TILE_MASTER = "zcull_tile"
TILE_COUNT = 8
TILE_ROWS = 2

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
TAP = re.compile(r"TAPCELL")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HOLD_BUFFER = re.compile(r"hold\d+$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)\b")
ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?")


class Unmeasured(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = set()

    @property
    def area(self):
        return self.width * self.height


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unmeasured("no LEF " + str(path))
        macro = None
        site = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                fields = line.split()
                if not fields:
                    continue
                keyword = fields[0]
                if macro is None and site is None:
                    if keyword == "MACRO" and len(fields) > 1:
                        macro = masters.setdefault(fields[1], Master(fields[1]))
                    elif keyword == "SITE" and len(fields) > 1:
                        site = fields[1]
                    continue
                if site is not None:
                    if keyword == "SIZE":
                        sites[site] = size_of(fields, path, number)
                    elif keyword == "END" and fields[1:2] == [site]:
                        site = None
                    continue
                if pin is not None:
                    if keyword == "END" and fields[1:2] == [pin]:
                        pin = None
                    continue
                if keyword == "PIN" and len(fields) > 1:
                    pin = fields[1]
                    macro.pins.add(pin)
                elif keyword == "CLASS" and macro.kind is None:
                    macro.kind = " ".join(fields[1:]).rstrip(" ;")
                elif keyword == "SIZE" and macro.width is None:
                    macro.width, macro.height = size_of(fields, path, number)
                elif keyword == "END" and fields[1:2] == [macro.name]:
                    if macro.width is None:
                        raise Unmeasured("%s: macro %s has no SIZE" % (path, macro.name))
                    macro = None
    return masters, sites


def size_of(fields, path, number):
    try:
        return float(fields[1]), float(fields[3])
    except (IndexError, ValueError):
        raise Unmeasured("%s:%d: unparsed SIZE" % (path, number))


class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.rows = []
        self.components = []


def read_def(path, masters, sites):
    path = Path(path)
    if not path.is_file():
        raise Unmeasured("no layout " + str(path))

    # A copy taken while the router still writes its DEF ends early, so the end is checked
    # before any figure is trusted.
    with open(path, "rb") as raw:
        raw.seek(0, os.SEEK_END)
        raw.seek(max(0, raw.tell() - 256))
        if not raw.read().decode(errors="replace").rstrip().endswith("END DESIGN"):
            raise Unmeasured("%s does not end with END DESIGN" % path)

    layout = Layout(path)
    declared = None
    statement = ""
    with open(path) as design:
        for number, line in enumerate(design, 1):
            text = line.strip()
            if declared is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout.dbu = int(text.split()[3])
                elif text.startswith("ROW "):
                    row = ROW.match(text)
                    if not row or row.group(1) not in sites:
                        raise Unmeasured("%s:%d: unparsed row" % (path, number))
                    layout.rows.append(row.groups())
                elif text.startswith("COMPONENTS "):
                    declared = int(text.split()[1])
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement += " " + text
            if not text.endswith(";"):
                continue
            component = COMPONENT.match(statement.strip().rstrip(";"))
            placement = PLACEMENT.search(component.group(3)) if component else None
            if not placement:
                raise Unmeasured("%s:%d: unparsed or unplaced component: %s" % (path, number, statement.strip()[:80]))
            name, master = component.group(1), component.group(2)
            if master not in masters:
                raise Unmeasured("%s:%d: master %s is in no LEF" % (path, number, master))
            x, y, orient = placement.groups()
            layout.components.append((name, masters[master], int(x), int(y), orient))
            statement = ""
        else:
            raise Unmeasured("%s has no complete COMPONENTS section" % path)

    if layout.dbu is None:
        raise Unmeasured("%s has no UNITS DISTANCE" % path)
    if len(layout.components) != declared:
        raise Unmeasured("%s declares %d components, %d read" % (path, declared, len(layout.components)))
    if not layout.rows:
        raise Unmeasured("%s has no rows" % path)
    return layout


def core_area(layout, sites):
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, columns, lines, step_x, step_y in layout.rows:
        width, height = sites[site]
        x, y = int(x) / layout.dbu, int(y) / layout.dbu
        step_x = int(step_x or 0) / layout.dbu
        step_y = int(step_y or 0) / layout.dbu
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + (int(columns) - 1) * step_x + width)
        top = max(top, y + (int(lines) - 1) * step_y + height)
    return (right - left) * (top - bottom)


class Figures:
    def __init__(self):
        self.cells = 0
        self.cell_area = 0.0
        self.hold_area = 0.0
        self.tap_area = 0.0
        self.macro_area = 0.0
        self.slvt = 0
        self.scan_flops = 0
        self.tiles = []


def measure(layout):
    figures = Figures()
    for name, master, x, y, orient in layout.components:
        if PHYSICAL.match(master.name):
            if TAP.match(master.name):
                figures.tap_area += master.area
            continue
        if master.kind == "BLOCK":
            figures.macro_area += master.area
            if master.name == TILE_MASTER:
                figures.tiles.append((name, master, x / layout.dbu, y / layout.dbu, orient))
            continue
        flavor = FLAVOR.search(master.name)
        if not flavor:
            raise Unmeasured("%s: no threshold in master %s of %s" % (layout.path, master.name, name))
        figures.cells += 1
        figures.cell_area += master.area
        if flavor.group(1) == "SL":
            figures.slvt += 1
        if HOLD_BUFFER.match(name):
            figures.hold_area += master.area
        if "SI" in master.pins:
            figures.scan_flops += 1
    if figures.cells == 0:
        raise Unmeasured("no standard cells in " + str(layout.path))
    return figures


def chip_figures(top, tile):
    chip = Figures()
    for field in ("cells", "cell_area", "hold_area", "slvt", "scan_flops"):
        setattr(chip, field, getattr(top, field) + TILE_COUNT * getattr(tile, field))
    return chip


def slvt_result(figures):
    share = 100.0 * figures.slvt / figures.cells
    text = "%.2f%% SLVT of %d cells (limit %.0f%%)" % (share, figures.cells, SLVT_LIMIT)
    return share <= SLVT_LIMIT, text


def hold_result(figures):
    share = 100.0 * figures.hold_area / figures.cell_area
    text = "%.2f%% of %.1f um2 cell area in hold buffers (limit under %.0f%%)" % (
        share, figures.cell_area, HOLD_LIMIT)
    return share < HOLD_LIMIT, text


def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise Unmeasured("no chain report " + str(path))
    with open(path) as report:
        first = report.readline().split()
    if first[:1] != ["chains"] or not all(field.isdigit() for field in first[1:]):
        raise Unmeasured("%s: first line is not 'chains N ...'" % path)
    return [int(field) for field in first[1:]]


def chain_result(lengths, chip):
    if len(lengths) != CHAIN_COUNT:
        return False, "%d chains reported, %d required" % (len(lengths), CHAIN_COUNT)
    longest, shortest = max(lengths), min(lengths)
    spread = 100.0 * (longest - shortest) / longest if longest else 100.0
    text = "%d chains of %d to %d flops, shortest %.2f%% under the longest (limit %.0f%%)" % (
        len(lengths), shortest, longest, spread, CHAIN_SPREAD)

    # the report comes from placement, so it is held to the scan flops of the final layouts
    if sum(lengths) != chip.scan_flops:
        return False, text + ", but they hold %d of the chip's %d scan flops" % (sum(lengths), chip.scan_flops)
    return spread <= CHAIN_SPREAD, text + ", all %d scan flops" % chip.scan_flops


def utilization_result(layout, figures, sites):
    used = figures.cell_area + figures.tap_area + figures.macro_area
    utilization = 100.0 * used / core_area(layout, sites)
    text = "%.2f%% of the core in cells and taps (target %.0f +- %.0f points)" % (
        utilization, UTILIZATION_TARGET, UTILIZATION_TOLERANCE)
    return abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE, text


def channel_result(figures):
    tiles = figures.tiles
    if len(tiles) != TILE_COUNT:
        return False, "%d instances of %s, %d required" % (len(tiles), TILE_MASTER, TILE_COUNT)
    rows = {}
    for name, master, x, y, orient in tiles:
        width = master.height if orient in ("E", "W", "FE", "FW") else master.width
        rows.setdefault(round(y, 3), []).append((x, x + width, name))
    if len(rows) != TILE_ROWS:
        return False, "tiles in %d rows, %d required" % (len(rows), TILE_ROWS)

    widest = None
    failures = []
    for row in rows.values():
        row.sort()
        for before, after in zip(row, row[1:]):
            gap = after[0] - before[1]
            widest = gap if widest is None else max(widest, gap)
            if gap < 0 or gap > CHANNEL_LIMIT:
                failures.append("%s-%s %.3f um" % (before[2], after[2], gap))
    text = "widest channel %.3f um (limit %.0f um)" % (widest, CHANNEL_LIMIT)
    if failures:
        text += ", over the limit or overlapping: " + ", ".join(failures)
    return not failures, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default=ROOT / "build/zcull_tile/final/zcull_tile.def")
    parser.add_argument("--top", default=ROOT / "build/zcull/final/zcull.def")
    parser.add_argument("--chains", default=ROOT / "build/zcull/place/reports/chains.rpt")
    parser.add_argument("--lef", action="append", help="cell and macro LEFs, instead of the kit's and the tile's")
    arguments = parser.parse_args()

    lefs = arguments.lef or [
        *(PLATFORM_DIR / ("lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("R", "L", "SL")),
        PLATFORM_DIR / "lef/fakeregfile_64x64.lef",
        ROOT / "build/zcull_tile/views/zcull_tile.lef",
    ]

    # inputs, each kept as its figures or the reason it cannot be measured
    def attempt(function, *inputs):
        if any(isinstance(value, Unmeasured) for value in inputs):
            return next(value for value in inputs if isinstance(value, Unmeasured))
        try:
            return function(*inputs)
        except Unmeasured as problem:
            return problem
        except (OSError, ValueError, IndexError) as problem:
            return Unmeasured(str(problem))

    views = attempt(read_lefs, lefs)
    masters, sites = (views, views) if isinstance(views, Unmeasured) else views
    tile_layout = attempt(read_def, arguments.tile, masters, sites)
    top_layout = attempt(read_def, arguments.top, masters, sites)
    tile = attempt(measure, tile_layout)
    top = attempt(measure, top_layout)
    chip = attempt(chip_figures, top, tile)
    chains = attempt(read_chains, arguments.chains)

    targets = [
        ("slvt_tile", slvt_result, tile),
        ("slvt_top", slvt_result, top),
        ("slvt_chip", slvt_result, chip),
        ("hold_buffers_tile", hold_result, tile),
        ("hold_buffers_top", hold_result, top),
        ("hold_buffers_chip", hold_result, chip),
        ("chain_balance", chain_result, chains, chip),
        ("tile_utilization", utilization_result, tile_layout, tile, sites),
        ("tile_channels", channel_result, top),
    ]
    failed = 0
    for key, check, *inputs in targets:
        outcome = attempt(check, *inputs)
        if isinstance(outcome, Unmeasured):
            passed, text = False, "not measured: %s" % outcome
        else:
            passed, text = outcome
        failed += not passed
        print("%-4s %-18s %s" % ("PASS" if passed else "FAIL", key, text))

    if failed:
        sys.exit("check_targets: %d of %d targets failed" % (failed, len(targets)))
    print("check_targets: all %d targets met" % len(targets))


if __name__ == "__main__":
    main()
