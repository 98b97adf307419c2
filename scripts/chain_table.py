#!/usr/bin/env python3
"""Write the scan chain reference for test engineers from the placement reports."""

import argparse
import re
import sys

# clock gates whose output nets synthesis leaves unnamed
GATED_CLOCKS = {"u_clock_divider.u_axi_clock_gate": "axi_clk"}


def read_lengths(path):
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] == "chains":
                return [int(field) for field in fields[1:]]
    sys.exit(f"chain_table: no 'chains' line in {path}")


def read_order(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            match = re.fullmatch(r"chain (\d+) (\S+) -> (\S+)", text)
            if match:
                chains.append({"index": int(match[1]), "scan_in": match[2], "scan_out": match[3],
                               "parts": [], "tile": None, "tail": []})
                continue
            if not chains:
                sys.exit(f"chain_table: {path}:{number}: an entry before the first chain")
            chain = chains[-1]
            match = re.fullmatch(r"  top (\S+)", text)
            if match:
                if chain["tile"] is not None:
                    chain["tail"].append(match[1])
                    continue
                parts = chain["parts"]
                if not parts or parts[-1]["kind"] != "flops":
                    parts.append({"kind": "flops", "count": 0, "first": match[1], "last": None})
                parts[-1]["count"] += 1
                parts[-1]["last"] = match[1]
                continue
            match = re.fullmatch(r"  lockup (\S+) on (\S+)", text)
            if match:
                chain["parts"].append({"kind": "lockup", "name": match[1], "net": match[2]})
                continue
            match = re.fullmatch(r"  tile (\S+) scan_in\[(\d+)\] \.\. scan_out\[\d+\], (\d+) flops", text)
            if match:
                chain["tile"] = {"inst": match[1], "chain": int(match[2]), "length": int(match[3])}
                continue
            sys.exit(f"chain_table: {path}:{number}: cannot read '{text}'")
    return chains


def net_drivers(def_path, nets):
    """The first connection of each net in the DEF, which for a clock net is its driver."""
    drivers = {}
    wanted = set(nets)
    if not wanted:
        return drivers
    in_nets = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = re.match(r"\s*- (\S+) \( (\S+) (\S+) \)", line)
                if match and match[1] in wanted:
                    drivers[match[1]] = match[2]
                    if len(drivers) == len(wanted):
                        break
    return drivers


def clock_name(net, drivers, main_clock):
    if net == main_clock:
        return net
    driver = drivers.get(net)
    if driver:
        for gate, name in GATED_CLOCKS.items():
            if driver.startswith(gate + "."):
                return name
    return net


def clocks_sentence(clocks):
    names = [f"``{clock}``" for clock in clocks]
    if not names:
        return "No top segment holds such flops. "
    if len(names) == 1:
        return f"The only such clock is {names[0]}. "
    return f"Such clocks are {', '.join(names[:-1])} and {names[-1]}. "


def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def plain(name):
    return name.replace("\\", "")


def literal(name):
    return f"``{plain(name)}``"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-chains", default="build/zcull/place/reports/chains.rpt")
    parser.add_argument("--top-order", default="build/zcull/place/reports/chain_order.rpt")
    parser.add_argument("--tile-chains", default="build/zcull_tile/place/reports/chains.rpt")
    parser.add_argument("--layout", default="build/zcull/place/zcull.def",
                        help="placed DEF of the top, to name the clocks of the lockup latches")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("-o", "--output", default="doc/scan_chains.rst")
    args = parser.parse_args()

    top_lengths = read_lengths(args.top_chains)
    tile_lengths = read_lengths(args.tile_chains)
    chains = read_order(args.top_order)

    # the reports must agree
    problems = []
    if len(chains) != len(top_lengths):
        problems.append(f"{len(chains)} chains in the order report, {len(top_lengths)} in the length report")
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            problems.append(f"chain {chain['index']} is listed in place {position}")
        tile = chain["tile"]
        if tile is None:
            problems.append(f"chain {chain['index']} passes no tile")
            continue
        if tile["chain"] >= len(tile_lengths) or tile["length"] != tile_lengths[tile["chain"]]:
            problems.append(f"chain {chain['index']} takes {tile['length']} flops from tile chain "
                            f"{tile['chain']}, the tile's report gives {tile_lengths}")
        flops = sum(part["count"] for part in chain["parts"] if part["kind"] == "flops") + len(chain["tail"])
        chain["top_flops"] = flops
        chain["length"] = flops + tile["length"]
        if position < len(top_lengths) and chain["length"] != top_lengths[position]:
            problems.append(f"chain {chain['index']} holds {chain['length']} flops, the length report "
                            f"gives {top_lengths[position]}")
    if problems:
        for problem in problems:
            print(f"chain_table: {problem}", file=sys.stderr)
        sys.exit(1)

    lockup_nets = {part["net"] for chain in chains for part in chain["parts"] if part["kind"] == "lockup"}
    lockup_nets.discard(args.clock)
    drivers = {}
    if lockup_nets:
        try:
            drivers = net_drivers(args.layout, lockup_nets)
        except OSError as error:
            print(f"chain_table: {error}, clocks are given by net name", file=sys.stderr)

    # chain table
    rows = []
    for chain in chains:
        lockups = [part for part in chain["parts"] if part["kind"] == "lockup"]
        rows.append([
            str(chain["index"]),
            literal(chain["scan_in"]),
            literal(chain["scan_out"]),
            f"{plain(chain['tile']['inst'])} / {chain['tile']['chain']}",
            str(chain["top_flops"]),
            str(chain["tile"]["length"]),
            str(chain["length"]),
            str(len(lockups) + 1),
            "yes" if chain["length"] % 2 else "no",
        ])
    chain_rows = rst_table(["chain", "scan in", "scan out", "tile / chain", "top flops", "tile flops",
                            "length", "lockups", "inverted"], rows)

    # order of each chain, from scan_in
    order_rows = []
    for chain in chains:
        steps = []
        parts = chain["parts"]
        for position, part in enumerate(parts):
            if part["kind"] == "flops":
                following = parts[position + 1] if position + 1 < len(parts) else None
                clock = clock_name(following["net"], drivers, args.clock) if following else args.clock
                steps.append(f"{part['count']} top flops on {clock}")
            else:
                steps.append(f"lockup ``{part['name']}`` on {clock_name(part['net'], drivers, args.clock)}")
        tile = chain["tile"]
        steps.append(f"{plain(tile['inst'])} chain {tile['chain']} ({tile['length']} flops)")
        steps.extend(f"top flop {literal(name)} on {args.clock}" for name in chain["tail"])
        order_rows.append([str(chain["index"]), ", ".join(steps)])
    order_table = rst_table(["chain", "order from scan in"], order_rows)

    # ends of the top segments
    end_rows = []
    for chain in chains:
        parts = chain["parts"]
        for position, part in enumerate(parts):
            if part["kind"] == "flops":
                following = parts[position + 1] if position + 1 < len(parts) else None
                clock = clock_name(following["net"], drivers, args.clock) if following else args.clock
                end_rows.append([str(chain["index"]), clock, literal(part["first"]), literal(part["last"])])
    end_table = rst_table(["chain", "clock", "first top flop", "last top flop"], end_rows)

    tile_rows = [[str(index), f"``scan_in[{index}]``", f"``scan_out[{index}]``", str(length)]
                 for index, length in enumerate(tile_lengths)]
    tile_table = rst_table(["tile chain", "scan in", "scan out", "length"], tile_rows)

    longest = max(chain["length"] for chain in chains)
    tiles = sorted({plain(chain["tile"]["inst"]) for chain in chains})
    other_clocks = sorted({clock_name(net, drivers, args.clock) for net in lockup_nets})

    text = [
        ".. generated by scripts/chain_table.py from the placement reports of zcull and zcull_tile",
        "",
        "Scan chains",
        "===========",
        "",
        f"The top ``zcull`` has {len(chains)} scan chains of mux-D scan flops. Each chain starts at "
        "its ``scan_in`` port with a segment of the top's own flops placed near one tile, enters that "
        "tile through a lockup latch on ``clk``, runs through one of the tile's chains and ends on "
        "one more flop of the top, which drives its ``scan_out`` port and gives it a whole shift "
        f"cycle. Chains 2i and 2i+1 pass through tile i ({len(tiles)} tiles, "
        f"{len(tile_lengths)} chains each). The longest chain holds {longest} flops, so a full load "
        f"or unload takes {longest} shift cycles.",
        "",
        "This page is generated by ``scripts/chain_table.py`` from the chain reports written at "
        "placement of both levels, and is written again when the chains change.",
        "",
        "Shift",
        "-----",
        "",
        "The chains shift one bit on each rising edge of ``clk`` while ``scan_en`` is high. The "
        "scan enable also opens the clock gates, so flops on gated clocks shift with the rest. "
        "The lockup latches are open while their clock is low and add no shift cycle. "
        "``test_mode`` is set through the TAP instruction SCAN_MODE before shift and capture.",
        "",
        "Every flop feeds the next from its inverted output, and holds the value of its register "
        "in the RTL. The flop at position p, counted from 1 at ``scan_in``, therefore takes the bit "
        "shifted in, inverted when p is even, and a chain with an odd number of flops returns its bits inverted at "
        "``scan_out``. Each ``scan_out`` is 0 while ``scan_en`` is low.",
        "",
        "Chains",
        "------",
        "",
        "Lengths are in flops. The lockups column counts every lockup latch on the chain, the "
        "tile's own included, and inverted tells whether a bit leaves ``scan_out`` inverted.",
        "",
        *chain_rows,
        "",
        "Order",
        "-----",
        "",
        "Flops on clocks other than ``clk`` come first in a top segment and end on a lockup latch "
        "on their own clock. "
        + clocks_sentence(other_clocks)
        + "The last latch of the top segment, on ``clk``, is placed beside the tile's scan input.",
        "",
        *order_table,
        "",
        "In each top segment below, the first flop follows ``scan_in`` or a lockup latch, and the "
        "last one precedes a lockup latch. "
        "The full order of the top flops is written at placement to the chain order report.",
        "",
        *end_table,
        "",
        "Tile chains",
        "-----------",
        "",
        "Each tile chain ends on its own lockup latch on ``clk`` and an AND gate with ``scan_en`` "
        "inside the tile, which drives the tile's ``scan_out`` pin.",
        "",
        *tile_table,
        "",
    ]
    with open(args.output, "w") as output:
        output.write("\n".join(text))
    print(f"chain_table: {len(chains)} chains of up to {longest} flops written to {args.output}")


if __name__ == "__main__":
    main()
