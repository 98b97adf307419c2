#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from cases import run_cases  # noqa: E402

DRIVER = Path(__file__).resolve().parents[2] / "scripts" / "handoff_sdc.py"
BLOCK = "zcull_tile"
MODE = "func"
CORNER = "slow"
NAME = f"{BLOCK}_{MODE}_{CORNER}.sdc"


def run(arguments):
    result = subprocess.run([sys.executable, str(DRIVER), "--block", BLOCK, "--modes", MODE, "--corners", CORNER]
                            + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect(passed, folder, text, patterns, what):
    # the check of the bad file must fail with each of the given lines
    copy = folder / "resolved"
    copy.mkdir(parents=True)
    if text is not None:
        (copy / NAME).write_text(text)
    status, output = run(passed + ["--resolved", str(copy), "--out", str(folder / "out")])
    for pattern in patterns:
        if not re.search(pattern, output, re.MULTILINE):
            return f"no {what} reported: {output[-400:]}"
    return None if status != 0 else "exit status 0"


def moved_reference(good, folder, passed):
    # every port delay counted from another register's clock pin than the one at the mean
    text = good.read_text()
    chosen = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text))
    if len(chosen) != 1:
        return f"found {len(chosen)} reference pins in {good.name}, expected 1"
    other = "upd_valid$_DFF_P_/CLK"
    if other in chosen:
        return f"{other} is the chosen reference pin itself"
    moved = text.replace(f"{{{chosen.pop()}}}", f"{{{other}}}")
    return expect(passed, folder, moved, [rf"^FAIL {MODE} {CORNER}: (endpoint|input) \S+ (setup|hold): source \S+ ps, resolved \S+ ps$"],
                  "moved reference pin")


def helper_sourced(good, folder, passed):
    # the file leans on the sign-off environment's helper again
    text = "source /opt/signoff/sdc.tcl\n" + good.read_text()
    return expect(passed, folder, text, [rf"^FAIL {MODE} {CORNER}: {re.escape(NAME)} line 1 depends on the sign-off environment"],
                  "sourced helper")


def dropped_delay(good, folder, passed):
    # one input's late budget left out
    lines = good.read_text().splitlines(keepends=True)
    at = [index for index, line in enumerate(lines)
          if line.startswith("set_input_delay") and " -max " in line and "{blk_valid}" in line]
    if len(at) != 1:
        return f"found {len(at)} late input delays of blk_valid in {good.name}, expected 1"
    del lines[at[0]]
    return expect(passed, folder, "".join(lines), [rf"^FAIL {MODE} {CORNER}: input blk_valid setup: source \S+ ps, resolved untimed$",
                   rf"^FAIL {MODE} {CORNER}: rewritten constraints differ at line \d+: "],
                  "dropped input delay")


def lost_case(good, folder, passed):
    # the mode's hold on scan_en left out, which times the shift paths in the functional mode
    text, count = re.subn(r"^set_case_analysis 0 \[get_ports \{scan_en\}\]\n", "", good.read_text(), flags=re.MULTILINE)
    if count != 1:
        return f"found {count} case lines of scan_en in {good.name}, expected 1"
    return expect(passed, folder, text, [rf"^FAIL {MODE} {CORNER}: endpoint \S+ (setup|hold): source untimed, resolved \S+ ps$"],
                  "lost case analysis")


def other_layout(good, folder, passed):
    # the file names a layout whose content differs from the current final layout in one digit
    text, count = re.subn(r"^(# Layout: \S+ sha256 )([0-9a-f])",
                          lambda match: match.group(1) + ("0" if match.group(2) != "0" else "1"),
                          good.read_text(), flags=re.MULTILINE)
    if count != 1:
        return f"found {count} layout lines in {good.name}, expected 1"
    return expect(passed, folder, text, [rf"^FAIL {MODE} {CORNER}: {re.escape(NAME)} was resolved on another layout"],
                  "file of another layout")


def missing_file(good, folder, passed):
    return expect(passed, folder, None, [rf"^FAIL {MODE} {CORNER}: missing resolved file \S+{re.escape(NAME)}$"],
                  "missing file")


def main():
    parser = argparse.ArgumentParser(description="Feed the hand-off constraints' check bad files; each must fail.")
    parser.add_argument("--keep", help="folder for the run's files, kept afterwards")
    args, passed = parser.parse_known_args()

    def call(case, folder):
        # a good file first, from the check itself, which must pass
        good_folder = folder / "good"
        if not (good_folder / NAME).exists():
            status, output = run(passed + ["--out", str(good_folder)])
            if status != 0:
                return f"the check fails on the good file: {output[-400:]}"
        return case(good_folder / NAME, folder / case.__name__, passed)

    return run_cases((missing_file, other_layout, helper_sourced, moved_reference, dropped_delay, lost_case), args.keep,
                     "handoff_sdc_bad_", call)


if __name__ == "__main__":
    sys.exit(main())
