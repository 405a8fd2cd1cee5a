#!/usr/bin/env python3
"""Budget margin of every budgeted partition pin, for the area recovery.

Reads the flat timing sessions of a routed top (both modes, slow and fast)
and the partition's port budgets, as the port-budget check does, and
writes one line a pin and side: the pin, max (late side, setup) or min
(early side, hold), and the slack that the recovery may take from it, which
is the pin's worst budget margin less the keep margin of that side, and
never under 0. Exits 2 when an input can't be read or no pin is found.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from own_checks import TREE_CLOCK, Unreadable, first_entry, read_budgets, read_sessions  # noqa: E402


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
    for session in sessions:
        clock = first_entry(budgets["clock"], TREE_CLOCK, session.mode, "uncertainty_ns")
        hold_uncertainty, setup_uncertainty = clock["uncertainty_ns"]
        period = session.periods[TREE_CLOCK]
        for group, port, direction, pin, values in session.ports:
            key = "input_ns" if direction == "input" else "output_ns"
            entry = first_entry(budgets["port"], port, session.mode, key)
            if entry is None:
                print(f"budget_pins: can't read: no {key} budget for {port} in mode {session.mode}")
                sys.exit(2)
            low, high = entry[key]
            rise_max, fall_max, rise_min, fall_min, s_rise_max, s_fall_max, s_rise_min, s_fall_min = values
            mean = session.mean_arrival(group, TREE_CLOCK)
            if direction == "input":
                late = [high - (a - mean) for a in (rise_max, fall_max) if a is not None]
                early = [(a - mean) - low for a in (rise_min, fall_min) if a is not None]
            else:
                late = [high - (period + mean - setup_uncertainty - (a + s))
                        for a, s in ((rise_max, s_rise_max), (fall_max, s_fall_max))
                        if a is not None and s is not None]
                early = [(mean + hold_uncertainty - (a - s)) - low
                         for a, s in ((rise_min, s_rise_min), (fall_min, s_fall_min))
                         if a is not None and s is not None]
            name = f"{group}/{port}"
            for side, margins in (("max", late), ("min", early)):
                if margins:
                    worst[(name, side)] = min(margins + [worst.get((name, side), float("inf"))])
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
