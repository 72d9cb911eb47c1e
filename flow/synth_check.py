#!/usr/bin/env python3
"""Check the cell counts of a full synthesis against the counts the RTL implies,
and that every wire the RTL marks keep is still a register of its own."""

import argparse
import json
import sys


def kept_wire_errors(path):
    """A kept wire must keep a flip-flop of its own for every bit: no bit
    may be a constant, be shared with another kept wire or another bit, or
    be driven by anything but a TRELLIS_FF."""
    try:
        with open(path) as handle:
            design = json.load(handle)
        tops = [module for module in design["modules"].values()
                if str(module.get("attributes", {}).get("top", "0")).strip("0")]
        if len(tops) != 1:
            return [f"{path}: expected one top module, found {len(tops)}"]
        module = tops[0]
    except (OSError, ValueError, KeyError) as error:
        return [f"cannot read {path}: {error}"]

    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, cell["type"])

    errors = []
    owner = {}
    kept = 0
    for name, net in sorted(module["netnames"].items()):
        if not str(net.get("attributes", {}).get("keep", "0")).strip("0"):
            continue
        kept += 1
        for index, bit in enumerate(net["bits"]):
            where = f"{name}[{index}]"
            if isinstance(bit, str):
                errors.append(f"kept wire {where} is the constant {bit}")
                continue
            if bit in owner:
                errors.append(f"kept wire {where} is the same net as {owner[bit]}")
                continue
            owner[bit] = where
            driver = drivers.get(bit)
            if driver is None or driver[1] != "TRELLIS_FF":
                errors.append(f"kept wire {where} is driven by {driver[1] if driver else 'nothing'}, not a flip-flop")
    if kept == 0:
        errors.append(f"{path}: no wire with a keep attribute, the RTL has some")
    print(f"synth_check: {kept} kept wires, {len(owner)} bits, each a flip-flop of its own"
          if not errors else f"synth_check: {kept} kept wires checked")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True, help="yosys stat -json output")
    parser.add_argument("--mult18", type=int, required=True)
    parser.add_argument("--ebr", type=int, required=True)
    parser.add_argument("--netlist", help="synthesized JSON netlist whose kept wires are checked")
    args = parser.parse_args()

    try:
        with open(args.stat) as handle:
            stat = json.load(handle)
        cells = stat["design"]["num_cells_by_type"]
    except (OSError, ValueError, KeyError) as error:
        print(f"synth_check: cannot read {args.stat}: {error}", file=sys.stderr)
        return 1

    errors = []
    mult18 = cells.get("MULT18X18D", 0)
    ebr = cells.get("DP16KD", 0)
    if mult18 != args.mult18:
        errors.append(f"{mult18} MULT18X18D, the RTL has {args.mult18}")
    if ebr != args.ebr:
        errors.append(f"{ebr} DP16KD, the RTL has {args.ebr}")
    if args.netlist:
        errors.extend(kept_wire_errors(args.netlist))

    print("| Cell | Count |")
    print("|---|---:|")
    for cell in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO",
                 "IDDRX1F", "ODDRX2F", "ODDRX1F", "EHXPLLL"):
        print(f"| {cell} | {cells.get(cell, 0)} |")

    for error in errors:
        print(f"synth_check: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
