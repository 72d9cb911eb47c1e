#!/usr/bin/env python3
"""List registers that take data from a register cleared by a reset they do not share."""

import argparse
import collections
import json
import re
import sys

# Yosys cell types after proc and flatten, by role
REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
UNSUPPORTED = {"$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2"}
DATA_PINS = {"D", "EN", "SRST"}


class NetlistError(Exception):
    pass


def parameter(cell, name):
    value = cell["parameters"].get(name, "0")
    return int(value, 2) if isinstance(value, str) else int(value)


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top not in modules:
            raise NetlistError(f"module {top} not in {path}")
        module = modules[top]
        for name, cell in module["cells"].items():
            if cell["type"] in UNSUPPORTED:
                raise NetlistError(f"cell {name} of type {cell['type']} is not handled")
            if cell["type"] in REGISTERS and cell["type"] != "$aldff" and cell["type"] != "$dff":
                raise NetlistError(f"cell {name} of type {cell['type']} was not expected before opt")
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.input_bits = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and port["direction"] == "input":
                    self.input_bits[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name
        self.names = {}
        self.synchronizer_bits = set()
        for name, net in module["netnames"].items():
            public = not net.get("hide_name", 0)
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                if public and (bit not in self.names or len(name) < len(self.names[bit][0])):
                    self.names[bit] = (name, index, len(net["bits"]))
                if "async_reg" in net.get("attributes", {}):
                    self.synchronizer_bits.add(bit)

    def name(self, bit):
        if bit in self.input_bits:
            return self.input_bits[bit]
        if bit not in self.names:
            return f"net {bit}"
        name, index, width = self.names[bit]
        return name if width == 1 else f"{name}[{index}]"

    def data_bits(self, cell, index):
        bits = []
        for pin in DATA_PINS:
            if pin in cell["connections"]:
                connection = cell["connections"][pin]
                bit = connection[index] if len(connection) > 1 else connection[0]
                if isinstance(bit, int):
                    bits.append(bit)
        return bits

    def register(self, name):
        return self.cells[name]["type"] in REGISTERS

    def reset_pin(self, cell):
        # an asynchronous load of a constant is an asynchronous reset or set
        if cell["type"] != "$aldff":
            return None
        bit = cell["connections"]["ALOAD"][0]
        return bit if isinstance(bit, int) else None


class Analysis:
    def __init__(self, netlist):
        self.netlist = netlist
        self.root_memo = {}
        self.release_memo = {}
        self.source_memo = {}
        self.signatures = {}
        self.signature_list = []

    # roots of a reset net: input pins, and the registers that drive it, each
    # with its clock; a register with an asynchronous reset passes that on
    def roots(self, bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.root_memo:
            return self.root_memo[bit]
        self.root_memo[bit] = frozenset()
        netlist = self.netlist
        if bit in netlist.input_bits:
            result = frozenset([("pin", bit, None)])
        elif bit not in netlist.driver:
            result = frozenset()
        else:
            name, _, index = netlist.driver[bit]
            cell = netlist.cells[name]
            if netlist.register(name):
                clock = cell["connections"]["CLK"][0]
                result = set() if self.release_only(name, index) else {("register", bit, clock)}
                reset = netlist.reset_pin(cell)
                if reset is not None:
                    result |= self.roots(reset)
                result = frozenset(result)
            elif cell["type"] in ("$memrd_v2", "$memrd"):
                raise NetlistError(f"reset net {netlist.name(bit)} comes from memory {name}")
            else:
                result = set()
                for port, direction in cell["port_directions"].items():
                    if direction == "input":
                        for input_bit in cell["connections"][port]:
                            result |= self.roots(input_bit)
                result = frozenset(result)
        self.root_memo[bit] = result
        return result

    # the stages of a reset synchronizer shift in a constant, so they assert
    # only through their own asynchronous reset and add no root of their own
    def release_only(self, name, index):
        key = (name, index)
        if key in self.release_memo:
            return self.release_memo[key]
        self.release_memo[key] = False
        netlist = self.netlist
        cell = netlist.cells[name]
        result = netlist.reset_pin(cell) is not None
        bit = cell["connections"]["D"][index]
        if result and isinstance(bit, int):
            driver = netlist.driver.get(bit)
            result = driver is not None and netlist.register(driver[0]) and self.release_only(driver[0], driver[2])
        self.release_memo[key] = result
        return result

    def signature(self, roots):
        if roots not in self.signatures:
            self.signatures[roots] = len(self.signature_list)
            self.signature_list.append(roots)
        return self.signatures[roots]

    # reset signatures of the registers in the combinational fan-in of a bit
    def sources(self, start):
        netlist = self.netlist
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if not isinstance(bit, int) or (bit in self.source_memo and not expanded):
                continue
            if bit not in netlist.driver:
                self.source_memo[bit] = frozenset()
                continue
            name, _, index = netlist.driver[bit]
            cell = netlist.cells[name]
            reset = netlist.reset_pin(cell) if netlist.register(name) else None
            if reset is not None:
                roots = self.roots(reset)
                self.source_memo[bit] = frozenset([self.signature(roots)]) if roots else frozenset()
                continue
            inputs = []
            if netlist.register(name):
                inputs = netlist.data_bits(cell, index)
            elif cell["type"] in ("$memrd_v2", "$memrd") and parameter(cell, "CLK_ENABLE"):
                inputs = []
            else:
                for port, direction in cell["port_directions"].items():
                    if direction == "input" and port != "CLK":
                        inputs += [b for b in cell["connections"][port] if isinstance(b, int)]
            if not expanded:
                self.source_memo[bit] = None
                stack.append((bit, True))
                stack += [(b, False) for b in inputs if b not in self.source_memo]
            else:
                result = set()
                for input_bit in inputs:
                    found = self.source_memo.get(input_bit)
                    if found:
                        result |= found
                self.source_memo[bit] = frozenset(result)
        return self.source_memo.get(start) or frozenset()

    def culprit(self, start, signature):
        # a register of the fan-in whose reset has this signature, for the report
        netlist = self.netlist
        seen = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen or bit not in netlist.driver:
                continue
            seen.add(bit)
            name, _, index = netlist.driver[bit]
            cell = netlist.cells[name]
            if netlist.register(name):
                reset = netlist.reset_pin(cell)
                if reset is None:
                    stack += netlist.data_bits(cell, index)
                elif self.signature(self.roots(reset)) == signature:
                    return bit
                continue
            if cell["type"] in ("$memrd_v2", "$memrd") and parameter(cell, "CLK_ENABLE"):
                continue
            for port, direction in cell["port_directions"].items():
                if direction == "input" and port != "CLK":
                    stack += cell["connections"][port]
        return None


def base_name(text):
    return re.sub(r"\[\d+\]$", "", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="netlist after proc and flatten")
    parser.add_argument("--top", default="otn_core")
    parser.add_argument("--title", default="Reset crossings")
    parser.add_argument("--out", help="report in Markdown")
    parser.add_argument("--open", help="findings listed as open, register and root per line, tab-separated")
    parser.add_argument("--write-open", help="write the findings as such a list")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.json, args.top)
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print(f"check_resets: FAIL cannot read the netlist: {error}", file=sys.stderr)
        return 1
    analysis = Analysis(netlist)
    sys.setrecursionlimit(100000)

    registers = 0
    synchronizers = 0
    unreset = 0
    findings = collections.defaultdict(set)
    try:
        for name, cell in netlist.cells.items():
            if cell["type"] not in REGISTERS:
                continue
            clock = cell["connections"]["CLK"][0]
            reset = netlist.reset_pin(cell)
            for index, q_bit in enumerate(cell["connections"]["Q"]):
                registers += 1
                if q_bit in netlist.synchronizer_bits:
                    synchronizers += 1
                    continue
                if reset is None:
                    unreset += 1
                    continue
                own = analysis.roots(reset)
                signatures = set()
                pins = netlist.data_bits(cell, index)
                for bit in pins:
                    signatures |= analysis.sources(bit)
                for signature in signatures:
                    foreign = [root for root in analysis.signature_list[signature] - own
                               if not (root[0] == "register" and root[2] == clock)]
                    if not foreign:
                        continue
                    source = None
                    for bit in pins:
                        source = analysis.culprit(bit, signature)
                        if source is not None:
                            break
                    for root in foreign:
                        root_text = netlist.name(root[1])
                        if root[0] == "register":
                            root_text += f" (on {netlist.name(root[2])})"
                        findings[(base_name(netlist.name(q_bit)), netlist.name(clock),
                                  base_name(netlist.name(source)) if source else "?", root_text)].add(index)
    except NetlistError as error:
        print(f"check_resets: FAIL {error}", file=sys.stderr)
        return 1

    if registers == 0:
        print("check_resets: FAIL the netlist has no registers", file=sys.stderr)
        return 1

    lines = [f"# {args.title}", "",
             f"{registers} register bits: {synchronizers} synchronizer stages, not checked, "
             f"{unreset} without an asynchronous reset, followed through to the registers they feed, "
             f"and {registers - synchronizers - unreset} checked. "
             f"{len(analysis.signature_list)} distinct sets of reset roots. "
             "Memory contents are not followed.", ""]
    if findings:
        lines += ["| Register | Clock | Takes data from | Cleared by, not shared |", "|---|---|---|---|"]
        for (register, clock, source, root), bits in sorted(findings.items()):
            lines.append(f"| `{register}` ({len(bits)} bits) | `{clock}` | `{source}` | `{root}` |")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text)
    pairs = {(register, root) for register, _, _, root in findings}
    if args.write_open:
        with open(args.write_open, "w") as handle:
            handle.write("# open reset crossings, written by flow/check_resets.py --write-open\n")
            for register, root in sorted(pairs):
                handle.write(f"{register}\t{root}\n")
    if args.open:
        try:
            with open(args.open) as handle:
                listed = set()
                for number, line in enumerate(handle, 1):
                    if not line.strip() or line.startswith("#"):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 2:
                        print(f"check_resets: FAIL {args.open} line {number} is not register and root", file=sys.stderr)
                        return 1
                    listed.add(tuple(fields))
        except OSError as error:
            print(f"check_resets: FAIL cannot read {args.open}: {error}", file=sys.stderr)
            return 1
        new = sorted(pairs - listed)
        gone = sorted(listed - pairs)
        for register, root in new:
            print(f"check_resets: FAIL {register} takes data cleared by {root}, not in the open list", file=sys.stderr)
        for register, root in gone:
            print(f"check_resets: FAIL {register} from {root} is listed open but no longer found", file=sys.stderr)
        if new or gone:
            return 1
        print(f"check_resets: {len(pairs)} open findings, each listed in {args.open}, no other register "
              "takes data from a register cleared by a reset it does not share")
        return 0
    registers_found = len({key[0] for key in findings})
    if findings:
        print(f"check_resets: FAIL {registers_found} registers take data from a register cleared by a "
              f"reset they do not share, {len(findings)} findings", file=sys.stderr)
        return 1
    print("check_resets: no register takes data from a register cleared by a reset it does not share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
