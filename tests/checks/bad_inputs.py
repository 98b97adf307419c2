#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TILE_NETLIST = ROOT / "build/zcull_tile/final/zcull_tile.v"
WORK = ROOT / "build/checks/bad_inputs"


def make(arguments, log):
    with open(log, "w") as stream:
        status = subprocess.run(["make", "--no-print-directory"] + arguments, cwd=ROOT, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    return status, Path(log).read_text(errors="replace")


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        raise ValueError(f"no {what} to change")
    return changed


def expect_failure(status, text, message, what):
    if status == 0:
        return f"{what}: the check passed"
    if not re.search(message, text, re.MULTILINE):
        return f"{what}: the check failed without '{message}'"
    return None


def xprop_unreset(folder):
    # the AXI4-Lite write address flag without its reset leaves s_axi_awready unknown
    source = ROOT / "rtl/top/axi_regs.sv"
    copy = folder / "axi_regs.sv"
    copy.write_text(replace_once(source.read_text(), r"^(\s*)aw_held\s*<=\s*1'b0;\n", "",
                                 "reset of aw_held"))
    rtl = [str(path.relative_to(ROOT)) for pattern in ("rtl/lib/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv", "models/*.sv")
           for path in sorted(ROOT.glob(pattern))]
    rtl = [name for name in rtl if name != "rtl/top/axi_regs.sv"] + [str(copy)]
    status, text = make(["xprop", f"XPROP_RTL={' '.join(rtl)}", f"XPROP_DIR={folder / 'xprop'}"],
                        folder / "xprop.log")
    return expect_failure(status, text, r"^four_state: unknown: s_axi_awready", "xprop with aw_held unreset")


def scan_broken(folder):
    # one scan flop of the tile shifts in a constant
    copy = folder / "zcull_tile.v"
    copy.write_text(replace_once(TILE_NETLIST.read_text(), r"\.SI\(_\d+_\)\);", ".SI(1'b0));",
                                 "scan input"))
    status, text = make(["scan-sim", "BLOCK=zcull_tile", f"SCAN_NETLIST={copy}", f"SCAN_DIR={folder / 'scan'}"],
                        folder / "scan.log")
    return expect_failure(status, text, r"^scan-sim: FAIL", "scan shift with a broken chain")


def equiv_changed(folder):
    # one output port's buffer of the tile drawn as an inverter, which has the same pins
    copy = folder / "zcull_tile.v"
    copy.write_text(replace_once(TILE_NETLIST.read_text(), r"^(\s*)BUFx2_ASAP7_75t_R (output\d+) ",
                                 r"\1INVx2_ASAP7_75t_R \2 ", "output buffer"))
    status, text = make(["equiv", "BLOCK=zcull_tile", f"EQUIV_NETLIST={copy}", f"EQUIV_DIR={folder / 'equiv'}"],
                        folder / "equiv.log")
    return expect_failure(status, text, r"^equiv: FAIL", "equivalence with a changed gate")


CASES = [xprop_unreset, scan_broken, equiv_changed]


def main():
    parser = argparse.ArgumentParser(description="Feed the own checks bad inputs; each must fail.")
    parser.add_argument("--case", action="append", choices=[case.__name__ for case in CASES])
    args = parser.parse_args()
    if not TILE_NETLIST.exists():
        print(f"FAIL {TILE_NETLIST} is missing: build the tile first")
        return 1
    failures = 0
    for case in CASES:
        if args.case and case.__name__ not in args.case:
            continue
        folder = WORK / case.__name__
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        try:
            error = case(folder)
        except ValueError as problem:
            error = str(problem)
        print(f"{case.__name__}: {'caught' if error is None else 'NOT CAUGHT: ' + error}", flush=True)
        failures += error is not None
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
