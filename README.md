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

The picture shows the recovered top of release 1.3 (run V12's layout,
which F15 signed off): the four partitions in their 2 x 2 array reaching the
die's east and west edges, the south strip with the sample inputs, the
monitors of tracks 0 to 3 and 12 to 15 and the aligner SRAM at its east end,
the north strip with the other monitors, the output registers, the host
logic and the rail flags, and the TopMetal1 wires that cross the array
between the strips. It is drawn from the recovery's final DEF by `make
top-picture`. The placed top and the routed partition are in `doc/img/`.

## Status

**Release 1.3** (area recovery on release 1.2's routed top) is commit
`731df46`, **signed off** by its release run F15: `make signoff
SIGNOFF_RECORD=--record` and then `make -j 2 handoff` from a clean checkout
of that commit, with an empty build folder, at `THREADS=4`. All four
sign-offs gave **SIGNOFF PASS**: `ftc_group` (29 checks), release 1.1's top
(30), release 1.2's ECO top (31) and the recovered top (31, its frozen
comparison with release 1.2's routed top and its goals among them). Every
own check and simulation passed ("signoff: 13 passed, 0 failed"), the
recovered top's utilization at 65.98%, inside the band, and `make handoff`
wrote and checked the 26 views from the recovered top. The figures below
are F15's unless they name another run. Runs and figures are in
`runs/recovery.rst`, the views in `runs/handoff.rst`.

The release run F14, on commit `7e5198e` the same way, passed as well
("signoff: 13 passed, 0 failed", hand-off passed). The commits after it
merge repeated code of the recovery's stages and change one branch of its
antenna rounds: where the route after the metal bridges leaves routing
markers, the round now ends there and puts back the resized cells on
their nets, where it used to add diodes and route once more, and where it
leaves neither faults nor markers it no longer routes again. The rounds
then rebuilt the same layout byte for byte; F15 is the run of the release
commit. Release
run F13 (`dbbab25`) had missed the partitions' `adc_*` late port budget by
0.111 ns on an earlier recovery; the recovery has judged the budgets in its
removal trials and routed check since `f9eea8b`.

**Release 1.2** is commit `d4bfd18`, signed off by its release run F12
(`runs/eco.rst`, `doc/release.rst`): the rail flags as a functional ECO on
release 1.1's routed top, SIGNOFF PASS for the partition, release 1.1's
top and the ECO top, with the top's utilization (66.7%) the one own check
missed. F15 rebuilt those three levels to the same layouts (their final
DEFs equal F12's byte for byte) and passed them again. Release 1.1 (commit
`e632f18`, run F7) stays signed off.

Closed:

- The correlation of the flow's timing with sign-off's (`runs/recovery.rst`,
  sections 1 and 6). On release 1.2's top the flow's final stage read up to
  0.416 ns off sign-off on the 100 worst setup endpoints and 0.470 ns on
  paths through small drivers on heavy wires. The causes are sign-off's
  corner RC (the nominal rules' capacitance times 1.12 at the slow corner
  and 0.88 at the fast), the Liberty revision (the kit's 0.1.4 against the
  platform's 0.1.3 that sign-off reads), the extractor, and the order of
  parasitics and constraints, which sets the port budgets' reference
  clock. The recovery's timing (sign-off's Liberty, its extractor and
  corner scale, parasitics first) agrees with sign-off within 6 ps on
  every set but the top's output ports, where it reads setup 0.09 to
  0.15 ns worse, on the safe side, on release 1.2's top and on the
  recovered top alike (run C6).
- The area recovery (`make recovery`, `flow/recovery/`): in rounds of
  sizing, routing and routed check from release 1.2's routed top, with
  the keep rule of 0.2 ns setup (slow) and 0.1 ns hold (fast) on every path
  through a change in both modes plus guard bands, the partitions' port
  budgets, the route stage's slew and load margins, the fanout limit and
  the antenna estimate. It converged in its ninth round (run V12, which
  F14, F15 and CI repeat byte for byte): 663 cells downsized in place and
  165 buffers taken out, no cell moved and none added (antennas cured by
  metal bridges), 304,834 um2 of top cells against F12's 309,145 (4,311 um2
  recovered, more than the 4,190 that the band needs, short of the 7,000
  aimed at), so the routed top fills 65.98% (401,101 of 607,910 um2)
  against 66.7%; every kept change keeps its margins on the final layout
  (verify, 828 changes, no miss).
- Sign-off of the recovered top (F15): the frozen comparison with release
  1.2's routed top (ports, pins, order, outline, logic, clock tree and
  TopMetal2; 663 resized, 165 removed, 0 moved, 0 added), DRC, LVS,
  antenna, IR (0.286%), equivalence with the patched synthesis, the patched
  bench on the netlist, coverage (99.41% of lines, 99.57% of branches) and
  mutants (29 of 30). The equivalence check proves the recovered netlist
  equal to the patched RTL (CI). The own checks passed on it: flat timing
  +0.056 ns, port budgets +0.066 ns, utilization 65.98%, taps 0.6 ps,
  insertion 2.371 ns, skew 0.373 ns, hold buffers 1.51%, TopMetal2 spacing,
  the scan shift through every chain and the unknown-value simulation.
- The hand-off (F15, `make -j 2 handoff`): 26 views from the recovered top
  and the partition, checked, with no marker of the stricter antenna deck
  on the merged recovered top.
- CI (`.ci/run`, clean clone, empty home folder) passed on `21d821b`, the
  release commit's code, in 31.7 minutes beside the release run F14
  ("ci: 9 passed, 0 failed"), with the recovery through detailed routing,
  its early check, verify stage and equivalence proof; its recovery
  converged in the ninth round to V12's final DEF byte for byte. The
  release commit `731df46` adds only the redrawn picture to it. CI passed
  again on `75b66f1`, which adds F15's records and these documents, in
  22.2 minutes with the machine to itself ("ci: 9 passed, 0 failed", the
  same final DEF, verify no miss among 828 changes).

Open:

- The recovery's keep rule judges the paths through a change. Two paths
  through no change lost margin to the coupling of rerouted nets: the
  setup slack of `u_aligner.read_pointer[7]` fell from +0.316 to +0.140 ns
  and that of `u_host_core.return_rdata[7]` to +0.166 ns at the slow
  corner (F15). Holding every endpoint to the keep margin put back too
  much for the band (run V10). The top's slow timing view now gives
  `core_clk` a minimum period of 6.592 ns against 6.666 ns (6.325 ns in
  F12).
- The recovered top stands 120 um2 inside the band's edge, and recovers
  4,311 um2 of the 7,000 aimed at: the routing of the changed nets and its
  coupling take back what the sizing gains (`runs/recovery.rst`, section 3).
- The recovery's timing reads the top's output ports 0.09 to 0.15 ns worse
  than sign-off (the reference register's early clock arrival for an
  output's required time); listed, not added to the guard bands.
- No metal or active fill: the kit's density deck on the merged recovered
  top gave Activ 33.04% against 35%, Metal1 to Metal5 13.42% to 28.57%
  against 35% and TopMetal1 and TopMetal2 21.15% and 22.37% against 25%
  (F15), left to the chip's fill (integration notes, section 9).
- The flags' clock gate hangs on a net one level above the leaves, since
  every leaf near the flags drives the library's limit of eight registers.
- No constraint file limits the slew on clock paths, so the own clock-slew
  check finds no limit to judge and says so; sign-off's clock check gives
  the recovered top's clock slew as 107.6 ps.
- `make power-average` takes the whole-run power on release 1.1's top
  (287.79 mW in F15); the recovered top's whole-run power was not run, only
  its streaming figure, which sign-off gives.
- Release 1.1's weaknesses stand: 82 nets with wires in the die's margins
  beside the array, and the mutants that no legal input shows.

Targets against the recovered top of F15 are given below beside release
1.2's ECO top (F12). The partition is release 1.1's.

| Target | Limit | Recovered top (F15) | Release 1.2 (F12) | State |
|---|---|---|---|---|
| Residuals per core cycle | at least 16 | 16 (bench `workload`) | 16 | met |
| Latency, sample to residual | at most 9 cycles | 6 cycles | 6 cycles | met |
| Sign-off of the recovered top | SIGNOFF PASS | PASS, 31 checks | PASS (ECO top, 31) | met |
| Setup slack, functional, slow / typical / fast | at least 0 | +0.140 / +1.568 / +2.166 ns | +0.266 / +1.792 / +2.300 ns | met |
| Hold slack, functional, slow / typical / fast | at least 0 | +0.276 / +0.164 / +0.084 ns | +0.275 / +0.165 / +0.083 ns | met |
| Setup slack, shift, slow / typical / fast | at least 0 | +3.987 / +5.081 / +5.686 ns | +4.386 / +5.312 / +5.825 ns | met |
| Hold slack, shift, slow / typical / fast | at least 0 | +0.251 / +0.138 / +0.074 ns | +0.251 / +0.146 / +0.075 ns | met |
| Frozen comparison with release 1.2's top | unchanged but sizes and buffers | passes: 0 moved, 663 resized, 165 removed | | met |
| Added cells (goal) | none but antenna diodes | 0 | | met |
| Router, DRC and antenna violations | none | 0, 0 and 0 | 0, 0 and 0 | met |
| Die area (goal) | at most 5.9 mm2 | 5.701 mm2 (outline unchanged) | 5.701 mm2 | met |
| Utilization, top | 64% within 2 points | 65.98% (304,834 um2 of cells) | 66.7% (309,145 um2) | met |
| Flat timing, both levels | at least 0 | +0.056 ns | +0.059 ns | met |
| Partition port budgets in flat timing | met | worst margin +0.066 ns | +0.067 ns | met |
| Tap arrivals | within 80 ps | 0.6 ps | 0.6 ps | met |
| Insertion delay | at most 5.1 ns | 2.371 ns | 2.353 ns | met |
| Skew over every flip-flop and SRAM clock pin | at most 0.7 ns | 0.373 ns; SRAM lead 0.118 ns | 0.354 ns | met |
| Hold buffers | under 2% of cell area | 1.51% at most | 1.51% | met |
| Static IR drop, top | within its share (1.0%) | 0.286% | 0.284% | met |
| TopMetal2 wide-line spacing | 5 um | 0 faults | 0 faults | met |
| Scan shift through every chain, unknown values after reset | intact, none | intact (12 chains), none | intact, none | met |
| Block power, streaming (typical) | reported | 364.469 mW | 364.537 mW | reported |
| Correlation, flow against sign-off | within 50 ps | 6 ps but the output ports (0.09 to 0.15 ns, flow pessimistic) | | met but the output ports |

Release 1.3 keeps release 1.2's function, RTL, model and bench; `make
recovery` works on release 1.2's routed database (`flow/recovery/`).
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
| `flow/` | Floorplan, power grid, scan, placement and later stages, by level, the ECO stages in `flow/eco/` and the area recovery in `flow/recovery/` |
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
| `make ci` | The test command: bench, coverage and mutants at both levels and on the patched copy, both levels, the ECO and the area recovery through detailed routing at full size, negative stage slack, router and antenna violations and unrouted nets, the early constraint check of each placed level, of the placed ECO and of the sized recovery, the recovery's verify stage, the floorplan check, the equivalence of each netlist with its RTL (the ECO's and the recovery's with the patched RTL), the flag register assertion, and the scan shift and unknown-value simulations |
| `make signoff` | Sign-off of the partition, release 1.1's top, the ECO top and the recovered top, the own checks and simulations on the three tops, the flag register assertion and the whole-run power |
| `make handoff` | The views of the partition and of the recovered top for chip integration in `build/handoff/`, checked, with the top's tap report, the stricter antenna deck on its merged GDS and its density report (integration notes, section 10) |
| `make eco` | The rail-flag ECO on release 1.1's routed top, in `build/eco/` |
| `make recovery` | The area recovery on release 1.2's routed top, its verify stage and the correlation reports, in `build/recovery/` |
| `make signoff-recovery` | Sign-off and own checks of the recovered top alone |
| `make eco-rail-check` | The flag register assertion on the patched RTL, and its failing copy |
| `make group-views` | `ftc_group` routed, with its GDS, abstract and timing views |
| `make top-final` | `ftc_top` routed, with its merged GDS |
| `make top-picture` | The picture of release 1.3's recovered top in `doc/img/` |
| `make power-average` | The whole-run power of both levels, beside the signed-off power of the workload's figure window |
| `make cell-count` | Cell counts of both levels |
| `python3 model/make_cases.py` | Regenerates the bench cases from the model |

`.ci/run` installs what it needs and runs `make ci`. `make signoff` signs
off the partition, then the three tops side by side, then runs the own checks,
the simulations on the routed netlists, the flag register assertion and
the whole-run power. After a change that moves the main figures, `make
signoff SIGNOFF_RECORD=--record` renews `runs/signoff.csv`. The tools and
which step each runs are listed in `tools/README.rst`.
