.. ---------------------------------------------------------------------
.. strips.rst
.. Runs K1 to K8 and F7: the top's strips at 64% utilization
.. ---------------------------------------------------------------------

==========================================================
Runs K1 to K8 and F7: the top's strips at 64% utilization
==========================================================

Release 1.0 left the top at 50.4% routed against 64%. Of the top's 236,854 um2
of synthesized cells (scan flip-flops at size), 198,882 um2 were assigned to
the north strip, which was therefore 166 um deep, while the south strip,
170 um deep for the aligner SRAM and its pin channel, held about 38,000 um2
beside the SRAM. These runs moved the monitors of tracks 0 to 3 and 12 to 15
into the south strip and sized both strips from what they hold
(specification, sections 7 and 11). Each run was a build of the top from
the committed flow with the change named, on the release 1.0 partition
(copied in K1 and K2, and rebuilt to the same layout from K4 on), at four
threads. The
figures are the flow's reports, the project's own checks and, where named,
``signoff run --only antenna,electrical,slack`` on the routed top. Slacks
are at the slow corner for setup and the fast corner for hold.

1 Arrangement and sizing (K1)
=============================

The RTL change put the monitors in two banks of eight, with a registered
result select in each, so that 22 wires cross the array for the results
where 152 would have (review finding R16). The host logic stays whole in the
north strip: the north strip then holds 123,151 um2 of synthesized cells and
the south strip 123,546 um2 beside the SRAM, and the host logic in the south
would have left the north strip about half full and the south strip three
quarters. The floorplan gives the strips the depth that 64% calls for,
shared in proportion to what each holds, with the SRAM and its halo and pin
channel counted in the south strip, and rounds each to whole rows. The
utilization is counted as the floorplan check counts it: the core less the
partitions' box grown by the halo. For release 1.0 that quotient was
382,234 um2 over 758,109 um2, the core outside the array, and the strips'
depths, not the check's base, kept it at 50.4% (review finding R15).

K1 came to a 2247.84 x 2536.38 um die (5.701 mm2, aspect ratio 1.128) with a
south strip of 173.88 um and a north strip of 94.50 um, both about 70% held.
The partition reset registers were held FIRM from their first legalization.

==============================  ==================  ==================
Figure                          F6 (release 1.0)    K1
==============================  ==================  ==================
Die                             5.854 mm2           5.701 mm2
Strips, south / north           170.10 / 166.32 um  173.88 / 94.50 um
Top placed                      48.9%               62.8%
Top routed                      50.4%               65.5%
Routed top, setup / hold        +0.506 / +0.111 ns  +0.224 / +0.053 ns
Router violations               0                   0
==============================  ==================  ==================

Sign-off's antenna, electrical and slack checks passed on K1 (setup
+0.203 ns, hold +0.018 ns on the fabric reset's removal check in the shift
mode). Its route's last congestion report, summed by area, put 920 gcell
edges with 2,682 tracks over the adjusted capacity in the north strip, 7 over
the partitions and 8 in the SRAM's pin channel. From K2 on the route stage
writes these sums for its first global route
(``route_congestion_areas.rpt``).

2 Constant link inputs (K2)
===========================

K2 tied each partition's constant link pins from tie cells of their own,
up to eight pins a cell, which the clock tree stage puts in the centre rows
beside the pins, with their nets kept from the repairs: 48 pins on 10 cells.
The first global route, by area:

::

    area                   direction   gcell_edges     overflow
    over the partitions    horizontal            0            0
    over the partitions    vertical              0            0
    channels and halo      horizontal           98          218
    channels and halo      vertical             99          179
    SRAM pin channel       horizontal            2            3
    SRAM pin channel       vertical              0            0
    strips                 horizontal          755         1987
    strips                 vertical             15           16

None of it has more wires than free tracks; the figures are over the
adjusted capacity. The strips' share lies along the north strip's lower edge
near the centre, where the northern partitions' pins meet the register file
and the output registers. Detailed routing ended clean after 34 passes. The
routed top gave setup +0.382 ns and hold +0.084 ns, 65.7% routed, and
sign-off's three checks passed. Two faults came to light:

- The own port-budget check failed on the chain input
  ``u_group2/scan_in[1]``: the top took 2.406 ns of the partition's 2.0 ns in
  the functional mode and 14.406 ns of 14.0 ns in the shift mode. The top's
  constraints bounded the chain inputs by a whole core period, and the
  repairs had left the wire behind a ``sg13g2_buf_1`` port buffer and weak
  inverters, with 0.5 pF on two of its nets. Release 1.0 had met the budget
  by 0.01 ns.
- The power check's netlist reader refused the layout: each tie net had its
  cell's name (``tie_u_group0_sg13g2_tielo_0``).

3 Chain-input budget (K3, K4)
=============================

K3 raised the partition's chain-input budgets to 2.8 and 14.8 ns. The
partition's layout moved with its constraints, and its flow setup slack
fell from +0.176 to +0.065 ns, against +0.099 ns at sign-off in release 1.0;
K3 was stopped and reverted. K4 keeps the partition's budgets and bounds
every ``scan_in`` path of the top at 3.5 ns instead, the 2.0 ns budget after
the mean clock arrival of about 1.8 ns with 0.3 ns in hand, and names the
tie nets ``tie_..._net``. The partition rebuilt exactly as in release 1.0.

K4 passed every own check: flat timing +0.052 ns, port budgets +0.068 ns,
tap spread 3.5 ps, insertion delay 2.155 ns, skew 0.187 ns, hold buffering
1.51%, 63.9% placed and 65.2% routed. Sign-off's electrical check failed:

::

    FAIL  electrical   15 of 19 items passed, 73 s
      fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew8485/A
        2.985 ns (at most 2.507)

The pin lies on the ``scan_mode`` branch to ``u_group0`` and ``u_group3``. Its
driver, a ``sg13g2_buf_16`` that the repair on the global routes had placed
at the north strip's lower edge, drove 4.85 mm of Metal4 and Metal5: up to
the die's north margin, down its east margin beside the array and along
its south margin, where the way over the array is 2.2 mm. 83 nets of K4 had
wires in the east and west margins beside the array (95 in F6), most of them
over the array's full height, counted in the final DEF. The reset net of
run E11 failed the same way.

4 Margins beside the array (K5)
===============================

Cause: the die's margins east and west of the array hold the supply ring
and, at the north end of the east margin, 34 pins that reach the north strip
within 60 um. The router used them as a way around the crowded lower edge
of the north strip and the centre channel, and the repairs cannot buffer a
wire there, since no row stands beside the array.

Fix: the global route takes all capacity on Metal2 to TopMetal1 out of those
margins. Hard obstructions there instead stopped the global route in a
trial on K5's clock-tree database: 841 nets had to cross the edge of the
area around the northern partitions, where the router counted 890 tracks.
The capacity cut leaves the router that way out at a cost. In the same
trial, 36 nets had guides through the margins without the cut and 24 with
it, and K5's final DEF still has 82 nets in them.

==============================  ==================  ==================
Figure                          K4                  K5
==============================  ==================  ==================
Channels, vertical overflow     391 edges, 475      311 edges, 393
Routed top, setup / hold        +0.431 / +0.051 ns  +0.407 / +0.050 ns
Top placed / routed             63.9% / 65.2%       63.9% / 65.8%
Sign-off electrical             1 slew miss         pass
Sign-off setup / hold           +0.305 / +0.074 ns  +0.474 / +0.075 ns
Flat timing                     +0.052 ns           +0.058 ns
Block skew, SRAM lead           0.187 / 0.118 ns    0.183 / 0.118 ns
==============================  ==================  ==================

K5 passed every own check and sign-off's three checks. The nets that still
run in the margins are a known weakness (README).

5 A deeper north strip (K6 to K8)
=================================

K5's routed figure lies 0.2 points inside the band. K6 raised the area
growth to 1.20, between K5's measured 18.4% at placement and 23.1% routed,
which gave the north strip a 26th row (98.28 um, die 5.710 mm2). The strips'
overflow at the first global route fell from 986 to 552 gcell edges, but the
placed top came to 61.9% (285,334 um2 of cells), outside the band, the
placement's setup repair ended at -1.158 ns on the south bank's sample
counter, whose logic had spread over the strip, and sign-off's electrical
check failed on two ports left without a buffer:

::

    fail port_buffers: 2 ports meet logic with no buffer or pad between:
      ahb_hsize[2], fabric_rst_n

K7 held the 425 port buffers from the repairs. The held output buffers
could not be sized, and sign-off failed on their load (``output412/X``,
611.4 fF against 300 fF at the slow corner); flat timing missed by
0.043 ns and the placed top stood at 61.8%. Both changes were dropped.

After the release run, K8 counted only the part of the SRAM's pin channel
that the channel's density keeps from cells in the south strip's share. That
moved a row from the south strip to the north strip at the same die
(170.10 and 98.28 um). The placed top came to 62.5% (283,861 um2 of cells),
the channels' vertical overflow at the first global route fell from 311 to
138 gcell edges, but the strips' rose from 986 to 1,005, as the shallower
south strip filled up, and detailed routing took more rounds. K8 was stopped
during routing, and the release keeps K5's flow.

6 Release run F7
================

F7 ran ``make signoff SIGNOFF_RECORD=--record`` and then ``make handoff`` from a
clean checkout of commit ``e632f18``, K5's flow, at four threads, in 80
minutes (10:11 to 11:32 UTC). Its layouts are K5's to the last figure of the
flow's reports. Both levels gave SIGNOFF PASS, the own checks passed 10 of
10, the simulations and the whole-run power passed, and ``make handoff``
wrote and checked 25 views (``handoff.rst``). The lines of the two reports:

::

    SIGNOFF PASS ftc_group: 28 passed; not applicable: lock, frozen,
      rebuilt, levels, faults, record
    figures: ... power_mw=78.431 period_ns=6.666 setup_slack_ns=0.099209
      hold_slack_ns=0.10211 ...
    SIGNOFF PASS ftc_top: 29 passed; not applicable: lock, frozen, rebuilt,
      faults, record
    figures: ... synth_cells=12488 die_area_um2=5.7014e+06 ...
      power_mw=363.87 period_ns=6.666 setup_slack_ns=0.47438
      hold_slack_ns=0.074816 ...
    PASS  goals        3 of 3 items passed
    PASS  ir           2 of 2 items passed
      note: static, with ideal supplies: VDD over its 29 pin shapes on
        TopMetal2; VSS over its 30 pin shapes on TopMetal2
    PASS  power        4 of 4 items passed
      note: activity is counted from 4196 to 44186 ns of the run's 103036

The lock check was not applicable in that run: its checkout had no copy of
the locked limits beside it. ``signoff run --only lock`` then passed at both
levels in the same checkout with the copy in place (3 of 3 items each), and
the CI run on the same commit passed it too.

The worst slacks of the sign-off, by level, mode and corner, are given in
the table below, in ns.

=========  =====  ========  ===========  ==========
Level      Mode   Corner    Setup        Hold
=========  =====  ========  ===========  ==========
ftc_group  func   slow      +0.099       +0.306
ftc_group  func   typ       +0.600       +0.203
ftc_group  func   fast      +0.792       +0.102
ftc_group  shift  slow      +2.854       +0.306
ftc_group  shift  typ       +4.418       +0.203
ftc_group  shift  fast      +5.265       +0.102
ftc_top    func   slow      +0.474       +0.269
ftc_top    func   typ       +1.796       +0.161
ftc_top    func   fast      +2.303       +0.081
ftc_top    shift  slow      +4.400       +0.252
ftc_top    shift  typ       +5.318       +0.146
ftc_top    shift  fast      +5.828       +0.075
=========  =====  ========  ===========  ==========

The own checks gave flat timing +0.058 ns at the worst (hold at the fast
corner in the functional mode; setup +0.176 ns at the slow corner), the partition's port budgets +0.067 ns, a tap
spread of 0.6 ps, an insertion delay of 2.182 ns, a block skew of 0.183 ns
at the slow corner and 0.099 ns at the fast, an SRAM lead of 0.118 ns, hold
buffering of 1.51% in the partition, 0.73% at the top and 1.40% in all, and
the floorplan check 63.9% placed and 65.8% routed at the top (each against
607,910 um2) and 61.8% routed in the partition. The power over the
workload's figure window was 78.4 mW for the partition and 363.9 mW for the
block, and over the whole run 60.9 and 287.8 mW.
