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

![Placed top level](doc/img/ftc_top_placed.png)

The picture shows the placed top level (run T2): the four partitions in their
2 x 2 array, the aligner SRAM in the southwest corner and the TopMetal2 power
straps. It is drawn from the placed DEF by `scripts/layout_picture.tcl`.

## Status

The design is **not signed off**. The partition `ftc_group` gives SIGNOFF PASS
on its routed layout (run G6, all 28 checks, DRC and LVS included). The top
level has been routed with no router DRC or antenna violation (run H4), but
misses setup after routing and has not been through the sign-off command.
RTL freeze has not been declared yet.

Targets against measured results are given below. Each figure names the run
that made it (records in `runs/`). The figures come from the flow at commit
`fe283d4` built with `THREADS=4`; the H runs used development views of the
partition, as their record says.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Residuals per core cycle | at least 16 | 16 | bench `workload` | met |
| Latency, sample to residual | at most 9 cycles | 6 cycles | bench `workload` | met |
| Bench runs | all pass | 11 of 11 | bench | met |
| Cells, `ftc_group` (estimate) | 21,000 | 21,986 synthesized, 27,179 routed | S1, G6 | at `FAR_TAPS` = 4 |
| Cells, `ftc_top` (estimate) | 30,000 | 12,213 synthesized | S1 | 41% of estimate |
| `ftc_group` sign-off | SIGNOFF PASS | PASS, setup +0.090 ns slow, hold +0.144 ns fast | G6 | met |
| `ftc_group` static IR drop | at most 2.0% | 0.149% | G6 | met |
| Setup slack, `ftc_top`, routed, slow corner | at least 0 | -0.917 ns | H4 | open |
| Tap arrivals | within 80 ps | 0 ps at every corner | H4 | met (development views) |
| Insertion delay | at most 5.1 ns | 2.88 ns | H4 | met (development views) |
| Skew, both levels | at most 0.7 ns | 0.84 ns top registers, slow | H4 | open |
| Hold buffers | under 2% of cell area | 1.35% partition, 7.2% top | G6, H4 | open at the top |
| Utilization, `ftc_group` | 62% | 65.9% placed (62% at the floorplan) | P2 | met |
| Utilization, `ftc_top` | 64% | 58.4% placed | T2 | open, listed |
| Die area | at most 7 mm2 | 5.53 mm2 (2277.60 x 2426.76 um) | T2 | met |
| Aspect ratio | at most 1.3 | 1.065 | T2 | met |
| Channels between partitions | at most 40 um | 39.84 and 37.80 um | T2 | met |
| Top sign-off, flat timing, TopMetal2 spacing | sign-off | not run on a final top | | open |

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
| `doc/` | Specification, interface, design review and verification plan |
| `runs/` | Run table and records |
| `tools/` | Tool command lines, the synthesis script and tool versions |

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in
`tools/README.rst`, and the sign-off command `signoff`, which judges every
level. `build/` may be a link to a scratch disk.

| Command | Result |
|---|---|
| `make ci` | The test command: bench and mutants at both levels, the partition through routing and the top through placement at full size, negative stage slack, the early constraint check of each placed level, the floorplan check, the equivalence of each netlist with its RTL, and the scan shift and unknown-value simulations |
| `make signoff` | Sign-off of both levels, the project's own checks and the simulations |
| `make group-views` | `ftc_group` routed, with its GDS, abstract and timing views |
| `make top-place` | `ftc_top` placed |
| `make cell-count` | Cell counts of both levels |
| `python3 model/make_cases.py` | Regenerates the bench cases from the model |

`.ci/run` installs what it needs and runs `make ci`.
