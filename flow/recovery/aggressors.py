#!/usr/bin/env python3
"""Changes of the recovery whose nets couple to given victim nets.

Reads a SPEF with coupling capacitances, the victim nets (one a line) and
the changes (a change's name, then its nets, on one line), and prints the
names of the changes whose nets couple to the victims by at least the
given capacitance in all, with the coupling. Exits 2 when an input can't
be read.
"""
import argparse
import re
import sys


def fail(message):
    print(f"aggressors: can't read: {message}")
    sys.exit(2)


def clean(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--victims", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--min-ff", type=float, default=1.0)
    args = parser.parse_args()
    try:
        victims = {clean(line.strip()) for line in open(args.victims) if line.strip()}
        changes = {}
        for line in open(args.changes):
            words = line.split()
            if words:
                changes[words[0]] = {clean(net) for net in words[1:]}
        lines = open(args.spef).read().splitlines()
    except OSError as error:
        fail(error)

    names = {}
    unit = None
    section = None
    current = None
    coupling = {}
    seen = set()
    for line in lines:
        if line.startswith("*C_UNIT"):
            words = line.split()
            unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = None
            index = line.split()[1]
            current = clean(names.get(index, index))
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
            section = None
        elif section == "map":
            match = re.match(r"(\*\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = match.group(2)
        elif section == "cap":
            words = line.split()
            if len(words) != 4:
                continue
            ends = [clean(names.get(node.split(":")[0], node.split(":")[0])) for node in words[1:3]]
            # A coupling stands in the section of either of its nets, or of
            # both: each pair of nodes counts once
            pair = tuple(sorted(words[1:3]))
            if pair in seen:
                continue
            seen.add(pair)
            for here, there in ((ends[0], ends[1]), (ends[1], ends[0])):
                if here in victims and there not in victims:
                    coupling[there] = coupling.get(there, 0.0) + float(words[3])
    if unit is None:
        fail(f"{args.spef} has no *C_UNIT")
    for name, nets in sorted(changes.items()):
        total = sum(coupling.get(net, 0.0) for net in nets) * unit
        if total >= args.min_ff:
            print(f"{name} {total:.2f}")


if __name__ == "__main__":
    main()
