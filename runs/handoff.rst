.. ---------------------------------------------------------------------
.. handoff.rst
.. Hand-off views of the routed levels
.. ---------------------------------------------------------------------

================================
Hand-off views of runs H7 and G6
================================

1 Run
=====

``make handoff`` was run at ``THREADS=4`` on the routed top of run H7 and the
routed partition of run G6, from an empty ``build/handoff/``. It took 16.5 s of
wall time (15.4 s in an earlier run from empty), in five sessions of the
router: the netlists and parasitics of each level, and the top's abstract and
timing view at each corner. A second call with every view current ran only the
checks, in 4.7 s. ``make top-final group-views`` had nothing to rebuild
before and after, so the views stand on the layouts that were signed off.

2 Views
=======

The run wrote the views given in the table below.

==========================  ===========  ==========================
File                        Bytes        Source
==========================  ===========  ==========================
``ftc_group.gds``           32,987,726   G6, copied
``ftc_group.lef``           277,094      G6, copied
``ftc_group.v``             3,694,033    G6
``ftc_group_lvs.v``         5,758,745    G6
``ftc_group_slow.lib``      836,859      G6, copied
``ftc_group_typ.lib``       858,542      G6, copied
``ftc_group_fast.lib``      860,800      G6, copied
``ftc_group_slow.spef``     41,721,126   G6
``ftc_group_typ.spef``      41,721,126   G6
``ftc_group_fast.spef``     41,721,126   G6
``ftc_group.func.sdc``      4,400        constraints
``ftc_group.shift.sdc``     2,879        constraints
``ftc_top.gds``             65,104,524   H7, copied
``ftc_top.lef``             267,013      H7
``ftc_top.v``               2,237,497    H7
``ftc_top_lvs.v``           5,524,660    H7
``ftc_top_slow.lib``        1,370,825    H7
``ftc_top_typ.lib``         1,374,868    H7
``ftc_top_fast.lib``        1,376,820    H7
``ftc_top_slow.spef``       47,463,311   H7
``ftc_top_typ.spef``        47,463,311   H7
``ftc_top_fast.spef``       47,463,311   H7
``ftc_top.func.sdc``        4,944        constraints
``ftc_top.shift.sdc``       4,450        constraints
``ftc_top_taps.rpt``        595          H7, final clock report
==========================  ===========  ==========================

The netlists and parasitics were written again from the databases, and are
compared in the table below with the copies that the flow and the own checks
already use.

======================  ================================  ========================================
Hand-off file           Flow's copy                       Result
======================  ================================  ========================================
``ftc_top.v``           ``build/own/ftc_top/final.v``     Identical
``ftc_top_typ.spef``    ``build/own/ftc_top/final.spef``  Identical
``ftc_group.v``         ``build/ftc_group/final.v``       Identical
``ftc_group_typ.spef``  ``build/ftc_group/final.spef``    12 capacitance values of two
                                                          neighbouring nets differ, with the same
                                                          net totals
======================  ================================  ========================================

The top's timing views give the minimum periods in the table below. The slow
period of ``core_clk`` is the period less the flow's setup slack of H7
(+0.346 ns).

===============  ========  ========  ========
Clock            slow      typ       fast
===============  ========  ========  ========
``core_clk``     6.320 ns  4.144 ns  2.973 ns
``fabric_clk``   5.043 ns  3.257 ns  2.241 ns
===============  ========  ========  ========

3 Checks
========

The top's abstract, the tap report and the list of views passed:

::

    check_handoff: abstract PASS, 430 signal pins, 60 supply pin shapes, 0 misses
    check_handoff: taps PASS, spread 1 ps (slow), insertion 2.772 ns, 0 misses
    check_handoff: views PASS, 25 files, 390.1 MB, 0 misses

Each check failed on its damaged input, with these lines among others:

::

    check_handoff: miss: pin adc_data[0] is on Metal4, not Metal2
    check_handoff: miss: supply pin VDD has shapes on TopMetal1, not only TopMetal2
    check_handoff: miss: an obstruction on TopMetal2 covers supply pin VDD at (5.16, 2507.68, 2285.88, 2517.68)
    check_handoff: miss: build/handoff_work/cases/empty.spef is empty
    check_handoff: miss: build/handoff_work/cases/missing.lib was not written
    check_handoff: miss: tap spread slow 95 ps against 80 ps
    check_handoff: miss: insertion delay slow 5.300 ns against 5.1 ns
    check_handoff: FAIL, can't check build/handoff_work/cases/truncated.rpt: ... lacks the
      tap spread or the insertion delay of the typ corner

The written LEF files were read back by OpenROAD and the top's Liberty files by
OpenSTA without an error, by hand and outside the make target.

4 Tap report
============

The tap report of H7, as written beside the views:

::

    Tap arrival (ns)             slow      typ     fast
    u_group0/core_clk           1.331    0.860    0.597
    u_group1/core_clk           1.331    0.860    0.597
    u_group2/core_clk           1.331    0.861    0.598
    u_group3/core_clk           1.331    0.860    0.598

    Corner   Spread (ps)  Limit (ps)  Insertion (ns)  Limit (ns)  State
    slow               1          80           2.772         5.1  met
    typ                1          80           1.896         5.1  met
    fast               1          80           1.384         5.1  met

The report rounds the arrivals to 1 ps. Flat timing of H7 gives the taps'
spread as 0.6 ps (Run H7: sign-off of the routed top level, section 2).

5 Not checked
=============

The LVS netlists were not compared with the layouts here, since each level's
sign-off runs its own LVS on a netlist of its own. The three parasitics files
of a level hold one nominal extraction and carry no corner scaling. The timing
views were not compared with flat timing, and the abstract was not tried in a
chip-level placement and routing. The partition's abstract is passed on as the
top was built with it, without the new abstract check.
