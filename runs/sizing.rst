.. ---------------------------------------------------------------------
.. sizing.rst
.. Trial synthesis and the choice of FAR_TAPS
.. ---------------------------------------------------------------------

=====================================
Run S1: trial synthesis and sizing
=====================================

The first synthesis of the full RTL, with ``FAR_TAPS`` at its planned value of
8, gave 36,689 cells in ``ftc_group`` against the estimate of 21,000, and
12,260 cells in ``ftc_top`` (partitions as black boxes) against 30,000. The
group was then synthesized again at smaller values of ``FAR_TAPS`` with the same
script and constraints, slow corner, 6.666 ns clock. The counts are given in the
table below.

==========  ===============  =========================
FAR_TAPS    ftc_group cells  Cell area (um2, no SRAM)
==========  ===============  =========================
2           14,848           276,678
3           18,431           321,865
4           22,261           367,599
8           36,689           546,610
==========  ===============  =========================

Each tap adds about 3,700 cells, because every tap brings 16 coefficients of
14 bits with their saturating update and product. ``FAR_TAPS`` = 4 brings the
group nearest 21,000 cells and is set in ``ftc_pkg``. The top stays at about
12,300 cells, 41% of its estimate. Its function is complete, so nothing was
added to it, and the top's utilization target is affected (see the placement
records).
