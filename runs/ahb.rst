.. ---------------------------------------------------------------------
.. ahb.rst
.. Runs A1 to A3 and F16: the AHB response ECO of release 1.4
.. ---------------------------------------------------------------------

==============================================================
Runs A1 to A3 and F16: the AHB response ECO of release 1.4
==============================================================

Release 1.4 mends the AHB slave's answer to a transfer that meets a fabric
reset or an ERROR response on a bus with several slaves, as a functional
ECO on release 1.3's routed top (run F15), and brings flat timing, the port
budget check and the partition's timing views to sign-off's corners. ``make
ahb`` runs the ECO in the stages of ``flow/ahb.mk``, which reuse release
1.2's ECO scripts with the settings of ``flow/ahb/settings.tcl``. Every run
below started from F15's routed top (its final DEF, byte for byte), at four
threads.

1 The change
============

On a bus with another slave, the slave's ``ahb_hready`` comes from the slave
that owns the data phase. After a fabric reset the slave gave its two-cycle
ERROR response whether or not it owned a data phase, and took no transfer in
the response's first cycle, where it drives ``ahb_hreadyout`` low. A
transfer that the bus accepted there got the response's second cycle, a
one-cycle ERROR, and an IDLE got ERROR too. The patch
(``eco/ahb/rtl.patch``) lets the slave take a transfer in the first cycle of
any ERROR response when ``ahb_hready`` is high, and, in the first cycle after
the release, skip the response when ``ahb_hready`` is high: an IDLE then gets
a zero-wait OKAY and a transfer the two-cycle ERROR.

The bench patch adds a bus with a second slave and six transfers to the
fabric reset case (``fabric_reset_ahb``, verification plan, section 9). On
release 1.3's RTL the case gave::

    mismatch: operation 191: write in the first ERROR cycle after the fabric reset got a one-cycle ERROR
    mismatch: operation 193: read in the first ERROR cycle after the fabric reset got a one-cycle ERROR
    mismatch: operation 195: IDLE in the first ERROR cycle after the fabric reset ended with ERROR after 1 cycles
    mismatch: operation 201: IDLE at the second edge after the fabric reset ended with ERROR after 2 cycles
    BENCH FAIL fabric_reset_ahb: 7 errors

and on the patched RTL ``BENCH PASS``, the write and read ending with the
two-cycle ERROR and the IDLEs with a zero-wait OKAY. The compare of the two
synthesized netlists lists 20 changed register inputs, all in the slave:
``held_addr[13:0]``, ``held_write``, ``state[2:0]``, ``ahb_hreadyout`` and
``ahb_hresp``. Their new cones take 67 cells, and 49 cells of the old cones
drive nothing after the edit.

2 Runs
======

=====  ===========================================  =====  =======  ===========  ==========  ==========
Run    Change                                       Added  Removed  Area (um2)   Flat (ns)   Budgets
=====  ===========================================  =====  =======  ===========  ==========  ==========
A1     Release 1.2's ECO settings                   75     49       305,042      not run     not run
A2     No split buffers on kept nets                73     49       305,022      -0.014      -0.192
A3     Six drivers one size up                      73     49       305,033      +0.074      +0.066
=====  ===========================================  =====  =======  ===========  ==========  ==========

Flat and budgets are the worst flat slack over both modes at the three
corners and the worst port budget margin, on sign-off's parasitics and
Liberty (section 3). Area is the top's standard cells. The flow's final
stage gave +0.074 ns of setup and +0.054 ns of hold on each.

Before A1 the edit stage stopped twice. Release 1.2's edit takes a new
cell's port input from a copy that drives registers, and the slave's address
and transfer inputs drive only logic (``ahb_htrans[1] has no copy with room
in the north strip``). Such an input is now taken at any buffered copy. The
second stop was a name: the edit names its buffers and nets with the prefix
``eco``, and release 1.2's ``eco_split_0`` already stands in the recovered
top, so its creation returned nothing. This ECO takes the prefix ``ahb``.
Release 1.2's ECO rebuilt to the same route database with both changes, and
the recovery to the same final DEF.

A1 hung new loads of kept nets on three new buffers, as release 1.2 did.
Without them (A2) the top's cells shrink by 20 um2, and the repair adds the
same five buffers, two on outputs of the state register and three on the
new select nets of the held address.

A2's own checks at sign-off's corners failed on five paths, listed below at
the slow corner, in the functional mode unless named.

=====================================  ========  ================================================
Path                                   Margin    Driver on the long wire
=====================================  ========  ================================================
``scan_in[1]`` to ``u_group0``         -0.014    ``rebuffer4295`` ``buf_1``, 0.141 pF, 0.85 ns
``u_group2/scan_out[0]`` out           -0.192    ``rebuffer7113`` ``inv_1``, 0.196 pF, 0.90 ns
(shift mode)                           -0.187
``cfg_addr[9]`` into ``u_group0``,     -0.100    ``rebuffer7426`` ``inv_1``, 0.194 pF, 2.02 ns,
``u_group3``                           -0.098    behind ``rebuffer1970`` and ``rebuffer1967``
``cfg_addr[2]`` into ``u_group0``,     -0.060    ``rebuffer1922`` ``buf_1``, 0.197 pF, 1.20 ns,
``u_group3``                           -0.053    then ``rebuffer7419`` ``inv_1``
``wr_bits[8]``, ``wr_bits[5]``         -0.009    ``rebuffer7390`` ``inv_1`` behind ``rebuffer1258``
                                       -0.006    ``buf_1``, 0.113 pF
=====================================  ========  ================================================

The first row is flat timing against the functional mode's 3.5 ns on the
chain inputs, the others the partitions' port budgets. Each path crosses
the array on TopMetal1 and ends on a size-1 cell with a heavy wire, the
kind that the correlation found up to 0.47 ns optimistic in the flow's
timing (``runs/recovery.rst``, section 1). The area recovery had downsized
``rebuffer4295`` from ``buf_2`` and ``rebuffer7113`` from ``inv_2``, which
its keep rule allowed, since it judged the port budgets against flat timing
on the flow's nominal parasitics. Of the others, ``cfg_addr[9]`` was short
in release 1.2's top as well, and the rest passed there (section 3).

A3 takes six of these cells one size up at their place (``flow/ahb/resize.tcl``):
``rebuffer7113``, ``rebuffer4295`` and ``rebuffer1258`` in place, where fill
stood to their right, and ``rebuffer1970``, ``rebuffer1967`` and
``rebuffer7419`` grown by 0.48 um to the left, where another cell abuts
their right edge. ``rebuffer7426``, ``rebuffer1922`` and ``rebuffer7390``
have no free site on either side. Flat timing then gave +0.074 ns and the
worst budget margin +0.066 ns (``u_group0/cfg_wdata[11]``). Sign-off's frozen
placement check flagged the three cells grown to the left::

    fail placement: 3 changes: rebuffer1967 (was 1507.2 2422.98 R180, is 1506.72 2422.98 R180), ...

They are listed under the frozen exceptions, and the ECO's goal of moved
cells allows those three. The routed top fills 66.01% (401,300 of
607,910 um2), 79 um2 over the band's edge: release 1.3 stood 120 um2
inside it, and the ECO adds 199 um2. The utilization stands open in
``signoff/pending``.

3 Sign-off's corners
====================

Flat timing and the port budget check used to read each level's parasitics
as the flow's final stage extracts them with the kit's nominal rules, at the
slow and fast corners alike, with the kit's Liberty. They now read the
parasitics as sign-off extracts them (the kit's rules on each level's DEF,
by the open extractor, with the wire capacitance times 1.12 at the slow
corner and 0.88 at the fast) and sign-off's Liberty, in both modes at the
slow, typical and fast corners (``Makefile``, own checks). The flow's
nominal sessions are kept only as the area recovery's budget input, so that
release 1.3 rebuilds as signed off.

The three tops at sign-off's corners, against the nominal figures of F15:

==============================  ============  ==========  ============  ==========
Top                             Flat, F15     Flat        Budgets, F15  Budgets
==============================  ============  ==========  ============  ==========
Release 1.2's ECO top           +0.059        +0.075      +0.067        -0.109
Release 1.3's recovered top     +0.056        -0.014      +0.066        -0.192
Release 1.4's top (A3)                        +0.074                    +0.066
==============================  ============  ==========  ============  ==========

On release 1.2's top the budget miss is ``cfg_addr[9]`` into ``u_group0``
(-0.109 ns), so the address crossing was short at the slow corner before
the recovery. Hold, skew and the taps changed little: skew 0.390 ns
against 0.373 ns, insertion delay 2.378 ns against 2.371 ns, taps 1.2 ps
against 0.6 ps, fast hold +0.074 ns.

4 Timing views
==============

The partition's timing views that release 1.4's sign-off reads, and the
hand-off views of both levels, are written one corner a session from the
same parasitics and Liberty (``group-signoff-views``, ``make handoff``). The
top's layout stages keep the flow's views, so the earlier levels rebuild
unchanged. The minimum periods of ``core_clk`` in the views are listed
below, in ns.

==============================  ======  =======  ======
View                            Slow    Typical  Fast
==============================  ======  =======  ======
Partition, flow's views         6.490   4.228    2.872
Partition, signed-off views     6.567   3.963    2.615
Top, F15 (flow's parasitics)    6.592   4.421    3.460
Top, release 1.4                6.529   4.392    3.223
==============================  ======  =======  ======

The partition's slow view matches its sign-off, whose worst setup slack is
+0.099 ns at 6.666 ns. The block's limit at each corner is the larger of
the two, now the partition's at the slow corner, 99 ps inside the period.
The top's slow view gives ``fabric_clk`` 4.647 ns, where F15's gave
4.058 ns. The typical Liberty of sign-off is faster than the kit's, so the
typical views are shorter.

5 Release run F16
=================

F16 cloned commit ``14eb42c`` into an empty folder with an empty build
folder and ran ``make signoff SIGNOFF_RECORD=--record`` at four threads, in
43 minutes, and then ``make -j 2 handoff``, while CI ran on the same commit
beside it. It ended with::

    SIGNOFF PASS ftc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ftc_top_ahb: 31 passed; not applicable: rebuilt, faults, record
    own-checks: 10 passed, 0 failed
    signoff: 7 passed, 0 failed

Its five final DEFs are A3's, and the recovered top's is F15's (V12's),
byte for byte. Their SHA-256 sums begin as follows: partition
``b4119384a7979834``, release 1.1's top ``9bdd13cf64f720b6``, release 1.2's
ECO top ``64b23d2ef7ae8569``, release 1.3's recovered top
``0d7e988929e69daa`` and release 1.4's top ``731941e02984e687``.

The top's sign-off gave the figures below, beside F15's on the recovered
top. Slacks are in ns.

==============================  ==================  ==================
Figure                          F16                 F15
==============================  ==================  ==================
Setup, functional, slow         +0.138              +0.140
Setup, functional, typ / fast   +1.567 / +2.165     +1.568 / +2.166
Hold, functional, slow / typ    +0.275 / +0.164     +0.276 / +0.164
Hold, functional, fast          +0.084              +0.084
Setup, shift, slow / typ        +4.023 / +5.106     +3.987 / +5.081
Setup, shift, fast              +5.700              +5.686
Hold, shift, slow / typ / fast  +0.250 / +0.139     +0.251 / +0.138
                                / +0.074            / +0.074
Cells added, removed, resized   73, 49, 6, 3        0, 165, 663, 0
and moved
IR drop                         0.286%              0.286%
Block power, streaming          364.469 mW          364.469 mW
Coverage, lines / branches      99.42% / 99.57%     99.41% / 99.57%
Mutants caught                  29 of 30            29 of 30
==============================  ==================  ==================

F15's counts of added, removed and resized cells are against release
1.2's top, F16's against release 1.3's. The worst functional setup path
is ``u_regfile.delay[1]`` to ``u_aligner.read_pointer[7]``, as in F15, and
``u_host_core.return_rdata[7]`` follows at +0.168 ns. The own checks on
release 1.4's top, at sign-off's corners, gave flat timing +0.074 ns over
six sessions, the worst budget margin +0.066 ns, taps 1.2 ps apart,
insertion delay 2.378 ns, skew 0.390 ns with the SRAM lead at 0.129 ns,
hold buffers 1.51% and no TopMetal2 fault, and the listed utilization::

    check_floorplan: listed miss: floorplan_top_utilization: utilization 66.0% (401300 of 607910 um2) is not within 2 points of 64%

Every chain of 12 shifts its pattern intact on the routed netlists, no
control output is unknown in 1,000 core cycles after reset, the flag
register assertion and the shared-bus check passed, and the whole run drew
288.36 mW (60.91 mW a partition). ``runs/signoff.csv`` holds F16's figures
of both levels; the partition's equal F15's.

6 Not run
=========

The earlier tops were not signed off in F16. ``make signoff-earlier`` ran
in a local build at ``af4ad05`` whose five final DEFs are F16's, not in a
clean checkout, and gave SIGNOFF PASS for release 1.1's top (31 checks),
release 1.2's ECO top (32) and release 1.3's recovered top (32), their
records within ``runs/signoff.csv``. The correlation of the flow's timing
with sign-off's (``make recovery-correlation``) was not run on release
1.4's top, since its own checks now take sign-off's parasitics and
Liberty themselves. The ECO's repair works on the flow's nominal
parasitics, and the six upsizes were chosen from the own checks' reports,
not by the repair.
