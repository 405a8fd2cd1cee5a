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

3 Runs H5 to H7 on the routed partition's views
===============================================

From H5 on, the top is built on the routed partition's abstract and its
slow, typical and fast views, each written in a session of its own. Both
runs used ``THREADS=4``.

=====  ========  ===============  ============  ========  ============  ======  ======================
Run    Stage     Setup WNS / TNS  Hold slow /   Setup     Overflow      DRC     Cells, area (um2)
                 (ns)             fast (ns)     fast
=====  ========  ===============  ============  ========  ============  ======  ======================
H5     route     -0.041 / -0.117  +0.097 /      +1.879    1,873 gcells  0       18,416, 293,857
                                  +0.074
H6     CTS       +0.116 / 0       +0.222 /      +2.198    n/a           n/a     17,028, 286,565
                                  +0.051
H6     route     +0.152 / 0       +0.315 /      +1.849    2,723 gcells  1       20,298, 310,132
                                  +0.070
H7     CTS       +0.395 / 0       +0.230 /      +2.091    n/a           n/a     16,686, 283,663
                                  +0.050
H7     route     +0.346 / 0       +0.304 /      +2.085    2,700 gcells  2       19,330, 307,630
                                  +0.054
=====  ========  ===============  ============  ========  ============  ======  ======================

H5 sized the north strip for the monitors and output registers (175,552 um2
of cells, 166.32 um deep), which a region held there during global
placement. In H4 the placer had spread them over the south and west strips,
where the aligner's paths and the monitor wires crowded the southwest
corner. The die grew to 2291.04 um x 2551.50 um. A trial sign-off of H5
failed four checks: six H-tree cells in the centre rows were cut off from
the grid, one SRAM address net read an antenna ratio of 201 against 200, the
SRAM read path missed by 0.054 ns, shift-mode recovery from ``core_rst_n``
missed by 1.82 ns against a one-period bound, and the SRAM's read data and
the scan enable at the monitors broke their load and slew limits.

H6 holds the fixes for each of these:

- The centre rows get one TopMetal1 pad per supply, each spanning every
  row with a via stack on every rail of its net. H5 had via stacks only on
  rails under their own TopMetal2 strap.
- The SRAM outputs are held to 64 fF, the last load of their delay tables,
  and the 20 read registers are fixed in the pin channel beside their data
  pins. The repairs had pulled them up to 700 um away, and H6's first
  routes missed by 0.27 ns through load buffers.
- The SRAM's inputs get diodes, as the partitions' pins do.
- Hold repair sees the shift paths, with ``scan_en`` free and the chain
  ports timed at a minimum of 0 against their clocks.
- In shift mode the resets are timed as 10 ns inputs against the shift
  clock, like every other port of the mode.
- Design repair runs on the global routes, and timing repair on the
  extracted wires after detailed routing. Antenna repair rounds follow,
  since the router mends antennas only on a route with no marker left.

H6 meets setup and hold at every corner. Its tap spread is 1 ps at each
corner, the insertion delay 2.81 ns (slow) and the SRAM leads its registers
by 0.01 ns. Left open are the top's register skew, 0.751 ns at the slow
corner against 0.7 ns (2.057 to 2.808 ns), four antenna nets that the repair
could not mend (into a partition and beside the SRAM) and one router marker
at ``u_group3/cfg_wdata[25]``. The marker is a Metal3 spacing between the
top's wire and the abstract's obstruction that starts at the pin's own
edge; the abstract gives the partition's inner metal no net.

A sign-off of H6 failed five checks besides the record. Setup missed by
0.215 ns on ``u_regfile.cfg_write`` to ``u_group1/cfg_write``, and one
register output carried 314 fF against 300 fF, because the sign-off reads
the slow corner's wire capacitance at 1.12 times the extraction rules'
nominal value, which the flow had timed. The four antenna nets broke the
rule, the rows next to the array dropped 2.39% of VDD against 1%, and 14
NWell notches broke NW.b where fill had left gaps under the SRAM's pin
channel and in the centre rows. The constraint check also refused
budgets on the chain ports, which the limits do not give.

H7 is the current flow, with these changes:

- The repair on extracted wires keeps 12% of wire capacitance in hand
  near its target, and as much margin on the slew and load limits.
- Nets that the antenna rounds leave get diodes in free sites beside
  their gates. None was left in H7.
- The placement blockages are removed before fill, so that every gap in
  the rows is filled.
- The power grid's TopMetal1 obstruction covers the partitions and their
  channels but not their halos, so that the straps reach the rows next to
  the array.
- The chain ports keep their functional bound, and the flow opens the
  shift paths to its hold repair by itself.

H7 meets setup at +0.346 ns and hold at +0.054 ns in the flow. Its taps
lie within 1 ps, the insertion delay is 2.77 ns and the top's register
skew 0.604 ns at the slow corner. The router leaves two Metal3 markers, at
``u_group3/cfg_wdata[25]`` and the same pin of the mirrored ``u_group2``,
where the top's wire meets the abstract's obstruction at the pin's own
edge. The sign-off's DRC of the merged layout (run H6 and H7) finds no
Metal3 fault there.


4 Runs H8 to H14: floorplan at the utilization and outline targets
===================================================================

Run H7 filled 41.9% of the area outside the array against 64%. The partition
was then sized at 62% of its routed cells (run G7, 1081.44 x 1084.86 um), and
with the H7 floorplan the die came to 2355.36 x 2596.86 um, 6.117 mm2, over the
goal of 5.9 mm2. The south strip is held at 170 um by the aligner SRAM along
the die, the side strips at 46 um by the wires to the partitions' side pins,
and the north strip at 151 um by the monitors. The runs below tried three
arrangements, each judged at global routing before it was routed.

==========  ==========================================  ==============  =============================
Run         Arrangement                                 Die (mm2)       Global route
==========  ==========================================  ==============  =============================
H8          Side strips 37 um with cells, monitors      5.804           8,876 edges over by 17,415
            free, transport registers beside the pins                   tracks in the side strips
H9          Partition ports on the R0 south edge, no    5.800           57% of the die over
            side strips, monitors free                                  capacity, over the partitions
H10         As H9, monitors and host logic in the       5.894           911 nets across 854 tracks,
            north strip, SRAM in the southwest                          above the SRAM
H11         As H10, SRAM in the southeast corner        5.894           10% over, above the SRAM;
                                                                        AHB slave outside the region
H12         As H11, AHB slave in the north strip,       5.893           421 edges over by 761;
            array halo 8 um                                             stopped at 74 markers
H13         As H12, a 60 um column of rows east of      5.893           37 edges over by 47;
            the SRAM                                                    routed with 19 markers
H14         As H13, centre rows 2 um clear of the       5.893           routed clean
            partitions
H15         As H14, partition closed against its        5.893           routed clean in 36 min,
            first derived budgets, links unbuffered                     hold -0.211 ns
H16         As H15, the partition drives its links      5.893           routed clean,
            sized for 80 fF                                             +0.143 / +0.064 ns
H17         As H16, a clock root in each strip          5.893           routed clean,
                                                                        +0.275 / +0.051 ns
==========  ==========================================  ==============  =============================

In H8 the side strips carried the 190 side pins of two partitions each and
the cells that the placer spread there, and overflowed along their whole
length. The cause is structural: at 64% the side strips cannot be both the
wiring channel and logic area. H9 moved every partition port except the clock
and the links to the R0 south edge, so every partition faces the south or the
north strip near the centre channel, and the array reaches the core's east and
west edges. With the monitors placed freely, half of them went to the south
strip and their reads crossed the die, and the TopMetal1 tracks over the
partitions, the only layer there, overflowed. From H10 on the monitors, the
output registers and the host logic keep to the north strip, so that only the
sample, write, register-access and residual buses of the far partitions cross
the array. H10 to H12 were congested above the aligner SRAM, whose 30 um pin
channel carried the aligner logic and everything passing it. H13 left a column
of rows beside the SRAM, and H14 kept the centre rows clear of the partitions'
full obstructions, where H13's last markers stood.

H14's flat timing gave the first derived budgets. Its links lost over 2 ns
through repair buffers that the placer had legalized hundreds of microns
away in the strips, since the channels have no rows. H15 kept the links
unbuffered, and the partition's smallest output buffers then broke the slew
limit on them: the repair on extracted wires took eleven rounds, and hold
ended at -0.211 ns. H16 closed the partition with its link outputs loaded at
80 fF, and routed clean in under 6 minutes. Its top registers were clocked
from 2.18 to 3.30 ns against the partitions' 2.36 ns, because the top's tree,
built from the centre, was routed through the crowded centre channel. H17
hangs each strip's sinks on a buffer at their middle, fed from the centre on
Metal5 and TopMetal1, and its figures set the partition's budgets.

================================  ===========  ===========  ===========
Quantity                          H14          H16          H17
================================  ===========  ===========  ===========
Setup, slow (ns)                  +0.117       +0.143       +0.275
Hold, fast (ns)                   +0.023       +0.064       +0.051
Top cell area (um2)               352,948      315,878      319,269
Top registers, slow (ns)          n/a          2.18-3.30    1.86-3.06
Block skew, slow (ns)             n/a          0.987        1.030
Hold buffering, top               n/a          6.56%        9.17%
Link share, slow (ns)             4.26         n/a          2.89
================================  ===========  ===========  ===========

H17 still misses the block skew and the top's hold buffering: the monitors'
gated accumulators in the north strip are clocked up to 1 ns after the top's
other registers, and the paths into them from the squares and the window
take hold buffers. The tree builder did not balance those gated branches
against the free ones of the strip. Both stand in ``signoff/pending``.

The partition's abstract now obstructs each of its layers over the whole
outline (G8). With the earlier abstract, which obstructed only the merged
shapes, the top found false room on Metal3 to Metal5 between them in H9 and
routed through it.

The die of H12 to H17 is 2259.36 x 2608.20 um, 5.893 mm2. The top then fills
about 56% of the area outside the array, and the routed partition 62.0%. The
top's 64% is missed: the die-area goal holds the area outside the array to
about 0.75 mm2, the SRAM fixes the south strip and the monitors the north
strip, and the partitions' pins and the buses across the array need the rest.
The best figure and its cause stand in ``signoff/pending``.

5 Sign-off runs F1 to F3
========================

F1 ran ``make signoff`` from a clean checkout of commit ``f309830``. The
partition passed every check but ``record``, whose figures are those of the
old outline (die 1.1727e+06 um2 against 1.1066e+06, setup +0.357 ns against
+0.090 ns); the record was not renewed. Its other figures: hold +0.108 ns,
61.2 mW, IR drop 0.119% of VDD and 0.116% of VSS. The top's flow met setup at
+0.197 ns and hold at +0.051 ns with no router or antenna violation, but its
sign-off failed ``electrical``:

::

    FAIL  electrical   17 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 6 pins over; worst
        u_group0/lnk_p_field_out[1] 321.4 fF (at most 300)

A diode for the links' partition pins had been placed in a centre row under
the channel's blockage, and the legalizer moved it over 1 mm into the north
strip, so the link net carried the detour. The top's sign-off was stopped
after that, so DRC, LVS, IR drop, crossings and mutants did not run on F1.

F2 kept every diode out of rows under hard blockages, which took 44 diodes
off the partitions' pins near the channel crossing. F3 kept only the links
without diodes. In both, the first routed state held at -0.92 and -0.71 ns at
the fast corner, and the repair on extracted wires went on for over a dozen
rounds without meeting hold; both were stopped. The links' hold had rested on
the detour wires: the partition's link inputs take only 0.3 ns of early
arrival (specification, section 12). That minimum must be re-derived from the
routed top's link arrivals, so that the partition builds the hold delay
itself, and both levels signed off again. This was not done.
