.. ---------------------------------------------------------------------
.. eco.rst
.. Runs Q1 to Q18 and F8 to F12: the rail-flag ECO of release 1.2
.. ---------------------------------------------------------------------

===================================================================
Runs Q1 to Q18 and F8 to F12: the rail-flag ECO of release 1.2
===================================================================

Release 1.2 adds ``RAIL`` (specification 7.1, interface 3) to release 1.1's
routed top as a functional ECO. The RTL, model and bench changes are patches
in ``eco/`` that ``make eco-sources`` applies to a copy. ``make eco`` then
synthesizes the patched copy with the release's script, compares the two
synthesized netlists, and runs the edit, routing and final stages on the
release's routed database (``flow/eco/``). Each run below is a build of those
stages from release 1.1's routed top of run F7, at four threads. Slacks are
the final stage's, on extracted wires, setup at the slow corner and hold at
the fast one.

1 Netlist comparison
====================

Synthesis maps unchanged logic a little differently from run to run: a
structural compare of the cones behind the registers called 8,651 of the
patched netlist's 12,723 cells new. The comparison therefore works in two
steps. The equivalence check of the two synthesized netlists, with registers
free, lists the register inputs whose function changed: the data inputs of
``return_rdata[15:0]`` and ``return_error`` in the host core, 17 in all. Then
each gate of the patched netlist is paired with a release gate that computes
the same function of the nets already paired below it, shown by simulating
both cones over every value of that cut. The cones of the changed inputs,
down to paired nets, give the new cells: 338 gates, the 16 flag flip-flops
and their clock gate, 355 cells, against 230 more cells in the patched
netlist than in the release's. A pairing is kept only where the release's
driver still stands in the routed layout, since timing repair restructured
some gates, only where the release's net lies no more than two gates
deeper than the patched one, and only where the release's driver stands
in the north strip (section 2).

2 Runs
======

The table below gives the runs that decided the ECO's stages.

=====  ======================================================  ==========  =========  ======  =======
Run    Change                                                  Setup (ns)  Hold (ns)  Added   Router
=====  ======================================================  ==========  =========  ======  =======
Q1     First full pass: pairing with the synthesized release,  -2.483      +0.057     497     0
       repair on the global routes
Q2     Pairing limited to nets no more than two gates deeper   -2.512      +0.058     --      0
Q3     Cones anchored at their registers, kept nets taken at   -0.679      +0.037     885     0
       their drivers
Q4     Setup repair left to the extracted wires, fill after    stopped     --         --      8,424
       the routing
Q5     Clock gate's leaf among register-driving nets, ports    -1.196      +0.037     906     6,872
       taken at their drivers
Q6     Ports taken at their nearest register-driving copy      stopped     --         --      5,752
Q7     Pairing with the routed release netlist, only the       -2.156      +0.057     682     0
       driving cell anchored at its register
Q8     Repair on extracted wires after the routing, three      -0.732      +0.057     683     0
       rounds
Q9     Kept cells locked by their own names, six rounds        -0.821      +0.056     720     0
Q10    Two buffers of eight on the new gate's output           -0.665      +0.056     763     0
Q11    Copies of kept nets within the fanout limit, antenna    -2.116      +0.057     588     0
       repair after the last routing
Q12    Median over new neighbours too, new wires cut at        stopped     --         --      3,047
       400 um
Q13    Q11's placement with the logic kept in the north        +0.047      +0.053     620     0
       strip: no pairing or anchor outside it, kept nets
       taken at a copy in it
Q14    Flags' clock gate on the nearest clock net at or one    +0.212      +0.056     612     0
       level above the leaves with room
Q15    Chain links searched through every buffer, inverter     -0.095      +0.057     590     0
       and delay cell, flags behind the link's repair cells
Q16    Q14's edit, setup repair on the global routes going     +0.344      +0.056     637     0
       on with the ends within reach
Q17    Q15 and Q16 together                                    +0.211      +0.055     592     0
Q18    Q17 with the design repair at the top's route-stage     +0.341      +0.054     577     0
       margins
=====  ======================================================  ==========  =========  ======  =======

The setup slack is the final stage's worst at the slow corner, and the hold
slack its worst at the fast corner. Added counts every cell that the release
lacks but fill, from the ECO's cell report (Q1 and Q7 to Q9 from the frozen
comparison). Router gives the markers that the detailed routing left.

Q1 routed clean, but its worst paths ran through the monitors' arithmetic.
The pairing had found a release net in a monitor's squaring logic, 25 gates
deep, that computes the same function of a residual's bits as a term of the
new compare, and the compare read it there. Q2 pairs no net from more than
two gates deeper. Its worst path then started at the end of a release repair
chain on ``res_data[17]``, 2.7 ns after the register, because the new loads
took the copy of the net nearest them. Q3 takes kept nets at their drivers,
and a net of over 16 loads at the nearest copy that drives registers. It
also anchors every new cell of a changed register's cone at that register,
where the old cone stood. Q3 came to -0.679 ns, with the new clock gate's
enable from ``res_data[78]`` the worst path. Q4 moved setup repair to the
extracted wires and the fill after the routing. Its detailed routing did not
converge (8,424 markers after nine passes), and the repair on extracted wires
declined to act on a route that far from closing; it was stopped. Q5 found
the cause of Q3's enable path: the clock gate's clock was taken from a trunk
net of the H-tree, 0.775 ns into the tree where the leaves lie at 1.85 ns,
because a trunk net that feeds an antenna diode counted as a leaf. Q5 takes
the leaf among nets that drive registers, but took ports at their drivers,
so the gate hung on the clock port's own net, whose new branch across the die
with the tree's wide rule left 6,872 router markers.
Q6 took ports at their nearest register-driving copy as well, and its
detailed routing still did not converge (5,752 markers). The markers lay in
the north strip between x = 1,000 and 1,500 um, around the host core, where
Q3 to Q6 anchored every cell of the 17 changed cones at its register: the
read multiplexer's new cells and their long inputs crowded the strip's
most congested part.

Q7 anchors only the cell that drives a changed input at its register, and
pairs the patched gates with the routed release netlist instead of its
synthesized one. The routed design's repairs had rebuilt some cones after
synthesis, so a release gate that kept its name could compute another
function there. Q5's netlist, built on the synthesized release, failed the
equivalence check against the patched RTL on the 16 flag inputs, and Q7's
passed (``make eco-equiv``). Q7 routed clean at -2.156 ns: the enable of the
new clock gate gathers the 16 tracks' compares across the north strip, and
its wires on the global routes' estimates were far shorter than routed.

Q8 adds the repair on extracted wires after the routing, with every kept
cell and net held. Its first round took the worst slack to -0.732 ns; the
second and third lost total slack and were undone. It also showed that a
kept cell, ``_10973_``, had moved by 0.96 um: the edit stage locked the kept
cells by the names of the patched netlist, and a new cell of that name had
freed the kept one. Q9 locks kept cells by their own names and allows six
rounds of repair.

In Q9 the repair on extracted wires undid its first round for too little
gain, and the worst path stayed at -0.821 ns. The frozen comparison then
passed with no moved cell. The new clock gate drove its 16 flip-flops
directly, twice the library's fanout limit of 8, and their clock arrived
0.7 ns after the earliest register of the block (a skew of 0.708 ns against
0.7 ns). Q10 hangs the flops on two buffers of eight. Its repair kept four
rounds and reached -0.665 ns, but sign-off found the chosen clock leaf at a
fanout of 9, two antenna faults on the write-phase inputs, whose wires the
router had moved, and the slew and load of two repair buffers of a kept net
over their limits. Q11 takes only copies with room for the new load and
repairs antennas after the last routing. Its worst path came out of the
routing at -2.116 ns, which the repair on extracted wires judged out of reach
and left, so its final slack is the routed one.

Q12 to Q14 followed the path of Q11's miss cell by cell. Its compare for
track 8 ran from ``res_data[88]`` at x = 1,456 um to a gate at 1,350 um,
then over 2.3 mm of wire into the south strip to ``eco_11068``, the AND
with the residual valid, and back over 2.3 mm to the north strip, with
buffers of 0.7 pF loads on both hops. ``res_valid`` is launched by
``valid_stage[5]`` in the south strip and reaches the north pins through a
buffer chain, so a cell placed at its kept drivers' median stood beside
that register. Q12 placed every cell at the median of its kept drivers
and new neighbours together, and asked the repair for a buffer every
400 um of new wire. The repair judged wires under 1,704 um slower, added
393 cells, and the flags and the read multiplexer moved to x = 1,400 to
1,500 um, the crowded middle of the strip. Global routing then overflowed
by 734 tracks there, and detailed routing was stopped at 3,047 violations
after eight passes (the router's lines are in ``tools/logs.rst``, section 1).

Q13 went back to Q11's placement and wire settings and kept the new logic
in the north strip, as the specification asks: the comparison pairs no
patched gate with a release gate whose driver stands outside it (one gate
changed, a select of the south monitor's multiplexer), a kept net driven
from outside is taken at its nearest copy in the strip, behind buffers or
pairs of inverters (``res_valid`` at the buffer beside the north pins),
and such a net pulls no cell. Q13 met setup at +0.047 ns, with the enable
path over 1 ns inside. Its worst path was kept logic of the north monitor,
launched from ``window_start`` on the leaf ``clknet_leaf_58_htree_north_6858``,
which the new clock gate had joined 800 um from the leaf's registers: that
leaf's clock came 0.19 ns late with a slew of 0.385 ns. Every leaf within
150 um of the gate already drove eight registers, the library's fanout
limit. Q14 hangs the gate on the nearest net that drives registers or one
level above the leaves with room, ``clknet_5_18__f_htree_north_6858``,
beside the leaf buffers it feeds. That net clocks 0.2 ns ahead of the
leaves, which the gate and its two buffers make up: the flags clock at
2.364 ns, the latest register of the block. The data inputs of every
register below that net stay free for the repair, as those of the leaf
were.

Q14's search for the flags' place in a chain followed each chain from its
input only through plain buffers, so it stopped at the first pair of
inverters that the release's hold repair had put on a link, and it found
the nearest link among the first registers of each chain alone: in chain
10, about 300 um from the flags. Q15 follows each chain through every buffer,
inverter and delay cell, as the scan chain report does, and puts the flags
behind the cells of the link, just ahead of the link's last register, so
that those cells keep their loads. The nearest link is then in chain 9,
between ``res_transport[117]`` and ``result_wait``, about 65 um from the flags.
The edit was otherwise Q14's, but the repair differed, and Q15 missed setup
by 0.095 ns on the read multiplexer into ``return_rdata[9]``, whose input
from ``remap6821`` at x = 315 um crosses the strip to the new gates at
1,600 um. The repair's log gave the reason (``tools/logs.rst``, section
2): it judged its worst end out of reach and took fewer steps on the others.
That worst end was a monitor path that the global routes' estimates read
0.7 ns late and the extracted wires meet, so the read multiplexer and the
enable got less repair than they could have. Q16 and Q17 let that repair
go on with the ends within reach (the ECO's repair hook in ``tools/``).
On Q14's edit (Q16) the slack rose from +0.212 to +0.344 ns for 25 more
cells, and with the new link (Q17) it came to +0.211 ns. A sign-off of
Q17 then found the clock gate's enable at -0.012 ns, where the flow read
+0.211 ns: the design repair had left ``sg13g2_buf_1`` and ``sg13g2_buf_2``
slew buffers on 142 to 238 fF of new wire, with slews of 0.7 to 0.9 ns, and
sign-off's extraction read those loads 8 to 10% heavier. Q18 repairs design
rules with the 10% slew and capacitance margins of the top's own route
stage. It met setup at +0.341 ns in the flow, with 15 fewer cells than Q17.
A copy of Q18 whose repair on extracted wires aimed at 0.25 ns in place of
0.05 ns came out the same, since that repair found nothing within reach to
mend, and was not kept.

3 Closure of the setup miss
===========================

From Q3 to Q11 the worst path was the enable of the new clock gate. It
gathers the rail compares of all 16 tracks, whose output registers stand
along the whole 2.2 mm of the north strip, into one gate beside the
register file, and the set inputs of the flags take the same way. Its slack
moved by over 1 ns with small changes of the placement (Q9 to Q11), and the
record of Q11 put that down to the router's detours round the crowded
middle of the strip. The cause was one gate of the path in the south strip,
placed beside the residual valid's register (section 2). With the new logic
kept in the north strip and the flags' clock gate off the far leaf, Q14
closed it: the enable has +0.658 ns at the slow corner in flat timing, the
flags' data inputs +0.978 ns and the paths from the flags to the read data
+2.010 ns. The enable's worst path now stays in the north strip, from the
compare of track 4 to the gate:

.. code-block:: text

   Startpoint: u_pipeline.res_data[48]$_DFF_PP0_
   Endpoint: u_rail.u_gate.u_cell (rising clock gating-check end-point clocked by core_clk)
      2.068 ^ u_pipeline.res_data[48]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      2.469 ^ u_pipeline.res_data[48]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      4.195 v eco_10990/Y (sg13g2_nand4_1)
      5.336 ^ eco_10991/Y (sg13g2_nor3_2)
      6.511 ^ eco_11052/Y (sg13g2_nand4_1)
      7.459 ^ u_rail.u_gate.u_cell/GATE (sg13g2_slgcp_1)
      8.326 ^ u_rail.u_gate.u_cell/CLK, from clkbuf_5_18__f_htree_north_6858
      8.117   data required time
      0.658   slack (MET)

The worst path of the block in Q14's sign-off was the read multiplexer from
``access_addr[13]`` to ``return_rdata[7]``, at +0.161 ns.

A sign-off of Q14's layout with the frozen comparison, slack, clocks and
electrical items alone passed all four:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 56 s
         note: placement: frozen.except allows 133 changes
         note: clock_tree: frozen.except allows 19 changes
   PASS  electrical   19 of 19 items passed, 118 s
   PASS  slack        48 of 48 items passed, 118 s
   PASS  clocks       16 of 16 items passed, 199 s

The own checks on the same layout passed flat timing (+0.057 ns), the
partition port budgets (+0.067 ns), tap spread (0.6 ps), insertion delay
(2.364 ns), skew (0.365 ns, from 1.999 ns at the aligner's write pointer to
2.364 ns at the flags), hold buffering (1.51% at most) and TopMetal2
spacing. The top's routed utilization, 66.7%, stays over its band (listed).
Q14's ECO added 612 cells (goal at most 710), removed 133, resized and
moved none, and routed 1,069 nets again; the frozen comparison counts 2,994
nets rerouted, the router's neighbours among them. The sign-off's DRC
item, run alone on the same layout, passed in 1,234 s (the partition and
the SRAM as black boxes, density not checked).

The worst slacks of Q14's layout in that sign-off, by mode and corner,
against Q11's (F9) and release 1.1's (F7), are given in the table below.

=====  ======  ==============  ==============  ==============  ==============  ==============  ==============
Mode   Corner  Setup Q14 (ns)  Setup Q11 (ns)  Setup F7 (ns)   Hold Q14 (ns)   Hold Q11 (ns)   Hold F7 (ns)
=====  ======  ==============  ==============  ==============  ==============  ==============  ==============
func   slow    +0.161          -2.567          +0.474          +0.275          +0.277          +0.269
func   typ     +1.658          +0.773          +1.796          +0.165          +0.166          +0.161
func   fast    +2.301          +2.295          +2.303          +0.083          +0.085          +0.081
shift  slow    +4.324          +4.353          +4.400          +0.251          +0.251          +0.252
shift  typ     +5.279          +5.292          +5.318          +0.140          +0.145          +0.146
shift  fast    +5.806          +5.811          +5.828          +0.075          +0.075          +0.075
=====  ======  ==============  ==============  ==============  ==============  ==============  ==============

The sign-off of Q18's layout, run in full in the build folder before the
release run, gave SIGNOFF PASS with the figures of F12 (section 4). Its
worst setup path is now kept logic, ``u_regfile.cfg_addr[2]`` to the
partition pin ``u_group0/cfg_addr[2]``, at +0.266 ns. In flat timing at the
slow corner the new logic has +0.643 ns on the clock gate's enable (from
``res_data[58]``), +0.885 ns on the flags' data inputs and +1.940 ns from the
flags to the read data. The worst slacks by mode and corner of Q18, Q14 and
release 1.1 (F7) are given in the table below.

=====  ======  ==============  ==============  ==============  ==============  ==============  ==============
Mode   Corner  Setup Q18 (ns)  Setup Q14 (ns)  Setup F7 (ns)   Hold Q18 (ns)   Hold Q14 (ns)   Hold F7 (ns)
=====  ======  ==============  ==============  ==============  ==============  ==============  ==============
func   slow    +0.266          +0.161          +0.474          +0.275          +0.275          +0.269
func   typ     +1.792          +1.658          +1.796          +0.165          +0.165          +0.161
func   fast    +2.300          +2.301          +2.303          +0.083          +0.083          +0.081
shift  slow    +4.386          +4.324          +4.400          +0.251          +0.251          +0.252
shift  typ     +5.312          +5.279          +5.318          +0.146          +0.140          +0.146
shift  fast    +5.825          +5.806          +5.828          +0.075          +0.075          +0.075
=====  ======  ==============  ==============  ==============  ==============  ==============  ==============

Q18 added 577 cells (goal at most 710), removed 133, resized and moved none,
and routed 1,034 nets again; the frozen comparison counts 2,976 nets
rerouted, the router's neighbours among them. The own checks on Q18 gave
flat timing +0.059 ns, port budgets +0.067 ns, taps 0.6 ps, insertion delay
2.353 ns at the flags, skew 0.354 ns at the slow corner and 0.169 ns at the
fast, hold buffering 1.51% at most, TopMetal2 spacing clean and the routed
utilization at 66.7% (405,411 of 607,910 um2, listed).

4 Release runs
==============

The first release run, F8 on commit ``ee8bd98``, was stopped during its
sign-off. It rebuilt release 1.1's top to the same final DEF as F7, and its
ECO to the same layout as Q11, and its continuous integration passed ("ci: 8
passed, 0 failed", 17.9 minutes). The ECO top's sign-off then failed its
parasitics check on 41 nets, among them ``scan_en`` and the flags' data
inputs, which had only part of their parasitics:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 398 s
         fail slow_1p08V_125C: 41 of 18590 loaded nets have no or partial
         parasitics (unrouted or open?): scan_en, eco__01750_, ...

The routes of those nets were whole. The new registers and nets had been
created with their brackets as written (``u_rail.flags[0]$_DFF_PP0_``), where
every name that the release read from Verilog keeps them escaped
(``u_regfile.group_rdata\[0\]$_DFF_PP0_``), so the DEF and the netlist named
the new registers' pins differently for the extraction. The edit stage now
escapes them. F8's other sign-off results so far matched the checks of Q11:
frozen, equivalence, RTL, structure, crossings, antenna, grid, routing,
placement, bench and electrical passed, and the setup miss stood as listed.

The release run F9, on commit ``7ca962d``, started ``make signoff
SIGNOFF_RECORD=--record`` from a clean checkout with an empty build folder,
at four threads. It was stopped while the two tops' sign-offs were still in
their DRC decks (so ``drc``, ``mutants``, ``levels``, ``goals`` and
``record`` had not reported for the tops), and the own checks, simulations,
power and ``make handoff`` of F9 never ran. It rebuilt the partition and
release 1.1's top to F7's layouts (final DEF the same byte for byte, the
top's GDS the same but for its records' time stamps) and the ECO to Q11's
layout. The partition gave SIGNOFF PASS (29 checks). The sign-off of the ECO
top gave the results below; the figures of ``frozen`` are those of the
goals.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
         note: placement: frozen.except allows 144 changes
         note: clock_tree: frozen.except allows 19 changes
   figures: cells_added=586 cells_removed=144 cells_resized=0 cells_moved=0
   OPEN  slack        47 of 48 items passed
         fail setup/func/slow_1p08V_125C: -2.5673 ns (at least 0),
         u_pipeline.res_data[88]$_DFF_PP0_/Q to u_rail.u_gate.u_cell/GATE
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 272.77 ps (at most 150),
         u_reset_core.group_rst_n[1]$_DFF_PN0_/CLK; 6 of 2424 pins over
   ERROR lvs          11 of 12 items passed
         error inside/ftc_group: nothing shows that this macro is clean

The worst slacks of the ECO top by mode and corner, against release 1.1's
(F7), are given in the table below.

=====  ======  ================  ================  ================  ================
Mode   Corner  Setup, ECO (ns)   Setup, F7 (ns)    Hold, ECO (ns)    Hold, F7 (ns)
=====  ======  ================  ================  ================  ================
func   slow    -2.567            +0.474            +0.277            +0.269
func   typ     +0.773            +1.796            +0.166            +0.161
func   fast    +2.295            +2.303            +0.085            +0.081
shift  slow    +4.353            +4.400            +0.251            +0.252
shift  typ     +5.292            +5.318            +0.145            +0.146
shift  fast    +5.811            +5.828            +0.075            +0.075
=====  ======  ================  ================  ================  ================

The LVS error comes from the order of the runs: F9 started the three
sign-offs side by side, and a top's LVS needs the partition's run to have
passed first. ``make signoff`` now runs the partition first. The clock-pin
slew lies on the leaf ``clknet_leaf_58_htree_north_6858``, which the new
clock gate joined about 800 um from the leaf's other registers: the copy of
the clock was chosen by the leaf buffer's place, not by its registers'.
R18's concern, a leaf balanced for its own cluster, stands there as a slew
rather than a hold miss; hold at the fast corner stayed at +0.085 ns.

The own checks were run by hand on F9's ECO layout while its sign-off went
on (``make own-checks`` with the ECO's database): flat timing -2.116 ns at
the slow corner on the same path (listed), taps 0.7 ps, insertion delay
2.997 ns, hold buffering 1.51% at most and TopMetal2 spacing passed. The
skew was 0.997 ns against 0.7 ns, with the 16 flags clocked at 2.997 ns
behind the new gate and its two buffers, and two partition port budgets
missed by 0.043 ns (``cfg_addr`` into ``u_group0``) and 0.042 ns (shift
outputs of ``u_group1``), where the router had moved kept wires beside the
new nets. The routed top stood at 66.7% (listed). F9's scan chain report
stopped at the first inverter pair on each link, so its scan shift
simulation of the ECO was bound to fail against it; with the mended report
on F9's netlists every chain of 12 shifted intact and no control output was
unknown after reset.

The release run F10, on commit ``80fe6f9``, was stopped 23 minutes in,
during the partition's sign-off, because the continuous integration of the
same commit failed at once: ``make -j 3 ci`` found no rule for the routed
top's DEF, which the netlist comparison read as a prerequisite and which
only the top's final stage writes, beside its database. A serial ``make
signoff`` builds the top first and would have passed that step. Commit
``4151d72`` makes the comparison wait for the database, and its
continuous integration passed ("ci: 8 passed, 0 failed", 12.5 minutes).

The release run F11, on commit ``4151d72``, ran ``make signoff
SIGNOFF_RECORD=--record`` and then ``make handoff`` from a clean checkout
with an empty build folder, at four threads, in 77 minutes.
It rebuilt the partition and release 1.1's top to F7's final DEFs and the
ECO to Q14's, each the same byte for byte. Every sign-off passed:

.. code-block:: text

   SIGNOFF PASS ftc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ftc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  frozen       9 of 9 items passed, 214 s
         note: placement: frozen.except allows 133 changes
         note: clock_tree: frozen.except allows 19 changes
   PASS  mutants      2 of 2 items passed, 1767 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=3.0923e+05 ... power_mw=364.54 period_ns=6.666
            setup_slack_ns=0.16073 hold_slack_ns=0.074676
   SIGNOFF PASS ftc_top_eco: 31 passed; not applicable: rebuilt, faults, record
   signoff: 10 passed, 0 failed

The ECO top's slacks by mode and corner were those of Q14's sign-off subset
(section 3), and so were the frozen figures: 612 cells added, 133 removed,
none resized or moved, 2,994 nets rerouted. The own checks passed on both
tops; on the ECO top flat timing gave +0.057 ns, the port budgets +0.067
ns, the taps 0.6 ps, the insertion delay 2.364 ns, the skew 0.365 ns and
hold buffering 1.51% at most, and the floorplan check's one miss, the top's
routed utilization of 66.7%, was the listed one. The scan shift simulation
of the ECO's netlists shifted every chain of 12 intact, chain 10 at 789
flip-flops, and found the cut of its damaged copy, and no control output was
unknown after reset. On the patched copy, coverage was 99.41% of lines and
99.57% of branches, and mutants 29 of 30 (17 of 20 in the control logic):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1767 s
         note: survivor 8 (all): ftc_far_bank.sv:106: u_group0.g_far[3].u_filter.
               g_bank[3].u_bank.coef_sum[14] stuck at 0
         note: survivor 101 (control): ftc_group.sv:74: u_group0.history[14] inverted
         note: survivor 103 (control): ftc_group_access.sv:49:
               u_group0.u_access.request_space is never reset
         note: survivor 108 (control): ftc_group.sv:74: u_group3.history[14] stuck at 1

None of the survivors lies in the new logic: they are in the partition's
far filter, link history and access logic, which the ECO does not touch. ``make handoff``
wrote release 1.2's views from the ECO top and checked them; ``handoff.rst``
now gives those of F12.

The release run F12, on commit ``d4bfd18``, repeated F11's steps with the
ECO of runs Q15 to Q18 and the hand-off's antenna and density decks, and ran
``make -j 2 handoff``. ``make signoff SIGNOFF_RECORD=--record`` took 92
minutes, beside the continuous integration of the same commit, which passed
in 15.4 minutes. It rebuilt the partition and release 1.1's top to F7's
final DEFs and the ECO to Q18's, each the same byte for byte, and every
sign-off passed:

.. code-block:: text

   SIGNOFF PASS ftc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ftc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  frozen       9 of 9 items passed, 269 s
         note: placement: frozen.except allows 133 changes
         note: clock_tree: frozen.except allows 19 changes
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=3.0914e+05 ... power_mw=364.54 period_ns=6.666
            setup_slack_ns=0.26647 hold_slack_ns=0.074748
   SIGNOFF PASS ftc_top_eco: 31 passed; not applicable: rebuilt, faults, record
   signoff: 10 passed, 0 failed

The ECO top's slacks by mode and corner, its frozen figures (577 cells
added, 133 removed, none resized or moved, 2,976 nets rerouted) and its own
checks were those of Q18 (section 3). The scan shift simulation of the
ECO's netlists shifted every chain of 12 intact, chain 9 at 789
flip-flops, and no control output was unknown after reset. Coverage and
mutants on the patched copy were F11's, with the same survivors.
