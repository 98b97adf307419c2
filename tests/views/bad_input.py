#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from cases import run_cases  # noqa: E402

DRIVER = Path(__file__).resolve().parents[2] / "scripts" / "check_views.py"
BLOCK = "zcull"
PIN = "rast_valid[0]"


# The tile's case times the tile's netlist and views, which read no macro.
TILE = "zcull_tile"
TILE_PIN = "blk_valid"
TILE_ARGUMENTS = ["--block", TILE, "--netlist", f"build/{TILE}/final/{TILE}.v", "--spef", f"build/{TILE}/final/{TILE}.spef",
                  "--sdc", f"constraints/{TILE}/views.sdc", "--clocks", "clk:690", "--cases"]
TILE_ENVIRONMENT = {"SLOW_MACRO_LIBS": "", "TYPICAL_MACRO_LIBS": "", "FAST_MACRO_LIBS": ""}


def run(arguments, environment=None):
    result = subprocess.run([sys.executable, str(DRIVER)] + arguments, capture_output=True, text=True,
                            env=None if environment is None else os.environ | environment)
    return result.returncode, result.stdout + result.stderr


def views_copy(views, folder, keep):
    # a copy of the views folder, with links to every file but those that a case rewrites
    folder.mkdir(parents=True)
    for source in Path(views).iterdir():
        if source.name not in keep:
            (folder / source.name).symlink_to(source.resolve())
    return folder


def expect(passed, copy, out, patterns, what, corners=("slow",), environment=None):
    # the check on the bad views must fail with each of the given lines
    status, output = run(passed + ["--views", str(copy), "--corners", *corners, "--out", str(out)], environment)
    for pattern in patterns:
        if not re.search(pattern, output, re.MULTILINE):
            return f"no {what} reported: {output[-400:]}"
    return None if status != 0 else "exit status 0"


def optimistic_arc(views, folder, passed, block=BLOCK, pin=PIN, environment=None):
    # the view's setup arc of one input made 20 ps smaller than the block needs
    name = f"{block}_slow.lib"
    copy = views_copy(views, folder / f"optimistic_{block}", {name})
    text = (Path(views) / name).read_text()
    start = text.find(f'pin("{pin}")')
    setup = text.find("timing_type : setup_rising;", start)
    if start < 0 or setup < 0:
        return f"no setup arc of {pin} in {name}"
    ends = [at for at in (text.find("timing()", setup), text.find("pin(", setup)) if at >= 0]
    end = min(ends) if ends else len(text)

    def shifted(match):
        return ",".join(f"{float(value) - 20:.2f}" for value in match.group(1).split(","))

    arc = re.sub(r'(?<=")([-\d.,]+)(?=")', shifted, text[setup:end])
    (copy / name).write_text(text[:setup] + arc + text[end:])
    return expect(passed, copy, folder / f"optimistic_{block}_out",
                  [rf"^FAIL slow: {re.escape(pin)} setup: block \S+ ps, view \S+ ps$"], f"optimistic setup at {pin}",
                  environment=environment)


def tile_optimistic_arc(views, folder, passed):
    # the same on the tile's views, whose check sets its clock alone and holds no port
    return optimistic_arc(f"build/{TILE}/views", folder, passed + TILE_ARGUMENTS, TILE, TILE_PIN, TILE_ENVIRONMENT)


def lef_pin_missing(views, folder, passed):
    # the abstract with one input pin under another name
    name = f"{BLOCK}.lef"
    copy = views_copy(views, folder / "lef", {name})
    text = (Path(views) / name).read_text()
    renamed, count = re.subn(rf"^(\s*(?:PIN|END)) {re.escape(PIN)}$", r"\1 rast_valid_spare", text, flags=re.MULTILINE)
    if count != 2:
        return f"found {count} PIN and END lines of {PIN} in {name}, expected 2"
    (copy / name).write_text(renamed)
    return expect(passed, copy, folder / "lef_out",
                  [rf"^FAIL lef: no pin {re.escape(PIN)}$", r"^FAIL lef: pin rast_valid_spare is no port of the netlist$"],
                  "renamed LEF pin")


def missing_view(views, folder, passed):
    name = f"{BLOCK}_fast.lib"
    copy = views_copy(views, folder / "missing", {name})
    return expect(passed, copy, folder / "missing_out", [rf"^FAIL missing input {re.escape(str(copy / name))}$"],
                  "missing view", corners=("slow", "typical", "fast"))


def main():
    parser = argparse.ArgumentParser(description="Feed the views check bad views; each must fail.")
    parser.add_argument("--views", default=f"build/{BLOCK}/views")
    parser.add_argument("--keep", help="folder for the run's files, kept afterwards")
    args, passed = parser.parse_known_args()
    return run_cases((missing_view, lef_pin_missing, optimistic_arc, tile_optimistic_arc), args.keep, "views_bad_",
                     lambda case, folder: case(args.views, folder, passed))


if __name__ == "__main__":
    sys.exit(main())
