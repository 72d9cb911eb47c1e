#!/usr/bin/env python3
"""Utilization per unit class from a synthesis that kept the hierarchy."""

import argparse
import json
import sys

TOP = "Top level, resets, clock monitors, I/O cells"

# class, count, LUTs, RAMs, multipliers of the estimate
ESTIMATES = [
    ("Lane deskew and frame aligner", 4, 6000, 16, 0),
    ("Overhead extractor, tributary demux", 4, 8800, 8, 0),
    ("Justification vote, AMP/BMP demapper, stuff counters", 16, 11200, 0, 0),
    ("Elastic FIFO and DPLL", 16, 12800, 64, 80),
    ("Client lane pacer, striping, bridge", 16, 4000, 16, 0),
    ("Trace trigger and capture", 1, 3000, 8, 0),
    ("SDRAM controller", 1, 1500, 4, 0),
    ("Ethernet management and register bridge", 1, 2500, 6, 0),
    ("Performance counters, alarms, registers", 1, 2000, 2, 0),
    (TOP, None, None, None, None),
]

UNIT_CLASS = {
    "fpga_top": TOP,
    "otn_core": TOP,
    "rst_ctrl": TOP,
    "clk_monitor": TOP,
    "port_rx": "Lane deskew and frame aligner",
    "lane_rx": "Lane deskew and frame aligner",
    "port_align": "Lane deskew and frame aligner",
    "port_oh": "Overhead extractor, tributary demux",
    "chan_demap": "Justification vote, AMP/BMP demapper, stuff counters",
    "chan_buffer": "Elastic FIFO and DPLL",
    "dpll": "Elastic FIFO and DPLL",
    "port_stripe": "Client lane pacer, striping, bridge",
    "port_tx": "Client lane pacer, striping, bridge",
    "lane_tx": "Client lane pacer, striping, bridge",
    "trace_top": "Trace trigger and capture",
    "trace_ctrl": "Trace trigger and capture",
    "trace_raw": "Trace trigger and capture",
    "trace_store": "Trace trigger and capture",
    "sdram_ctrl": "SDRAM controller",
    "mgmt_top": "Ethernet management and register bridge",
    "mgmt_engine": "Ethernet management and register bridge",
    "mgmt_reset": "Ethernet management and register bridge",
    "mgmt_trace": "Ethernet management and register bridge",
    "eth_rx": "Ethernet management and register bridge",
    "eth_tx": "Ethernet management and register bridge",
    "mdio_master": "Ethernet management and register bridge",
    "reg_bridge": "Ethernet management and register bridge",
    "core_regs": "Performance counters, alarms, registers",
    "chan_history": "Performance counters, alarms, registers",
}

# The wrappers and the shared justification engine serve several classes,
# so each instance is charged to the class of the module that holds it.
CHARGED_TO_OWNER = {"mem_sdp", "cdc_fifo", "sync_bit", "reset_sync", "reset_join", "reset_fanout", "clk_div2", "clk_gate",
                    "jc_engine"}

RESOURCES = ("LUT", "FF", "DP16KD", "MULT18X18D")

# cells that hold no logic of a unit, the I/O and clock cells of the top level
UNCOUNTED = {"$scopeinfo", "TRELLIS_IO", "IDDRX1F", "ODDRX1F", "ODDRX2F", "DELAYG", "EHXPLLL",
             "CLKDIVF", "DCCA", "ECLKSYNCB", "ECLKBRIDGECS"}


class UtilizationError(Exception):
    pass


def resources(cells, modules):
    counts = dict.fromkeys(RESOURCES, 0)
    for cell, number in cells.items():
        if cell in modules or cell in UNCOUNTED:
            continue
        if cell == "LUT4":
            counts["LUT"] += number
        elif cell == "CCU2C":
            counts["LUT"] += 2 * number
        elif cell == "TRELLIS_FF":
            counts["FF"] += number
        elif cell in ("DP16KD", "MULT18X18D"):
            counts[cell] += number
        else:
            raise UtilizationError(f"cell type {cell} is not known to the utilization table")
    return counts


def base_name(module):
    return module.lstrip("\\").split("$", 1)[0]


def load(path):
    try:
        with open(path) as handle:
            stat = json.load(handle)
        modules = {name.lstrip("\\"): body["num_cells_by_type"] for name, body in stat["modules"].items()}
        design = stat["design"]["num_cells_by_type"]
    except (OSError, ValueError, KeyError) as error:
        raise UtilizationError(f"cannot read {path}: {error}")
    return modules, design


def walk(modules, top):
    if top not in modules:
        raise UtilizationError(f"top module {top} is not in the statistics")

    unknown = sorted({base_name(name) for name in modules}
                     - set(UNIT_CLASS) - CHARGED_TO_OWNER)
    if unknown:
        raise UtilizationError("modules not in the unit table: " + ", ".join(unknown))

    per_class = {row[0]: dict.fromkeys(RESOURCES, 0) for row in ESTIMATES}
    per_unit = {}
    pending = [(top, 1, base_name(top))]
    while pending:
        module, count, owner = pending.pop()
        name = base_name(module)
        unit = owner if name in CHARGED_TO_OWNER else name
        if unit not in per_unit:
            per_unit[unit] = {"instances": 0, **dict.fromkeys(RESOURCES, 0)}
        if unit == name:
            per_unit[unit]["instances"] += count

        cells = modules[module]
        for resource, number in resources(cells, modules).items():
            per_class[UNIT_CLASS[unit]][resource] += count * number
            per_unit[unit][resource] += count * number
        for cell, number in cells.items():
            if cell in modules:
                pending.append((cell, count * number, unit))

    missing = sorted(set(UNIT_CLASS) - set(per_unit))
    if missing:
        raise UtilizationError("modules of the unit table not in the design: " + ", ".join(missing))
    return per_class, per_unit


def total(per_class):
    return {resource: sum(row[resource] for row in per_class.values()) for resource in RESOURCES}


def number(value):
    return "" if value is None else f"{value:,}"


def report(per_class, per_unit, flat_totals, tree):
    lines = list(tree)
    if lines:
        lines.append("")

    lines.append("| Unit class | Count | LUT est. | LUT | FF | DP16KD est. | DP16KD | MULT est. | MULT |")
    lines.append("|---|---:|---:|---:|---:|---:|---:|---:|---:|")
    for unit_class, count, luts, rams, mults in ESTIMATES:
        row = per_class[unit_class]
        cells = [unit_class, number(count), number(luts), number(row["LUT"]), number(row["FF"]),
                 number(rams), number(row["DP16KD"]), number(mults), number(row["MULT18X18D"])]
        lines.append("| " + " | ".join(cells) + " |")
    kept = total(per_class)
    estimate = [sum(row[index] for row in ESTIMATES if row[index] is not None) for index in (2, 3, 4)]
    cells = ["Total", "", number(estimate[0]), number(kept["LUT"]), number(kept["FF"]),
             number(estimate[1]), number(kept["DP16KD"]), number(estimate[2]), number(kept["MULT18X18D"])]
    lines.append("| " + " | ".join(cells) + " |")

    # per unit module, with the wrappers and engines it holds
    lines.append("")
    lines.append("| Module | Instances | LUT | FF | DP16KD | MULT |")
    lines.append("|---|---:|---:|---:|---:|---:|")
    order = {row[0]: index for index, row in enumerate(ESTIMATES)}
    for unit in sorted(per_unit, key=lambda name: (order[UNIT_CLASS[name]], name)):
        row = per_unit[unit]
        cells = [f"`{unit}`", number(row["instances"]), number(row["LUT"]), number(row["FF"]),
                 number(row["DP16KD"]), number(row["MULT18X18D"])]
        lines.append("| " + " | ".join(cells) + " |")

    lines.append("")
    lines.append("| Resource | Flat | Hierarchy kept | Difference |")
    lines.append("|---|---:|---:|---:|")
    for resource in RESOURCES:
        flat, hierarchy = flat_totals[resource], kept[resource]
        change = f"{100.0 * (hierarchy - flat) / flat:+.1f}%" if flat else "n/a"
        lines.append(f"| {resource} | {number(flat)} | {number(hierarchy)} | {change} |")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True, help="yosys stat -json of the run with the hierarchy kept")
    parser.add_argument("--flat", required=True, help="yosys stat -json of the flat run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tree", help="file naming the commit and the changed sources")
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="largest LUT or FF difference to the flat run, in percent")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        modules, design = load(args.stat)
        per_class, per_unit = walk(modules, args.top)

        # the walk must agree with the totals that yosys sums itself
        kept = total(per_class)
        summed = resources(design, modules)
        if kept != summed:
            raise UtilizationError(f"instance walk gives {kept}, yosys sums {summed}")

        flat_modules, flat_design = load(args.flat)
        flat_totals = resources(flat_design, flat_modules)

        tree = []
        if args.tree:
            try:
                with open(args.tree) as handle:
                    tree = [line.rstrip("\n") for line in handle if line.strip()]
            except OSError as error:
                raise UtilizationError(f"cannot read {args.tree}: {error}")
    except UtilizationError as error:
        print(f"utilization: {error}", file=sys.stderr)
        return 1

    text = report(per_class, per_unit, flat_totals, tree)
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)

    errors = []
    for resource in ("DP16KD", "MULT18X18D"):
        if kept[resource] != flat_totals[resource]:
            errors.append(f"{kept[resource]} {resource} with the hierarchy kept, {flat_totals[resource]} flat")
    for resource in ("LUT", "FF"):
        reference = flat_totals[resource]
        if reference == 0 or abs(kept[resource] - reference) > args.tolerance / 100.0 * reference:
            errors.append(f"{resource} differs from the flat run by more than {args.tolerance}%: "
                          f"{kept[resource]} against {reference}")
    for error in errors:
        print(f"utilization: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
