.. ---------------------------------------------------------------------
.. handoff.rst
.. Hand-off views of the release run
.. ---------------------------------------------------------------------

==============================
Hand-off views of run F7
==============================

1 Run
=====

``make handoff`` was run at ``THREADS=4`` in the release run F7, right after
``make signoff`` in the same clean checkout of commit ``e632f18``, from an
empty ``build/handoff/``, in five sessions of the router: the netlists and
parasitics of each level, and the top's abstract and timing view at each
corner. The layouts that it read are those that the sign-off of F7 passed,
and nothing was rebuilt before it. The partition's layout and views are the
same as release 1.0's.

2 Views
=======

The run wrote the views given in the table below.

============================  =============  ==========================
File                          Bytes          Source
============================  =============  ==========================
``ftc_group.gds``             33,058,350     F7, copied
``ftc_group.lef``             168,548        F7, copied
``ftc_group.v``               3,624,932      F7
``ftc_group_lvs.v``           5,916,458      F7
``ftc_group_slow.lib``        861,550        F7, copied
``ftc_group_typ.lib``         865,386        F7, copied
``ftc_group_fast.lib``        866,619        F7, copied
``ftc_group_slow.spef``       41,555,151     F7
``ftc_group_typ.spef``        41,555,151     F7
``ftc_group_fast.spef``       41,555,151     F7
``ftc_group.func.sdc``        5,096          constraints
``ftc_group.shift.sdc``       3,340          constraints
``ftc_top.gds``               60,492,964     F7, copied
``ftc_top.lef``               284,880        F7
``ftc_top.v``                 2,270,417      F7
``ftc_top_lvs.v``             3,883,658      F7
``ftc_top_slow.lib``          1,350,209      F7
``ftc_top_typ.lib``           1,356,425      F7
``ftc_top_fast.lib``          1,372,118      F7
``ftc_top_slow.spef``         42,231,505     F7
``ftc_top_typ.spef``          42,231,505     F7
``ftc_top_fast.spef``         42,231,505     F7
``ftc_top.func.sdc``          5,178          constraints
``ftc_top.shift.sdc``         4,450          constraints
``ftc_top_taps.rpt``          595            F7, final clock report
============================  =============  ==========================

The top's timing views give ``core_clk`` a minimum period of 6.259 ns at the
slow corner, 4.304 ns at the typical and 3.319 ns at the fast, and the
partition's views 6.490, 4.228 and 2.872 ns. The block's limit at each corner
is the larger of the two (integration notes, section 4.1). The slow view of
the top gives ``fabric_clk`` 4.047 ns. Writing the top's views, the router
warned that tied partition pins (the unused link inputs) may make gates inside
a model switch as one, and that a timing model leaves out path exceptions
with ``-through`` or ``-to``.

3 Checks
========

The top's abstract, the tap report and the list of views passed:

::

    check_handoff: abstract PASS, 430 signal pins, 59 supply pin shapes, 0 misses
    check_handoff: taps PASS, spread 1 ps (slow), insertion 2.128 ns, 0 misses
    check_handoff: views PASS, 25 files, 367.8 MB, 0 misses

Each check failed on its damaged input in the same run, with the messages
that the target expects (a pin on the wrong layer, a supply pin off
TopMetal2, an obstruction over a supply pin, an empty and a missing view, a
late tap, a long insertion delay, and a truncated tap report).

4 Tap report
============

The tap report of F7, as written beside the views:

::

    Tap arrival (ns)             slow      typ     fast
    u_group0/core_clk           0.985    0.648    0.457
    u_group1/core_clk           0.985    0.648    0.457
    u_group2/core_clk           0.985    0.648    0.457
    u_group3/core_clk           0.985    0.648    0.457

    Corner   Spread (ps)  Limit (ps)  Insertion (ns)  Limit (ns)  State
    slow               1          80           2.128         5.1  met
    typ                1          80           1.397         5.1  met
    fast               1          80           0.980         5.1  met

The report rounds the arrivals to 1 ps. The flat timing of F7 gives the taps'
spread as 0.6 ps and the insertion delay as 2.182 ns (``strips.rst``,
section 6).

5 Not checked
=============

The LVS netlists were not compared with the layouts here, since each level's
sign-off runs its own LVS on a netlist of its own. The three parasitics files
of a level hold one nominal extraction and carry no corner scaling. The timing
views were not compared with flat timing, and the abstract was not tried in a
chip-level placement and routing. The written LEF and Liberty files were not
read back in F7 outside the checks above.
