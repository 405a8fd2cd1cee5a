#!/usr/bin/env python3
"""Budget margin of every budgeted partition pin, for the area recovery.

Reads the flat timing sessions of a routed top (both modes, slow and fast)
and the partition's port budgets, takes the budget used outside the
partition from the port-budget check's own reading of them, and
writes one line a pin and side: the pin, max (late side, setup) or min
(early side, hold), and the slack that the recovery may take from it, which
is the pin's worst budget margin less the keep margin of that side, and
never under 0. Exits 2 when an input can't be read or no pin is found.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from own_checks import Unreadable, budget_uses, read_budgets, read_sessions  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--keep-setup", type=float, required=True)
    parser.add_argument("--keep-hold", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()
    try:
        budgets = read_budgets(args.config)
        sessions = read_sessions(args.sessions)
    except Unreadable as error:
        print(f"budget_pins: can't read: {error}")
        sys.exit(2)

    worst = {}
    try:
        for session in sessions:
            for group, port, direction, entry, mean, late, early in budget_uses(session, budgets, args.config):
                low, high = entry["input_ns" if direction == "input" else "output_ns"]
                name = f"{group}/{port}"
                for side, margins in (("max", [high - used for used, _ in late]),
                                      ("min", [used - low for used, _ in early])):
                    if margins:
                        worst[(name, side)] = min(margins + [worst.get((name, side), float("inf"))])
    except Unreadable as error:
        print(f"budget_pins: can't read: {error}")
        sys.exit(2)
    if not worst:
        print("budget_pins: can't read: no budgeted pin in the sessions")
        sys.exit(2)
    with open(args.out, "w") as out:
        out.write("# pin\tside\tslack the recovery may take (ns), from the budget margins of flat timing\n")
        for (name, side), margin in sorted(worst.items()):
            keep = args.keep_setup if side == "max" else args.keep_hold
            out.write(f"{name}\t{side}\t{max(0.0, margin - keep):.4f}\n")
    tight = sum(1 for (name, side), margin in worst.items()
                if margin < (args.keep_setup if side == "max" else args.keep_hold))
    print(f"budget_pins: {len(worst)} pin sides, {tight} already under the keep margin")


if __name__ == "__main__":
    main()
