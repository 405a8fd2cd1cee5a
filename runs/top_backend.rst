.. ---------------------------------------------------------------------
.. top_backend.rst
.. H-tree, clock trees and first routes of the top level
.. ---------------------------------------------------------------------

=================================================
Runs H1 to H4: top H-tree, clock trees and routes
=================================================

These runs were made before the routed partition's views existed, against
development copies of the placed abstract's Liberty with the partition's
clock pin capacitance set to 20 fF and its internal tree delay set to
1.03, 0.70 and 0.48 ns (slow, typical, fast). Their arcs were slow-corner at
every corner, so the fast-corner hold figures are estimates. Slacks are at the
slow corner unless marked.

1 H-tree
========

The script finds the corner pin, the four partitions and the centre channel
by query. Three ``sg13g2_buf_16`` repeaters, one every 800 um, carry the clock
on Metal5 along the south strip to the foot of the centre channel, and
TopMetal1 takes it up the channel. At the centre one buffer drives the four
arms and another roots the top's own tree. The channels have no rows, so the
script adds seven short rows below the crossing for these buffers and the
balance pads. The four taps lie 546.0 um from the centre. The top's own tree
is built in two passes, gated nets first, because one pass left the 16 gated
branches 0.4 ns late (skew 0.93 ns against 0.52 ns).

2 Runs
======

=====  ========  ===============  ============  ========  ============  ======  ======================
Run    Stage     Setup WNS / TNS  Hold slow /   Setup     Overflow      DRC     Cells, area (um2)
                 (ns)             fast (ns)     fast
=====  ========  ===============  ============  ========  ============  ======  ======================
H1     CTS       +0.132 / 0       +0.105 /      n/a       n/a           n/a     17,447, 287,677
                                  +0.050
H1     route     -0.240 / -1.27   +0.111 /      +1.495    n/a           0       18,367, 292,684
                                  -0.031
H2     CTS       +0.009 / 0       +0.127 /      +1.375    n/a           n/a     17,652, 288,780
                                  +0.050
H2     route     -0.243 / -0.675  +0.242 /      +1.311    2,998 gcells  0       20,537, 311,333
                                  +0.051
H3     route     -1.548 / -4.80   +0.037 /      +1.190    2,970 gcells  68      20,821, 314,494
                                  +0.001
H4     CTS       -0.051 / -0.051  +0.112 /      +1.308    n/a           n/a     17,619, 288,608
                                  +0.051
H4     route     -0.917 / -11.43  +0.111 /      +1.097    2,997 gcells  0       21,204, 316,791
                                  +0.021
=====  ========  ===============  ============  ========  ============  ======  ======================

H1 put the balance pads in the west strip, which added a 1.1 mm detour and
raised the taps to 1.68 ns, and inserted fill before hold repair, which then
found no free rows. Reserved slots in the centre rows took the pads, and fill
moved after repair. In H2 the repair used deliberate skew, which raised the
SRAM lead to 0.50 ns and the skew to 0.87 ns, so the tree is built with no
deliberate skew. H3 tried a 0.3 ns setup margin. It added buffers in the
southwest corner, one net detoured to 0.5 pF, the router did not converge
and 381 antenna violations were left, so the margin went back to 0.05 ns and
antenna repair was made explicit after global routing.

H4 is the current flow. Its tap report at the slow, typical and fast
corners reads 1.198, 0.773 and 0.536 ns at all four taps, so the spread is
0 ps against 80 ps. The insertion delay is 2.88 ns against 5.1 ns, and the
SRAM leads its registers by 0.025 ns. Two targets are missed: setup by
0.917 ns on the aligner's write-pointer to read-pointer path, in the
congested southwest corner where monitor logic was also placed, and the top's
register skew, which grows from 0.40 ns after the tree to 0.84 ns after
routing against 0.7 ns. About 2,500 hold buffers were inserted at global
route and are still to be counted against the 2% limit with the real views.
