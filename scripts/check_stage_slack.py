#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_stage_slack.py
# Negative slack of a flow stage against the open items
# ---------------------------------------------------------------------

import argparse
import re
import sys

CORNER_LINE = re.compile(r"^(\w+)\s+setup WNS\s+(-?[\d.]+) ns\s+TNS\s+(-?[\d.]+) ns\s+hold WNS\s+(-?[\d.]+) ns")
PLACE_LINE = re.compile(r"^worst setup slack\s+(-?[\d.]+) ns")


def read_summary(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            corner = CORNER_LINE.match(line)
            place = PLACE_LINE.match(line)
            if corner:
                slacks[f"setup_{corner.group(1)}"] = float(corner.group(2))
                slacks[f"hold_{corner.group(1)}"] = float(corner.group(4))
            elif place:
                slacks["setup_slow"] = float(place.group(1))
    if not slacks:
        raise ValueError(f"no slack line in {path}")
    return slacks


def read_pending(path, prefix):
    rows = set()
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0].startswith(prefix):
                rows.add(words[0])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Fails on negative slack in a stage summary that the open items do not list.")
    parser.add_argument("--key", required=True, help="item prefix, such as flow_slack_ftc_top_place")
    parser.add_argument("--pending", required=True)
    parser.add_argument("summary")
    args = parser.parse_args()

    try:
        slacks = read_summary(args.summary)
        listed = read_pending(args.pending, args.key + "_")
    except (OSError, ValueError) as error:
        print(f"check_stage_slack: FAIL, can't check {args.summary}: {error}")
        return 1

    failing = 0
    misses = set()
    for name, slack in sorted(slacks.items()):
        key = f"{args.key}_{name}"
        if slack >= 0:
            print(f"check_stage_slack: {key} {slack:+.3f} ns")
            continue
        misses.add(key)
        if key in listed:
            print(f"check_stage_slack: listed miss: {key} {slack:+.3f} ns")
        else:
            print(f"check_stage_slack: miss: {key} {slack:+.3f} ns")
            failing += 1
    stale = sorted(listed - misses)
    for key in stale:
        print(f"check_stage_slack: pending row {key} has nothing failing under it")
    verdict = "FAIL" if failing or stale else "PASS"
    print(f"check_stage_slack: {verdict}, {len(misses)} negative, {failing} not listed")
    return 1 if failing or stale else 0


if __name__ == "__main__":
    sys.exit(main())
