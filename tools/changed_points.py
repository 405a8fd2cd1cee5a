#!/usr/bin/env python3
# ---------------------------------------------------------------------
# changed_points.py
# Changed register inputs from an eqcheck report
# ---------------------------------------------------------------------
"""Register inputs that eqcheck found different between two netlists.

eqcheck, run with registers free between the release's synthesized netlist
and the patched one, lists in its report's diagnosis every compare point
that differs. This writes them as 'INSTANCE PIN' lines for the ECO's
netlist comparison. A report that was not a finished comparison, or that
holds a point of a kind other than a register's data input, stops it.
"""

import json
import sys

PINS = {"data": "D"}

report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
if report.get("verdict") not in ("NOT-EQUIVALENT", "EQUIVALENT"):
    sys.exit(f"changed_points: eqcheck ended {report.get('verdict')}: {report.get('why')}")
if diagnosis.get("undecided"):
    sys.exit(f"changed_points: {diagnosis['undecided']} points were left undecided")
failing = diagnosis.get("failing") or []
if len(failing) != diagnosis.get("failing_found", 0):
    sys.exit(f"changed_points: the report lists {len(failing)} of {diagnosis.get('failing_found')} points")
with open(sys.argv[2], "w") as out:
    for point in failing:
        name, kind = point["candidate"].rsplit(":", 1)
        if kind not in PINS:
            sys.exit(f"changed_points: {point['candidate']} is not a register's data input")
        out.write(f"{name} {PINS[kind]}\n")
print(f"changed_points: {len(failing)} changed register inputs")
