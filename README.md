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

The picture shows the routed top level of release run F6: the four
partitions in their 2 x 2 array reaching the die's east and west edges, the
south strip with the sample inputs and the aligner SRAM at its east end, the
north strip with the monitors, output registers and host logic, and the
TopMetal1 wires that cross the array between the strips. It is drawn from
the final DEF by `scripts/layout_picture.tcl` (`make top-picture`). The
placed top and the routed partition are in `doc/img/`.

## Status

**Release 1.0** is commit `3ca2b96`. Its release run F6 ran `make signoff
SIGNOFF_RECORD=--record` and then `make handoff` from a clean checkout of
that commit at `THREADS=4`, in 60 minutes. Every figure below is from F6
unless it names another run (records in `runs/`, release notes in
`doc/release.rst`). The commits after it change only documents.

Closed:

- Both levels give **SIGNOFF PASS** (`ftc_group` 29 checks, `ftc_top` 30,
  DRC, LVS, antenna, IR drop, crossings and mutants among them), and the
  sign-off record `runs/signoff.csv` was renewed by that run.
- The project's own checks pass (10 of 10): flat timing across both levels,
  the partition's port budgets, the H-tree taps, insertion delay, skew and
  SRAM lead, hold buffering, TopMetal2 spacing, clock-path slew and the
  floorplan. The scan shift and unknown-value simulations pass.
- `make handoff` wrote and checked the 25 views of both levels.
- The RTL is frozen (specification, section 15); no RTL was changed.

Open:

- The top's utilization is 50.4% routed (48.9% placed) against 64%. Both
  strips stand at their least depths, set by the aligner SRAM and by the
  monitors and host logic, and the three arrangements of runs H8 to H17 that
  aimed higher did not route. It is listed in `signoff/pending`.
- Known limit: the two edge partitions' unused Q link inputs and the
  link-present flags are tied from the strips through buffer chains over
  1.0 to 2.9 mm of wire, to pins in the channels where no diode can be
  placed. Sign-off's antenna check passes on F6 but failed on one of them
  in run F4. A fix that ties them from the centre rows (run E11) broke a
  reset slew limit and was not released (`runs/closure.rst`, section 4).
- Weakness: in F6 the reset register of `u_group1` stands in the south
  strip again, 2.2 mm from the partition's pin. Its reset arrives within
  the 1.6 ns budget with 0.116 ns to spare (0.889 ns in F5).
- The power figures average the bench's workload run, in which the sample
  stream is valid in about 40% of the cycles.
- Metal fill and density are not inserted in the block; they are the chip's.

Targets against measured results are given below.

| Target | Limit | Measured (F6) | State |
|---|---|---|---|
| Residuals per core cycle | at least 16 | 16 (bench `workload`) | met |
| Latency, sample to residual | at most 9 cycles | 6 cycles | met |
| `ftc_group` sign-off | SIGNOFF PASS | PASS, 29 checks | met |
| `ftc_top` sign-off | SIGNOFF PASS | PASS, 30 checks | met |
| Setup slack, slow corner | at least 0 | +0.099 ns partition, +0.437 ns top | met |
| Hold slack, fast corner | at least 0 | +0.102 ns partition, +0.111 ns top | met |
| Setup slack, shift mode, slow corner | at least 0 | +2.246 ns partition, +3.755 ns top | met |
| Flat timing, both levels, both modes and corners | at least 0 | +0.099 ns worst | met |
| Partition port budgets in flat timing | met | worst margin +0.048 ns | met |
| Router, DRC and antenna violations | none | 0, 0 and 0 at both levels | met |
| Die area, `ftc_top` (goal) | at most 5.9 mm2 | 5.854 mm2 (2247.84 x 2604.42 um) | met |
| Die area, `ftc_group` (goal) | at most 1.2 mm2 | 1.163 mm2 (1075.68 x 1081.08 um) | met |
| Aspect ratio | at most 1.3 | 1.159 | met |
| Utilization, `ftc_group` | 62% within 2 points | 61.8% routed, 60.5% placed | met |
| Utilization, `ftc_top` | 64% within 2 points | 50.4% routed, 48.9% placed | open, listed |
| Tap arrivals | within 80 ps | 8.8 ps | met |
| Insertion delay | at most 5.1 ns | 2.175 ns | met |
| Skew over every flip-flop and SRAM clock pin | at most 0.7 ns | 0.160 ns, SRAM lead 0.118 ns | met |
| Hold buffers | under 2% of cell area | 1.51% partition, 0.97% top, 1.44% all | met |
| Static IR drop | 3% per rail | 0.136% partition, 0.269% top | met |
| Power, typical corner, bench workload | reported | 60.9 mW partition, 285.9 mW top | reported |
| TopMetal2 wide-line spacing | 5 um | 0 faults | met |
| Cells, `ftc_top` (estimate 30,000) | none | 12,213 synthesized, 17,858 routed | reported |

The way there is in `runs/closure.rst`: the monitors' clock gates placed
beside their accumulators and the two strips' trees balanced (block skew
1.03 to 0.16 ns, the top's hold buffers 9.17% to 0.97%), the partitions'
reset registers placed at their pins, the partition's outline, hold margin and
clock tree, budgets re-derived from three routed tops, the H-tree's centre
rows kept out of the partitions' keep-outs, and the top's placement improved
ahead of its setup repair. Run F5, on commit `b6f775d` before that last
change, also passed sign-off at both levels.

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
