#!/usr/bin/env python3
"""Resources of a routed nextpnr-ecp5 design per unit class and device region."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import CHARGED_TO_OWNER, ESTIMATES, TOP, UNIT_CLASS  # noqa: E402

RESOURCES = {"TRELLIS_COMB": "LUT", "TRELLIS_FF": "FF", "DP16KD": "EBR", "MULT18X18D": "MULT"}

# the tile grid of the LFE5U-85F, I/O ring included, cut in thirds each way
GRID_COLUMNS = 127
GRID_ROWS = 96
COLUMN_NAMES = ("left", "centre", "right")
ROW_NAMES = ("top", "middle", "bottom")
REGIONS = [f"{row} {column}" for row in ROW_NAMES for column in COLUMN_NAMES]

# instance paths below otn_core, first match wins
INSTANCES = [
    (re.compile(r"^core\.g_port\[\d\]\.receive\."), "port_rx"),
    (re.compile(r"^core\.g_port\[\d\]\.overhead\."), "port_oh"),
    (re.compile(r"^core\.g_port\[\d\]\.stripe\."), "port_stripe"),
    (re.compile(r"^core\.g_port\[\d\]\.g_chan\[\d\]\.demap\."), "chan_demap"),
    (re.compile(r"^core\.g_port\[\d\]\.g_chan\[\d\]\.buffer\."), "chan_buffer"),
    (re.compile(r"^core\.g_port\[\d\]\.transmit\."), "port_tx"),
    (re.compile(r"^core\.registers\."), "core_regs"),
    (re.compile(r"^core\.history\."), "chan_history"),
    (re.compile(r"^core\.trace\."), "trace_top"),
    (re.compile(r"^core\.memory\."), "sdram_ctrl"),
    (re.compile(r"^core\.management\."), "mgmt_top"),
    (re.compile(r"^core\."), "otn_core"),
]
SOURCE = re.compile(r"(?:^|\|)rtl/(\w+)\.sv:")

# more than this share of a resource without a unit means the names no longer fit the table
UNATTRIBUTED_LIMIT = 0.02


class RegionError(Exception):
    pass


def region_of(x, y):
    return f"{ROW_NAMES[min(2, y * 3 // GRID_ROWS)]} {COLUMN_NAMES[min(2, x * 3 // GRID_COLUMNS)]}"


def instance_class(name):
    for pattern, module in INSTANCES:
        if pattern.match(name):
            return UNIT_CLASS[module]
    return None


def cell_class(name, cell, net_names):
    found = instance_class(name)
    if found:
        return found, "name"

    # synthesis names some cells after a top-level net, nextpnr names carry halves itself
    match = SOURCE.search(cell.get("attributes", {}).get("src", ""))
    if match and match.group(1) in UNIT_CLASS and match.group(1) not in ("otn_core", "fpga_top"):
        return UNIT_CLASS[match.group(1)], "source"
    for port, direction in cell.get("port_directions", {}).items():
        if direction != "output":
            continue
        for bit in cell["connections"].get(port, []):
            for net in net_names.get(bit, ()):
                found = instance_class(net)
                if found:
                    return found, "net"
    if match and match.group(1) in ("otn_core", "fpga_top"):
        return TOP, "source"
    if not name.startswith("$") and not name.startswith("core."):
        return TOP, "top"
    return None, "none"


def count(design, sites):
    tops = [module for module in design["modules"].values()
            if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        raise RegionError(f"{len(tops)} top modules in the design")
    module = tops[0]
    net_names = collections.defaultdict(list)
    for net, info in module["netnames"].items():
        for bit in info["bits"]:
            if isinstance(bit, int):
                net_names[bit].append(net)

    units = {name: cell_class(name, cell, net_names) for name, cell in module["cells"].items()
             if cell["type"] in RESOURCES}

    # carry halves that nextpnr adds to extend a chain have no name of their
    # own, so they take the unit of a cell on the same nets
    on_bit = collections.defaultdict(set)
    for name in units:
        for bits in module["cells"][name]["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    on_bit[bit].add(name)
    for _ in range(8):
        loose = [name for name, (unit, _) in units.items() if unit is None]
        if not loose:
            break
        for name in loose:
            for bits in module["cells"][name]["connections"].values():
                neighbours = {units[other][0] for bit in bits if isinstance(bit, int) for other in on_bit[bit]}
                neighbours.discard(None)
                if neighbours:
                    units[name] = (sorted(neighbours)[0], "neighbour")
                    break

    used = collections.defaultdict(collections.Counter)
    ways = collections.Counter()
    unplaced = []
    off_site = []
    for name, cell in module["cells"].items():
        resource = RESOURCES.get(cell["type"])
        if not resource:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            unplaced.append(name)
            continue
        x, y = int(match.group(1)), int(match.group(2))
        if sites["tiles"].get(f"{x},{y}", {}).get(cell["type"], 0) == 0:
            off_site.append(f"{name} at {bel}")
        unit, way = units[name]
        ways[(resource, way)] += 1
        used[(unit, region_of(x, y))][resource] += 1

    if unplaced:
        raise RegionError(f"{len(unplaced)} cells without a BEL, first {unplaced[0]}, so the design is not placed")
    if not ways:
        raise RegionError("no logic, block RAM or multiplier cell in the design")
    if off_site:
        raise RegionError(f"{len(off_site)} cells on tiles without such a site, first {off_site[0]}")

    available = collections.defaultdict(collections.Counter)
    for tile, kinds in sites["tiles"].items():
        x, y = (int(value) for value in tile.split(","))
        for kind, number in kinds.items():
            available[region_of(x, y)][RESOURCES[kind]] += number

    totals = collections.Counter()
    for (unit, region), counts in used.items():
        totals.update(counts)
    for resource in RESOURCES.values():
        loose = sum(counts[resource] for (unit, _), counts in used.items() if unit is None)
        if totals[resource] and loose > UNATTRIBUTED_LIMIT * totals[resource]:
            raise RegionError(f"{loose} of {totals[resource]} {resource} belong to no unit class")
    for region in REGIONS:
        for resource in RESOURCES.values():
            taken = sum(counts[resource] for (_, place), counts in used.items() if place == region)
            if taken > available[region][resource]:
                raise RegionError(f"{region} holds {taken} {resource} against {available[region][resource]} sites")
    return used, available, ways, totals


def table(used, available, resource):
    classes = [name for name, *_ in ESTIMATES] + [None]
    lines = ["| Unit class | " + " | ".join(REGIONS) + " | Total |",
             "|---|" + "---:|" * (len(REGIONS) + 1)]
    for unit in classes:
        row = [used[(unit, region)][resource] for region in REGIONS]
        if unit is None and not any(row):
            continue
        cells = [f"{value:,}" if value else "" for value in row]
        lines.append(f"| {unit or 'no unit'} | " + " | ".join(cells) + f" | {sum(row):,} |")
    taken = [sum(used[(unit, region)][resource] for unit in classes) for region in REGIONS]
    sites = [available[region][resource] for region in REGIONS]
    lines.append("| used | " + " | ".join(f"{value:,}" for value in taken) + f" | {sum(taken):,} |")
    lines.append("| sites | " + " | ".join(f"{value:,}" for value in sites) + f" | {sum(sites):,} |")
    lines.append("| use | " + " | ".join(f"{100 * t / s:.0f}%" if s else "" for t, s in zip(taken, sites)) +
                 f" | {100 * sum(taken) / sum(sites):.1f}% |")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="routed design from nextpnr --write")
    parser.add_argument("--sites", required=True, help="sites per tile from flow/sites.py")
    parser.add_argument("--title", default="Resources per unit class and device region")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        with open(args.json) as handle:
            design = json.load(handle)
        with open(args.sites) as handle:
            sites = json.load(handle)
        used, available, ways, totals = count(design, sites)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"regions: cannot read the inputs: {error}", file=sys.stderr)
        return 1
    except RegionError as error:
        print(f"regions: {error}", file=sys.stderr)
        return 1

    lines = [f"## {args.title}", ""]
    for resource in RESOURCES.values():
        lines += [f"### {resource}", ""] + table(used, available, resource) + [""]
    lines.append("Cells charged by instance name, RTL source, driven net, top-level name, neighbour "
                 "and to no unit:")
    lines.append("")
    for resource in RESOURCES.values():
        parts = [f"{ways[(resource, way)]:,}" for way in ("name", "source", "net", "top", "neighbour", "none")]
        lines.append(f"- {resource}: " + ", ".join(parts))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    print(f"regions: {totals['LUT']:,} LUT, {totals['FF']:,} FF, {totals['EBR']} EBR, {totals['MULT']} MULT placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
