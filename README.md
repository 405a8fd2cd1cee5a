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

The picture shows the routed top level (run H7): the four partitions in
their 2 x 2 array, the aligner SRAM in the southwest corner, the monitors
and output registers in the north strip, the H-tree in the centre channel
and the TopMetal2 power straps. It is drawn from the final DEF by
`scripts/layout_picture.tcl` (`make top-picture`).

## Status

Both levels give **SIGNOFF PASS** on their routed and streamed layouts, in
both modes, and the RTL is frozen (specification, section 15) with a die of
2291.04 um x 2551.50 um.

- `ftc_group` gives SIGNOFF PASS (run G6, rebuilt and signed off again at
  the figures of the record, 29 checks, DRC and LVS included).
- `ftc_top` gives SIGNOFF PASS (run H7, 30 checks, DRC, LVS, IR drop and
  mutants included; `runs/top_signoff.rst`).
- The project's own checks on H7 leave open: flat hold at the ADC sample
  registers (-0.070 ns at the fast corner, against a port reference that
  differs from the top's own), the partition's port budgets, which were set
  before the top was laid out, hold buffering at the top (2.61% against
  2%), the top's utilization and the partition's routed utilization. These
  targets are the specification's and are not measured by the sign-off
  command, so the design is not yet complete against them.

Targets against measured results are given below. Each figure names the run
that made it (records in `runs/`). The figures come from the flow at commit
`d917a04` built with `THREADS=4`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Residuals per core cycle | at least 16 | 16 | bench `workload` | met |
| Latency, sample to residual | at most 9 cycles | 6 cycles | bench `workload` | met |
| Bench runs | all pass | 11 of 11 | bench | met |
| Cells, `ftc_group` (estimate) | 21,000 | 21,986 synthesized, 27,179 routed | S1, G6 | at `FAR_TAPS` = 4 |
| Cells, `ftc_top` (estimate) | 30,000 | 12,213 synthesized, 19,330 routed | H7 | 41% of estimate |
| `ftc_group` sign-off | SIGNOFF PASS | PASS, setup +0.090 ns slow, hold +0.144 ns fast | G6 | met |
| `ftc_group` static IR drop | at most 2.0% | 0.149% | G6 | met |
| `ftc_top` sign-off | SIGNOFF PASS | PASS, setup +0.295 ns slow, hold +0.089 ns fast | H7 | met |
| `ftc_top` power (typical corner) | no limit | 290.8 mW, partitions included | H7 | reported |
| Setup slack, `ftc_top`, flow, slow corner | at least 0 | +0.346 ns | H7 | met |
| Hold slack, `ftc_top`, flow, fast corner | at least 0 | +0.054 ns | H7 | met |
| Flat timing, both levels, setup | at least 0 | +0.152 ns (func, slow) | H7 | met |
| Flat timing, both levels, hold | at least 0 | -0.070 ns (fast, ADC sample registers) | H7 | open, listed |
| Tap arrivals | within 80 ps | 0.6 ps | H7 | met |
| Insertion delay | at most 5.1 ns | 2.77 ns | H7 | met |
| Skew, both levels | at most 0.7 ns | 0.465 ns, SRAM lead 0.135 ns | H7 | met |
| Hold buffers | under 2% of cell area | 1.35% partition, 2.61% top, 1.53% all | G6, H7 | open at the top, listed |
| Partition port budgets | met in flat timing | 13 misses, worst -6.18 ns (shift reset) | H7 | open, listed |
| Utilization, `ftc_group` | 62% | 68.0% routed (62% at the floorplan) | G6 | open, listed |
| Utilization, `ftc_top` | 64% | 38.8% placed, 41.9% routed | H7 | open, listed |
| Die area | at most 7 mm2 | 5.846 mm2 (2291.04 x 2551.50 um) | H7 | met |
| Aspect ratio | at most 1.3 | 1.114 | H7 | met |
| TopMetal2 wide-line spacing | 5 um | 0 faults | H7 | met |

Open items stand in `signoff/pending` with their figures and causes.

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

`.ci/run` installs what it needs and runs `make ci` (12 minutes from a
clean checkout at commit `c1263b6`). `make signoff` ran from a clean
checkout of the same commit in 69 minutes with `THREADS=4`: both sign-offs
PASS, the own checks 10 passed (their misses listed), and the simulations on
the routed netlists passed.
