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

The picture shows the recovered top of release 1.3 as the head builds it
(recovery run V12): the four partitions in their 2 x 2 array reaching the
die's east and west edges, the south strip with the sample inputs, the
monitors of tracks 0 to 3 and 12 to 15 and the aligner SRAM at its east end,
the north strip with the other monitors, the output registers, the host
logic and the rail flags, and the TopMetal1 wires that cross the array
between the strips. It is drawn from the recovery's final DEF by `make
top-picture`. The placed top and the routed partition are in `doc/img/`.

## Status

**Release 1.3** (area recovery on release 1.2's routed top) is **not signed
off yet**. Its release run F13 ran `make signoff SIGNOFF_RECORD=--record`
and `make -j 2 handoff` from a clean checkout of commit `dbbab25`, with an
empty build folder, at `THREADS=4`. All four sign-offs gave **SIGNOFF PASS**
(`ftc_group` 29 checks, release 1.1's top 30, release 1.2's ECO top 31 and
the recovered top 31, its frozen comparison and goals among them), but the
project's own port-budget check failed on the recovered top, so `make
signoff` ended with "signoff: 12 passed, 1 failed": the partitions' `adc_*`
late budget was missed by 0.111 ns at `u_group2/adc_data[11]`, where a
removed buffer and the coupling of the rerouted nets took 0.66 ns. The
commits after `dbbab25` mend the cause: a buffer removal must now leave
every budgeted partition pin within its allowance, and the routed check
puts back the changes on a pin's worst paths and those whose nets couple
to them (`f9eea8b`). The head's recovery (run V12, which CI repeats) passes
every own check, the port budgets at +0.066 ns, with the top at 66.0%
routed, inside the band. A release run of the head has not been made; it
is the next step. Runs and figures are in `runs/recovery.rst`.

**Release 1.2** is commit `d4bfd18`, signed off by its release run F12
(`runs/eco.rst`, `doc/release.rst`): the rail flags as a functional ECO on
release 1.1's routed top, SIGNOFF PASS for the partition, release 1.1's
top and the ECO top, with the top's utilization (66.7%) the one own check
missed. F13 rebuilt those three levels to the same layouts (their final
DEFs equal F12's byte for byte) and passed them again. Release 1.1 (commit
`e632f18`, run F7) stays signed off.

Closed:

- The correlation of the flow's timing with sign-off's (`runs/recovery.rst`,
  section 1). On release 1.2's top the flow's final stage read up to
  0.416 ns off sign-off on the 100 worst setup endpoints and 0.470 ns on
  paths through small drivers on heavy wires. The causes are sign-off's
  corner RC (the nominal rules' capacitance times 1.12 at the slow corner
  and 0.88 at the fast), the Liberty revision (the kit's 0.1.4 against the
  platform's 0.1.3 that sign-off reads), the extractor, and the order of
  parasitics and constraints, which sets the port budgets' reference
  clock. The recovery's timing (sign-off's Liberty, its extractor and
  corner scale, parasitics first) agrees with sign-off within 6 ps on
  every set but the top's output ports, where it reads setup 0.09 to
  0.15 ns worse, on the safe side; on the recovered top the paths through
  the resized cells agree within 3 ps in the functional mode.
- The area recovery (`make recovery`, `flow/recovery/`): in rounds of
  sizing, routing and routed check from release 1.2's routed top, with
  the keep rule of 0.2 ns setup (slow) and 0.1 ns hold (fast) on every path
  through a change in both modes plus guard bands, the partitions' port
  budgets, the route stage's slew and load margins, the fanout limit and
  the antenna estimate. Run V12: 663 cells downsized in place and 165
  buffers taken out, no cell moved and none added (antennas cured by metal
  bridges),
  304,834 um2 of top cells against F12's 309,145 (4,311 um2 recovered,
  more than the 4,190 that the band needs, short of the 7,000 aimed at),
  so the routed top fills 66.0% (401,101 of 607,910 um2) against 66.7%;
  every kept change keeps its margins on the final layout (verify, 828
  changes).
- On the recovered top of F13 (commit `dbbab25`, run V9's layout), sign-off
  passed the frozen comparison with release 1.2's routed top (ports, pins,
  order, outline, logic, clock tree and TopMetal2; 665 resized, 167
  removed, 0 moved, 0 added), DRC, LVS, antenna, IR (0.286%), equivalence
  with the patched synthesis, the patched bench on the netlist, coverage
  and mutants. The equivalence check proves the recovered netlist equal
  to the patched RTL (CI). `make -j 2 handoff` wrote and checked the 26
  views from it in 21 minutes, with no marker of the stricter antenna deck
  on the merged recovered top.
- CI (`.ci/run`, clean clone, empty home folder) passed on `dbbab25` in
  28.3 minutes ("ci: 9 passed, 0 failed"), with the recovery through
  detailed routing, its early check, verify stage and equivalence proof,
  and on `f9eea8b` in 25.5 minutes, where the recovery converged in its
  ninth round to V12's final DEF byte for byte and verify found no miss
  among 828 changes. The commits after `f9eea8b` change documents and
  records, and `42ced0d` lets the recovery's budget reader call the
  port-budget check's own reading instead of a copy; its outputs were byte
  for byte as before on both tops' flat timing, and CI was not run on it.

Open:

- Release 1.3 is not signed off: F13's recovered top missed the `adc_*`
  late port budget by 0.111 ns (own check), and the head's recovery, which
  passes it, has had no release run.
- The recovery's keep rule judges the paths through a change. Two paths
  through no change lost margin to the coupling of rerouted nets: the
  setup slack of `u_aligner.read_pointer[7]` fell from +0.316 to +0.140 ns
  and that of `u_host_core.return_rdata[7]` to +0.166 ns at the slow
  corner (sign-off timing of V12; F13: +0.105 and +0.131 ns). Holding
  every endpoint to the keep margin put back too much for the band (run
  V10).
- The head's recovered top stands 120 um2 inside the band's edge, and
  recovers 4,311 um2 of the 7,000 aimed at: the routing of the changed
  nets and its coupling take back what the sizing gains (`runs/recovery.rst`,
  section 3).
- No metal or active fill: the kit's density deck on the merged top gave
  Activ 33.1% against 35%, Metal1 to Metal5 13.4% to 28.6% against 35% and
  TopMetal1 and TopMetal2 21.2% and 22.4% against 25% (F12), left to the
  chip's fill (integration notes, section 9).
- The flags' clock gate hangs on a net one level above the leaves, since
  every leaf near the flags drives the library's limit of eight registers.
- Release 1.1's weaknesses stand: 82 nets with wires in the die's margins
  beside the array, and the mutants that no legal input shows.

Targets against the recovered top are given below: F13's (release run on
`dbbab25`, run V9's layout), the head's (run V12, built and checked
locally: sign-off timing, the own checks and verify; the rest of sign-off
not run on it), and release 1.2's ECO top (F12). The partition is release
1.1's. "State" is the head's.

| Target | Limit | Recovered top, F13 | Recovered top, head (V12) | Release 1.2 (F12) | State |
|---|---|---|---|---|---|
| Residuals per core cycle | at least 16 | 16 (bench `workload`) | not run | 16 | met in F13 |
| Latency, sample to residual | at most 9 cycles | 6 cycles | not run | 6 cycles | met in F13 |
| Sign-off of the recovered top | SIGNOFF PASS | PASS, 31 checks | timing only: 8 checks pass | PASS (ECO top, 31) | run pending |
| Setup slack, functional, slow / typical / fast | at least 0 | +0.105 / +1.634 / +2.205 ns | +0.140 / +1.568 / +2.166 ns | +0.266 / +1.792 / +2.300 ns | met |
| Hold slack, functional, slow / typical / fast | at least 0 | +0.275 / +0.165 / +0.084 ns | +0.276 / +0.164 / +0.084 ns | +0.275 / +0.165 / +0.083 ns | met |
| Setup slack, shift, slow / typical / fast | at least 0 | +3.985 / +5.080 / +5.686 ns | +3.987 / +5.081 / +5.686 ns | +4.386 / +5.312 / +5.825 ns | met |
| Hold slack, shift, slow / typical / fast | at least 0 | +0.251 / +0.138 / +0.074 ns | +0.251 / +0.138 / +0.074 ns | +0.251 / +0.146 / +0.075 ns | met |
| Frozen comparison with release 1.2's top | unchanged but sizes and buffers | passes: 0 moved, 665 resized, 167 removed | not run; by the DEFs: 0 moved, 663 resized, 165 removed, none added | | met in F13 |
| Added cells (goal) | none but antenna diodes | 0 counted (2 diodes) | none | | met |
| Router, DRC and antenna violations | none | 0, 0 and 0 | 0 router markers and antenna faults; DRC not run | 0, 0 and 0 | met in F13 |
| Die area (goal) | at most 5.9 mm2 | 5.701 mm2 (outline unchanged) | 5.701 mm2 | 5.701 mm2 | met |
| Utilization, top | 64% within 2 points | 65.9% (304,616 um2 of cells) | 66.0% (304,834 um2; 65.98%) | 66.7% (309,145 um2) | met |
| Flat timing, both levels | at least 0 | +0.018 ns | +0.056 ns | +0.059 ns | met |
| Partition port budgets in flat timing | met | worst margin -0.111 ns (`adc_*` late) | worst margin +0.066 ns | +0.067 ns | met on the head |
| Tap arrivals | within 80 ps | 0.6 ps | 0.6 ps | 0.6 ps | met |
| Insertion delay | at most 5.1 ns | 2.369 ns | 2.371 ns | 2.353 ns | met |
| Skew over every flip-flop and SRAM clock pin | at most 0.7 ns | 0.368 ns; SRAM lead 0.118 ns | 0.373 ns; SRAM lead 0.118 ns | 0.354 ns | met |
| Hold buffers | under 2% of cell area | 1.51% at most | 1.51% at most | 1.51% | met |
| TopMetal2 wide-line spacing | 5 um | 0 faults | 0 faults | 0 faults | met |
| Scan shift through every chain, unknown values after reset | intact, none | intact (12 chains), none | not run | intact, none | met in F13 |
| Block power, streaming (typical) | reported | 364.487 mW | not run | 364.537 mW | reported |
| Correlation, flow against sign-off | within 50 ps | 6 ps but the output ports (0.09 to 0.15 ns, flow pessimistic) | same, 3 ps through resized cells | | met but the output ports |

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
