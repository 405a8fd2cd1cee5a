#!/usr/bin/env python3
# ---------------------------------------------------------------------
# own_check_cases.py
# Damaged inputs that the own checks must fail
# ---------------------------------------------------------------------

import argparse
import re
import sys


def replace(text, pattern, new, source):
    text, count = re.subn(pattern, new, text, flags=re.M)
    if not count:
        sys.exit(f"own_check_cases: {pattern} not found in {source}")
    return text


# Core clock of 4 ns, which no flat path of 6.666 ns meets
def short_period(text, source):
    return replace(text, r"^set core_period\s+\S+", "set core_period 4.0", source)


# Four nanoseconds more on the H-tree arm into one partition, and one
# more on the clock of a register that takes the aligner's read data
def late_tap(text, source):
    return text + """
set tap_net  [get_nets -of_objects [get_pins u_group1/core_clk]]
set arm      [get_pins -of_objects $tap_net -filter "direction == output"]
set tap_root [get_pins -of_objects [get_nets u_group1/core_clk] -filter "direction == input"]
set_assigned_delay -net -from $arm -to $tap_root 4.0

set sram_outputs [get_pins -of_objects [get_cells u_aligner.u_ring.u_macro] -filter "direction == output"]
foreach reader [get_fanout -from $sram_outputs -endpoints_only -only_cells -flat] {
  set reader_clock [get_pins -quiet [get_full_name $reader]/CLK]
  if {$reader_clock eq ""} continue
  set leaf [get_pins -of_objects [get_nets -of_objects $reader_clock] -filter "direction == output"]
  set_assigned_delay -net -from $leaf -to $reader_clock 1.0
  break
}
"""


# A clock-path slew limit far below any tree's
def slew_limit(text, source):
    return text + "\nset_max_transition 0.05 -clock_path [get_clocks core_clk]\n"


# Link budgets that leave 0.5 ns outside the partition
def tight_links(text, source):
    return replace(text, r"^(input_ns|output_ns) = \[(-?[0-9.]+), 3\.3\]", r"\1 = [\2, 0.5]", source)


# 3,000 more hold buffers in the partition
def hold_buffers(text, source):
    cells = "".join(f" sg13g2_dlygate4sd3_1 hold_case{n} (.A(hold_case_net{n}), .X(hold_case_net{n + 1}));\n"
                    for n in range(3000))
    return replace(text, r"^endmodule", cells + "endmodule", source)


# A TopMetal2 strap 3 um from the first wide one, along its whole length
def close_strap(text, source):
    found = re.search(r"^(\s*)NEW TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not found or int(found.group(2)) <= 5000:
        sys.exit(f"own_check_cases: no wide TopMetal2 strap in {source}")
    indent, width, x0, y0, x1, y1 = found.groups()
    offset = int(width) + 3000
    horizontal = y0 == y1
    shift = lambda value, along: str(int(value) - offset) if along else value
    strap = (f"{indent}NEW TopMetal2 {width} + SHAPE STRIPE ( {shift(x0, not horizontal)} {shift(y0, horizontal)} ) "
             f"( {shift(x1, not horizontal)} {shift(y1, horizontal)} )\n")
    return text[:found.start()] + strap + text[found.start():]


CASES = {"short-period": short_period, "late-tap": late_tap, "slew-limit": slew_limit,
         "tight-links": tight_links, "hold-buffers": hold_buffers, "close-strap": close_strap}


def main():
    parser = argparse.ArgumentParser(description="Writes a damaged copy of an input of the own checks.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    text = open(args.source).read()
    open(args.target, "w").write(CASES[args.case](text, args.source))


if __name__ == "__main__":
    main()
