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

The picture shows the routed top level of release 1.2 (release run F8):
the four partitions in their 2 x 2 array reaching the die's east and west
edges, the south strip with the sample inputs, the monitors of tracks 0 to 3
and 12 to 15 and the aligner SRAM at its east end, the north strip with the
other monitors, the output registers, the host logic and the rail flags of
the ECO, and the TopMetal1 wires that cross the array between the strips. It
is drawn from the ECO's final DEF by `scripts/layout_picture.tcl`. The
placed top and the routed partition are in `doc/img/`.

## Status

**Release 1.2** is commit `ee8bd98`. It adds one register, `RAIL` (one
sticky flag per track, set by a residual at either rail, cleared by ones;
specification section 7.1, interface section 3), to release 1.1's routed top
as a functional ECO. Its release run F8 ran `make signoff
SIGNOFF_RECORD=--record` and then `make handoff` from a clean checkout of
that commit, with an empty build folder, at `THREADS=4`. Every figure below
is from F8 unless it names another run (records in `runs/`, the ECO in
`runs/eco.rst`, release notes in `doc/release.rst`). Release 1.2 is **not
signed off**: the ECO top misses setup at the slow corner. Release 1.1
(commit `e632f18`, run F7) stays signed off, and its make targets rebuild
its routed top: in F8 its final DEF was the same as F7's byte for byte, and
its GDS differed only in the time stamps of its records.

Closed:

F8_CLOSED

Open:

F8_OPEN

Targets against the measured results of the ECO top (release 1.2) are
given below; the partition is release 1.1's.

F8_TABLE

Release 1.2 keeps release 1.1's RTL, testbench and flow. The RTL, model and
bench changes are patches in `eco/`, and `make eco` works on release 1.1's
routed database (`flow/eco/`): it lists the changed registers by the
equivalence check of the two synthesized netlists, pairs the patched gates
with the routed netlist by function, and places, stitches, repairs and
routes only the new cells, with every kept cell locked. Release 1.1 moved
the monitors of tracks 0 to 3 and 12 to 15 into the south strip and sized
both strips from what they hold (`runs/strips.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-exact Python reference model and the case generator |
| `tb/`, `tests/cases/` | Self-checking testbench and its generated cases |
| `constraints/` | SDC of both levels, one file per mode |
| `flow/` | Floorplan, power grid, scan, placement and later stages, by level, and the ECO stages in `flow/eco/` |
| `eco/` | Release 1.2's patches of the RTL, model and bench, and its design description |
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
| `make ci` | The test command: bench, coverage and mutants at both levels and on the patched copy, both levels and the ECO through detailed routing at full size, negative stage slack, router and antenna violations and unrouted nets, the early constraint check of each placed level and of the placed ECO, the floorplan check, the equivalence of each netlist with its RTL (the ECO's with the patched RTL), the flag register assertion, and the scan shift and unknown-value simulations |
| `make signoff` | Sign-off of the partition, release 1.1's top and the ECO top, the own checks and simulations on both tops, the flag register assertion and the whole-run power |
| `make handoff` | The views of the partition and of the ECO top for chip integration in `build/handoff/`, checked, with the top's tap report (integration notes, section 10) |
| `make eco` | The rail-flag ECO on release 1.1's routed top, in `build/eco/` |
| `make eco-rail-check` | The flag register assertion on the patched RTL, and its failing copy |
| `make group-views` | `ftc_group` routed, with its GDS, abstract and timing views |
| `make top-final` | `ftc_top` routed, with its merged GDS |
| `make top-picture` | The picture of the routed top in `doc/img/` |
| `make power-average` | The whole-run power of both levels, beside the signed-off power of the workload's figure window |
| `make cell-count` | Cell counts of both levels |
| `python3 model/make_cases.py` | Regenerates the bench cases from the model |

`.ci/run` installs what it needs and runs `make ci`. `make signoff` runs
the three sign-offs side by side, then the own checks, the simulations on the
routed netlists, the flag register assertion and the whole-run power. After a change that moves the main figures, `make
signoff SIGNOFF_RECORD=--record` renews `runs/signoff.csv`. The tools and which
step each runs are listed in `tools/README.rst`.
