.. ---------------------------------------------------------------------
.. handoff.rst
.. Hand-off views of the release run
.. ---------------------------------------------------------------------

==============================
Hand-off views of run F5
==============================

1 Run
=====

``make handoff`` was run at ``THREADS=4`` in the release run F5, right after
``make signoff`` in the same clean checkout of commit ``b6f775d``, from an
empty ``build/handoff/``. It took 18 s of wall time in five sessions of the
router: the netlists and parasitics of each level, and the top's abstract and
timing view at each corner. The layouts that it read are those that the
sign-off of F5 passed, and nothing was rebuilt before it.

2 Views
=======

The run wrote the views given in the table below.

============================  =============  ==========================
File                          Bytes          Source
============================  =============  ==========================
``ftc_group.gds``             33,058,350     F5, copied
``ftc_group.lef``             168,548        F5, copied
``ftc_group.v``               3,624,932      F5
``ftc_group_lvs.v``           5,916,458      F5
``ftc_group_slow.lib``        861,550        F5, copied
``ftc_group_typ.lib``         865,386        F5, copied
``ftc_group_fast.lib``        866,619        F5, copied
``ftc_group_slow.spef``       41,555,151     F5
``ftc_group_typ.spef``        41,555,151     F5
``ftc_group_fast.spef``       41,555,151     F5
``ftc_group.func.sdc``        5,096          constraints
``ftc_group.shift.sdc``       3,340          constraints
``ftc_top.gds``               59,887,250     F5, copied
``ftc_top.lef``               301,817        F5
``ftc_top.v``                 2,125,710      F5
``ftc_top_lvs.v``             4,373,230      F5
``ftc_top_slow.lib``          1,341,779      F5
``ftc_top_typ.lib``           1,345,568      F5
``ftc_top_fast.lib``          1,354,870      F5
``ftc_top_slow.spef``         39,165,971     F5
``ftc_top_typ.spef``          39,165,971     F5
``ftc_top_fast.spef``         39,165,971     F5
``ftc_top.func.sdc``          4,944          constraints
``ftc_top.shift.sdc``         4,450          constraints
``ftc_top_taps.rpt``          595            F5, final clock report
============================  =============  ==========================

The top's timing views give ``core_clk`` a minimum period of 6.247 ns at the
slow corner, 4.056 ns at the typical and 3.129 ns at the fast, and the
partition's views 6.490, 4.228 and 2.872 ns; the block's limit at each corner
is the larger of the two (integration notes, section 4.1). The slow view of
the top gives ``fabric_clk`` 3.716 ns. Writing the top's views, the router
warned that tied partition pins (the unused link inputs) may make gates inside
a model switch as one, and that a timing model leaves out path exceptions
with ``-through`` or ``-to``.

3 Checks
========

The top's abstract, the tap report and the list of views passed:

::

    check_handoff: abstract PASS, 430 signal pins, 60 supply pin shapes, 0 misses
    check_handoff: taps PASS, spread 5 ps (slow), insertion 2.091 ns, 0 misses
    check_handoff: views PASS, 25 files, 358.3 MB, 0 misses

Each check failed on its damaged input in the same run, with the messages
that the target expects (a pin on the wrong layer, a supply pin off
TopMetal2, an obstruction over a supply pin, an empty and a missing view, a
late tap, a long insertion delay, and a truncated tap report).

4 Tap report
============

The tap report of F5, as written beside the views:

::

    Tap arrival (ns)             slow      typ     fast
    u_group0/core_clk           0.845    0.568    0.413
    u_group1/core_clk           0.841    0.564    0.409
    u_group2/core_clk           0.841    0.563    0.409
    u_group3/core_clk           0.845    0.568    0.414

    Corner   Spread (ps)  Limit (ps)  Insertion (ns)  Limit (ns)  State
    slow               5          80           2.091         5.1  met
    typ                5          80           1.404         5.1  met
    fast               5          80           1.021         5.1  met

The report rounds the arrivals to 1 ps. The flat timing of F5 gives the taps'
spread as 4.9 ps and the insertion delay as 2.095 ns (``closure.rst``,
section 6).

5 Not checked
=============

The LVS netlists were not compared with the layouts here, since each level's
sign-off runs its own LVS on a netlist of its own. The three parasitics files
of a level hold one nominal extraction and carry no corner scaling. The timing
views were not compared with flat timing, and the abstract was not tried in a
chip-level placement and routing. The written LEF and Liberty files were not
read back in F5 outside the checks above.
