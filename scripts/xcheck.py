#!/usr/bin/env python3
# ---------------------------------------------------------------------
# xcheck.py
# Four-state check of the control outputs after reset
# ---------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

BENCH = Path("tb/ftc_xcheck_tb.sv")
CONTROL_OUTPUTS = ("res_valid", "ahb_hreadyout", "ahb_hresp", "cfg_ack", "cfg_error", "cfg_clear_done",
                   "cfg_drained")


class CheckError(Exception):
    pass


# =====================================================================
# Sources
# =====================================================================

def undriven_copy(source, target, port):
    """Bench copy in which one input of the design is never assigned."""
    text = Path(source).read_text()
    copy, count = re.subn(rf"^[ \t]*{re.escape(port)} = [^;]*;\n", "", text, flags=re.M)
    if count == 0:
        raise CheckError(f"{source}: no assignment of {port}")
    if re.search(rf"^\s*(assign\s+)?{re.escape(port)}\s*<?=[^=]", copy, flags=re.M):
        raise CheckError(f"{target}: {port} is still assigned")
    if f"({port})" not in copy:
        raise CheckError(f"{target}: {port} no longer reaches the design")
    Path(target).write_text(copy)
    return count


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = [str(Path(path).resolve()) for path in args.model]
    if args.netlist:
        files += [str(Path(path).resolve()) for path in args.netlist]
    else:
        design = json.loads(Path(args.design).read_text())
        files += [str(Path(path).resolve()) for path in design["files"]]

    bench = BENCH
    if args.undriven:
        bench = out / BENCH.name
        count = undriven_copy(BENCH, bench, args.undriven)
        print(f"{bench}: {args.undriven} left undriven ({count} assignments taken out)")
    files.append(str(Path(bench).resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")


# =====================================================================
# Verdict
# =====================================================================

def verdict(args):
    out = Path(args.out)
    log = (out / "simulation.log").read_text()
    status = int((out / "simulation.status").read_text().split()[0])
    unknown = sorted(set(re.findall(r"^\[[^\]]*\] (\w+)(?: of u_group\d)? is [xz]$", log, flags=re.M)))
    strange = [name for name in unknown if name not in CONTROL_OUTPUTS]
    if strange:
        raise CheckError(f"{out}: unread names {', '.join(strange)} in the simulation log")
    summary = re.search(r"^(\d+) core cycles after reset, (\d+) transfers, no control output unknown$", log,
                        flags=re.M)
    if args.expect_unknown is None:
        if status != 0 or unknown or not summary or "XCHECK PASS" not in log:
            reasons = ", ".join(unknown) or "no unknown output"
            raise CheckError(f"{out}: simulation status {status}, {reasons}; see simulation.log")
        print(f"{out}: no control output unknown in {summary[1]} core cycles after reset")
        return
    if status == 0 or args.expect_unknown not in unknown or "XCHECK FAIL" not in log:
        raise CheckError(f"{out}: expected {args.expect_unknown} unknown, found "
                         f"{', '.join(unknown) or 'none'} (status {status})")
    print(f"{out}: the undriven input shows as unknown {', '.join(unknown)}")


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="write the file list, and a damaged bench if asked")
    setup.add_argument("--design", default="design.json", help="RTL file list of the top")
    setup.add_argument("--netlist", action="append", help="netlists in place of the RTL, partition first")
    setup.add_argument("--model", action="append", default=[], help="cell and macro models")
    setup.add_argument("--undriven", help="input of the design to leave undriven in a copy of the bench")
    setup.add_argument("--out", required=True)

    judge = commands.add_parser("verdict", help="read the simulation log")
    judge.add_argument("--out", required=True)
    judge.add_argument("--expect-unknown", help="control output that must show as unknown")

    args = parser.parse_args()
    try:
        (prepare if args.command == "prepare" else verdict)(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        sys.exit(f"xcheck: {error}")


if __name__ == "__main__":
    main()
