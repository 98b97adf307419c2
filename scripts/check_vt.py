#!/usr/bin/env python3
"""Taps, fill, decap cells and macros are not counted as cells."""
import re
import sys

LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(def_path):
    counts = {"R": 0, "L": 0, "SL": 0}
    in_components = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            master = fields[2]
            flavor = FLAVOR.search(master)
            if flavor and not PHYSICAL.match(master):
                counts[flavor.group(1)] += 1
    return counts


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_vt.py LAYOUT.def")
    counts = count(sys.argv[1])
    cells = sum(counts.values())
    if cells == 0:
        sys.exit("check_vt: no standard cells found in " + sys.argv[1])
    share = 100.0 * counts["SL"] / cells
    print("cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.0f%%)"
          % (cells, counts["R"], counts["L"], counts["SL"], share, LIMIT_PCT))
    if share > LIMIT_PCT:
        sys.exit("check_vt: SLVT share over the limit")


if __name__ == "__main__":
    main()
