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

The picture shows the routed top of release 1.4 (run F16's layout): the
four partitions in their 2 x 2 array reaching the die's east and west
edges, the south strip with the sample inputs, the monitors of tracks 0 to
3 and 12 to 15 and the aligner SRAM at its east end, the north strip with
the other monitors, the output registers, the host logic, the AHB slave
and the rail flags, and the TopMetal1 wires that cross the array between
the strips. It is drawn from the ECO's final DEF by `make top-picture`.
The placed top and the routed partition are in `doc/img/`.

## Status

**Release 1.4** (the AHB slave's answer on a bus with several slaves, as
an ECO on release 1.3's routed top, with flat timing and the partition's
views at sign-off's corners) is commit `14eb42c`, **signed off** by its
release run F16: `make signoff SIGNOFF_RECORD=--record` and then `make -j 2
handoff` from a clean checkout of that commit, with an empty build folder,
at `THREADS=4`. The partition (29 checks) and release 1.4's top (31 checks,
its frozen comparison with release 1.3's routed top and its goals among
them) gave **SIGNOFF PASS**. Every own check passed but one, the top's
utilization, which stands at 66.01%, 79 um2 over the band's edge, and is
listed in `signoff/pending`; the simulations, the flag register assertion
and the shared-bus check passed ("signoff: 7 passed, 0 failed"). `make
handoff` wrote and checked the 26 views from release 1.4's top. The
figures below are F16's unless they name another run; runs and figures are
in `runs/ahb.rst`, the views in `runs/handoff.rst`.

Release 1.3 (commit `731df46`, run F15, `runs/recovery.rst`), release 1.2
(commit `d4bfd18`, run F12, `runs/eco.rst`) and release 1.1 (commit
`e632f18`, run F7) stay signed off at their commits. Release 1.4's build
rebuilds their routed tops on the way, and in F16 the recovered top's
final DEF equals F15's byte for byte. `make signoff-earlier` signs them
off again with their releases' configurations. F16 did not run it; a
local build at `af4ad05`, with the same final DEFs, gave SIGNOFF PASS for
all three ("signoff-earlier: 3 passed, 0 failed").

Closed:

- The AHB slave answers every transfer that the bus accepts after a
  fabric reset and in the first cycle of its ERROR response (interface
  specification, section 4). On a bus with another slave, a transfer in
  the first ERROR cycle after a fabric reset had ended in one cycle with
  ERROR and an IDLE there had got ERROR. The bench now models a bus with a
  second slave, and its fabric reset case drives a write, a read and an
  IDLE in the first ERROR cycle and in the cycle after the release; it
  fails on release 1.3's RTL with seven mismatches and passes on release
  1.4's (`make ahb-bus-check` runs both). The RTL and bench changes are
  patches in `eco/ahb/`, applied after release 1.2's.
- The ECO (`make ahb`, `flow/ahb.mk`): release 1.2's ECO stages on release
  1.3's routed top, which place and route the slave's 20 changed register
  cones (67 new cells, 49 removed, 5 repair buffers), then six drivers of
  long wires one size up, three of them grown by 0.48 um into fill. The
  frozen comparison with release 1.3's routed top passed (ports, pins,
  order, outline, placement, clock tree, TopMetal2), with the removed cells
  and the three grown drivers listed.
- Flat timing and the port budget check now run in both modes at the
  slow, typical and fast corners, on each level's parasitics as sign-off
  extracts them (the kit's nominal rules on the DEF, capacitance times
  1.12 at the slow corner and 0.88 at the fast) and sign-off's Liberty. On
  release 1.3's top they found flat timing at -0.014 ns and four port
  budgets short by up to 0.192 ns, where the nominal sessions had +0.056
  and +0.066 ns (`runs/ahb.rst`, section 3); the six drivers close them on
  release 1.4's top: flat timing +0.074 ns, worst budget margin +0.066 ns.
- The partition's timing views that release 1.4's sign-off reads, and the
  hand-off's timing views of both levels, are written one corner a session
  from the same parasitics and Liberty, and the hand-off's parasitics are
  those files (the top's sum to sign-off's wire capacitance). Their minimum
  periods of `core_clk` are 6.567, 3.963 and 2.615 ns for the partition
  and 6.529, 4.392 and 3.223 ns for the top at the slow, typical and fast
  corners, so the block's limit at the slow corner is the partition's,
  99 ps inside the 6.666 ns period.
- Sign-off of release 1.4's top (F16): DRC, LVS, antenna, IR (0.286%),
  equivalence with the patched synthesis, the patched bench on the
  netlist, coverage (99.42% of lines, 99.57% of branches) and mutants (29
  of 30). The own checks passed on it but the utilization: taps 1.2 ps,
  insertion 2.378 ns, skew 0.390 ns, hold buffers 1.51%, TopMetal2
  spacing, the scan shift through every chain and the unknown-value
  simulation.
- The hand-off (F16, `make -j 2 handoff`): 26 views from release 1.4's top
  and the partition, checked, with no marker of the stricter antenna deck
  on the merged top.
- The whole-run power is now taken on release 1.4's top: 288.36 mW.
- CI (`.ci/run`, clean clone, empty home folder) passed on `14eb42c`, the
  release commit, in 16 minutes while F16 shared the machine ("ci: 10
  passed, 0 failed"), with release 1.4's ECO through its final stage, its
  early check, equivalence proof and shared-bus check beside the earlier
  levels. It passed again on `78f242e`, which adds F16's records and these
  documents, in 19 minutes, and on `1d48def`, which lists the recovered
  top's misses at sign-off's corners, in 16 minutes, each with the machine
  to itself.

Open:

- The top's utilization: 66.01% routed (401,300 of 607,910 um2), 79 um2
  over 64% within 2 points. Release 1.3 stood 120 um2 inside the band, and
  the ECO adds 199 um2 (`signoff/pending`).
- The far filter has 4 taps per writer against the planned 8
  (`FAR_TAPS`, specification, section 14). The value 4 brought the
  partition nearest the estimate of 21,000 cells, which is no limit; trial
  synthesis at 8 taps gave 36,689 partition cells, within what the machine
  signs off (`runs/sizing.rst`). Rebuilding at 8 taps means a new layout of
  both levels.
- Two setup paths through no changed cell of the recovery keep the margin
  that the coupling of its rerouted nets left: `u_aligner.read_pointer[7]`
  at +0.138 ns and `u_host_core.return_rdata[7]` at +0.168 ns, at the slow
  corner.
- No metal or active fill: the kit's density deck on the merged top gives
  Activ, Metal1 to Metal5 and TopMetal1 and TopMetal2 under their minimum
  densities (`runs/handoff.rst`), left to the chip's fill (integration
  notes, section 9).
- The flags' clock gate hangs on a net one level above the leaves, since
  every leaf near the flags drives the library's limit of eight registers.
- No constraint file limits the slew on clock paths, so the own clock-slew
  check finds no limit to judge and says so; sign-off's clock check gives
  107.6 ps.
- Release 1.1's weaknesses stand: 82 nets with wires in the die's margins
  beside the array, and the mutants that no legal input shows.

Targets against release 1.4's top of F16 are given below beside release
1.3's recovered top (F15). Flat timing, the budgets, taps, insertion delay
and skew of F16 are at sign-off's corners; F15's were on the flow's nominal
parasitics, and its top at sign-off's corners gives flat timing -0.014 ns
and budgets -0.192 ns (`runs/ahb.rst`, section 3).

| Target | Limit | Release 1.4 (F16) | Release 1.3 (F15) | State |
|---|---|---|---|---|
| Residuals per core cycle | at least 16 | 16 (bench `workload`) | 16 | met |
| Latency, sample to residual | at most 9 cycles | 6 cycles | 6 cycles | met |
| Far-filter taps per writer | planned 8, 2 to 12 | 4 | 4 | missed |
| Sign-off of the delivered top | SIGNOFF PASS | PASS, 31 checks | PASS, 31 checks | met |
| Setup slack, functional, slow / typical / fast | at least 0 | +0.138 / +1.567 / +2.165 ns | +0.140 / +1.568 / +2.166 ns | met |
| Hold slack, functional, slow / typical / fast | at least 0 | +0.275 / +0.164 / +0.084 ns | +0.276 / +0.164 / +0.084 ns | met |
| Setup slack, shift, slow / typical / fast | at least 0 | +4.023 / +5.106 / +5.700 ns | +3.987 / +5.081 / +5.686 ns | met |
| Hold slack, shift, slow / typical / fast | at least 0 | +0.250 / +0.139 / +0.074 ns | +0.251 / +0.138 / +0.074 ns | met |
| Frozen comparison with the release before | unchanged but the listed cells | passes: 73 added, 49 removed, 6 resized, 3 moved | passes | met |
| Added and moved cells (goals) | at most 134 and 3 | 73 and 3 | 0 and 0 | met |
| Router, DRC and antenna violations | none | 0, 0 and 0 | 0, 0 and 0 | met |
| Die area (goal) | at most 5.9 mm2 | 5.701 mm2 (outline unchanged) | 5.701 mm2 | met |
| Utilization, top | 64% within 2 points | 66.01% (305,033 um2 of cells) | 65.98% (304,834 um2) | missed, listed |
| Flat timing, both levels | at least 0 | +0.074 ns | +0.056 ns (nominal) | met |
| Partition port budgets in flat timing | met | worst margin +0.066 ns | +0.066 ns (nominal) | met |
| Minimum period of `core_clk`, timing views, slow | at most 6.666 ns | 6.567 ns (partition) | 6.592 ns (top, nominal) | met |
| Tap arrivals | within 80 ps | 1.2 ps | 0.6 ps | met |
| Insertion delay | at most 5.1 ns | 2.378 ns | 2.371 ns | met |
| Skew over every flip-flop and SRAM clock pin | at most 0.7 ns | 0.390 ns; SRAM lead 0.129 ns | 0.373 ns | met |
| Hold buffers | under 2% of cell area | 1.51% at most | 1.51% | met |
| Static IR drop, top | within its share (1.0%) | 0.286% | 0.286% | met |
| TopMetal2 wide-line spacing | 5 um | 0 faults | 0 faults | met |
| Scan shift through every chain, unknown values after reset | intact, none | intact (12 chains), none | intact, none | met |
| Block power, streaming (typical) | reported | 364.469 mW | 364.469 mW | reported |
| Block power, whole run (typical) | reported | 288.36 mW | not run on this top | reported |

Release 1.4 keeps release 1.3's layout but the ECO's cells and nets, and
release 1.2's RTL, model and bench but the patches of `eco/ahb/`. `make
ahb` works on release 1.3's routed database (`flow/ahb/`), with release
1.2's ECO stages (`flow/eco/`), which list the changed registers by the
equivalence check of the two synthesized netlists, pair the patched gates
with the routed netlist by function, and place, repair and route only the
new cells, with every kept cell locked. Release 1.3's `make recovery`
works on release 1.2's routed database (`flow/recovery/`), and release
1.2's `make eco` on release 1.1's (`flow/eco/`, patches in `eco/`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-exact Python reference model and the case generator |
| `tb/`, `tests/cases/` | Self-checking testbench and its generated cases |
| `constraints/` | SDC of both levels, one file per mode |
| `flow/` | Floorplan, power grid, scan, placement and later stages, by level, the ECO stages in `flow/eco/`, the area recovery in `flow/recovery/` and release 1.4's ECO settings and resize stage in `flow/ahb/` |
| `eco/` | Release 1.2's patches of the RTL, model and bench and its design description, and release 1.4's in `eco/ahb/` |
| `scripts/` | Project checks and the layout picture |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, design review, verification plan, integration notes and release notes |
| `runs/` | Run table and records |
| `tools/` | Tool command lines, the synthesis script and tool versions |

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in
`tools/README.rst`, and the sign-off command `signoff`, which judges every
level. `build/` may be a link to a scratch disk.

| Command | Result |
|---|---|
| `make ci` | The test command: bench, coverage and mutants at both levels and on both patched copies, both levels, the rail-flag ECO, the area recovery and the AHB ECO through detailed routing at full size, negative stage slack, router and antenna violations and unrouted nets, the early constraint check of each placed level, of both placed ECOs and of the sized recovery, the recovery's verify stage, the floorplan check, the equivalence of each netlist with its RTL (the ECOs' and the recovery's with the patched RTL), the flag register assertion, the shared-bus check, and the scan shift and unknown-value simulations |
| `make signoff` | Sign-off of the partition and release 1.4's top, the own checks and simulations on release 1.4's top, the flag register assertion, the shared-bus check and the whole-run power |
| `make signoff-earlier` | Sign-off of release 1.1's top, the rail-flag ECO top and the recovered top with their releases' configurations |
| `make handoff` | The views of the partition and of release 1.4's top for chip integration in `build/handoff/`, checked, with the top's tap report, the stricter antenna deck on its merged GDS and its density report (integration notes, section 10) |
| `make ahb` | The AHB response ECO on release 1.3's routed top, in `build/ahb/` |
| `make ahb-bus-check` | The fabric reset case with its shared-bus transfers on the patched RTL, and on a copy with release 1.3's slave, which must fail |
| `make group-signoff-views` | The partition's timing views on sign-off's parasitics and Liberty, which release 1.4's sign-off and the hand-off take |
| `make eco` | The rail-flag ECO on release 1.1's routed top, in `build/eco/` |
| `make recovery` | The area recovery on release 1.2's routed top, its verify stage and the correlation reports, in `build/recovery/` |
| `make signoff-recovery` | Sign-off and own checks of the recovered top alone; the own checks, now at sign-off's corners, miss flat timing and four port budgets there, listed in `signoff/pending` (`runs/ahb.rst`, section 3) |
| `make eco-rail-check` | The flag register assertion on the patched RTL, and its failing copy |
| `make group-views` | `ftc_group` routed, with its GDS, abstract and the flow's timing views |
| `make top-final` | `ftc_top` routed, with its merged GDS |
| `make top-picture` | The picture of release 1.4's routed top in `doc/img/` |
| `make power-average` | The whole-run power of the partition and of release 1.4's top, beside the signed-off power of the workload's figure window |
| `make cell-count` | Cell counts of both levels |
| `python3 model/make_cases.py` | Regenerates the bench cases from the model |

`.ci/run` installs what it needs and runs `make ci`. `make signoff` signs
off the partition, then release 1.4's top, then runs the own checks, the
simulations on the routed netlists, the flag register assertion, the
shared-bus check and the whole-run power. After a change that moves the
main figures, `make signoff SIGNOFF_RECORD=--record` renews
`runs/signoff.csv`. The tools and which step each runs are listed in
`tools/README.rst`.
