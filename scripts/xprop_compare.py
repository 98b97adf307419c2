#!/usr/bin/env python3
import sys


def read_trace(path):
    with open(path) as trace:
        lines = trace.read().split("\n")
    header = lines[0].split()
    rows = [line.split() for line in lines[1:] if line.strip()]
    if not header or header[0] != "cycle" or not rows:
        raise ValueError(f"{path}: no trace")
    for row in rows:
        if len(row) != len(header):
            raise ValueError(f"{path}: row {row[0]} has {len(row)} fields for {len(header)}")
    return header, rows


def main():
    if len(sys.argv) < 3:
        print("usage: xprop_compare.py FOUR_STATE.trace TWO_STATE.trace...")
        return 2
    try:
        header, reference = read_trace(sys.argv[1])
        runs = [(path, read_trace(path)) for path in sys.argv[2:]]
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        return 1

    # Wherever the four-state run shows 0 or 1, a run from a drawn start state must show the
    # same bit, or the four-state run hid a dependence on the start state.
    differences = 0
    for path, (other_header, rows) in runs:
        if other_header != header or len(rows) != len(reference):
            print(f"error: {path} does not cover the cycles and outputs of {sys.argv[1]}")
            differences += 1
            continue
        seen = {}
        for known, drawn in zip(reference, rows):
            for name, expected, value in zip(header[1:], known[1:], drawn[1:]):
                if any(a in "01" and a != b for a, b in zip(expected, value)):
                    seen.setdefault(name, []).append((known[0], expected, value))
        for name, cases in seen.items():
            cycle, expected, value = cases[0]
            print(f"error: {path}: {name} differs in {len(cases)} cycles, first in cycle {cycle}: "
                  f"{value} where four states give {expected}")
            differences += 1
        if not seen:
            print(f"{path}: agrees with the four-state run on {len(rows)} cycles")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
