# Callandera-FTC

Callandera-FTC is the write-to-read feedthrough canceller of a 16-track tape
channel chip, in IHP SG13G2 at 150 MHz. For every track and core cycle it
subtracts a learned replica of the writers' coupling from the reader's 8-bit
ADC sample and sends a 10-bit residual to the detectors. The replica has a near
part, looked up in one two-port SRAM table per writer, and a far part from a
linear filter over the neighbouring writers' bits, both adapted by sign-error
LMS. The block is built in two levels: the channel-group partition `ftc_group`
(four tracks, four tables, hardened once and placed four times) and the top
level `ftc_top` (write-stream aligner, sample and residual pipelines, residual
power monitors, AHB-Lite slave and the core clock H-tree).

![Routed top level](doc/img/ftc_top_routed.png)

The picture shows the routed top level of run F1: the four partitions in
their 2 x 2 array reaching the die's east and west edges, the south strip
with the sample inputs and the aligner SRAM at its east end, the north
strip with the monitors, output registers and host logic, and the
TopMetal1 wires that cross the array between the strips. It is drawn from
the final DEF by `scripts/layout_picture.tcl` (`make top-picture`). The
placed top and the routed partition are in `doc/img/`.

## Status

The design is **not signed off**. The floorplan was redesigned after the
first sign-off (runs H7 and G6) to meet the outline goals that the RTL
freeze set, and the new layout has not yet passed the sign-off command at
both levels.

- The last sign-off run, F1, ran `make signoff` from a clean checkout of
  commit `f309830` (`THREADS=4`). `ftc_group` passed every check but
  `record`, whose recorded figures are those of the old outline (die
  1.1727e+06 um2 against 1.1066e+06 um2 recorded); the record was not
  renewed. `ftc_top` failed `electrical`: six link outputs of `u_group0`
  load 321 fF against their 300 fF limit, because a diode placed in a
  centre row under the channel's blockage was legalized over 1 mm away.
  The top's sign-off was stopped after that, so its DRC, LVS, IR-drop,
  crossing and mutant checks did not run on F1.
- A fix that keeps diodes out of blocked rows (run F2), and one that gives
  the links no diode at all (run F3), each left the top's repair on
  extracted wires unconverged, with hold at -0.54 ns and -0.71 ns, and were
  taken back. The links' hold at the fast corner rested on the detour
  wire: the partition's link inputs hold only 0.3 ns of early arrival
  (specification, section 12), and the link needs more. The cure is a more
  negative minimum budget on the link inputs, so that the partition builds
  the hold delay itself, and a new sign-off. Both sign-off misses stand in
  `signoff/pending`.
- The RTL is frozen (specification, section 15); no RTL was changed.
- The project's own checks were last run on H17, the layout of F1 before
  the partition's final budget step: flat timing met at both corners in
  both modes, the taps within 0.2 ps and the insertion delay 3.06 ns. The
  block skew (1.03 ns against 0.7 ns), the top's hold buffering (9.17%
  against 2%) and the top's utilization (55.2% against 64%) are missed,
  with their causes in `signoff/pending`.

Targets against measured results are given below. Each figure names the run
that made it (records in `runs/`). F1 is commit `f309830`; H17 is the same
flow with the partition's budgets one step earlier (runs/top_backend.rst,
section 4).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Residuals per core cycle | at least 16 | 16 | F1, bench `workload` | met |
| Latency, sample to residual | at most 9 cycles | 6 cycles | F1, bench `workload` | met |
| Bench runs | all pass | 11 of 11 top, 4 of 4 partition | F1 | met |
| `ftc_group` sign-off | SIGNOFF PASS | FAIL on `record` only; setup +0.357 ns, hold +0.108 ns, 61.2 mW | F1 | open, listed |
| `ftc_top` sign-off | SIGNOFF PASS | FAIL on `electrical` (6 pins, 321 fF of 300 fF); later checks not run | F1 | open, listed |
| Setup slack, `ftc_top`, flow, slow corner | at least 0 | +0.197 ns | F1 | met |
| Hold slack, `ftc_top`, flow, fast corner | at least 0 | +0.051 ns | F1 | met |
| Router and antenna violations, `ftc_top` | none | 0 and 0 | F1 | met |
| Die area, `ftc_top` (goal) | at most 5.9 mm2 | 5.890 mm2 (2258.40 x 2608.20 um) | F1 | met |
| Die area, `ftc_group` (goal) | at most 1.2 mm2 | 1.173 mm2 (1080.96 x 1084.86 um) | F1 | met |
| Aspect ratio | at most 1.3 | 1.155 | F1 | met |
| Utilization, `ftc_group` | 62% within 2 points | 61.8% routed, 59.6% placed | F1 | met routed, placed listed |
| Utilization, `ftc_top` | 64% within 2 points | 55.2% routed, 49.4% placed | H17, F1 | open, listed |
| Flat timing, both levels | at least 0 | setup +0.143 ns, hold +0.033 ns worst | H17 | met |
| Partition port budgets | met in flat timing | 4 misses against the earlier budgets, which the derived ones cover | H17 | see note |
| Tap arrivals | within 80 ps | 0.2 ps | H17 | met |
| Insertion delay | at most 5.1 ns | 3.06 ns | H17 | met |
| Skew, both levels | at most 0.7 ns | 1.03 ns, SRAM lead 0.075 ns | H17 | open, listed |
| Hold buffers | under 2% of cell area | 1.8% partition, 9.17% top, 2.90% all | H17 | open, listed |
| TopMetal2 wide-line spacing | 5 um | 0 faults | H17 | met |
| Cells, `ftc_top` (estimate 30,000) | none | 20,841 routed | F1 | reported |

The partition's budgets were derived from H17's flat timing (specification,
section 13); the budget check on H17 itself was run against the earlier
budgets and missed on 4 groups, which the derived budgets cover. The
check has not been run against the final budgets.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-exact Python reference model and the case generator |
| `tb/`, `tests/cases/` | Self-checking testbench and its generated cases |
| `constraints/` | SDC of both levels, one file per mode |
| `flow/` | Floorplan, power grid, scan, placement and later stages, by level |
| `scripts/` | Project checks and the layout picture |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, design review, verification plan and integration notes |
| `runs/` | Run table and records |
| `tools/` | Tool command lines, the synthesis script and tool versions |

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in
`tools/README.rst`, and the sign-off command `signoff`, which judges every
level. `build/` may be a link to a scratch disk.

| Command | Result |
|---|---|
| `make ci` | The test command: bench, coverage and mutants at both levels, both levels through detailed routing at full size, negative stage slack, router and antenna violations and unrouted nets, the early constraint check of each placed level, the floorplan check, the equivalence of each netlist with its RTL, and the scan shift and unknown-value simulations |
| `make signoff` | Sign-off of both levels, the project's own checks and the simulations |
| `make handoff` | The views of both routed levels for chip integration in `build/handoff/`, checked, with the top's tap report (integration notes, section 10) |
| `make group-views` | `ftc_group` routed, with its GDS, abstract and timing views |
| `make top-final` | `ftc_top` routed, with its merged GDS |
| `make top-picture` | The picture of the routed top in `doc/img/` |
| `make cell-count` | Cell counts of both levels |
| `python3 model/make_cases.py` | Regenerates the bench cases from the model |

`.ci/run` installs what it needs and runs `make ci`. `make signoff` runs
both sign-offs, the own checks and the simulations on the routed netlists;
after a change that moves the main figures, `make signoff
SIGNOFF_RECORD=--record` renews `runs/signoff.csv`. The tools and which
step each runs are listed in `tools/README.rst`.
