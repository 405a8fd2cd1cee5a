.. ---------------------------------------------------------------------
.. handoff.rst
.. Hand-off views of the release run
.. ---------------------------------------------------------------------

==============================
Hand-off views of run F15
==============================

1 Run
=====

``make -j 2 handoff`` was run at ``THREADS=4`` in the release run F15 of
release 1.3, right after ``make signoff`` in the same clean checkout of commit
``731df46``, from an empty ``build/handoff/``, in 20.3 minutes. The router
wrote the netlists and parasitics of each level, and the top's abstract and
timing view at each corner, each corner in a session of its own. KLayout ran
the kit's antenna deck, made stricter, and its density deck on the top's
merged GDS. The top's views are those of the recovered top, whose layout
the sign-off of F15 passed, and nothing was rebuilt before them. The
partition's layout and views are the same as release 1.1's (F7) and
release 1.0's. Release 1.2's views, from the ECO top of F12, are given
beside them.

2 Views
=======

The run wrote the views given in the table below, with the size of
each in F15 and in F12.

==============================  =============  =============  ====================================
File                            Bytes, F15     Bytes, F12     Source in F15
==============================  =============  =============  ====================================
``ftc_group.gds``               33,058,350     33,058,350     F15, copied
``ftc_group.lef``               168,548        168,548        F15, copied
``ftc_group.v``                 3,624,932      3,624,932      F15
``ftc_group_lvs.v``             5,916,458      5,916,458      F15
``ftc_group_slow.lib``          861,550        861,550        F15, copied
``ftc_group_typ.lib``           865,386        865,386        F15, copied
``ftc_group_fast.lib``          866,619        866,619        F15, copied
``ftc_group_slow.spef``         41,555,151     41,555,151     F15
``ftc_group_typ.spef``          41,555,151     41,555,151     F15
``ftc_group_fast.spef``         41,555,151     41,555,151     F15
``ftc_group.func.sdc``          5,096          5,096          constraints
``ftc_group.shift.sdc``         3,340          3,340          constraints
``ftc_top.gds``                 63,213,128     62,852,594     F15, recovered top, copied
``ftc_top.lef``                 285,507        285,658        F15, recovered top
``ftc_top.v``                   2,306,901      2,319,048      F15, recovered top
``ftc_top_lvs.v``               3,966,888      3,924,282      F15, recovered top
``ftc_top_slow.lib``            1,348,943      1,347,813      F15, recovered top
``ftc_top_typ.lib``             1,353,648      1,354,010      F15, recovered top
``ftc_top_fast.lib``            1,369,381      1,368,645      F15, recovered top
``ftc_top_slow.spef``           48,568,400     47,750,701     F15, recovered top
``ftc_top_typ.spef``            48,568,400     47,750,701     F15, recovered top
``ftc_top_fast.spef``           48,568,400     47,750,701     F15, recovered top
``ftc_top.func.sdc``            5,178          5,178          constraints
``ftc_top.shift.sdc``           4,450          4,450          constraints
``ftc_top_taps.rpt``            596            591            F15, recovered top, final clock report
``ftc_top_density.rpt``         863            863            F15, recovered top, density deck
==============================  =============  =============  ====================================

The top's timing views give ``core_clk`` a minimum period of 6.592 ns at the
slow corner, 4.421 ns at the typical and 3.460 ns at the fast (release 1.2's:
6.325, 4.419 and 3.424 ns), and the partition's views 6.490, 4.228 and
2.872 ns. The block's limit at each corner is the larger of the two
(integration notes, section 4.1): at the slow corner now the top's, 74 ps
inside the 6.666 ns period, where sign-off leaves 0.140 ns of setup
slack. The difference was not traced: the views were not compared with
flat timing (section 5), and the router warned that a timing model leaves
out path exceptions with ``-through`` or ``-to``, which can make it
tighter. The slow view of the top gives ``fabric_clk`` 4.058 ns. Writing
the top's views, the router also warned that tied partition pins (the
unused link inputs) may make gates inside a model switch as one.

3 Checks
========

The top's abstract, the tap report, the antenna deck on the merged GDS and
the list of views passed:

::

    check_handoff: taps PASS, spread 1 ps (slow), insertion 2.371 ns, 0 misses
    check_handoff: abstract PASS, 430 signal pins, 59 supply pin shapes, 0 misses
    check_handoff: antenna PASS, 0 markers over 31 rules, 0 misses
    check_handoff: views PASS, 26 files, 389.6 MB, 0 misses

Each check failed on its damaged input in the same run, with the messages
that the target expects (a pin on the wrong layer, a supply pin off
TopMetal2, an obstruction over a supply pin, an empty and a missing view, a
late tap, a long insertion delay, a truncated tap report, an inverter on
400 um of bare Metal1 and an antenna report without rules).

The antenna deck's copy counts a diode only where it shares the layer with
the gate's wire, where the kit's deck also takes a diode that only a higher
metal joins. It sees the nets across the partitions' edges, which the
routed databases judge on the partitions' abstracts alone. Before F12, the
same copy of the deck was run by hand on F11's top GDS (0 markers, 23
minutes at four threads) and on a copy of it without the top's 1,121
antenna diodes, which its route stage puts beside the partitions' pins and
where the antenna repair asks (591 markers, 152 of them on the cumulative
ratio up to TopMetal2), which shows that those diodes protect these nets.

The density report of F15 is given in the integration notes (section 9).
Every layer but GatPoly is under its minimum global density, since the
layout carries no fill. The report is written for the chip's fill and is
not judged.

4 Tap report
============

The tap report of F15, as written beside the views:

::

    Tap arrival (ns)             slow      typ     fast
    u_group0/core_clk           0.985    0.648    0.457
    u_group1/core_clk           0.985    0.648    0.457
    u_group2/core_clk           0.985    0.648    0.457
    u_group3/core_clk           0.986    0.649    0.457

    Corner   Spread (ps)  Limit (ps)  Insertion (ns)  Limit (ns)  State
    slow               1          80           2.371         5.1  met
    typ                1          80           1.554         5.1  met
    fast               1          80           1.081         5.1  met

The taps are release 1.1's, since the ECO and the recovery keep the
H-tree (the frozen comparison holds the clock tree); ``u_group3``'s tap
reads 1 ps later than in F12 at the slow and typical corners, as the
report rounds it, which was not traced further. The insertion delay is that of the rail flags, the latest
registers of the block, at 2.371 ns at the slow corner (2.353 ns in F12,
2.128 ns in F7). The flat timing of F15 gives the taps' spread as 0.6 ps
and the insertion delay as 2.371 ns.

5 Not checked
=============

The LVS netlists were not compared with the layouts here, since each level's
sign-off runs its own LVS on a netlist of its own. The three parasitics files
of a level hold one nominal extraction and carry no corner scaling. The timing
views were not compared with flat timing, and the abstract was not tried in a
chip-level placement and routing. The written LEF and Liberty files were not
read back in F15 outside the checks above.
