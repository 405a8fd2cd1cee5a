#!/usr/bin/env python3
"""Compare the flow's endpoint slacks of a routed top with sign-off's.

The flow's side comes from timing_dump.tcl, one file a mode; sign-off's
from the facts file (sta.tsv) of each mode and corner of a sign-off
timing run. The endpoints compared are the 100 worst setup endpoints of
each mode at the slow corner and the 100 worst hold endpoints of each mode
at the fast corner, both by sign-off's slack, and the endpoint of the
flow's worst setup path through each size-1 or size-2 driver on over
100 fF, at the slow corner, and, where the dump has them, the endpoints of
the worst setup paths through the outputs of the cells that the recovery
resized. The report gives each set's spread (flow less sign-off) and its
largest differences; with --limit, the script exits 1
when any set spreads wider than the limit, and 2 when an input can't be
read or an endpoint is missing from either side.
"""
import argparse
import statistics
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


def fail(message):
    print(f"correlate: can't compare: {message}")
    sys.exit(2)


def clean(name):
    return name.replace("\\", "")


def read_flow(path):
    slacks = {"max": {}, "min": {}}
    drivers = []
    throughs = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 6:
            name = clean(fields[4])
            value = float(fields[3])
            slacks[fields[1]][name] = min(value, slacks[fields[1]].get(name, value))
        elif fields[0] in ("driver", "through") and len(fields) == 6:
            entry = (clean(fields[1]), fields[2], float(fields[3]), fields[4], clean(fields[5]))
            (drivers if fields[0] == "driver" else throughs).append(entry)
        else:
            fail(f"{path}:{number}: unread line")
    if not slacks["max"] or not slacks["min"]:
        fail(f"{path}: no endpoint slacks")
    return slacks, drivers, throughs


def read_signoff(path, side):
    slacks = {}
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 7 and fields[1] == side:
            name = clean(fields[5])
            value = float(fields[4])
            slacks[name] = min(value, slacks.get(name, value))
        elif fields[0] == "end":
            ended = True
    if not ended:
        fail(f"{path}: ends before its last record")
    if not slacks:
        fail(f"{path}: no {side} slacks")
    return slacks


def spread(pairs):
    differences = [flow - signoff for _, flow, signoff in pairs]
    inside = [flow - signoff for end, flow, signoff in pairs if "/" in end]
    return (min(differences), max(differences), statistics.mean(differences),
            max(abs(d) for d in differences), max((abs(d) for d in inside), default=0.0))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--signoff", required=True, metavar="DIR",
                        help="the timing folder of a sign-off run, with MODE/CORNER/sta.tsv")
    parser.add_argument("--worst", type=int, default=100)
    parser.add_argument("--limit", type=float, help="largest spread allowed, in ns")
    parser.add_argument("--title", default="Correlation of the flow's timing with sign-off's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    details = []
    for item in args.flow:
        mode, _, path = item.partition("=")
        flow, drivers, throughs = read_flow(path)
        setup = read_signoff(f"{args.signoff}/{mode}/{SLOW}/sta.tsv", "max")
        hold = read_signoff(f"{args.signoff}/{mode}/{FAST}/sta.tsv", "min")
        sets = []
        for label, side, signoff in ((f"{mode} setup, slow, {args.worst} worst", "max", setup),
                                     (f"{mode} hold, fast, {args.worst} worst", "min", hold)):
            worst = sorted(signoff, key=signoff.get)[:args.worst]
            missing = [end for end in worst if end not in flow[side]]
            if missing:
                fail(f"{mode}: {len(missing)} of sign-off's endpoints not in the flow's timing, such as {missing[0]}")
            sets.append((label, [(end, flow[side][end], signoff[end]) for end in worst]))
        timed = [driver for driver in drivers if driver[3] != "untimed"]
        ends = sorted({driver[4] for driver in timed})
        missing = [end for end in ends if end not in setup or end not in flow["max"]]
        if missing:
            fail(f"{mode}: {len(missing)} driver endpoints not timed on both sides, such as {missing[0]}")
        sets.append((f"{mode} setup, slow, through {len(timed)} small drivers on over 100 fF",
                     [(end, flow["max"][end], setup[end]) for end in ends]))
        resized = [entry for entry in throughs if entry[3] != "untimed"]
        if resized:
            ends = sorted({entry[4] for entry in resized})
            missing = [end for end in ends if end not in setup or end not in flow["max"]]
            if missing:
                fail(f"{mode}: {len(missing)} endpoints through resized cells not timed on both sides, "
                     f"such as {missing[0]}")
            sets.append((f"{mode} setup, slow, through {len(resized)} outputs of resized cells",
                         [(end, flow["max"][end], setup[end]) for end in ends]))
        for label, pairs in sets:
            low, high, mean, widest, inside = spread(pairs)
            rows.append((label, len(pairs), low, high, mean, widest, inside))
            largest = sorted(pairs, key=lambda pair: -abs(pair[1] - pair[2]))[:5]
            details.append((label, largest))
        untimed = len(drivers) - len(timed)
        if untimed:
            details.append((f"{mode}: {untimed} small drivers on over 100 fF lie on no timed path", []))

    with open(args.out, "w") as out:
        out.write(f"{args.title}\n\n")
        out.write(f"{'set':<58} {'ends':>5} {'min':>8} {'max':>8} {'mean':>8} {'spread':>8} {'no port':>8}\n")
        for label, count, low, high, mean, widest, inside in rows:
            out.write(f"{label:<58} {count:>5} {low:>8.3f} {high:>8.3f} {mean:>8.3f} {widest:>8.3f} {inside:>8.3f}\n")
        out.write("\nDifferences are the flow's slack less sign-off's, in ns; spread is the largest\n"
                  "difference in either direction, and 'no port' the same without the top's\n"
                  "output ports as endpoints.\n")
        for label, largest in details:
            out.write(f"\n{label}\n")
            for end, flow, signoff in largest:
                out.write(f"  {flow - signoff:+8.3f}  flow {flow:8.3f}  sign-off {signoff:8.3f}  {end}\n")
        widest = max(row[5] for row in rows)
        inside = max(row[6] for row in rows)
        out.write(f"\nwidest spread {widest:.3f} ns, {inside:.3f} ns without the output ports")
        if args.limit is not None:
            verdict = "within" if widest <= args.limit else "outside"
            out.write(f", {verdict} the limit of {args.limit:.3f} ns")
        out.write("\n")
    print(open(args.out).read(), end="")
    if args.limit is not None and widest > args.limit:
        sys.exit(1)


if __name__ == "__main__":
    main()
