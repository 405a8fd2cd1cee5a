.. ---------------------------------------------------------------------
.. recovery.rst
.. Runs C1 to C6, V1 to V12 and F13 to F15: the area recovery of release 1.3
.. ---------------------------------------------------------------------

===============================================================================
Runs C1 to C6, V1 to V12 and F13 to F15: the area recovery of release 1.3
===============================================================================

Release 1.3 recovers cell area on release 1.2's routed top (run F12) by
downsizing cells in place and removing buffers (specification 9.3), with
the function, partitions, pins, outline and clock tree unchanged. ``make
recovery`` runs it on release 1.2's routed database in the stages of
``flow/recovery/``: the correlation of its timing with sign-off's, the
sizing, the incremental routing, the routed check with the refill, the
final stage and a check of every kept change on the final layout. Every
run below started from F12's routed top (its final DEF, byte for byte),
at four threads.

Every base figure is F12's: 309,145 um2 of top standard cells, 12,718
synthesized cells, worst setup +0.341 ns in the flow's final stage and
+0.266 ns in sign-off. The band's upper edge is 401,221 um2 (66% of
607,910 um2), so more than 4,190 um2 must go; the aim is about 7,000 um2.

1 Correlation
=============

The recovery spends slack, so its timing must agree with sign-off's. The
comparison set is the 100 worst setup endpoints of each mode at the slow
corner and the 100 worst hold endpoints of each mode at the fast corner,
both by sign-off's slack, and the endpoint of the worst setup path through
every output of a size-1 or size-2 cell on over 100 fF, at the slow corner
(``flow/recovery/correlate.py``). The flow's side is
``flow/recovery/timing_dump.tcl``; sign-off's side is the per-endpoint
record of ``signoff run signoff/ftc_top_eco.toml --only timing``.
Differences are the flow's slack less sign-off's; spread is the largest
difference either way.

=====  ==========================================================  ==========  =========  ===========
Run    Flow's timing                                               Setup (ns)  Hold (ns)  Small drivers
=====  ==========================================================  ==========  =========  ===========
C1     The final stage as it stands                                0.416       0.039      0.470
C2     Sign-off's parasitics read into the flow's timer            0.235       0.035      0.275
C3     C2 with sign-off's Liberty views                            0.132       0.006      0.159
C4     The flow's extraction, capacitance times 1.12 and 0.88,     0.159       0.011      0.243
       sign-off's Liberty views
C5     Sign-off's extractor, corner scale and Liberty views,       0.091       0.001      0.154
       parasitics read before the constraints
=====  ==========================================================  ==========  =========  ===========

The table gives the widest spread over both modes. C1 and C5 are
``make recovery``'s reports ``eco_flow.rpt`` and ``eco_correlated.rpt``
(section 2); C2 to C4 were trials with the same dump and compare scripts
on the same database. C6 is the same comparison on the recovered top
(section 6).

The causes, in the order found:

- **Corner RC.** The kit's extraction rules are nominal only, and
  sign-off times the slow corner with the wire capacitance times 1.12
  (maximum RC) and the fast corner times 0.88 (minimum RC): its three
  SPEF files differ only in ``*C_UNIT``. The flow's stages extract the
  nominal rules at every corner. A wire-heavy path at the slow corner is
  thus lighter in the flow, which is the 0.22 ns of run Q17 and most of
  C1's optimism (up to +0.47 ns on paths through small drivers on long
  wires).
- **Liberty revision.** The flow reads the kit's standard-cell Liberty
  (revision 0.1.4) and sign-off the platform's copy (revision 0.1.3). The
  delay tables differ in ``a21oi``, ``a22oi``, ``o21ai``, ``nand4_1``,
  ``nor4_2``, ``dfrbpq_1`` and ``sdfrbp`` cells, by up to 29% in single
  entries. With sign-off's parasitics and the kit's views (C2) the flow
  read the monitors' accumulators, built of those cells, up to 0.235 ns
  worse; with sign-off's views (C3) every endpoint but the output ports
  agreed within 0.010 ns.
- **Extractor.** The flow's extraction and sign-off's agree on the total
  capacitance of the nets over 50 fF within 1% at the median and 4% at
  the 95th percentile, and on resistance within 0.5%, but the capacitance
  lies differently along the nets: with the corner scale and sign-off's
  views (C4), endpoints under 1 ns of slack moved by -0.097 to +0.079 ns
  (setup) and -0.073 to +0.038 ns (hold) against C3. The extraction's
  options for coupling reach (10 tracks), context depth (5), coupling
  threshold (0.1 fF) and pairs, and exact pricing, changed nothing; the
  older engine moved the spread to -0.090 to +0.061 ns. The recovery
  therefore extracts with sign-off's extractor and rules
  (``flow/recovery/extract.tcl``, on a DEF of the session's design) and
  reads the result at each corner with sign-off's capacitance scale.
- **Order of parasitics and constraints.** The port budgets are set
  against the mean clock arrival at the time the constraints are read.
  The flow's stages read the constraints before any extraction, sign-off
  after its parasitics; with the parasitics first (C5), hold agrees
  within 1 ps on both modes.

What is left, in C5, is the top's output ports alone: without them every
set agrees within 6 ps (``no port`` column of the reports). On an output
port the flow reads setup 0.09 to 0.15 ns worse than sign-off, the same
amount in each of the three trials that had sign-off's parasitics. On
``res_data[17]`` both tools have the same arrival (5.439 ns) but the flow
takes the reference register's clock arrival for the required time at
the early derate with clock reconvergence credit (1.860 ns, +0.072 ns),
and sign-off at the late derate without it (2.055 ns). The gap lies on
the safe side for the recovery, which keeps the setup margin on those
paths with more in hand than sign-off would ask, so the guard band is not
widened by it. It stays listed.

The recovery's guard bands on top of the keep margins are 0.01 ns on
setup and on hold, above the 6 ps spread left without the output ports.

2 Method
========

``make recovery`` works in these stages, each a script of tool commands
that finds its objects by query:

- **Budgets** (``flow/recovery/budget_pins.py``). The partitions' port
  budgets are judged in flat timing against the partition's mean clock
  arrival, so they cannot stand in the top's constraints as they are: an
  OpenSTA ``set_max_delay`` to a partition pin replaces the pin's own
  check and adds the capture clock's latency (seen in a trial on
  ``u_group0/cfg_addr[2]``: 0.881 ns of slack against the budget's
  0.290 ns). The budget margins of release 1.2's flat timing give, for
  each partition pin and side, the slack that the recovery may take
  there: the margin less the keep margin (0.2 ns late, 0.1 ns early), and
  none where the margin is already under it (38 of 2,032 pin sides, all
  early). The clock tree and the partitions do not change, so a pin's
  margin moves with its slack alone.
- **Rounds of sizing, routing and routed check** (``flow/recovery.mk``).
  Each round starts again from release 1.2's routed top, with the cells
  that earlier rounds put back held as they are:

  - *Sizing* (``flow/recovery/size.tcl``). The top is read with sign-off's
    Liberty views at the slow and fast corners, extracted by sign-off's
    extractor, read with the corner scale, and then constrained; the
    shift mode's hold paths are opened in the same session, as the top's
    route stage does. Hold buffers and delay cells, clock-tree cells and
    clock gates, port and scan-port buffers, tie cells, antenna diodes,
    the reset tree, fill and blocks are held, and so is every cell on a
    net whose pins span over 2,000 um or on a path already under the
    sizing's floor. The tool's power recovery downsizes cells with slack,
    with no cell allowed to grow; the floor is the keep margins plus the
    guard bands plus a routing guard (setup 0.22 ns, hold 0.115 ns). The
    extracted parasitics, which the repair replaces with estimates on the
    nets that it changes, are read back, and every change is checked: the
    resized cell's outputs keep the floor, the drivers of its inputs lose
    nothing under it, its output nets keep the route stage's 10% slew and
    load margins and the fanout limit, and no budgeted pin loses more than
    it may. A change that fails is put back, in rounds, and a change that
    saves no area too. Buffers are then taken out in trials, largest
    first, where neither net has a port, a clock or a held cell, the
    joined net keeps the fanout limit, its pins span at most 80 um and
    its antenna ratio by estimate stays under the limit less the antenna
    margin, and the joined driver keeps the floor plus a removal guard of
    0.05 ns and every budgeted pin within its allowance. Buffers that the
    tool's repair adds are taken out again. The checks run once more.
  - *Routing* (``flow/recovery/route.tcl``). The wires of the changed nets
    are destroyed, each net kept to the layers of its old wire, and the
    nets are routed incrementally; the detailed route is bounded in time
    and the nets of any marker left are routed once more, and a resized
    cell on a net of a marker that stays is put back. Antennas are
    repaired with metal bridges first and diodes for what is left.
  - *Routed check* (``flow/recovery/check.tcl``). The routed result is read
    afresh and timed as above. A resized cell whose paths miss the keep
    margins with the guard bands, or a removed buffer whose joined driver
    misses them, is put back; so are the changes on the worst paths
    through a budgeted partition pin that lost more than its allowance,
    and the changes whose nets couple to those paths' nets by 1 fF or more
    in the routed extraction (``flow/recovery/aggressors.py``). Any added
    cell other than an antenna diode stops the stage. A round that puts
    back nothing fills the free sites.

- **Final stage and verify**. The top's final stage writes the layout,
  netlist, parasitics and GDS, and ``flow/recovery/verify.tcl`` reads the
  final layout afresh and checks every kept change once more.
- **Correlation** (section 1), on release 1.2's top and on the recovered
  top, where the set adds the worst setup path through each resized cell.

A downsized cell keeps the corner of its placed box: the database's swap
keeps the origin of the orientation's transform, which moves the box of a
mirrored cell by the width difference, so every swap puts the box back.

3 Runs
======

Each run is a full recovery from F12's routed top with the settings
given; areas are the top's standard cells, the diodes included.

=====  =====================================================  ===========  =======  =======  ======
Run    Change                                                 Area (um2)   Resized  Removed  Util.
=====  =====================================================  ===========  =======  =======  ======
V1     Downsizing, buffer removal under the antenna estimate  300,786 (1)  955      391      n/a
V2     Removal only where the joined pins span 20 um          303,587 (1)  n/a      40       n/a
V3     Cells on nets spanning over 150 um held                306,801 (1)  n/a      26       n/a
V4     Span 600 um, rerouted nets kept to their layers        304,611 (1)  n/a      37       n/a
V5     Routing guard 0.03 / 0.02 ns, parasitics read back,    304,658 (1)  n/a      39       n/a
       rounds from the sized database
V6     Placed boxes put back after each swap                  305,463      711      39       66.08%
V7     Span 2,000 um, routing guard 0.02 / 0.01 ns, removal   n/a          n/a      n/a      n/a
       span 40 um
V8     Rounds from the start, with put-back cells held        305,229      698      69       66.05%
V9     Routing guard 0.01 / 0.005 ns, removal span 80 um      304,616      665      167      65.94%
V10    Routed check also puts back what slows any endpoint    n/a          n/a      n/a      n/a
       under the margins, and the coupled changes
V11    Routed check puts back the changes on budgeted pins'   n/a          n/a      n/a      n/a
       paths and those coupled to them; removal trials
       judge the budgets
V12    V11 with the buffers that the tool's repair adds       304,834      663      165      65.98%
       taken out
=====  =====================================================  ===========  =======  =======  ======

(1) after the sizing, before routing.

What each run decided:

- **V1.** The sizing saved 8,359 um2, but the routed check, run in the
  routing session, put back 251 cells. A session of its own on the same
  routed layout read one of the failing paths 1.5 ns better (+0.135
  against -1.385 ns), so every check after routing reads the layout
  afresh.
- **V2.** With removal limited to joined pins within 20 um, the fresh
  routed check still put back 375 cells. The worst path (-1.138 ns) had a
  980 fF net, rerouted by the incremental router on lower layers, whose
  wire took 2.45 ns.
- **V3.** Holding every cell on a net whose pins span over 150 um left
  only 2,344 um2. Cells put back by growing them again on the routed
  layout overlapped the antenna diodes that the routing had placed in the
  freed sites, and the placement check failed.
- **V4.** Nets routed again keep the layers of their old wires, and the
  span went to 600 um: 4,534 um2 at the sizing, but 147 cells put back,
  52 of them on paths below 0 ns, and the routing after the put-back
  chased one marker.
- **V5.** A routing guard on the sizing and the extracted parasitics read
  back after the repair changed little (136 put back): the slack that the
  routing takes is the wires' coupling, not the sizing's estimate. Put-back
  cells now return to their start size on the sized database and the
  round routes again; the second round's detailed route then chased one
  marker for over ten minutes. Its cause was the database's master swap,
  which moved a mirrored buffer's box over its neighbour.
- **V6.** With the box put back after every swap, the rounds converged in
  three (140 and 15 cells put back): 3,682 um2 recovered, 66.08%, just
  outside the band; verify found no miss.
- **V7.** With the routing guard at 0.02 / 0.01 ns the tool's power
  recovery took itself back whole, since the top's worst path, an output
  port at +0.203 ns in the flow (+0.293 ns in sign-off), lost 1 ps. Cells
  on paths already under the floor are now held, and the repair aims just
  under the start's worst slack, with the checks holding every change to
  the floor. Removed buffers whose joined drivers missed after routing had
  no way back, so each round now sizes the start again with the put-back
  cells held.
- **V8.** Converged in five rounds (172, 67, 17 and 9 put back): 305,229
  um2, 66.05%.
- **V9.** A lower routing guard and removal up to 80 um: 203 buffers
  taken out in the first round, 167 kept. The rounds put back 180 cells
  and 35 buffers, then 87 and 1, 29 and 2, 6 and 4, 5 and 3, 9 and 1, 1
  and none, and the eighth round none:
  converged in the eighth round at 304,616 um2 (4,529 um2 recovered),
  65.94%, with two antenna diodes added. Verify found no miss among 832
  changes; sign-off's timing (``--only timing``) gave +0.105 ns setup and
  +0.074 ns hold. Its layout is release run F13's (section 4), whose own
  port-budget check failed: the partitions' ``adc_*`` late budget lost
  0.66 ns at ``u_group2/adc_data[11]`` (margin -0.111 ns), where a removed
  buffer and the coupling of rerouted nets slowed the path. Neither the
  removal trials nor the routed check judged the budgets.
- **V10.** The routed check also put back the changes on the worst paths
  to any endpoint that fell under the keep margins and lost more than
  5 ps, and the changes coupled to those paths: the first round put back
  391 cells and 116 buffers, and the fifth round stood at 306,597 um2,
  outside the band; stopped.
- **V11.** The routed check judges the budgeted pins alone (the changes on
  their worst paths and those coupled to them), and the removal trials
  keep every budgeted pin within its allowance. The fifth round's check
  stopped on eight buffers that the tool's power recovery had added.
- **V12.** The sizing takes out buffers that the repair adds. The rounds
  put back 183 cells and 35 buffers, then 99 and 2, 21, 7 and 3, 3, 2, 7
  and 2, 3, and the ninth round none: 304,834 um2 (4,311 um2 recovered,
  65.98%), no cell added (the antennas cured by ten metal bridges), no
  cell moved. Verify found no miss among 828 changes, and every own check
  passed: flat timing +0.056 ns, port budgets +0.066 ns, utilization
  66.0%, insertion 2.371 ns, skew 0.373 ns, hold buffers 1.51%. The
  budgeted pins that its last check found losing lost at most a few
  picoseconds, on pins without allowance, with no change on their paths
  and none coupled to them. Sign-off's timing gave the slacks of
  section 5. This is release 1.3's recovery: CI on ``f9eea8b`` and
  ``21d821b`` and the release runs F14 and F15 repeated it to the same
  final DEF byte for byte; ``make recovery`` allows 14 rounds.

The 20 budgeted pins that V12's last check found losing lost at most 4 ps
each, all on the early side of pins without allowance.

4 Release runs F13 to F15
=========================

Each release run ran ``make signoff SIGNOFF_RECORD=--record`` and then
``make -j 2 handoff`` from a clean checkout with an empty build folder, at
four threads, and rebuilt the partition, release 1.1's top and release
1.2's ECO top to F12's layouts (final DEFs equal byte for byte).

- **F13** (commit ``dbbab25``) built the recovery to run V9's layout.
  Sign-off gave SIGNOFF PASS on all four: ``ftc_group`` (29 checks),
  release 1.1's top (30), the ECO top (31) and the recovered top (31; 665
  resized, 167 removed, 0 moved, 0 counted as added: sign-off leaves the
  two antenna diodes out of that figure). The own checks on the three tops
  and the simulations passed but one: the port budgets of the recovered
  top (``adc_*`` late, margin -0.111 ns at ``u_group2/adc_data[11]``), so
  ``make signoff`` ended with "signoff: 12 passed, 1 failed" after 105
  minutes. ``make -j 2 handoff`` passed in 21 minutes. Release 1.3 was
  not signed off by F13.
- **F14** (commit ``7e5198e``) built the recovery to V12's layout (final
  DEF byte for byte, verify 828 changes, no miss). SIGNOFF PASS on all
  four (29, 30, 31, 31), every own check and simulation passed: "signoff:
  13 passed, 0 failed" after 98.9 minutes; ``make -j 2 handoff`` passed in
  19.7 minutes. The later commit ``21d821b`` merged repeated code of the
  recovery's stages and changed one branch of its antenna rounds (where
  the route after the metal bridges leaves routing markers, the round ends
  and puts back the resized cells on their nets instead of adding diodes
  and routing once more; where it leaves neither faults nor markers, no
  second route), so F14 is not the run of the release commit; F15's
  rounds came out the same as F14's.
- **F15** (commit ``731df46``, the release commit: ``21d821b`` and the
  redrawn picture) built the recovery to V12's layout again, in nine
  rounds. SIGNOFF PASS on all four (29, 30, 31, 31); the recovered top
  passed the frozen comparison with release 1.2's routed top (663
  resized, 165 removed, 0 moved, 0 added, 3,012 nets rerouted by
  sign-off's count), DRC, LVS, antenna, IR (0.286%), equivalence with the
  patched synthesis, the patched bench and gate-level simulation,
  coverage (99.41% of lines, 99.57% of branches) and mutants (29 of 30).
  The own checks on the three tops and the simulations passed: "signoff:
  13 passed, 0 failed" after 89.9 minutes. ``make -j 2 handoff``
  then passed in 20.3 minutes: 26 views from the recovered top and the
  partition, the stricter antenna deck with no marker on the merged
  recovered top, and its density (Activ 33.04%, Metal1 to Metal5 13.42% to
  28.57%, TopMetal1 and TopMetal2 21.15% and 22.37%). ``runs/signoff.csv``
  holds F15's records.

Summary lines of F15's ``make signoff`` (the four sign-offs, the own
checks on the recovered top, and the end):

::

    SIGNOFF PASS ftc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ftc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ftc_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS ftc_top_recovery: 31 passed; not applicable: rebuilt, faults, record
    flat_timing: PASS, worst slack +0.056 ns over 4 sessions, 0 misses, 0 not listed
    port_budgets: PASS, worst margin +0.066 ns, 0 misses, 0 not listed
    taps: PASS, tap spread 0.6 ps, 0 misses, 0 not listed
    insertion_delay: PASS, insertion delay 2.371 ns, 0 misses, 0 not listed
    skew: PASS, core_clk skew 0.373 ns, SRAM lead 0.118 ns over 4 sessions, 0 misses, 0 not listed
    hold_buffers: PASS, hold buffering 1.51% at most, 4 partition copies, 0 misses, 0 not listed
    tm2_spacing: PASS, 0 TM2.bR faults, 0 misses, 0 not listed
    check_floorplan: utilization 66.0%: 304834 um2 of cells and 96267 um2 of SRAM over 607910 um2, ...
    check_floorplan: PASS, top level, 0 misses, 0 not listed
    signoff: 13 passed, 0 failed

5 Results
=========

Worst slack by mode and corner (ns), sign-off's timing, setup / hold:

===============  ==================  ==================  ==================
Mode, corner     F12 (ECO top)       F13 (V9's layout)   F15 (V12's layout)
===============  ==================  ==================  ==================
func, slow       +0.266 / +0.275     +0.105 / +0.275     +0.140 / +0.276
func, typical    +1.792 / +0.165     +1.634 / +0.165     +1.568 / +0.164
func, fast       +2.300 / +0.083     +2.205 / +0.084     +2.166 / +0.084
shift, slow      +4.386 / +0.251     +3.985 / +0.251     +3.987 / +0.251
shift, typical   +5.312 / +0.146     +5.080 / +0.138     +5.081 / +0.138
shift, fast      +5.825 / +0.075     +5.686 / +0.074     +5.686 / +0.074
===============  ==================  ==================  ==================

Every figure is its release run's sign-off of the top. The worst setup
paths of the recovered top, ``u_aligner.read_pointer[7]`` (+0.316 ns in
F12) and ``u_host_core.return_rdata[7]`` (+0.166 ns in F15), pass through
no changed cell: their nets kept their wires, and the coupling of rerouted
neighbours raised their capacitance by up to 40% (the Q net of
``u_regfile.delay[1]`` from 49.6 to 63.9 fF at nominal, its resistance
unchanged). The keep rule does not cover them (run V10).

Other figures, F12 / F13 / F15:

- Top standard cells 309,145 / 304,616 / 304,834 um2; routed utilization
  66.7% / 65.9% / 65.98% (of 607,910 um2; the band ends at 66%).
- Resized by type in F15 (count, area before and after, um2):
  ``sdfrbpq_2`` to ``_1`` 55, 3,592.5 to 3,492.7; ``buf_2`` to ``buf_1``
  229, 2,077.5 to 1,662.0; ``buf_8`` to ``buf_4`` 31, 731.2 to 450.0;
  ``buf_4`` to ``buf_2`` 34, 493.5 to 308.4; ``buf_8`` to ``buf_1`` 21,
  495.3 to 152.4; ``buf_4`` to ``buf_1`` 29, 420.9 to 210.5; ``inv_2`` to
  ``inv_1`` 57, 413.7 to 310.3; ``nand2_2`` to ``nand2_1`` 36, 391.9 to
  261.3; ``a21oi_2`` to ``a21oi_1`` 23, 333.8 to 208.7; and 175 cells of
  22 other kinds; 663 cells in all, 11,360.0 to 8,411.6 um2. Removed: 160
  ``buf_1``, two ``buf_16``, two ``buf_2`` and one ``buf_8``, 1,293.7 um2.
  The full lists are in ``build/recovery/reports/size_changes.rpt``.
- Nets routed again: 1,452 distinct nets by the last round of F15's
  recovery (``route_summary.rpt``; its log's 1,518 counts a net once for
  each change on it); sign-off counts 3,061 rerouted nets on F13's layout
  and 3,012 on F15's, the router's neighbours included.
- Flat timing, both levels: +0.059 / +0.018 / +0.056 ns; port budgets
  +0.067 / -0.111 / +0.066 ns.
- Block power while streaming (typical, the workload's figure window):
  364.537 mW in F12, 364.487 mW in F13 and 364.469 mW in F15. In F15 the
  top's own cells drew 41.70 mW of it (clock network 8.50, registers
  21.17, logic 12.03 mW) and the partitions and SRAMs 322.76 mW.
- Static IR drop of the top 0.284% / 0.286% / 0.286%.
- Insertion delay 2.353 / 2.369 / 2.371 ns; skew 0.354 / 0.368 / 0.373 ns;
  hold buffers 1.51% at most in all three.

6 Correlation after the recovery
================================

The recovery's timing against sign-off's on the recovered top
(``recovery_correlated.rpt``, with the paths through the resized cells),
on V9's layout, the one F13 signed off, and in run C6 on V12's, the one
F15 signs off: ``make recovery-correlation`` at commit ``21d821b``, whose
recovery rebuilt V12's final DEF byte for byte, with sign-off's side from
``signoff run signoff/ftc_top_recovery.toml --only timing`` on it.

=======================================================  =============  ===============  ===============
Set                                                      Ends V9/V12    Spread V9        Spread V12
                                                                        (no port)        (no port)
=======================================================  =============  ===============  ===============
func setup, slow, 100 worst                              100 / 100      0.088 (0.003)    0.091 (0.004)
func hold, fast, 100 worst                               100 / 100      0.002 (0.002)    0.001 (0.001)
func setup, slow, through small drivers on over 100 fF   539 / 539      0.089 (0.006)    0.092 (0.006)
func setup, slow, through the resized cells' outputs     216 / 228      0.003 (0.003)    0.006 (0.006)
shift setup, slow, 100 worst                             100 / 100      0.003 (0.003)    0.001 (0.001)
shift hold, fast, 100 worst                              100 / 100      0.002 (0.002)    0.001 (0.001)
shift setup, slow, through small drivers on over 100 fF  564 / 565      0.151 (0.006)    0.154 (0.006)
shift setup, slow, through the resized cells' outputs    215 / 228      0.122 (0.003)    0.147 (0.006)
=======================================================  =============  ===============  ===============

Without the output ports, every set agrees within 6 ps on both layouts;
the output ports keep the gap of section 1 (the flow 0.09 to 0.15 ns
pessimistic), on the safe side. On V12's layout the paths through the
resized cells agree within 6 ps in both modes once the output ports are
left out.

7 Not done or not met
=====================

- 4,311 um2 recovered against the 7,000 aimed at; the recovered top
  stands 120 um2 inside the band's edge (section 3).
- Two paths through no change lost setup margin to coupling (section 5).
- The output ports' correlation gap of section 1 is listed and not added
  to the guard bands, since the flow reads them pessimistic.
- The timing views of the recovered top were not compared with flat
  timing; the top's slow view gives ``core_clk`` a minimum period of
  6.592 ns against 6.666 ns (``runs/handoff.rst``).
