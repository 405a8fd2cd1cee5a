.. ---------------------------------------------------------------------
.. closure.rst
.. Runs E1 to E12 and F4 to F6: clock balance, resets and closure
.. ---------------------------------------------------------------------

==========================================================
Runs E1 to E12: clock balance, partition resets, closure
==========================================================

These runs took the redesigned floorplan of run F1 from its sign-off misses
to the release layout. Each was a full build of both levels in a build
folder of its own, from the committed flow with the change named, at four
threads; the figures are the flow's reports and the project's own checks
(``make own-checks``) on the routed layouts. Slacks are at the slow corner
for setup and the fast corner for hold. Section 6 records the sign-off runs
F4 to F6.

1 Clock gates at their registers (E1)
=====================================

F1's routed top carried 3,473 hold buffers (9.17% of its cell area) and a
block skew of 1.03 ns. The tree builder's log of F2 and F3, which share F1's
clock tree, gave the cause: the sixteen gated accumulator branches of the
monitors had latencies of 337 to 967 ps behind their gates, with 420 to
3,148 um of wire for 34 registers each. Ten of the sixteen clock gates had
been placed in the south strip (at y = 166 to 189 um), over 2 mm from their
registers in the north strip (y = 2,426 to 2,582 um), and their gated
trees crossed the die. The failing hold ends of F3 were the accumulators'
data inputs (``u_monitor.g_track[10].accumulator[21]``, -0.910 ns after
2,043 hold buffers).

Fix: after global placement each clock gate goes to the middle of the
registers that it clocks (``flow/top/place.tcl``).

=============================  ==================  ==================
Figure                         F3 (F1's tree)      E1
=============================  ==================  ==================
Gated branch latency           337 to 967 ps       347 to 458 ps
Gated branch wire              420 to 3,148 um     468 to 1,185 um
Top cells, routed              21,817              17,656
Routed top, setup / hold       +0.124 / -0.445 ns  +0.508 / +0.095 ns
Top register skew (flow)       1.394 ns            0.738 ns
=============================  ==================  ==================

E1's skew then came from the other side: the earliest registers were the
south strip's. By the clock tree stage's estimate, the south strip's 415
sinks had a mean arrival of 1.56 ns and the north strip's 1,222 sinks and
the 544 gated registers 2.01 and 2.03 ns. Each strip's tree is built from
its own root, and the south strip, with a fifth of the registers over
less wire, is 0.45 ns faster.

2 Strip balance and the partition outline (E2)
==============================================

Fix: pads at the early strip's root delay it until the two strips' mean
arrivals are within 0.08 ns (``flow/top/cts.tcl``), ahead of the balance of
the top against the partitions. E2 also sized the partition with a growth
of 1.085 in place of 1.10: F1 had placed it at 59.6%, outside the 2-point
band of the floorplan check (section 5).

=============================  ==============  ==============
Figure (own checks)            H17             E2
=============================  ==============  ==============
Block skew, both levels        1.030 ns        0.256 ns
Hold buffering, top            9.17%           0.90%
Hold buffering, all            2.90%           1.86%
Hold buffering, partition      1.8%            2.00% (miss)
Flat timing, worst             +0.033 ns       +0.077 ns
Sign-off ``slack``, top        n/a             +0.328 / +0.095 ns
Sign-off ``electrical``, top   failed (F1)     passed
=============================  ==============  ==============

The links' plain wires needed no detour once the clock was balanced: E2
kept every diode out of the rows under hard blockages (the fix that F2 had
taken back) and its top's sign-off ``electrical`` check passed.

E2 left two classes. The partition's hold buffering was 2.00% (9,232 of
460,772 um2): its repair on extracted wires, with the clock tree stage's
0.10 ns margin, had added 174 buffers to ends that stood at 0.063 ns and
more. And the flat budget check missed four groups, because the top's
clock had moved against H17, whose flat timing the budgets came from:

::

    port_budget_func_output_all_late_slow: ... u_group1/scan_out[0] ... outside takes +2.107 ns of +2.000 ns (miss)
    port_budget_func_input_core_rst_n_early_fast: ... outside leaves +0.022 ns of +0.100 ns (miss)
    port_budget_func_input_wr_early_fast: ... outside leaves +0.079 ns of +0.100 ns (miss)
    port_budget_shift_output_scan_out_late_slow: ... outside takes +12.590 ns of +12.200 ns (miss)

3 Hold margin, budgets and the partition's tree (E3 to E6)
==========================================================

Fixes: the partition's repair on extracted wires works to 0.07 ns, which
leaves about 0.04 ns at sign-off (F1 read hold 0.03 ns below the flow);
and the four budgets were re-derived by the rule of the specification,
section 13 (minima 0.0 and -0.1 ns, scan-output maxima 2.5 and 12.9 ns).

The first pass of E3 brought a new fault: the partition's routed skew rose
from 0.08 to 0.25 ns (0.09 ns estimated at its clock tree stage), and one
SRAM's lead over its latest register reached 0.200 ns, the limit. The
timing-driven tree had changed shape with the budgets: four levels, with
a root net of 2,180 um over six loads, whose routed delays strayed from the
estimate. Three partition builds from the same inputs tried the tree
builder's bounds:

=====  =====================================  =============  ===========  =========  ========
Run    Tree                                   Routed skew    Insertion    Setup      Hold buf
=====  =====================================  =============  ===========  =========  ========
E3     timing-driven, max skew 0.15 ns        0.246 ns       1.010 ns     +0.318 ns  1.83%
E4     timing-driven, max skew 0.08 ns        0.160 ns       1.051 ns     +0.347 ns  1.76%
E5     without data timing, 0.15 ns           0.100 ns       1.373 ns     +0.378 ns  1.74%
E6     timing-driven, 200 um between cells    0.107 ns       1.972 ns     +0.200 ns  1.82%
=====  =====================================  =============  ===========  =========  ========

E5's tree is balanced whatever the budgets, keeps setup and has the least
hold buffering; the 0.36 ns more insertion is far inside the 5.1 ns limit.
It was taken (``flow/group/cts.tcl``).

The same pass missed the reset's maximum: ``u_group2/core_rst_n`` arrived
1.903 ns after the mean clock against 1.6 ns. The four partition reset
registers of the RTL, one per partition, had all been placed beside the
reset synchronizer in the south strip (x = 1,055 to 1,128 um, y = 121 to
163 um), so the northern partitions' resets crossed the die after the
register. Fix: each goes beside its partition's ``core_rst_n`` pin after
global placement, with any buffer placed after it (``flow/top/place.tcl``).

The second pass showed a fault of the strip balance itself: its loop over
the strip roots reused the variable of the H-tree's root, so the next
balance step padded the north strip's root in place of the H-tree's root,
and the south strip stood 0.6 ns early (top skew 0.790 ns, flat hold
-0.002 ns, seven budget misses). Fix: the loop has a variable of its own.
The third pass is E3 as committed:

==============================  ====================  ====================
Figure                          E2                    E3
==============================  ====================  ====================
Routed top, setup / hold        +0.324 / +0.079 ns    +0.416 / +0.096 ns
Routed partition, setup / hold  +0.117 / +0.136 ns    +0.378 / +0.085 ns
Partition skew, routed          0.080 ns              0.100 ns
Flat timing, worst              +0.077 ns             +0.094 ns
Port budgets, worst margin      -0.390 ns             +0.031 ns
Block skew, both levels         0.256 ns              0.207 ns
SRAM lead, worst                0.066 ns              0.083 ns
Tap spread / insertion          0.2 ps / 2.21 ns      0.2 ps / 2.38 ns
Hold buffering part./top/all    2.00 / 0.90 / 1.86%   1.74 / 1.28 / 1.68%
Top cells / cell area           17,485 / 283,623 um2  17,762 / 285,832 um2
==============================  ====================  ====================

4 Centre rows out of the keep-outs (E7 to E11)
==============================================

The centre rows at the channel crossing stood 2 um from u_group1 and
u_group2, inside their 8 um keep-outs, because the H-tree's arm and root
buffers (12 um each) stood side by side in one row. In E7 the rows keep
the keep-outs (23.52 um wide), and the arm and the root each take the
middle of a row of their own; the floorplan check's keep-out item passes
on the routed top. The tap spread rose from 0.2 to 9.4 ps (limit 80 ps).

E7 missed two things. The register access inputs' maximum: the top took
4.996 ns to ``u_group3/cfg_wdata[18]`` against 4.9 ns (E3 took 4.85 ns).
And one antenna in the flow's check: ``u_group3/lnk_q_field_in[0]`` at a
cumulative Metal4 ratio of 201.63 against 200. E8 raised the access inputs'
maximum to 5.3 ns, where the partition's access inputs had 0.38 to 0.67 ns
of setup slack at 4.9 ns, and then missed on the scan outputs
(``u_group2/scan_out[0]``: 2.601 ns against 2.5 ns, 13.000 ns against
12.9 ns in the shift mode). One routed top alone moves the top's share of a
group by up to 0.35 ns from run to run, so the maxima of the access inputs
and the scan outputs were taken as the largest shares over E3, E7 and E8
plus 0.3 ns (5.3, 2.9 and 13.3 ns); every other group's budget already
covered the largest of the three with its margin. E9 is the result:

==============================  ====================  ====================
Figure                          E3                    E9
==============================  ====================  ====================
Routed top, setup / hold        +0.416 / +0.096 ns    +0.419 / +0.114 ns
Routed partition, setup / hold  +0.378 / +0.085 ns    +0.176 / +0.107 ns
Flat timing, worst              +0.094 ns             +0.107 ns
Port budgets, worst margin      +0.031 ns             +0.047 ns
Block skew, both levels         0.207 ns              0.206 ns
SRAM lead, worst                0.083 ns              0.118 ns
Tap spread / insertion          0.2 ps / 2.38 ns      4.9 ps / 2.10 ns
Hold buffering, worst level     1.74%                 1.51%
Floorplan keep-outs             listed                pass
Top placed / routed             50.4% / 50.4%         48.8% / 50.4%
==============================  ====================  ====================

The antenna of E7 was not a link's. The 40 inputs of the two edge
partitions' unused Q link (``lnk_q_field_in``, ``lnk_q_res_in``) and the
six link-present flags are constants, which the top's placement drove from
tie cells in the south strip through chains of four to seven buffers, over
1.1 to 1.8 mm of wire to pins that face the channels, where no row takes
a diode (the 172 pins that the diode step names). The repair's bridges
cannot cure a wire that ends in a block. Run E10 held the real links
before the first placement and changed nothing, since none of the 120
links had been buffered; it was not kept. E9's flow and sign-off found no
antenna (section 6), but the wires stand as they are.

Run E11 tied each constant pin again from a tie cell in the centre rows
(7 cells for 48 pins, 63 chain cells removed) at the clock tree stage. Its
own checks and sign-off ``antenna`` and ``slack`` passed, but ``electrical``
failed on the slew of one reset buffer (``max_cap8456/A``, 2.953 ns against
2.507 ns), behind 3.6 mm of wire from a placement buffer chain of the core
reset that had come out through the die's southeast corner. E11 was not
taken into the release, and the constant inputs' long wires stay a known
limit (README and release notes).

5 Outline and utilization
=========================

=============================  ======================  ======================
Figure                         F1                      F6
=============================  ======================  ======================
Partition outline              1080.96 x 1084.86 um    1075.68 x 1081.08 um
Partition placed / routed      59.6% / 61.8%           60.5% / 61.8%
Die                            2258.40 x 2608.20 um    2247.84 x 2604.42 um
Die area                       5.890 mm2               5.854 mm2
Top placed / routed            49.4% / 55.2% (H17)     48.9% / 50.4%
=============================  ======================  ======================

The top's utilization fell with the 3,000 hold buffers that the balanced
clock no longer needs. Both strips stand at their least depths, the south
strip at the aligner SRAM and its pin channel (170.10 um) and the north
strip at the monitors, output registers and host logic (166.32 um in E3),
so the area outside the array is 0.76 mm2 where 64% would take 0.60 mm2. This
stays listed in ``signoff/pending`` after the three arrangements of
runs H8 to H17.

6 Sign-off runs F4 to F6
========================

F4 ran ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of
commit ``8c81a04`` (the flow of E3) at four threads, in 60 minutes; its
layouts were the same as E3's to the last figure of the own checks. The
partition gave SIGNOFF PASS (29 checks; setup +0.289 ns, hold +0.098 ns,
60.6 mW). The top passed 29 checks, DRC, LVS and IR drop among them (setup
+0.419 ns, hold +0.113 ns, 283.9 mW), and failed one:

::

    FAIL  antenna      0 of 1 items passed, 95 s
      fail nets: 1 nets break an antenna rule: net7229 on Metal4 at
        u_group0/lnk_q_field_in[4] (ratio 1939.71, at most 200.00)

This is one of the constant link inputs of section 4, whose buffered wire
the flow's own antenna check had passed. The own checks passed (10 of 10)
and so did the simulations.

F5 ran ``make signoff SIGNOFF_RECORD=--record`` and then ``make handoff``
from a clean checkout of commit ``b6f775d`` (the flow of E9), at four
threads.

It took 58 minutes (04:42 to 05:40 UTC): 57.5 minutes for ``make signoff``,
which rebuilt both levels from synthesis, and 18 s for ``make handoff``.
Its layouts are E9's, figure for figure. Both levels gave SIGNOFF PASS, and
the record was renewed (``runs/signoff.csv``):

::

    SIGNOFF PASS ftc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ftc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    own-checks: 10 passed, 0 failed
    signoff: 4 passed, 0 failed
    check_handoff: views PASS, 25 files, 358.3 MB, 0 misses

The sign-off figures are given in the table below.

================================  =====================  =====================
Figure                            ``ftc_group``          ``ftc_top``
================================  =====================  =====================
Die                               1075.68 x 1081.08 um   2247.84 x 2604.42 um
Synthesized / placed cells        21,907 / 26,211        12,213 / 17,743
Cell area                         452,286 um2            285,545 um2
Setup slack, slow corner          +0.099 ns              +0.429 ns
Hold slack, fast corner           +0.102 ns              +0.127 ns
Setup slack, shift, slow corner   +2.246 ns              +4.203 ns
Clock skew (sign-off)             0.121 ns               0.139 ns
Static IR drop, worst rail        0.136% (1.64 mV)       0.313% (3.76 mV)
Power, typical, bench workload    60.9 mW                285.7 mW
Router and DRC violations         0 and 0                0 and 0
Bench residuals / latency         16 per cycle / 6       16 per cycle / 6
================================  =====================  =====================

The top's power counts each partition at its own run's 60.91 mW. The own
checks gave these verdicts:

::

    flat_timing: PASS, worst slack +0.107 ns over 4 sessions, 0 misses, 0 not listed
    port_budgets: PASS, worst margin +0.047 ns, 0 misses, 0 not listed
    taps: PASS, tap spread 4.9 ps, 0 misses, 0 not listed
    insertion_delay: PASS, insertion delay 2.095 ns, 0 misses, 0 not listed
    skew: PASS, core_clk skew 0.206 ns, SRAM lead 0.118 ns over 4 sessions, 0 misses, 0 not listed
    hold_buffers: PASS, hold buffering 1.51% at most, 4 partition copies, 0 misses, 0 not listed
    tm2_spacing: PASS, 0 TM2.bR faults, 0 misses, 0 not listed
    clock_slew: PASS, no clock-path slew limit, 0 misses, 0 not listed
    check_floorplan: PASS, group level, 0 misses, 0 not listed
    check_floorplan: PASS, top level, 1 misses, 0 not listed

Hold buffering is 1.51% of the partition's cell area, 0.97% of the top's and
1.44% over both levels. The partition routes at 61.8% and places at 60.5%.
The one listed miss is the top's utilization, 50.4% routed against 64%.

Not checked by F5: metal fill and density (not inserted, the chip's), and
the constant link inputs' long wires, which sign-off's antenna check passed
on this layout but failed on F4's (section 4).

F5 left one item listed that is no target: the placed top's setup slack
(-0.463 ns), which CI checks at the placement stage. The worst placed path
was no longer the reset recovery that the open item named, but a host read
path behind a small buffer driving 0.48 pF:

::

    3    0.480    3.003    2.254    2.719 ^ rebuffer2300/X (sg13g2_buf_1)
    ...
                                    -0.463   slack (VIOLATED)

The placement's own repair had ended at +0.605 ns. The improvement of the
detailed placement that followed it moved apart cells that the repair had
made smaller. E12 improves the placement before the repair: the placed top
holds +0.605 ns, the routed top meets setup at +0.506 ns and hold at
+0.111 ns, every own check passes (flat timing +0.099 ns, budgets +0.048 ns
worst margin, skew 0.160 ns), and sign-off's ``antenna``, ``electrical`` and
``slack`` checks pass. The open item was dropped, and F6 repeated the
release run on that flow.

F6 is the release run. It ran ``make signoff SIGNOFF_RECORD=--record`` and
then ``make handoff`` from a clean checkout of commit ``3ca2b96`` (the flow
of E12), at four threads, in 60 minutes (05:58 to 06:58 UTC). Its layouts
are E12's; the partition's is F5's, whose flow did not change. Both levels
gave SIGNOFF PASS, and the record was renewed:

::

    SIGNOFF PASS ftc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ftc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    own-checks: 10 passed, 0 failed
    signoff: 4 passed, 0 failed
    check_handoff: views PASS, 25 files, 359.4 MB, 0 misses

The top's sign-off figures of F6 against F5 are given in the table below.

================================  =====================  =====================
Figure                            F5                     F6
================================  =====================  =====================
Placed top, setup slack (flow)    -0.463 ns              +0.605 ns
Routed cells / cell area          17,743 / 285,545 um2   17,858 / 285,968 um2
Setup slack, slow corner          +0.429 ns              +0.437 ns
Hold slack, fast corner           +0.127 ns              +0.111 ns
Setup slack, shift, slow corner   +4.203 ns              +3.755 ns
Clock skew (sign-off)             0.139 ns               0.107 ns
Static IR drop, worst rail        0.313% (3.76 mV)       0.269% (3.22 mV)
Power, typical, bench workload    285.7 mW               285.9 mW
Router and DRC violations         0 and 0                0 and 0
================================  =====================  =====================

The own checks of F6:

::

    flat_timing: PASS, worst slack +0.099 ns over 4 sessions, 0 misses, 0 not listed
    port_budgets: PASS, worst margin +0.048 ns, 0 misses, 0 not listed
    taps: PASS, tap spread 8.8 ps, 0 misses, 0 not listed
    insertion_delay: PASS, insertion delay 2.175 ns, 0 misses, 0 not listed
    skew: PASS, core_clk skew 0.160 ns, SRAM lead 0.118 ns over 4 sessions, 0 misses, 0 not listed
    hold_buffers: PASS, hold buffering 1.51% at most, 4 partition copies, 0 misses, 0 not listed
    tm2_spacing: PASS, 0 TM2.bR faults, 0 misses, 0 not listed
    clock_slew: PASS, no clock-path slew limit, 0 misses, 0 not listed
    check_floorplan: PASS, group level, 0 misses, 0 not listed
    check_floorplan: PASS, top level, 1 misses, 0 not listed

Hold buffering is 1.51% of the partition's cell area, 0.97% of the top's
and 1.44% over both levels. The one listed miss is the top's utilization,
50.4% routed (48.9% placed) against 64%. Not checked by F6: metal fill and
density, and the constant link inputs' long wires beyond sign-off's antenna
check, which passed.

One weakness came back with E12's order. The reset register of u_group1
stands in the south strip again (x = 1,024 um, y = 163 um), 2.2 mm from
the partition's pin, although the placement stage first put it beside the
pin: with the improvement ahead of the setup repair, a later step of that
stage moved it back towards its input (which step was not traced). The reset reaches u_group1 1.484 ns after the mean clock, within its
1.6 ns budget (margin +0.116 ns, against +0.889 ns on F5). The other three
registers stand beside their pins.
