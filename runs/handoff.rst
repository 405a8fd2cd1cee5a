.. ---------------------------------------------------------------------
.. handoff.rst
.. Hand-off views of the release run
.. ---------------------------------------------------------------------

==============================
Hand-off views of run F11
==============================

1 Run
=====

``make handoff`` was run at ``THREADS=4`` in the release run F11 of release
1.2, right after ``make signoff`` in the same clean checkout of commit
``4151d72``, from an empty ``build/handoff/``, in five sessions of the
router: the netlists and parasitics of each level, and the top's abstract
and timing view at each corner, each corner in a session of its own. The
top's views are those of the ECO top, whose layout the sign-off of F11
passed, and nothing was rebuilt before them. The partition's layout and
views are the same as release 1.1's (F7) and release 1.0's.

2 Views
=======

The run wrote the views given in the table below.

============================  =============  ==========================
File                          Bytes          Source
============================  =============  ==========================
``ftc_group.gds``             33,058,350     F11, copied
``ftc_group.lef``             168,548        F11, copied
``ftc_group.v``               3,624,932      F11
``ftc_group_lvs.v``           5,916,458      F11
``ftc_group_slow.lib``        861,550        F11, copied
``ftc_group_typ.lib``         865,386        F11, copied
``ftc_group_fast.lib``        866,619        F11, copied
``ftc_group_slow.spef``       41,555,151     F11
``ftc_group_typ.spef``        41,555,151     F11
``ftc_group_fast.spef``       41,555,151     F11
``ftc_group.func.sdc``        5,096          constraints
``ftc_group.shift.sdc``       3,340          constraints
``ftc_top.gds``               62,908,034     F11 ECO, copied
``ftc_top.lef``               285,504        F11 ECO
``ftc_top.v``                 2,321,620      F11 ECO
``ftc_top_lvs.v``             3,926,186      F11 ECO
``ftc_top_slow.lib``          1,349,016      F11 ECO
``ftc_top_typ.lib``           1,353,074      F11 ECO
``ftc_top_fast.lib``          1,367,822      F11 ECO
``ftc_top_slow.spef``         47,794,476     F11 ECO
``ftc_top_typ.spef``          47,794,476     F11 ECO
``ftc_top_fast.spef``         47,794,476     F11 ECO
``ftc_top.func.sdc``          5,178          constraints
``ftc_top.shift.sdc``         4,450          constraints
``ftc_top_taps.rpt``          591            F11 ECO, final clock report
============================  =============  ==========================

The top's timing views give ``core_clk`` a minimum period of 6.454 ns at the
slow corner, 4.399 ns at the typical and 3.404 ns at the fast (release 1.1's:
6.259, 4.304 and 3.319 ns), and the partition's views 6.490, 4.228 and
2.872 ns. The block's limit at each corner is the larger of the two
(integration notes, section 4.1). The slow view of the top gives
``fabric_clk`` 4.058 ns. Writing the top's views, the router warned that
tied partition pins (the unused link inputs) may make gates inside a model
switch as one, and that a timing model leaves out path exceptions with
``-through`` or ``-to``.

3 Checks
========

The top's abstract, the tap report and the list of views passed:

::

    check_handoff: abstract PASS, 430 signal pins, 59 supply pin shapes, 0 misses
    check_handoff: taps PASS, spread 1 ps (slow), insertion 2.364 ns, 0 misses
    check_handoff: views PASS, 25 files, 386.9 MB, 0 misses

Each check failed on its damaged input in the same run, with the messages
that the target expects (a pin on the wrong layer, a supply pin off
TopMetal2, an obstruction over a supply pin, an empty and a missing view, a
late tap, a long insertion delay, and a truncated tap report).

4 Tap report
============

The tap report of F11, as written beside the views:

::

    Tap arrival (ns)             slow      typ     fast
    u_group0/core_clk           0.985    0.648    0.457
    u_group1/core_clk           0.985    0.648    0.457
    u_group2/core_clk           0.985    0.648    0.457
    u_group3/core_clk           0.985    0.648    0.457

    Corner   Spread (ps)  Limit (ps)  Insertion (ns)  Limit (ns)  State
    slow               1          80           2.364         5.1  met
    typ                1          80           1.547         5.1  met
    fast               1          80           1.074         5.1  met

The taps are release 1.1's, since the ECO keeps the H-tree. The insertion
delay is now that of the rail flags, the latest registers of the block, at
2.364 ns at the slow corner (2.128 ns in F7). The report rounds the arrivals
to 1 ps. The flat timing of F11 gives the taps' spread as 0.6 ps and the
insertion delay as 2.364 ns.

5 Not checked
=============

The LVS netlists were not compared with the layouts here, since each level's
sign-off runs its own LVS on a netlist of its own. The three parasitics files
of a level hold one nominal extraction and carry no corner scaling. The timing
views were not compared with flat timing, and the abstract was not tried in a
chip-level placement and routing. The written LEF and Liberty files were not
read back in F11 outside the checks above.
