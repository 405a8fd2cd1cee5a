#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_stage_slack.py
# Negative slack and routing faults of a flow stage
# ---------------------------------------------------------------------

import argparse
import re
import sys

from pending import OpenItems

CORNER_LINE = re.compile(r"^(\w+)\s+setup WNS\s+(-?[\d.]+) ns\s+TNS\s+(-?[\d.]+) ns\s+hold WNS\s+(-?[\d.]+) ns")
PLACE_LINE  = re.compile(r"^worst setup slack\s+(-?[\d.]+) ns")
FAULT_LINE  = re.compile(r"^(router|antenna) violations\b")
FAULT_COUNT = re.compile(r"^(router|antenna) violations\s+(\d+)\s*$")

# Net attributes of a DEF NETS statement
WIRING     = {"ROUTED", "FIXED", "COVER"}
ATTRIBUTES = {"NOSHIELD", "SHIELDNET", "VPIN", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY",
              "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
SUPPLY_USE = {"POWER", "GROUND"}


# =====================================================================
# Stage summary
# =====================================================================

def read_summary(path):
    slacks, faults = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            corner = CORNER_LINE.match(line)
            place = PLACE_LINE.match(line)
            if corner:
                slacks[f"setup_{corner.group(1)}"] = float(corner.group(2))
                slacks[f"hold_{corner.group(1)}"] = float(corner.group(4))
            elif place:
                slacks["setup_slow"] = float(place.group(1))
            elif FAULT_LINE.match(line):
                count = FAULT_COUNT.match(line)
                if not count:
                    raise ValueError(f"{path}:{number}: can't read '{line.strip()}'")
                name = f"{count.group(1)}_violations"
                if name in faults:
                    raise ValueError(f"{path}:{number}: a second {count.group(1)} violations line")
                faults[name] = int(count.group(2))
    if not slacks:
        raise ValueError(f"no slack line in {path}")
    return slacks, faults


# =====================================================================
# Routed DEF
# =====================================================================

def def_tokens(line):
    words = re.findall(r'"[^"]*"|\S+', line) if '"' in line else line.split()
    for index, word in enumerate(words):
        if word.startswith("#"):
            return words[:index]
    return words


def read_net(words):
    if len(words) < 2 or words[0] != "-":
        raise ValueError("a net statement starts without '-'")
    index, connections = 2, 0
    while index < len(words) and words[index] == "(":
        if words[index + 3:index + 4] == [")"]:
            index += 4
        elif words[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            index += 6
        else:
            raise ValueError(f"net {words[1]}: can't read the connection '{' '.join(words[index:index + 6])}'")
        connections += 1

    use, routed = "SIGNAL", False
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise ValueError(f"net {words[1]}: '{words[index]}' where an attribute should start")
        keyword = words[index + 1]
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        values = words[index + 2:end]
        if keyword in WIRING:
            if not values:
                raise ValueError(f"net {words[1]}: + {keyword} holds no wiring")
            routed = True
        elif keyword == "USE":
            if len(values) != 1:
                raise ValueError(f"net {words[1]}: can't read + USE {' '.join(values)}")
            use = values[0]
        elif keyword not in ATTRIBUTES:
            raise ValueError(f"net {words[1]}: unknown attribute + {keyword}")
        index = end
    return words[1], connections, use, routed


def read_nets(path):
    declared, statement, start = None, [], 0
    nets, signal, unrouted = 0, 0, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if declared is None and not line.lstrip().startswith("NETS"):
                continue
            words = def_tokens(line)
            if declared is None:
                if words[:1] == ["NETS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise ValueError(f"{path}:{number}: can't read '{line.strip()}'")
                    declared = int(words[1])
                continue
            if not statement and words == ["END", "NETS"]:
                break
            if not statement and words and words[0] != "-":
                raise ValueError(f"{path}:{number}: can't read '{line.strip()[:80]}'")
            for word in words:
                if not statement:
                    start = number
                if word != ";":
                    statement.append(word)
                    continue
                try:
                    name, connections, use, routed = read_net(statement)
                except ValueError as error:
                    raise ValueError(f"{path}:{start}: {error}")
                nets += 1
                if connections >= 2 and use not in SUPPLY_USE:
                    signal += 1
                    if not routed:
                        unrouted.append(name)
                statement = []
        else:
            if declared is None:
                raise ValueError(f"no NETS section in {path}")
            raise ValueError(f"{path} ends inside its NETS section, in the statement from line {start}")

    if nets != declared:
        raise ValueError(f"{path} declares {declared} nets and holds {nets}")
    if not signal:
        raise ValueError(f"{path} has no signal net with two or more connections")
    return signal, unrouted


# =====================================================================
# Command line
# =====================================================================

def main():
    parser = argparse.ArgumentParser(description="Fails on negative slack, router or antenna violations and "
                                                 "unrouted nets of a stage that the open items do not list.")
    parser.add_argument("--key", required=True, help="item prefix, such as flow_slack_ftc_top_place")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--def", dest="def_path", help="routed DEF whose signal nets must all be routed")
    parser.add_argument("summary")
    args = parser.parse_args()

    try:
        slacks, faults = read_summary(args.summary)
        open_items = OpenItems("check_stage_slack", args.pending, args.key + "_", miss_form="{state}: {key} {text}")
    except (OSError, ValueError) as error:
        print(f"check_stage_slack: FAIL, can't check {args.summary}: {error}")
        return 1
    if args.def_path:
        try:
            signal, unrouted = read_nets(args.def_path)
        except (OSError, ValueError) as error:
            print(f"check_stage_slack: FAIL, can't check {args.def_path}: {error}")
            return 1

    # Slack by corner
    negative = 0
    for name, slack in sorted(slacks.items()):
        key = f"{args.key}_{name}"
        if slack >= 0:
            open_items.say(f"{key} {slack:+.3f} ns")
            continue
        negative += 1
        open_items.miss(key, f"{slack:+.3f} ns")

    # Routing faults
    counts = [(f"{args.key}_{name}", count, f"{count}") for name, count in sorted(faults.items())]
    if args.def_path:
        text = f"{len(unrouted)} unrouted of {signal} signal nets"
        if unrouted:
            text += f", such as {unrouted[0]}"
        counts.append((f"{args.key}_unrouted_nets", len(unrouted), text))
    faulty = 0
    for key, count, text in counts:
        if count == 0:
            open_items.say(f"{key} {text}")
            continue
        faulty += 1
        open_items.miss(key, text)

    figure = f"{negative} negative"
    if counts:
        figure += f", {faulty} of {len(counts)} fault counts above zero"
    return open_items.close(figure)


if __name__ == "__main__":
    sys.exit(main())
