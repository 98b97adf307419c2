#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCE = ROOT / "scripts/stuck_at/engine.cpp"
CASES = ROOT / "tests/cases/stuck_at"
BUILD = ROOT / "build/stuck_at/test"


def fake_solver(mode, path):
    variables = 0
    with open(path) as formula:
        for line in formula:
            if line.startswith("p cnf"):
                variables = int(line.split()[2])
                break
    if mode == "liar":
        # every rail false leaves each input to the random fill
        print("s SATISFIABLE")
        print("v " + " ".join(str(-v) for v in range(1, variables + 1)) + " 0")
    else:
        print("s MAYBE")
    return 0


def read_case(path):
    case = {"options": [], "faults": [], "patterns": [], "exit": 0, "stderr": [], "inputs": 0}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["#", "options"]:
            case["options"] += words[2:]
        elif words[:3] == ["#", "expect", "fault"]:
            case["faults"].append(" ".join(words[3:]))
        elif words[:3] == ["#", "expect", "patterns"]:
            case["patterns"].append(" ".join(words[2:]))
        elif words[:3] == ["#", "expect", "exit"]:
            case["exit"] = int(words[3])
        elif words[:3] == ["#", "expect", "stderr"]:
            case["stderr"].append(line.split("stderr", 1)[1].strip())
        elif words[2:3] == ["input"] and words[0] == "node":
            case["inputs"] += 1
    return case


def run_engine(engine, model, options, folder):
    out = folder / "result.txt"
    patterns = folder / "patterns.txt"
    for stale in (out, patterns):
        stale.unlink(missing_ok=True)
    command = [str(engine), str(model), "--out", str(out), "--patterns", str(patterns),
               "--work", str(folder / "work")] + options
    run = subprocess.run(command, capture_output=True, text=True, timeout=120)
    result = out.read_text() if out.exists() else None
    lines = patterns.read_text().splitlines() if patterns.exists() else None
    return run, result, lines


def check_failure(run, result, status, messages):
    problems = []
    if run.returncode != status:
        problems.append(f"exit {run.returncode}, expected {status}")
    if result is not None:
        problems.append("a result file was written")
    for message in messages:
        if message not in run.stderr:
            problems.append(f"no '{message}' in stderr")
    return problems


def check_result(case, run, result, lines):
    if run.returncode != 0:
        return [f"exit {run.returncode}: {run.stderr.strip()}"]
    if result is None:
        return ["no result file"]
    rows = result.splitlines()
    problems = []
    if not rows or rows[-1] != "done":
        problems.append("result does not end with done")
    counts = {}
    for row in rows:
        if row.startswith("patterns "):
            counts[row.split()[1]] = int(row.split()[2])
    for expected in case["patterns"]:
        if expected not in rows:
            problems.append(f"no line '{expected}'")
    faults = [row[len("fault "):] for row in rows if row.startswith("fault ")]
    if faults != case["faults"]:
        wrong = [f"{got} (expected {want})" for got, want in zip(faults, case["faults"]) if got != want]
        problems.append("classes differ: " + ("; ".join(wrong) or f"{len(faults)} lines"))
    if lines is None:
        problems.append("no pattern file")
    else:
        if len(lines) != counts.get("random", 0) + counts.get("deterministic", 0):
            problems.append(f"{len(lines)} patterns written for {counts}")
        if any(len(line) != case["inputs"] or set(line) - set("01") for line in lines):
            problems.append("a pattern line does not hold one 0 or 1 per input")
    return problems


def solver_cases():
    this = shlex.quote(str(Path(__file__).resolve()))
    python = shlex.quote(sys.executable)
    wide = CASES / "wide_and.txt"
    return [
        ("lying_solver", wide, ["--max-words", "0", "--solver", f"{python} {this} --fake-solver liar"],
         ["does not detect it"]),
        ("garbled_solver", wide, ["--max-words", "0", "--solver", f"{python} {this} --fake-solver garbled"],
         ["cannot parse solver output line: 's MAYBE'"]),
        ("missing_solver", wide, ["--max-words", "0", "--solver", "/nonexistent/solver"], ["solver exited"]),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=BUILD)
    parser.add_argument("--fake-solver", nargs=2, metavar=("MODE", "FILE"))
    arguments = parser.parse_args()
    if arguments.fake_solver:
        return fake_solver(*arguments.fake_solver)

    arguments.build.mkdir(parents=True, exist_ok=True)
    engine = arguments.build / "engine"
    compiled = subprocess.run(["g++", "-std=c++17", "-O2", "-o", str(engine), str(SOURCE.relative_to(ROOT))],
                              cwd=ROOT, capture_output=True, text=True)
    if compiled.returncode != 0:
        print("build: FAILED\n" + compiled.stderr)
        return 1

    passed = failed = 0
    with tempfile.TemporaryDirectory(dir=arguments.build) as scratch:
        folder = Path(scratch)
        models = [path for path in sorted(CASES.glob("*.txt")) if "# expect" in path.read_text()]
        runs = [(path.stem, path, [], None) for path in models] + solver_cases()
        for name, model, options, messages in runs:
            case = read_case(model)
            run, result, lines = run_engine(engine, model, case["options"] + options, folder)
            if messages is not None:
                problems = check_failure(run, result, 2, messages)
            elif case["exit"]:
                problems = check_failure(run, result, case["exit"], case["stderr"])
            else:
                problems = check_result(case, run, result, lines)
            if (folder / "work").exists():
                problems.append("work folder left behind")
            if problems:
                failed += 1
                print(f"{name}: FAILED " + "; ".join(problems))
            else:
                passed += 1
                print(f"{name}: passed")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
