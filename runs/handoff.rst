.. ---------------------------------------------------------------------
.. handoff.rst
.. Hand-off views of the release run
.. ---------------------------------------------------------------------

==============================
Hand-off views of run F6
==============================

1 Run
=====

``make handoff`` was run at ``THREADS=4`` in the release run F6, right after
``make signoff`` in the same clean checkout of commit ``3ca2b96``, from an
empty ``build/handoff/``. It took 18 s of wall time in five sessions of the
router: the netlists and parasitics of each level, and the top's abstract and
timing view at each corner. The layouts that it read are those that the
sign-off of F6 passed, and nothing was rebuilt before it.

2 Views
=======

The run wrote the views given in the table below.

============================  =============  ==========================
File                          Bytes          Source
============================  =============  ==========================
``ftc_group.gds``             33,058,350     F6, copied
``ftc_group.lef``             168,548        F6, copied
``ftc_group.v``               3,624,932      F6
``ftc_group_lvs.v``           5,916,458      F6
``ftc_group_slow.lib``        861,550        F6, copied
``ftc_group_typ.lib``         865,386        F6, copied
``ftc_group_fast.lib``        866,619        F6, copied
``ftc_group_slow.spef``       41,555,151     F6
``ftc_group_typ.spef``        41,555,151     F6
``ftc_group_fast.spef``       41,555,151     F6
``ftc_group.func.sdc``        5,096          constraints
``ftc_group.shift.sdc``       3,340          constraints
``ftc_top.gds``               60,049,632     F6, copied
``ftc_top.lef``               306,052        F6
``ftc_top.v``                 2,133,760      F6
``ftc_top_lvs.v``             4,385,172      F6
``ftc_top_slow.lib``          1,341,523      F6
``ftc_top_typ.lib``           1,342,563      F6
``ftc_top_fast.lib``          1,348,150      F6
``ftc_top_slow.spef``         39,469,152     F6
``ftc_top_typ.spef``          39,469,152     F6
``ftc_top_fast.spef``         39,469,152     F6
``ftc_top.func.sdc``          4,944          constraints
``ftc_top.shift.sdc``         4,450          constraints
``ftc_top_taps.rpt``          595            F6, final clock report
============================  =============  ==========================

The top's timing views give ``core_clk`` a minimum period of 6.160 ns at the
slow corner, 3.951 ns at the typical and 2.711 ns at the fast, and the
partition's views 6.490, 4.228 and 2.872 ns. The block's limit at each corner
is the larger of the two (integration notes, section 4.1). The slow view of
the top gives ``fabric_clk`` 4.120 ns. Writing the top's views, the router
warned that tied partition pins (the unused link inputs) may make gates inside
a model switch as one, and that a timing model leaves out path exceptions
with ``-through`` or ``-to``.

3 Checks
========

The top's abstract, the tap report and the list of views passed:

::

    check_handoff: abstract PASS, 430 signal pins, 60 supply pin shapes, 0 misses
    check_handoff: taps PASS, spread 9 ps (typ), insertion 2.140 ns, 0 misses
    check_handoff: views PASS, 25 files, 359.4 MB, 0 misses

Each check failed on its damaged input in the same run, with the messages
that the target expects (a pin on the wrong layer, a supply pin off
TopMetal2, an obstruction over a supply pin, an empty and a missing view, a
late tap, a long insertion delay, and a truncated tap report).

4 Tap report
============

The tap report of F6, as written beside the views:

::

    Tap arrival (ns)             slow      typ     fast
    u_group0/core_clk           0.976    0.645    0.459
    u_group1/core_clk           0.968    0.637    0.450
    u_group2/core_clk           0.967    0.636    0.450
    u_group3/core_clk           0.976    0.645    0.459

    Corner   Spread (ps)  Limit (ps)  Insertion (ns)  Limit (ns)  State
    slow               8          80           2.140         5.1  met
    typ                9          80           1.424         5.1  met
    fast               9          80           1.013         5.1  met

The report rounds the arrivals to 1 ps. The flat timing of F6 gives the taps'
spread as 8.8 ps and the insertion delay as 2.175 ns (``closure.rst``,
section 6).

5 Not checked
=============

The LVS netlists were not compared with the layouts here, since each level's
sign-off runs its own LVS on a netlist of its own. The three parasitics files
of a level hold one nominal extraction and carry no corner scaling. The timing
views were not compared with flat timing, and the abstract was not tried in a
chip-level placement and routing. The written LEF and Liberty files were not
read back in F6 outside the checks above.
