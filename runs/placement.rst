.. ---------------------------------------------------------------------
.. placement.rst
.. First placements of both levels
.. ---------------------------------------------------------------------

=====================================
Runs P1, T1, P2, T2: first placements
=====================================

1 P1: the partition at eight taps
=================================

The partition was synthesized with ``FAR_TAPS`` = 8 (36,689 cells), sized at
62% to a die of 1194.72 um x 1198.26 um, scanned and placed. The four SRAMs
were first placed flush with the west edge. A trial global route then read
-1.49 ns on the path from the ADC input registers to the residual registers,
because no signal can cross an SRAM below Metal5 and the path detoured about
1.4 mm around the column. The SRAMs were moved 40 um in from the west edge,
which leaves a routing channel between the column and the ports.

Wire estimates from the LEF's layer values read about a third of the wire
capacitance of the kit's extraction rules and hid over 1 ns on the long paths,
so the stages estimate with the extraction rules. A setup repair before the
clock tree was added.

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
WNS at placement (ns)      +0.252      +0.331
TNS (ns)                   0           0
Trial global route (ns)    -1.49       -0.10
=========================  ==========  ==========

The worst path at the trial global route was the host read multiplexer from
``u_access.request_addr`` to ``u_access.cfg_rdata``.

2 T1: the top around eight-tap partitions
=========================================

The die came to 2548.32 um x 2702.70 um (6.887 mm2). The placed top met
timing with +0.225 ns, but its utilization was 57.6% against 64%. The aligner
SRAM (136.97 um high) with its pin channel fixes the south strip at 170 um
across the whole width, while the top's own logic needs far less area than its
30,000-cell estimate. A trial with the side strips at their minimum depth of
27.36 um fell to -1.19 ns on the register-file read of the monitor results and
on the residual outputs. A trial global route showed 6,143 congested edges in
the west and east strips, about half of them because the partition abstract
obstructed all of TopMetal1.

3 P2 and T2: four taps
======================

After S1 set ``FAR_TAPS`` to 4, both levels were built again from the same
scripts.

===========================  ====================  ====================
Figure                       P2, ftc_group         T2, ftc_top
===========================  ====================  ====================
Synthesized cells            21,986                12,213
Placed cells                 26,159                17,132
Outline (um)                 1050.72 x 1054.62     2277.60 x 2426.76
Utilization (check)          65.9%                 58.4%
WNS before repair (ns)       +0.159                n/a
WNS (ns)                     +0.359                +0.180
TNS (ns)                     0                     0
===========================  ====================  ====================

The worst path of the top is the aligner SRAM's read into its output register
(5.655 ns of access at 65 fF of load). The top still misses its 64%
utilization for the same reason as in T1, and the miss stands in
``signoff/pending``. The top's die is 5.53 mm2 with an aspect ratio of 1.065.
Not run: clock trees, global and detailed routing, hold, extraction and
sign-off timing.
