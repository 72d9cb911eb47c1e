#!/usr/bin/env python3
"""Routing density of a routed design, by unit and by net.

Reads the routed JSON that nextpnr writes with --write, counts the pips of
every net per block of tiles, takes the densest blocks (the top fraction
given by --top) and attributes their pips to the unit that drives each net,
to the unit that the net reaches, and to the net name with bit indices and
the suffixes of the technology mapping removed. A design without routing,
or one in which no pip can be placed on the grid, fails the run.
"""

import argparse
import collections
import json
import re
import sys


def unit_of(name):
    parts = name.split(".")
    if parts[0] != "core":
        return parts[0][:24]
    if len(parts) > 2 and parts[1].startswith("g_port"):
        if parts[2].startswith("g_chan"):
            return "channel"
        return "port." + parts[2].split("[")[0]
    return "core." + parts[1].split("[")[0] if len(parts) > 1 else "core"


def net_key(name):
    key = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"_TRELLIS.*|_LUT4.*|_CCU2.*|_PFUMX.*|_L6MUX.*|\$.*", "", key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="routed design written by nextpnr --write")
    parser.add_argument("--block", type=int, default=8, help="tiles per side of a block")
    parser.add_argument("--top", type=float, default=0.05, help="fraction of blocks taken as dense")
    parser.add_argument("--rows", type=int, default=12, help="rows of each table")
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"congestion: expected one module in {args.json}, found {len(modules)}")
    module = next(iter(modules.values()))

    driver = {}
    loads = collections.defaultdict(set)
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = cell_name
                else:
                    loads[bit].add(cell_name)

    location = re.compile(r"X(\d+)/Y(\d+)/")
    density = collections.Counter()
    nets = {}
    unplaced = 0
    for name, net in module["netnames"].items():
        routing = net.get("attributes", {}).get("ROUTING")
        if not routing:
            continue
        fields = routing.split(";")
        tiles = []
        for pip in fields[1::3]:
            if not pip:
                continue
            found = location.match(pip)
            if found is None:
                unplaced += 1
                continue
            tiles.append((int(found.group(1)) // args.block, int(found.group(2)) // args.block))
        nets[name] = (net["bits"][0], tiles)
        for tile in tiles:
            density[tile] += 1

    if not density:
        sys.exit(f"congestion: no routed pip in {args.json}; is it a routed design?")
    if unplaced:
        sys.exit(f"congestion: {unplaced} pips without a tile location in {args.json}")

    counts = sorted(density.values())
    threshold = counts[min(len(counts) - 1, int((1.0 - args.top) * len(counts)))]
    dense = {tile for tile, count in density.items() if count >= threshold}

    by_driver = collections.Counter()
    by_pair = collections.Counter()
    by_net = collections.Counter()
    fanout = {}
    total = 0
    for name, (bit, tiles) in nets.items():
        inside = sum(1 for tile in tiles if tile in dense)
        if not inside:
            continue
        total += inside
        source = unit_of(driver.get(bit, "?"))
        sinks = collections.Counter(unit_of(cell) for cell in loads.get(bit, ()))
        target = "core.trace" if "core.trace" in sinks else (sinks.most_common(1)[0][0] if sinks else "?")
        by_driver[source] += inside
        by_pair[(source, target)] += inside
        key = net_key(name)
        by_net[key] += inside
        fanout[key] = max(fanout.get(key, 0), len(loads.get(bit, ())))

    print(f"# Routing density of {args.json}\n")
    print(f"{len(counts)} blocks of {args.block} by {args.block} tiles, pips per block: "
          f"median {counts[len(counts) // 2]}, 90th percentile {counts[int(0.9 * len(counts))]}, "
          f"maximum {counts[-1]}.")
    print(f"The {len(dense)} densest blocks (at least {threshold} pips) hold {total} pips.\n")
    print("| Block (column, row) | Pips |\n|---|---:|")
    for tile, count in sorted(((t, density[t]) for t in dense), key=lambda item: -item[1])[:args.rows]:
        print(f"| {tile[0] * args.block}, {tile[1] * args.block} | {count} |")
    print("\n| Driving unit | Pips in the dense blocks | Share |\n|---|---:|---:|")
    for unit, count in by_driver.most_common(args.rows):
        print(f"| `{unit}` | {count} | {100.0 * count / total:.1f}% |")
    print("\n| Driving unit | Reached unit | Pips | Share |\n|---|---|---:|---:|")
    for (source, target), count in by_pair.most_common(args.rows):
        print(f"| `{source}` | `{target}` | {count} | {100.0 * count / total:.1f}% |")
    print("\n| Net (bits merged) | Pips | Largest fanout |\n|---|---:|---:|")
    for key, count in by_net.most_common(args.rows * 2):
        print(f"| `{key}` | {count} | {fanout[key]} |")


if __name__ == "__main__":
    main()
