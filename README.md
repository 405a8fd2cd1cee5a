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

The picture shows the routed top level of release run F7: the four
partitions in their 2 x 2 array reaching the die's east and west edges, the
south strip with the sample inputs, the monitors of tracks 0 to 3 and 12 to
15 and the aligner SRAM at its east end, the north strip with the other
monitors, the output registers and the host logic, and the TopMetal1 wires
that cross the array between the strips. It is drawn from the final DEF by
`scripts/layout_picture.tcl` (`make top-picture`). The placed top and the
routed partition are in `doc/img/`.

## Status

**Release 1.1** is commit `e632f18`. Its release run F7 ran `make signoff
SIGNOFF_RECORD=--record` and then `make handoff` from a clean checkout of
that commit at `THREADS=4`, in 80 minutes. Every figure below is from F7
unless it names another run (records in `runs/`, release notes in
`doc/release.rst`). The commits after it change documents, comments of
`flow/top/route.tcl`, and two mends that leave the results as they were:
the route stage computes the array's box once and stops on a congestion
report that it cannot read whole, and `make power-average` takes only the
window's keys out of the configurations. Rebuilt from F7's clock tree
database with them, the top's final DEF was the same byte for byte, the
own checks passed 10 of 10 and the whole-run power gave the same figures. Release 1.0 (commit `3ca2b96`, run F6)
stays buildable from its commit.

Closed:

- Both levels give **SIGNOFF PASS** (`ftc_group` 28 checks, `ftc_top`
  29, DRC, LVS, antenna, IR drop, crossings and mutants among them),
  and the sign-off record `runs/signoff.csv` was renewed by that run. The
  lock check was not applicable in that run, because the locked limits
  were not in place beside its checkout. Run alone in the same checkout
  with them in place, it passed at both levels, and it passed in CI.
- The project's own checks pass (10 of 10), among them the floorplan check
  with the top at 63.9% placed and 65.8% routed against 64%. The scan shift
  and unknown-value simulations pass, and so does the whole-run power.
- `make handoff` wrote and checked the 25 views of both levels.
- CI (`.ci/run`, clean clone, empty home folder) passed on `e632f18` in
  13.1 minutes, and on the documents of `e675353` in 12.6 minutes.
- `signoff/pending` is empty.

Open:

- Weakness: 82 nets still have wires in the die's margins beside the
  array, most of them between the strips, around the partitions. The global route takes the
  margins' capacity away, which cut the nets there in a trial from 36 to
  24, but does not forbid them, and a hard obstruction left the router too
  few tracks around the northern partitions. On F7 every slew and load
  passes, but in run K4, before the cut, one such net broke a slew limit
  (`runs/strips.rst`, section 4).
- Weakness: the routed top stands at 65.8%, 0.2 points inside the 2-point
  band. The next row of the north strip put the placed top below it
  (run K6).
- The power figures use the activity of the workload's figure window, in
  which the sample stream is valid every cycle. The whole-run average is
  given beside them.
- Metal fill and density are not inserted in the block. They are left to the
  chip.

Targets against measured results are given below.

| Target | Limit | Measured (F7) | State |
|---|---|---|---|
| Residuals per core cycle | at least 16 | 16 (bench `workload`) | met |
| Latency, sample to residual | at most 9 cycles | 6 cycles | met |
| `ftc_group` sign-off | SIGNOFF PASS | PASS, 28 checks | met |
| `ftc_top` sign-off | SIGNOFF PASS | PASS, 29 checks | met |
| Setup slack, slow corner | at least 0 | +0.099 ns partition, +0.474 ns top | met |
| Hold slack, fast corner | at least 0 | +0.102 ns partition, +0.075 ns top | met |
| Setup slack, shift mode, slow corner | at least 0 | +2.854 ns partition, +4.400 ns top | met |
| Flat timing, both levels, both modes and corners | at least 0 | +0.058 ns worst | met |
| Partition port budgets in flat timing | met | worst margin +0.067 ns | met |
| Router, DRC and antenna violations | none | 0, 0 and 0 at both levels | met |
| Die area, `ftc_top` (goal) | at most 5.9 mm2 | 5.701 mm2 (2247.84 x 2536.38 um) | met |
| Die area, `ftc_group` (goal) | at most 1.2 mm2 | 1.163 mm2 (1075.68 x 1081.08 um) | met |
| Aspect ratio | at most 1.3 | 1.128 | met |
| Utilization, `ftc_group` | 62% within 2 points | 61.8% routed, 60.5% placed | met |
| Utilization, `ftc_top` | 64% within 2 points | 65.8% routed, 63.9% placed, of 607,910 um2 | met |
| Tap arrivals | within 80 ps | 0.6 ps | met |
| Insertion delay | at most 5.1 ns | 2.182 ns | met |
| Skew over every flip-flop and SRAM clock pin | at most 0.7 ns | 0.183 ns, SRAM lead 0.118 ns | met |
| Hold buffers | under 2% of cell area | 1.51% partition, 0.73% top, 1.40% all | met |
| Static IR drop | 3% per rail | 0.144% partition, 0.282% top | met |
| Power, typical corner, streaming | reported | 78.4 mW partition, 363.9 mW block | reported |
| Power, typical corner, whole workload run | reported | 60.9 mW partition, 287.8 mW block | reported |
| TopMetal2 wide-line spacing | 5 um | 0 faults | met |
| Cells, `ftc_top` (estimate 30,000) | none | 12,488 synthesized, 18,605 routed | reported |

Release 1.1 moved the monitors of tracks 0 to 3 and 12 to 15 into the south
strip, in a bank of their own with a registered result select, so that a
`RESULT` read takes one more core cycle (specification, sections 7 and 15),
and sized both strips from what they hold. It also ties the partitions'
constant link inputs from the centre rows beside their pins, holds the
partition reset registers at their pins, closes the die's margins beside
the array to the global route, and bounds the top's chain inputs at 3.5 ns.
The runs that led there, K1 to K7, and K8 after it are recorded in
`runs/strips.rst`, and the earlier closure in `runs/closure.rst`.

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
| `make signoff` | Sign-off of both levels, the project's own checks, the simulations and the whole-run power |
| `make handoff` | The views of both routed levels for chip integration in `build/handoff/`, checked, with the top's tap report (integration notes, section 10) |
| `make group-views` | `ftc_group` routed, with its GDS, abstract and timing views |
| `make top-final` | `ftc_top` routed, with its merged GDS |
| `make top-picture` | The picture of the routed top in `doc/img/` |
| `make power-average` | The whole-run power of both levels, beside the signed-off power of the workload's figure window |
| `make cell-count` | Cell counts of both levels |
| `python3 model/make_cases.py` | Regenerates the bench cases from the model |

`.ci/run` installs what it needs and runs `make ci`. `make signoff` runs
both sign-offs, the own checks, the simulations on the routed netlists and
the whole-run power. After a change that moves the main figures, `make
signoff SIGNOFF_RECORD=--record` renews `runs/signoff.csv`. The tools and which
step each runs are listed in `tools/README.rst`.
