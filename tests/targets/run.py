#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/check_targets.py"
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
KIT_LEFS = [PLATFORM_DIR / ("lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("R", "L", "SL")]
SRAM_LEF = PLATFORM_DIR / "lef/fakeregfile_64x64.lef"
TILE_LEF = ROOT / "build/zcull_tile/views/zcull_tile.lef"

STANDARD_RVT = re.compile(r"^(\s*- \S+ )(?!FILLER|DECAP|TAPCELL)(\S+)_ASAP7_75t_R ")
BUFFER = re.compile(r"^(\s*- )(\S+)( (?:BUF|INV)\S+ )")
TILE = re.compile(r"^(\s*- )(\S+)( zcull_tile \+ FIXED \( )(-?\d+) (-?\d+)( \).*)$", re.S)


def run(tile, top, chains, lefs=None):
    command = [sys.executable, str(SCRIPT), "--tile", str(tile), "--top", str(top), "--chains", str(chains)]
    for lef in lefs or []:
        command += ["--lef", str(lef)]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = {}
    for line in result.stdout.splitlines():
        fields = line.split(None, 2)
        if len(fields) == 3 and fields[0] in ("PASS", "FAIL"):
            lines[fields[1]] = (fields[0], fields[2])
    return result.returncode, lines


def cut(source, destination):
    # the check reads no further than the components, so the copies end there
    with open(source) as full, open(destination, "w") as short:
        for line in full:
            short.write(line)
            if line.startswith("END COMPONENTS"):
                break
        short.write("END DESIGN\n")


def edit(source, destination, change):
    inside = False
    with open(source) as original, open(destination, "w") as edited:
        for line in original:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                line = change(line)
            edited.write(line)


def to_slvt(limit):
    count = 0

    def change(line):
        nonlocal count
        if count < limit and STANDARD_RVT.match(line):
            count += 1
            return STANDARD_RVT.sub(r"\1\2_ASAP7_75t_SL ", line)
        return line
    return change


def buffers_to_hold():
    count = 0

    def change(line):
        nonlocal count
        if not BUFFER.match(line):
            return line
        count += 1
        return BUFFER.sub(r"\g<1>hold%d\3" % (900000 + count), line)
    return change


def move_tile(name, dx, dy):
    def change(line):
        match = TILE.match(line)
        if not match or match.group(2) != name:
            return line
        x, y = int(match.group(4)) + dx, int(match.group(5)) + dy
        return "%s%s%s%d %d%s" % (match.group(1), name, match.group(3), x, y, match.group(6))
    return change


def first_only(pattern, new):
    done = False

    def change(line):
        nonlocal done
        if done:
            return line
        line, count = re.subn(pattern, new, line, count=1)
        done = count > 0
        return line
    return change


def edit_rows(source, destination, keep_rows, extra_rows=0):
    rows = 0
    with open(source) as original, open(destination, "w") as edited:
        for line in original:
            if line.startswith("ROW "):
                rows += 1
                if rows > keep_rows:
                    continue
                last = line
            elif line.startswith("COMPONENTS ") and extra_rows:
                fields = last.split()
                for index in range(extra_rows):
                    fields[1] = "ROW_EXTRA_%d" % index
                    fields[4] = str(int(fields[4]) + 270 * (index + 1))
                    edited.write(" ".join(fields) + "\n")
            edited.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default=ROOT / "build/zcull_tile/final/zcull_tile.def")
    parser.add_argument("--top", default=ROOT / "build/zcull/final/zcull.def")
    parser.add_argument("--chains", default=ROOT / "build/zcull/place/reports/chains.rpt")
    arguments = parser.parse_args()
    failures = 0

    def expect(label, passing, outcome, key=None):
        nonlocal failures
        code, lines = outcome
        if passing:
            right = code == 0 and lines and all(verdict == "PASS" for verdict, _ in lines.values())
            shown = "all %d targets PASS" % len(lines) if right else str(lines)
        else:
            verdict, text = lines.get(key, ("missing", ""))
            right = code != 0 and verdict == "FAIL"
            shown = "%s %s %s" % (verdict, key, text)
        failures += not right
        print("%-4s %-34s %s" % ("ok" if right else "MISS", label, shown[:150]))

    # good layouts
    expect("good inputs", True, run(arguments.tile, arguments.top, arguments.chains))

    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        tile, top = scratch / "tile.def", scratch / "top.def"
        cut(arguments.tile, tile)
        cut(arguments.top, top)
        chains_text = Path(arguments.chains).read_text()
        chains = scratch / "chains.rpt"
        chains.write_text(chains_text)
        expect("cut copies", True, run(tile, top, chains))
        bad = scratch / "bad.def"

        # threshold mix, at the limit and over it
        code, lines = run(tile, top, chains)
        cells, share = re.search(r"([\d.]+)% SLVT of (\d+)", lines["slvt_tile"][1]).group(2, 1)
        slvt = round(float(share) * int(cells) / 100)
        for target, passing in ((24.9, True), (25.1, False)):
            edit(tile, bad, to_slvt(round(target * int(cells) / 100) - slvt))
            expect("tile SLVT at %.1f%%" % target, passing, run(bad, top, chains), "slvt_tile")
        edit(top, bad, to_slvt(10**9))
        expect("top RVT cells made SLVT", False, run(tile, bad, chains), "slvt_top")

        # hold buffers
        edit(tile, bad, buffers_to_hold())
        expect("tile buffers and inverters as hold", False, run(bad, top, chains), "hold_buffers_tile")
        edit(top, bad, buffers_to_hold())
        expect("top buffers and inverters as hold", False, run(tile, bad, chains), "hold_buffers_top")

        # channels and rows of tiles
        edit(top, bad, move_tile("u_tile1", 2000, 0))
        expect("u_tile1 2 um east", False, run(tile, bad, chains), "tile_channels")
        edit(top, bad, move_tile("u_tile5", -10000, 0))
        expect("u_tile5 10 um west, overlapping", False, run(tile, bad, chains), "tile_channels")
        edit(top, bad, move_tile("u_tile2", 0, 2000))
        expect("u_tile2 2 um north", False, run(tile, bad, chains), "tile_channels")

        # utilization of the tile
        rows = sum(1 for line in open(tile) if line.startswith("ROW "))
        edit_rows(tile, bad, rows - 10)
        expect("tile core 10 rows shorter", False, run(bad, top, chains), "tile_utilization")
        edit_rows(tile, bad, rows, 20)
        expect("tile core 20 rows taller", False, run(bad, top, chains), "tile_utilization")

        # chain lengths
        lengths = [int(field) for field in chains_text.split()[1:]]
        uneven = scratch / "uneven.rpt"
        spread = lengths[:]
        spread[0] -= 100
        spread[1] += 100
        uneven.write_text("chains %s\n" % " ".join(map(str, spread)))
        expect("chains 0 and 1 moved 100 flops", False, run(tile, top, uneven), "chain_balance")
        spread = lengths[:]
        spread[-1] += 1
        uneven.write_text("chains %s\n" % " ".join(map(str, spread)))
        expect("chain 15 one flop longer", False, run(tile, top, uneven), "chain_balance")
        uneven.write_text("chains %s\n" % " ".join(map(str, lengths[:-1])))
        expect("15 chains", False, run(tile, top, uneven), "chain_balance")
        uneven.write_text("chain lengths unknown\n")
        expect("garbled chain report", False, run(tile, top, uneven), "chain_balance")

        # inputs that cannot be read
        missing = scratch / "missing"
        expect("no tile layout", False, run(missing, top, chains), "slvt_tile")
        expect("no top layout", False, run(tile, missing, chains), "tile_channels")
        expect("no chain report", False, run(tile, top, missing), "chain_balance")
        expect("no tile LEF", False, run(tile, top, chains, KIT_LEFS + [SRAM_LEF, missing]), "slvt_top")
        bad.write_text(tile.read_text()[:2000000])
        expect("tile layout cut short", False, run(bad, top, chains), "slvt_tile")
        edit(top, bad, first_only(r"\+ PLACED \( -?\d+ -?\d+ \) \w+", "+ UNPLACED"))
        expect("top component unplaced", False, run(tile, bad, chains), "slvt_top")
        edit(tile, bad, first_only(STANDARD_RVT, r"\1\2_ASAP7_75t_Q "))
        expect("tile master in no LEF", False, run(bad, top, chains), "slvt_tile")
        header = tile.read_text().split("COMPONENTS ")[0]
        bad.write_text(header + "COMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n")
        expect("tile without components", False, run(bad, top, chains), "slvt_tile")

    if failures:
        sys.exit("targets test: %d cases did not behave as expected" % failures)
    print("targets test: every case behaved as expected")


if __name__ == "__main__":
    main()
