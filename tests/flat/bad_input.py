#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from cases import run_cases  # noqa: E402

DRIVER = Path(__file__).resolve().parents[2] / "scripts" / "flat_timing.py"


def run(arguments):
    result = subprocess.run([sys.executable, str(DRIVER)] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def option(arguments, name, default):
    return arguments[arguments.index(name) + 1] if name in arguments else default


def without(arguments, name):
    if name not in arguments:
        return list(arguments)
    at = arguments.index(name)
    return arguments[:at] + arguments[at + 2:]


def missing_spef(arguments, folder):
    source = Path(option(arguments, "--tile-parasitics", "build/signoff/zcull_tile/parasitics"))
    copy = folder / "missing"
    copy.mkdir()
    (copy / "SS.spef").symlink_to((source / "SS.spef").resolve())
    status, text = run(without(arguments, "--tile-parasitics")
                       + ["--tile-parasitics", str(copy), "--out", str(folder / "missing_out")])
    missing = re.findall(r"^FAIL missing input (\S+)$", text, re.MULTILINE)
    if missing != [str(copy / "FF.spef")]:
        return f"expected only {copy / 'FF.spef'} missing, got {missing or text[-400:]}"
    return None if status != 0 else "exit status 0"


def resolved_copy(arguments, copy, left_out):
    # the hand-off folder linked file by file, one file left out
    source = Path(option(arguments, "--resolved", "build/zcull/handoff_sdc"))
    copy.mkdir(parents=True)
    for name in sorted(source.glob("zcull_*.sdc")):
        if name.name != left_out:
            (copy / name.name).symlink_to(name.resolve())
    return source, copy / left_out


def run_resolved(arguments, copy, out, kind, expected):
    # the run with the copied folder must fail with exactly the expected lines of one kind
    status, text = run(without(arguments, "--resolved") + ["--resolved", str(copy), "--out", str(out)])
    found = re.findall(rf"^FAIL {kind} (.*)$", text, re.MULTILINE)
    if found != expected:
        return f"expected only {expected}, got {found or text[-400:]}"
    return None if status != 0 else "exit status 0"


def missing_resolved(arguments, folder):
    # the resolved constraints of one mode and corner left out of the hand-off folder
    _, left_out = resolved_copy(arguments, folder / "resolved", "zcull_bist_fast.sdc")
    return run_resolved(arguments, left_out.parent, folder / "resolved_out", "missing input", [str(left_out)])


def stale_resolved(arguments, folder):
    # one resolved file names a layout whose content differs from the current one in one digit
    source, changed = resolved_copy(arguments, folder / "stale_resolved", "zcull_shift_slow.sdc")
    text, count = re.subn(r"^(# Layout: \S+ sha256 )([0-9a-f])",
                          lambda match: match.group(1) + ("0" if match.group(2) != "0" else "1"),
                          (source / changed.name).read_text(), flags=re.MULTILINE)
    if count != 1:
        return f"found {count} layout lines in {source / changed.name}, expected 1"
    changed.write_text(text)
    layout = option(arguments, "--top-layout", "build/zcull/final/zcull.def")
    return run_resolved(arguments, changed.parent, folder / "stale_resolved_out", "stale input",
                        [f"top: resolved constraints {changed} were resolved on another layout than the current {layout}"])


def unannotated(arguments, folder):
    # a tile with one of its inner nets taken out of the file leaves eight drivers unannotated
    source = Path(option(arguments, "--tile-parasitics", "build/signoff/zcull_tile/parasitics"))
    run_copy = tile_run_copy(arguments, folder / "unannotated")
    copy = run_copy / "parasitics"
    copy.mkdir()
    removed = None
    with open(source / "SS.spef") as original, open(copy / "SS.spef", "w") as cut:
        block = []
        for line in original:
            if line.startswith("*D_NET") or block:
                block.append(line)
            else:
                cut.write(line)
            if block and line.startswith("*END"):
                inner = not any(entry.startswith("*P ") for entry in block)
                if removed is None and inner and float(block[0].split()[2]) > 0.001:
                    removed = block[0].split()[1]
                else:
                    cut.writelines(block)
                block = []
    (copy / "FF.spef").symlink_to((source / "FF.spef").resolve())
    status, text = run(without(without(arguments, "--tile-parasitics"), "--tile-netlist")
                       + ["--tile-parasitics", str(copy), "--tile-netlist", str(run_copy / "layout" / "final.v"),
                          "--modes", "func", "--corners", "slow", "--out", str(folder / "unannotated_out")])
    if not re.search(r"^FAIL func slow: [1-9]\d* unannotated nets", text, re.MULTILINE):
        return f"no annotation fault after net {removed} was taken out: {text[-400:]}"
    return None if status != 0 else "exit status 0"


def unclocked(arguments, folder):
    # With no arc through the AXI4-Lite clock gate in shift mode, where no generated clock stands
    # at its output, its registers have no clock and each of their endpoints must be reported.
    # In func mode axi_clk would still clock them from the gate's output.
    folder.mkdir(parents=True, exist_ok=True)
    disabled = folder / "gate_disabled.sdc"
    disabled.write_text("set_disable_timing [get_cells *u_axi_clock_gate.u_icg]\n")
    status, text = run(arguments + ["--extra-sdc", str(disabled), "--modes", "shift", "--corners", "slow",
                                    "--out", str(folder / "unclocked_out")])
    if not re.search(r"^FAIL shift slow: unconstrained endpoint \S+", text, re.MULTILINE):
        return f"no unconstrained endpoint with the AXI4-Lite clock gate disabled: {text[-400:]}"
    return None if status != 0 else "exit status 0"


def weak_clock_root(arguments, folder):
    # the tile's clock root buffer swapped for the weakest buffer, which neither level's own
    # sign-off would see from the other; its slew must be reported over the limit
    run_copy = tile_run_copy(arguments, folder / "weak")
    netlist = run_copy / "layout" / "final.v"
    text = netlist.resolve().read_text()
    netlist.unlink()
    weakened, count = re.subn(r"^ \S+ clkbuf_0_clk \(", " HB1xp67_ASAP7_75t_L clkbuf_0_clk (", text, flags=re.MULTILINE)
    if count != 1:
        return f"found {count} tile clock root buffers named clkbuf_0_clk, expected 1"
    netlist.write_text(weakened)
    parasitics = linked_parasitics(arguments, run_copy / "parasitics")
    status, text = run(without(without(arguments, "--tile-parasitics"), "--tile-netlist")
                       + ["--tile-parasitics", str(parasitics), "--tile-netlist", str(netlist),
                          "--modes", "func", "--corners", "slow", "--out", str(folder / "weak_out")])
    if not re.search(r"^FAIL func slow: [1-9]\d* pins over their slew limit$", text, re.MULTILINE):
        return f"no slew fault with a weak clock root in the tile: {text[-400:]}"
    return None if status != 0 else "exit status 0"


def tile_run_copy(arguments, copy, judged=None):
    # a copy of the tile's sign-off run folder: its netlist linked, its report copied, with the
    # list of judged inputs replaced where asked
    netlist = Path(option(arguments, "--tile-netlist", "build/signoff/zcull_tile/layout/final.v"))
    report = json.loads((netlist.parent.parent / "report.json").read_text())
    if judged is not None:
        report["inputs"] = judged(report["inputs"])
    (copy / "layout").mkdir(parents=True)
    (copy / "layout" / "final.v").symlink_to(netlist.resolve())
    (copy / "report.json").write_text(json.dumps(report))
    return copy


def linked_parasitics(arguments, copy):
    source = Path(option(arguments, "--tile-parasitics", "build/signoff/zcull_tile/parasitics"))
    copy.mkdir()
    for corner in ("SS", "FF"):
        (copy / f"{corner}.spef").symlink_to((source / f"{corner}.spef").resolve())
    return copy


def expect_stale(arguments, run_copy, parasitics, out, fault, what):
    # the flat timing run with the tile's inputs replaced must stop with the stale-input fault
    status, text = run(without(without(arguments, "--tile-parasitics"), "--tile-netlist")
                       + ["--tile-parasitics", str(parasitics), "--tile-netlist", str(run_copy / "layout" / "final.v"),
                          "--out", str(out)])
    if not re.search(rf"^FAIL stale input tile: {fault}$", text, re.MULTILINE):
        return f"no stale-input fault for {what}: {text[-400:]}"
    return None if status != 0 else "exit status 0"


def stale_layout(arguments, folder):
    # the tile's run judged a layout whose content differs from the current one in one digit
    layout = option(arguments, "--tile-layout", "build/zcull_tile/final/zcull_tile.def")

    def changed(inputs):
        if layout not in inputs:
            raise ValueError(f"the tile's report lists no {layout}")
        digest = inputs[layout]
        inputs[layout] = ("0" if digest[0] != "0" else "1") + digest[1:]
        return inputs

    try:
        copy = tile_run_copy(arguments, folder / "stale", changed)
    except ValueError as error:
        return str(error)
    parasitics = linked_parasitics(arguments, copy / "parasitics")
    return expect_stale(arguments, copy, parasitics, folder / "stale_out",
                        r"the run in \S+ judged another \S+ than the current one", "a changed layout")


def mixed_runs(arguments, folder):
    # the tile's netlist from one run folder and its parasitics from another
    copy = tile_run_copy(arguments, folder / "mixed")
    parasitics = linked_parasitics(arguments, folder / "mixed_other")
    return expect_stale(arguments, copy, parasitics, folder / "mixed_out",
                        r"netlist \S+ and parasitics \S+ come from different runs", "inputs from two runs")


def main():
    parser = argparse.ArgumentParser(description="Feed the flat timing run bad inputs; each must fail.")
    parser.add_argument("--session", action="store_true", help="also run one timing session (minutes)")
    parser.add_argument("--keep", help="folder for the run's files, kept afterwards")
    parser.add_argument("--case", action="append", help="run only this case (repeatable)")
    args, passed = parser.parse_known_args()
    quick = [missing_spef, missing_resolved, stale_resolved, stale_layout, mixed_runs]
    sessions = [unannotated, unclocked, weak_clock_root]
    cases = quick + (sessions if args.session else [])
    if args.case:
        known = {case.__name__: case for case in quick + sessions}
        unknown = [name for name in args.case if name not in known]
        if unknown:
            parser.error(f"no case named {' '.join(unknown)}")
        cases = [known[name] for name in args.case]
    return run_cases(cases, args.keep, "flat_bad_", lambda case, folder: case(passed, folder))


if __name__ == "__main__":
    sys.exit(main())
