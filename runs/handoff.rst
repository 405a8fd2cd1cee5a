.. ---------------------------------------------------------------------
.. handoff.rst
.. Hand-off views of the release run
.. ---------------------------------------------------------------------

==============================
Hand-off views of run F16
==============================

1 Run
=====

``make -j 2 handoff`` was run at ``THREADS=4`` in the release run F16 of
release 1.4, right after ``make signoff`` in the same clean checkout of commit
``14eb42c``, from an empty ``build/handoff/``, in 11 minutes. The router
wrote the netlists of each level and the top's abstract and timing view at
each corner, each corner in a session of its own. The open extractor wrote
each level's parasitics from its DEF as sign-off extracts them, and KLayout
ran the kit's antenna deck, made stricter, and its density deck on the top's
merged GDS. The top's views are those of release 1.4's top, whose layout the
sign-off of F16 passed. The partition's layout is the same as release 1.1's
(F7) and release 1.0's, and its timing views are now written from sign-off's
parasitics and Liberty, as the top's are. Release 1.3's views, from the
recovered top of F15, are given beside them.

2 Views
=======

The run wrote the views given in the table below, with the size of
each in F16 and in F15.

==============================  =============  =============  ====================================
File                            Bytes, F16     Bytes, F15     Source in F16
==============================  =============  =============  ====================================
``ftc_group.gds``               33,058,350     33,058,350     F16, copied
``ftc_group.lef``               168,548        168,548        F16, copied
``ftc_group.v``                 3,624,932      3,624,932      F16
``ftc_group_lvs.v``             5,916,458      5,916,458      F16
``ftc_group_slow.lib``          860,478        861,550        F16, sign-off's corner
``ftc_group_typ.lib``           864,464        865,386        F16, sign-off's corner
``ftc_group_fast.lib``          867,421        866,619        F16, sign-off's corner
``ftc_group_slow.spef``         27,892,836     41,555,151     F16, capacitance x 1.12
``ftc_group_typ.spef``          27,892,835     41,555,151     F16, nominal
``ftc_group_fast.spef``         27,892,836     41,555,151     F16, capacitance x 0.88
``ftc_group.func.sdc``          5,096          5,096          constraints
``ftc_group.shift.sdc``         3,340          3,340          constraints
``ftc_top.gds``                 63,288,632     63,213,128     F16, release 1.4's top, copied
``ftc_top.lef``                 285,507        285,507        F16, release 1.4's top
``ftc_top.v``                   2,310,122      2,306,901      F16, release 1.4's top
``ftc_top_lvs.v``               3,970,017      3,966,888      F16, release 1.4's top
``ftc_top_slow.lib``            1,341,161      1,348,943      F16, sign-off's corner
``ftc_top_typ.lib``             1,350,969      1,353,648      F16, sign-off's corner
``ftc_top_fast.lib``            1,368,648      1,369,381      F16, sign-off's corner
``ftc_top_slow.spef``           25,858,936     48,568,400     F16, capacitance x 1.12
``ftc_top_typ.spef``            25,858,935     48,568,400     F16, nominal
``ftc_top_fast.spef``           25,858,936     48,568,400     F16, capacitance x 0.88
``ftc_top.func.sdc``            5,178          5,178          constraints
``ftc_top.shift.sdc``           4,450          4,450          constraints
``ftc_top_taps.rpt``            591            596            F16, final clock report
``ftc_top_density.rpt``         863            863            F16, density deck
==============================  =============  =============  ====================================

The parasitics files are smaller than F15's, which the router extracted
from its database, but hold the wire capacitance that sign-off reads: the
top's nominal file sums to 534.68 pF, and sign-off gave 534.68 pF at the
typical corner in F16 (598.84 and 470.52 pF at the slow and fast corners,
its capacitance times 1.12 and 0.88), where the router's extraction of
the same layout sums to 543.58 pF.

The minimum periods of ``core_clk`` in the timing views are given in the
table below, in ns. The top's slow view gives ``fabric_clk`` 4.647 ns
(4.058 ns in F15).

==========  ==========  ==========  =============  =============
Corner      Top, F16    Top, F15    Partition,     Partition,
                                    F16            F15
==========  ==========  ==========  =============  =============
slow        6.529       6.592       6.567          6.490
typ         4.392       4.421       3.963          4.228
fast        3.223       3.460       2.615          2.872
==========  ==========  ==========  =============  =============

The block's limit at each corner is the larger of the two (integration
notes, section 4.1): at the slow corner the partition's, 99 ps inside the
6.666 ns period, where the partition's sign-off leaves 0.099 ns of setup
slack. Writing the views, the router warned that a timing model leaves out
path exceptions with ``-through`` or ``-to``, which can make it tighter,
and that tied partition pins (the unused link inputs) may make gates inside
a model switch as one.

3 Checks
========

The top's abstract, the tap report, the antenna deck on the merged GDS and
the list of views passed:

::

    check_handoff: taps PASS, spread 1 ps (slow), insertion 2.371 ns, 0 misses
    check_handoff: abstract PASS, 430 signal pins, 59 supply pin shapes, 0 misses
    check_handoff: antenna PASS, 0 markers over 31 rules, 0 misses
    check_handoff: views PASS, 26 files, 280.6 MB, 0 misses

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

The density report of F16 is given in the integration notes (section 9),
equal to F15's but Metal4 at 20.40% against 20.39%. Every layer but
GatPoly is under its minimum global density, since the layout carries no
fill. The report is written for the chip's fill and is not judged.

4 Tap report
============

The tap report of F16, as written beside the views:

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

The taps are release 1.1's, since every ECO keeps the H-tree (the frozen
comparisons hold the clock tree). The report comes from the clock report
of the top's final stage, on the router's own extraction, and gives the
insertion delay of the rail flags, the latest registers of the block, as
2.371 ns at the slow corner. Flat timing at sign-off's corners gives the
taps' spread as 1.2 ps and the insertion delay as 2.378 ns (F16).

5 Not checked
=============

The LVS netlists were not compared with the layouts here, since each level's
sign-off runs its own LVS on a netlist of its own. The timing views were not
compared with flat timing beyond their minimum periods, and the abstract was
not tried in a chip-level placement and routing. The written LEF and Liberty
files were not read back in F16 outside the checks above.
