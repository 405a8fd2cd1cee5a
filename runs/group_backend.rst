.. ---------------------------------------------------------------------
.. group_backend.rst
.. Clock tree, routing and sign-off of the partition
.. ---------------------------------------------------------------------

=============================================
Runs G1 to G6: partition clock tree and route
=============================================

1 Clock tree (G1)
=================

The tree was built from the clock pin at the middle of the east edge with
clusters of eight and a skew bound of 0.15 ns, then the SDC was read again
and setup and hold were repaired at the slow and fast corners with a hold
margin of 0.1 ns. It took 789 clock buffers. The tree builder left the four
SRAMs on the register tree, and their clock pins lead the flip-flops around
them by 0.07 ns to 0.10 ns at the slow corner, within the 0.2 ns allowed, so
they were not moved. Setup was +0.339 ns at the slow corner and hold +0.101 ns
at the fast corner.

2 Global route (G2, G3)
=======================

With the layer adjustments of 0.65, 0.5 and 0.15 the global route overflowed
on 2,092 tracks, mostly Metal2, in the channel between the SRAM column and
the west edge, where the ports enter. Lower adjustments still overflowed
(537 at 0.3/0.3/0.1, 869 at 0.45/0.35/0.1, 2 at 0.15/0.15/0.05). The channel
was widened from 40.32 um to 60.48 um and the adjustments set to zero, which
gave no overflow with 0.8% of the die above full capacity. A run with
adjustments of 0.05/0.05/0 stopped on its overflow, which showed the stage's
check at work.

===================================  =================  =================
Figure                               G2, 40 um channel  G3, 60 um channel
===================================  =================  =================
Overflow, stock adjustments          2,092              1,671
Overflow, adjustments 0              0 (3.1% hot)       0 (0.8% hot)
Setup before repair (ns)             -0.33              -0.277
===================================  =================  =================

3 Detailed route (G4 to G6)
===========================

========================================  ========  ========  ========
Figure                                    G4        G5        G6
========================================  ========  ========  ========
Channel (um)                              40.32     60.48     60.48
Post-route repair                         yes       no        yes
Detailed route time (s)                   72        11        11
Router DRC                                0         0         0
Setup WNS, slow (ns)                      -0.054    +0.043    +0.151
Hold WNS, fast (ns)                       n/a       n/a       +0.135
Cells                                     n/a       n/a       27,179
Hold buffering, % of cell area            n/a       n/a       1.35
========================================  ========  ========  ========

G4 also left one capacitance violation. G6 is the adopted flow. At the fast
corner the link inputs carry 0.48 ns to 0.59 ns of data delay built in by
hold repair, against the 0.4 ns planned. Insertion delay is 1.00 ns to
1.15 ns at the slow corner with 0.146 ns of skew, and 0.45 ns to 0.53 ns at
the fast corner with 0.081 ns.

4 Sign-off (G6)
===============

The sign-off command ran every check on the routed partition. The first run
failed only ``structure`` (18 unread inputs, the low bits of the link residual
inputs, which the table update does not read) and ``record``. The unread bits
were listed under ``[[allow]]`` with their reason. Lines of the report:

::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 1183 s
    PASS  lvs          10 of 10 items passed, 403 s
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed, 1363 s
    ERROR record       0 of 1 items passed
    figures: synth_cells=21986 cell_area_um2=4.6012e+05 power_mw=61.909
             setup_slack_ns=0.090141 hold_slack_ns=0.14356

Sign-off reads +0.090 ns of setup at the slow corner, against +0.151 ns in the
flow, because it scales the nominal extraction by 1.12 for the slow corner.
Hold is +0.144 ns at the fast corner, static IR drop 0.149%, and power
61.9 mW. Metal density was not checked, because the layout has no metal fill.

5 Sign-off again on the rebuilt partition
=========================================

The partition was rebuilt at ``THREADS=4`` once the tool's own commands had
moved into the flow's hooks. Its layout, views and figures came out as in
G6, and the sign-off command gave SIGNOFF PASS again, the ``record`` check
included (29 checks, 28 minutes with ``-j 4``):

::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  record       17 of 17 items passed
    figures: setup_slack_ns=0.090141 hold_slack_ns=0.14356 power_mw=61.909
    SIGNOFF PASS ftc_group: 29 passed

6 Outline, pins and budgets (G7, G8)
====================================

G6 filled 68.0% of its core less the SRAMs against 62%, because the outline
was sized from the synthesized scan cells, and scan, port buffers, SRAM delay
cells, the tree and repair then added 10.2% of cell area. G7 sizes the core
from that growth (``area_growth`` 1.10). The outline became 1081.44 x
1084.86 um (1.173 mm2, against the goal of 1.2 mm2), and the routed
partition filled 61.4% with setup at +0.236 ns and hold at +0.137 ns.

The abstract of G6 let its obstructions begin at a pin's own edge, which gave
the top's two router markers at ``cfg_wdata[25]``. From G7 every obstruction
is cut back from each pin on its layer by the layer's spacing.

G8 moves every port but the clock and the links from the R0 west edge to the
R0 south edge, east of the SRAM column, at a pitch of 1.44 um, for the top's
floorplan of runs H9 to H14. Its abstract obstructs every layer that the
partition uses over the whole outline, TopMetal1 aside, and the obstructions
are then cut back from the pins. G8 is closed against the port budgets that
the specification derives from the routed top (section 13):

==========================  ==========  ==========  ==========
Quantity                    G6          G7          G8
==========================  ==========  ==========  ==========
Outline (um)                1049.28 x   1081.44 x   1081.44 x
                            1054.62     1084.86     1084.86
Routed cell area (um2)      460,125     456,064     457,505
Utilization                 68.0%       61.4%       61.6%
Setup, slow (ns)            +0.090      +0.236      +0.155
Hold, fast (ns)             +0.144      +0.137      +0.137
Hold buffering              1.35%       1.30%       1.64%
==========================  ==========  ==========  ==========

Figures of G7 and G8 are the flow's, on extracted parasitics at the three
corners.
