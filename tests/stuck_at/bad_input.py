#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from cases import run_cases  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
DRIVER = ROOT / "scripts" / "stuck_at.py"
SMALL = ROOT / "tests" / "cases" / "stuck_at" / "small_tile.v"


def run(engine, folder, netlist, extra=()):
    command = [sys.executable, str(DRIVER), "--levels", "zcull_tile", "--netlist", f"zcull_tile={netlist}",
               "--engine", engine, "--out", str(folder / "out"), *extra]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def edited(folder, old, new):
    text = SMALL.read_text()
    if text.count(old) != 1:
        raise ValueError(f"'{old}' is not found once in {SMALL.name}")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "netlist.v"
    copy.write_text(text.replace(old, new))
    return copy


def expect_fail(engine, folder, netlist, pattern, extra=()):
    status, text = run(engine, folder, netlist, extra)
    if not re.search(pattern, text, re.MULTILINE):
        return f"no line matching '{pattern}': {text[-400:]}"
    return None if status != 0 else "exit status 0"


def known_answer(engine, folder):
    # the small netlist's OR of a with (a AND b) leaves exactly five faults without a test
    status, text = run(engine, folder, SMALL)
    if status != 0:
        return f"the small netlist fails: {text[-400:]}"
    counts = dict(re.findall(r"^(detected|chain|blocked|redundant|aborted)\s+(\d+)\s", text, re.MULTILINE))
    expected = {"redundant": "5", "blocked": "0", "aborted": "0"}
    if any(counts.get(name) != value for name, value in expected.items()):
        return f"expected {expected}, got {counts}"
    listed = (folder / "out" / "zcull_tile" / "faults.txt").read_text().split("\n")
    wanted = {"redundant u_both/A stuck-at-0", "redundant u_both/B stuck-at-0", "redundant u_both/B stuck-at-1",
              "redundant u_both/Y stuck-at-0", "redundant u_either/B stuck-at-0"}
    if set(filter(None, listed)) != wanted:
        return f"listed {listed}"
    return None


def unknown_cell(engine, folder):
    netlist = edited(folder, "AND2x2_ASAP7_75t_R u_both", "AND9x2_ASAP7_75t_R u_both")
    return expect_fail(engine, folder, netlist, r"^FAIL zcull_tile: cells without a Liberty view: AND9x2_ASAP7_75t_R")


def broken_chain(engine, folder):
    netlist = edited(folder, ".SI(scan_in[1])", ".SI(b)")
    return expect_fail(engine, folder, netlist, r"^FAIL zcull_tile: 1 scan flops are in no chain, u_second among them")


def undecided(engine, folder):
    # a solver that never decides leaves the five faults without a test undecided
    folder.mkdir(parents=True, exist_ok=True)
    solver = folder / "solver.sh"
    solver.write_text("#!/bin/sh\necho \"s UNKNOWN\"\n")
    solver.chmod(0o755)
    return expect_fail(engine, folder, SMALL, r"^FAIL zcull_tile: 5 faults undecided", ["--solver", str(solver)])


def missing_engine(engine, folder):
    return expect_fail(str(folder / "no_engine"), folder, SMALL, r"^FAIL missing engine ")


def main():
    parser = argparse.ArgumentParser(description="Feed the stuck-at coverage script bad inputs; each must fail.")
    parser.add_argument("--engine", default="build/stuck_at/engine")
    parser.add_argument("--keep", help="folder for the run's files, kept afterwards")
    args = parser.parse_args()
    engine = str(Path(args.engine).resolve())
    keep = Path(args.keep) if args.keep else None
    error = known_answer(engine, (keep or Path(tempfile.mkdtemp(prefix="stuck_at_known_"))) / "known_answer")
    print(f"known_answer: {'passed' if error is None else 'FAILED: ' + error}")
    status = run_cases((unknown_cell, broken_chain, undecided, missing_engine), args.keep,
                       "stuck_at_bad_", lambda case, folder: case(engine, folder / case.__name__))
    return 1 if error or status else 0


if __name__ == "__main__":
    sys.exit(main())
