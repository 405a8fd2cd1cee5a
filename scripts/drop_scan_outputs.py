#!/usr/bin/env python3
# ---------------------------------------------------------------------
# drop_scan_outputs.py
# Netlist copy with the scan outputs made internal
# ---------------------------------------------------------------------

import re
import sys

# The equivalence check compares the functional mode, where the chains'
# outputs have no counterpart in the RTL, so they become plain wires.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, ports = re.subn(r"^\s*scan_out,\n", "", text, count=1, flags=re.M)
text, declarations = re.subn(r"\boutput (\[\d+:0\] )scan_out;", r"wire \1scan_out;", text, count=1)
if ports != 1 or declarations != 1:
    sys.exit(f"drop_scan_outputs: scan_out not found as a port of {source}")
open(target, "w").write(text)
