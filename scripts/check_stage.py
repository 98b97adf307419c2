#!/usr/bin/env python3
"""Fails on negative slack or router violations of a flow stage that signoff/pending does not list.

A miss is listed by a row whose key is BLOCK_STAGE_setup, BLOCK_STAGE_hold or BLOCK_STAGE_drc.
"""
import argparse
import pathlib
import sys


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: unparsed line: {line!r}")
        figures[words[0]] = float(words[1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("stage")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = pathlib.Path(args.build) / args.block / args.stage / "reports"
    listed = pending_keys(pathlib.Path(args.pending))
    misses = []
    try:
        figures = summary(reports / "summary.rpt")
        for check, key in (("setup", "setup_wns_ps"), ("hold", "hold_wns_ps")):
            if key not in figures:
                raise ValueError(f"{reports / 'summary.rpt'} has no {key}")
            if figures[key] < 0:
                misses.append((check, f"{key} {figures[key]:.1f}"))
        if args.stage in ("route", "final", "eco"):
            drc = reports / "drc.rpt"
            markers = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type"))
            if markers:
                misses.append(("drc", f"{markers} router violations"))
    except (OSError, ValueError) as error:
        print(f"check_stage: FAIL: {error}")
        return 1

    unlisted = 0
    for check, text in misses:
        key = f"{args.block}_{args.stage}_{check}"
        state = "listed" if key in listed else "NOT LISTED"
        unlisted += key not in listed
        print(f"check_stage: {args.block} {args.stage}: {text} ({key}: {state})")
    verdict = "FAIL" if unlisted else "PASS"
    print(f"check_stage: {args.block} {args.stage}: {verdict}, {len(misses)} misses, {unlisted} not listed")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
