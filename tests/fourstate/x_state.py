#!/usr/bin/env python3
import argparse
import sys


def read_vcd(path):
    names = {}
    snapshots = []
    scope = []
    current = None
    with open(path) as vcd:
        tokens = (token for line in vcd for token in line.split())
        for token in tokens:
            if token == "$scope":
                next(tokens)
                scope.append(next(tokens))
            elif token == "$upscope":
                scope.pop()
            elif token == "$var":
                kind, size, code, name = next(tokens), next(tokens), next(tokens), next(tokens)
                rest = next(tokens)
                while rest != "$end":
                    name += rest if rest.startswith("[") else ""
                    rest = next(tokens)
                if kind != "parameter":
                    names.setdefault(code, []).append(".".join(scope + [name]))
            elif token in ("$dumpvars", "$dumpon"):
                current = {}
                snapshots.append(current)
            elif token == "$dumpoff":
                current = None
            elif current is not None and token != "$end":
                if token[0] in "bBrR":
                    current[next(tokens)] = token[1:]
                else:
                    current[token[1:]] = token[0]
    return names, snapshots


def unknown(names, values):
    found = []
    for code, value in values.items():
        if code in names and any(bit in "xXzZ" for bit in value):
            found.extend(names[code])
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--list", required=True, help="file for the unknown signals of every snapshot")
    parser.add_argument("--allowed", help="signals that may end the run unknown, one per line with its reason")
    args = parser.parse_args()

    allowed = {}
    if args.allowed:
        try:
            with open(args.allowed) as table:
                for line in table:
                    if line.strip() and not line.startswith("#"):
                        name, _, reason = line.rstrip("\n").partition("\t")
                        if not reason.strip():
                            print(f"FAIL x-state: {args.allowed}: {name} has no reason")
                            return 1
                        allowed[name] = reason.strip()
        except OSError as error:
            print(f"FAIL x-state: cannot read {args.allowed}: {error}")
            return 1

    try:
        names, snapshots = read_vcd(args.vcd)
    except (OSError, StopIteration) as error:
        print(f"FAIL x-state: cannot read {args.vcd}: {error}")
        return 1
    if len(snapshots) != 2:
        print(f"FAIL x-state: {len(snapshots)} snapshots in {args.vcd}, expected 2")
        return 1

    signals = sum(len(group) for group in names.values())
    labels = ["end of reset", "end of run"]
    with open(args.list, "w") as out:
        for label, values in zip(labels, snapshots):
            found = unknown(names, values)
            print(f"      {label}: {len(found)} of {signals} signals unknown")
            out.write(f"# {label}: {len(found)} unknown\n")
            out.writelines(name + "\n" for name in found)

    every_name = {name for group in names.values() for name in group}
    stale = sorted(set(allowed) - every_name)
    for name in stale:
        print(f"FAIL x-state: allowed signal {name} is not in the dump")
    if stale:
        return 1

    final = unknown(names, snapshots[1])
    for name in final:
        if name in allowed:
            print(f"ALLOWED unknown at the end of the run: {name} ({allowed[name]})")
    final = [name for name in final if name not in allowed]
    for name in final[:20]:
        print(f"FAIL  unknown at the end of the run: {name}")
    if final:
        print(f"FAIL x-state: {len(final)} signals unknown at the end of the run, list in {args.list}")
        return 1
    held = len(allowed) and sum(1 for name in unknown(names, snapshots[1]) if name in allowed)
    print(f"PASS x-state: no unknown signal at the end of the run, {signals} signals, {held} allowed unknown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
