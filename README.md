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

The picture shows the routed top level of release 1.2 (release run F12):
the four partitions in their 2 x 2 array reaching the die's east and west
edges, the south strip with the sample inputs, the monitors of tracks 0 to 3
and 12 to 15 and the aligner SRAM at its east end, the north strip with the
other monitors, the output registers, the host logic and the rail flags of
the ECO, and the TopMetal1 wires that cross the array between the strips. It
is drawn from the ECO's final DEF by `make top-picture`. The placed top and
the routed partition are in `doc/img/`.

## Status

**Release 1.2** is commit `d4bfd18`. It adds one register, `RAIL` (one
sticky flag per track, set by a residual at either rail, cleared by ones;
specification section 7.1, interface section 3), to release 1.1's routed top
as a functional ECO. Its release run F12 ran `make signoff
SIGNOFF_RECORD=--record` and then `make -j 2 handoff` from a clean checkout
of that commit, with an empty build folder, at `THREADS=4`. All three
sign-offs gave **SIGNOFF PASS** (`ftc_group`, release 1.1's top and the ECO
top), `make signoff` ended with "signoff: 10 passed, 0 failed", and the
hand-off views were written and checked. Release 1.2 is therefore signed
off; one target that the own checks measure, the top's utilization, is not
met and stays listed (see Open). Every figure below is from F12 unless it
names another run (records in `runs/`, the ECO in `runs/eco.rst`, release
notes in `doc/release.rst`, hand-off in `runs/handoff.rst`). The commits
after `d4bfd18` change documents and records, move `make top-picture`
to the ECO's layout, take the hand-off decks' folder from one variable and
add a comment to the ECO's repair hook, drop a repeated call from the ECO's
edit stage, mend the markup of two documents and move one make declaration,
none of which changes a result. F12 replaces the earlier sign-off of release 1.2 (run
F11 on commit `4151d72`), whose ECO put the flags on a farther chain link
(see Closed). Release 1.1 (commit `e632f18`, run F7) stays signed off, and
its make targets rebuild its routed top: in F12 its final DEF was the same
byte for byte as F7's.

Closed:

- `ftc_group` gives **SIGNOFF PASS** (29 checks, the lock among them),
  unchanged since release 1.1.
- Release 1.1's top rebuilt to the same layout as in F7 and gives
  **SIGNOFF PASS** (30 checks).
- The ECO top gives **SIGNOFF PASS** (31 checks), the frozen comparison
  with release 1.1's routed top and the ECO's goals among them: ports, pin
  shapes and order, outline, placement (no cell moved or resized; the 133
  gates of the old cones removed, listed with their reason), clock tree (the
  new gate, its two buffers and the 16 flags listed) and TopMetal2 kept. It
  added 577 cells against a goal of at most 710, twice the 355 new cells of
  the synthesized difference.
- The ECO's netlist is proved equal to the patched synthesis (sign-off) and
  to the patched RTL (the equivalence check in CI). The patched bench (16
  runs, `rail` and `host_eco` among them) passes on the RTL and the
  netlists; its rail cases were written from the interface specification.
  Coverage on the patched copy is 99.41% of lines and 99.57% of branches,
  and mutants 29 of 30 (17 of 20 in the control logic), none surviving in
  the new logic (`doc/verification.rst`, section 8). `make eco-rail-check`
  shows that a set wins over a clear and fails a copy in which the clear
  wins.
- The flags join the top core chain nearest them: the ECO now follows each
  chain through every buffer, inverter and delay cell and stitches the flags
  behind the link's repair cells, and chain 9's link, about 65 um from the
  flags, replaced a link of chain 10 about 300 um away. Chain 9 has 789
  flip-flops and shifts intact (ECO runs Q15 to Q18, `runs/eco.rst`).
- The setup miss of the ECO top in release run F9 (-2.57 ns) is closed
  (runs Q12 to Q14), and the ECO's repair now goes on with the ends within
  reach and keeps the top's route-stage margins (runs Q16 to Q18): the ECO
  top's worst setup slack is +0.266 ns, against +0.161 ns in F11.
- The merged GDS of the ECO top passes the kit's antenna deck made stricter
  (a diode counts only where it shares the layer), which sees the nets
  across the partitions' edges that the sign-off's antenna check, on the
  partitions' abstracts, does not: 0 markers (`make handoff`). Run by hand
  on a copy of F11's top GDS without its 1,121 antenna diodes, the same
  deck gave 591 markers (`runs/handoff.rst`, section 3).
- CI (`.ci/run`, clean clone, empty home folder) passed on the release
  commit `d4bfd18` in 15.4 minutes ("ci: 8 passed, 0 failed"), with the
  ECO through detailed routing, its early check and its equivalence proof,
  on `0f71700` in 17.8 minutes, on `63a94de` in 13.3 minutes, on
  `436336e` in 13.9 minutes, on `690a558` in 13.3 minutes, on `8a281c8`
  in 12.9 minutes and on `97b4302` in 12.0 minutes; each ECO final DEF was
  F12's byte for byte.

Open:

- The ECO top fills 66.7% of the area outside the array (405,411 of
  607,910 um2) against 64% within 2 points (own floorplan check, listed in
  `signoff/pending`). Release 1.1 stood 0.2 points inside the band, and the
  ECO adds 5,453 um2 of new cells and repair buffers within the frozen
  outline.
- The layout carries no metal or active fill. The kit's density deck on the
  merged top (`make handoff`, `ftc_top_density.rpt`) gives Activ 33.1%
  against 35% and Metal1 to Metal5 13.4% to 28.6% against 35%, TopMetal1
  and TopMetal2 21.2% and 22.4% against 25%, so the chip's fill must bring
  them up (integration notes, section 9).
- The flow's extraction reads long new wires lighter than the sign-off's:
  on ECO run Q17 the flags' clock gate enable met by 0.211 ns in the flow and
  missed by 0.012 ns in sign-off. The ECO's result also moves with small
  edits (0.3 ns of slack between Q14 and Q15, which differ only in the
  chain link).
- Release 1.1's weaknesses stand: 82 nets with wires in the die's margins
  beside the array, and the mutants that no legal input shows.

Targets against the measured results of the ECO top (release 1.2) are
given below; the partition is release 1.1's.

| Target | Limit | Measured (ECO top, F12) | Release 1.1 (F7) | State |
|---|---|---|---|---|
| Residuals per core cycle | at least 16 | 16 (bench `workload`) | 16 | met |
| Latency, sample to residual | at most 9 cycles | 6 cycles | 6 cycles | met |
| Sign-off, `ftc_group` / release 1.1's top / ECO top | SIGNOFF PASS | PASS, 29 / 30 / 31 checks | PASS, 28 / 29 checks | met |
| Setup slack, functional, slow / typical / fast | at least 0 | +0.266 / +1.792 / +2.300 ns | +0.474 / +1.796 / +2.303 ns | met |
| Hold slack, functional, slow / typical / fast | at least 0 | +0.275 / +0.165 / +0.083 ns | +0.269 / +0.161 / +0.081 ns | met |
| Setup slack, shift, slow / typical / fast | at least 0 | +4.386 / +5.312 / +5.825 ns | +4.400 / +5.318 / +5.828 ns | met |
| Hold slack, shift, slow / typical / fast | at least 0 | +0.251 / +0.146 / +0.075 ns | +0.252 / +0.146 / +0.075 ns | met |
| Frozen comparison with release 1.1's top | unchanged but the listed cells | passes: 0 moved, 0 resized, 133 removed, 577 added | | met |
| Added cells (ECO goal) | at most 710 | 577 | | met |
| Router, DRC and antenna violations | none | 0, 0 and 0 | 0, 0 and 0 | met |
| Die area (goal) | at most 5.9 mm2 | 5.701 mm2 (outline unchanged) | 5.701 mm2 | met |
| Utilization, top | 64% within 2 points | 66.7% routed (405,411 of 607,910 um2) | 65.8% | not met |
| Clock-pin slew (sign-off `clocks`) | 150 ps at the typical corner | passes | passes | met |
| Flat timing, both levels | at least 0 | +0.059 ns | +0.058 ns | met |
| Partition port budgets in flat timing | met | worst margin +0.067 ns | +0.067 ns | met |
| Tap arrivals | within 80 ps | 0.6 ps | 0.6 ps | met |
| Insertion delay | at most 5.1 ns | 2.353 ns (the flags) | 2.182 ns | met |
| Skew over every flip-flop and SRAM clock pin | at most 0.7 ns | 0.354 ns; SRAM lead 0.118 ns | 0.183 ns | met |
| Hold buffers | under 2% of cell area | 1.51% at most | 1.51% | met |
| TopMetal2 wide-line spacing | 5 um | 0 faults | 0 faults | met |
| Scan shift through every chain, unknown values after reset | intact, none | intact (12 chains), none | intact, none | met |
| Scan chain 9 | full scan | 789 flip-flops (773 + 16 flags) | 773 | met |
| Antenna markers, stricter kit deck on the merged GDS | none | 0 | not run | met |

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
| `make handoff` | The views of the partition and of the ECO top for chip integration in `build/handoff/`, checked, with the top's tap report, the stricter antenna deck on its merged GDS and its density report (integration notes, section 10) |
| `make eco` | The rail-flag ECO on release 1.1's routed top, in `build/eco/` |
| `make eco-rail-check` | The flag register assertion on the patched RTL, and its failing copy |
| `make group-views` | `ftc_group` routed, with its GDS, abstract and timing views |
| `make top-final` | `ftc_top` routed, with its merged GDS |
| `make top-picture` | The picture of release 1.2's routed top in `doc/img/` |
| `make power-average` | The whole-run power of both levels, beside the signed-off power of the workload's figure window |
| `make cell-count` | Cell counts of both levels |
| `python3 model/make_cases.py` | Regenerates the bench cases from the model |

`.ci/run` installs what it needs and runs `make ci`. `make signoff` signs
off the partition, then both tops side by side, then runs the own checks,
the simulations on the routed netlists, the flag register assertion and
the whole-run power. After a change that moves the main figures, `make
signoff SIGNOFF_RECORD=--record` renews `runs/signoff.csv`. The tools and
which step each runs are listed in `tools/README.rst`.
