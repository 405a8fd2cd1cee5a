.. ---------------------------------------------------------------------
.. integration.rst
.. Hard block views and rules for chip integration
.. ---------------------------------------------------------------------

================================
Callandera-FTC integration notes
================================

1 Design
========

Callandera-FTC is delivered to chip integration as the hard block ``ftc_top``.
It contains the channel-group partition ``ftc_group`` four times and the
aligner's two-port SRAM. Both levels of release 1.1 were built and signed
off as run F7. Release 1.2 is a functional ECO on F7's routed top, which
adds the rail flags in the north strip and keeps every other cell where it
stood. It was signed off as run F12. Release 1.3 recovers cell area on
release 1.2's routed top and was signed off as run F15. Release 1.4 is a
functional ECO on F15's routed top that mends the AHB slave's answer on a
bus with several slaves, and was signed off as run F16, and the views of
section 10 were written from the same build by ``make handoff``. The block
takes the 16 tracks' ADC samples and the
write stream, returns the residuals, and is configured over an AHB-Lite slave.
Its function, ports and registers are given in the specification
(Callandera-FTC feedthrough canceller) and the interface specification
(Callandera-FTC interface).

Release 1.3 recovers cell area on release 1.2's routed top by downsizing
cells in place and taking out buffers, with the function, partitions, pins,
outline and clock tree unchanged, and brings the top from 66.7% to 65.98%
routed (specification, section 11). Its release run F15 gave SIGNOFF PASS at
every level with every own check passing (``runs/recovery.rst``). Release
1.4 changes the AHB slave's next-state and load logic in the north strip,
adds no register, and upsizes six drivers of long wires. Its release run
F16 gave SIGNOFF PASS for the partition and the top, with every own check
passing but the top's utilization, 66.01% (``runs/ahb.rst``). ``make
handoff`` writes the top's views from release 1.4's top.

Every figure below names the run that made it. The outline, pins, supplies,
scan chains, clock taps, supply drop, power and slack are F7's, where the
ECO left them as they were. Chain 9, which the ECO changed, is F12's; the
figures that the recovery changed, the latest clock arrival, skew, slack,
density and power, are F15's where they name it, and those of release
1.4, its timing, the timing views, the parasitics and the whole-run power,
are F16's.
The partition's
port budgets of section 6.2 were derived on earlier runs, which that section
names, and were checked on F7. The partition's layout is the same as in
release 1.0 (run F6).

2 Outline and pins
==================

The block is a rectangle of 2247.84 um x 2536.38 um (5.701 mm2, aspect ratio
1.128, F7), with its origin at the southwest corner. Every signal pin is a
rectangle 0.20 um wide and 0.72 um deep at the outline's edge. The pins are
placed as given in the table below, with the lower edge of each pin in um from
the origin (F7).

=========================  ===============================================  =======  ======================
Edge                       Ports                                            Layer    Span
=========================  ===============================================  =======  ======================
South                      ``adc_data[127:0]``, ``adc_valid``               Metal2   x 80.06 to 1394.30
North                      ``res_data[159:0]``, ``res_valid``               Metal2   x 80.06 to 2167.58
West                       ``wr_bits[15:0]``, ``wr_phase[2:0]``,            Metal3   y 136.82 to 154.46
                           ``wr_valid``
West, southwest corner     ``core_clk``, ``core_rst_n``                     Metal3   y 26.78 and 30.98
East, northeast corner     ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``,     Metal3   y 2359.46 to 2505.62
                           ``scan_en``, ``scan_mode``, ``scan_in[11:0]``,
                           ``scan_out[11:0]``
=========================  ===============================================  =======  ======================

The sample and residual buses run west to east in track order, with the valid
pin between tracks 7 and 8. The sample pins lie west of the aligner SRAM,
which stands at the east end of the south strip, and the AHB-Lite and scan
pins lie near the northeast corner. The abstract gives every pin's exact place
and the antenna areas of the wires behind it.

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so no chip
wire may cross the block on these layers. TopMetal2 carries only the block's
supply straps and ring. It is obstructed in the bands between them, so that the
chip can bring its supply in along each strap from the west or east edge, while
its signal wires stay off the block.

The partition ``ftc_group`` measures 1075.68 um x 1081.08 um (F7). The four
instances form a 2 x 2 array that reaches the core's west and east edges,
with a channel of 39.84 um between the columns and 37.80 um between the rows.
The top's own logic lies in a south and a north strip across the die, 173.88
and 94.50 um deep. The instances are placed as given in the table below, with
the southwest corner of each instance's outline in um from the block's origin
(F7).

============  ==========  ===========  ======================
Instance      Place       Orientation  Corner (um)
============  ==========  ===========  ======================
``u_group0``  southwest   R0           28.32, 207.90
``u_group1``  northwest   MX           28.32, 1326.78
``u_group2``  northeast   R180         1143.84, 1326.78
``u_group3``  southeast   MY           1143.84, 207.90
============  ==========  ===========  ======================

In the R0 orientation the partition's signal pins are placed as given in the
table below, with the lower edge of each pin in um from its own origin (F7).
Every signal port but the clock and the links is on the south edge, east of the
SRAM column. After mirroring, every clock pin faces the vertical centre
channel, and the other pins of the southern instances face the south strip and
those of the northern instances the north strip.

=====  ===================================================  =======  ======================
Edge   Ports                                                Layer    Span
=====  ===================================================  =======  ======================
South  190 ports: samples, write stream, resets, register   Metal2   x 878.78 to 1060.22
       access, residuals and scan
East   ``core_clk``, at the middle of the edge              Metal3   y 540.44
East   Link Q (``lnk_q_*``), 41 pins at the northeast       Metal3   y 993.62 to 1060.82
       corner
North  Link P (``lnk_p_*``), 41 pins at the northeast       Metal4   x 978.62 to 1055.42
       corner
=====  ===================================================  =======  ======================

The partition's supply pins are its own 14 TopMetal1 straps of each net, each
2.20 um wide, at a pitch of 75.60 um (F7). Its abstract obstructs Metal1 to
Metal5 over the whole outline, cut back only at the pins, and leaves TopMetal1
open between the straps, where the top's wires cross it. The partition lies
inside the block and takes no room of the chip. Its views serve the chip's flat
timing and hierarchical LVS.

3 Supplies
==========

The block has one supply ``VDD``, at 1.20 V nominal and 1.08 V to 1.32 V over
the corners of section 10, and its ground ``VSS``. Both are pins on TopMetal2,
as given in the table below, with the lower edge of each line in um (F7).

=====  ==============  ===========  ======================================  ====================
Net    Shapes          Width (um)   Position                                Extent in x
=====  ==============  ===========  ======================================  ====================
VDD    27 straps       10.0         y = 77.68 + 90 k, k = 0 to 26            5.16 to 2242.68
VDD    2 ring lines    5.0          y = 7.68 and 2523.70                     5.16 to 2242.68
VSS    28 straps       10.0         y = 62.68 + 90 k, k = 0 to 27            5.16 to 2242.68
VSS    2 ring lines    5.0          y = 15.18 and 2516.20                    12.66 to 2235.18
=====  ==============  ===========  ======================================  ====================

Each VSS strap lies 5 um below its VDD strap. This is the kit's spacing for
TopMetal2 lines wider than 5 um that run side by side for over 50 um, and the
chip's own lines beside the straps must keep it too. The straps cross the
partitions and join their TopMetal1 straps. Below TopMetal2 the block's grid
runs on TopMetal1 straps over the strips and on the Metal1 rails, and the SRAM
is joined through Metal5 straps.

The chip joins the grid at the straps, either with its own TopMetal2 straps run
in along them from the west or east edge, or laid over them. Sign-off computes
the block's drop with all 29 TopMetal2 shapes of ``VDD`` and 30 of ``VSS`` held at
the ideal supply, so every strap must be fed, not only the ring.

The static drop is shared as given in the table below, against the limit of 3%
per rail (specification, section 11). The drops are from the sign-off of both
levels on F7 and were computed at the power of section 11, that of sustained
streaming.

===========  ======  ============  ============  ======
Level        Share   VDD           VSS           Run
===========  ======  ============  ============  ======
ftc_group    2.0%    0.126%        0.144%        F7
ftc_top      1.0%    0.282%        0.262%        F7
Both         3.0%    0.408%        0.406%        F7
===========  ======  ============  ============  ======

The budget gives the whole 3% of each rail to the block, counted from its
TopMetal2 pins, and leaves no share to the chip. The chip must therefore
deliver the supply at every strap from a budget of its own, and any drop in the
chip's grid counts outside the block's 3%. The margin of the budget belongs to
the block and is no allowance for the chip.

4 Clocks
========

4.1 Core clock
--------------

``core_clk`` enters on the west edge next to the southwest corner. It runs at
150 MHz (6.666 ns) in the functional mode and at 25 MHz (40 ns) in the shift
mode. The block was timed with 0.19 ns of setup and 0.05 ns of hold
uncertainty, which the chip's jitter at the pin must stay within, and with the
pin driven by an ``sg13g2_buf_4``.

Inside the block a scripted H-tree carries ``core_clk`` on Metal5 through the
south strip and on TopMetal1 up the vertical centre channel to the centre of
the array. From there its arms reach one tap at each partition's clock pin,
559.4 um from the centre (F7). The centre buffers stand in eight short rows
that run north from the crossing in the column channel, 8.16 um from
``u_group1`` and ``u_group2`` and so outside the partitions' 8 um keep-outs.

The top's own tree is rooted at the same centre and hangs each strip's
registers on a buffer at the strip's middle. Each monitor's clock gate is
placed beside the registers that it gates. After clock tree synthesis the south
strip's tree arrived 0.15 ns before the north strip's, so one pad buffer at
the south strip's root brings the two within 0.02 ns of each other. The top's
registers were then clocked 0.104 ns after the partitions' (2.009 against
1.905 ns at the slow corner), so one pad buffer in the centre rows, ahead of
the arms, delays the partitions. The mean arrival at the top's registers then
lay 0.063 ns before that at the partitions' registers (2.003 against 2.066 ns
at the slow corner, F7).

The taps, the top's registers against the partitions' and the insertion delay
of the routed block are given in the table below, from the tap report and the
final clock report of F7.

=======  ================  ===========  ==========================  ==============
Corner   Tap arrival (ns)  Spread (ps)  Top against partition (ns)  Insertion (ns)
=======  ================  ===========  ==========================  ==============
slow     0.985             1            -0.071                      2.128
typ      0.648             1            -0.052                      1.397
fast     0.457             1            -0.040                      0.980
=======  ================  ===========  ==========================  ==============

At the slow corner the partitions' registers are clocked at 2.127 ns and the
top's 2,319 registers from 1.775 to 2.116 ns, with a mean of 2.056 ns (F7).
After clock tree synthesis, before routing, the taps lay at 0.932 ns at the
slow corner, 0.600 ns at the typical and 0.411 ns at the fast, each within
1 ps, with an insertion delay of 2.066 ns at the slow corner (F7).

The taps must lie within 80 ps of each other and the insertion delay must not
exceed 5.1 ns (specification, section 12). The insertion delay is the latest
clock arrival at any register of both levels, counted from the pin. Flat
timing of both levels on F7 put it at 2.182 ns, at a coefficient register of
``u_group3``. The skew over every flip-flop and SRAM clock pin of both levels
was 0.183 ns at the slow corner and 0.099 ns at the fast against 0.7 ns, in
both modes, and no SRAM led the registers around it by more than 0.118 ns
against 0.2 ns (F7). In release 1.2 the 16 rail flags are clocked through
their own gate and two buffers, which hang on a net one level above the
leaves of the north strip. They are the latest registers of the block, at
2.353 ns at the slow corner, so flat timing of F12 puts the insertion
delay at 2.353 ns and the skew at 0.354 ns at the slow corner and 0.169 ns
at the fast. On release 1.3's recovered top, flat timing of F15 puts them
at 2.371 ns and 0.373 ns at the slow corner and 0.178 ns at the fast, with
the SRAM lead at 0.118 ns. On release 1.4's top, flat timing of F16 at
sign-off's corners puts them at 2.378 ns and 0.390 ns at the slow corner,
with the SRAM lead at 0.129 ns. The timing views give the clock tree delays of
``core_clk`` and ``fabric_clk`` as minimum and maximum tables against the
clock's slew at the pin.

The port budgets of section 6 count from the mean clock arrival at the top
level's own port registers. In the sign-off of F7 this lay 1.948 ns after the
pin at the slow corner, 1.233 ns at the typical and 0.833 ns at the fast. The
chip's registers on the ``core_clk`` ports must see their clock edge at about
the same time, or the budgets must be moved by the difference.

The slow timing view of the top gives ``core_clk`` a minimum period of
6.529 ns, and that of the partition 6.567 ns (F16). The typical and fast views
give 4.392 and 3.223 ns for the top and 3.963 and 2.615 ns for the partition.
The top's view does not carry the partition's own limit, so the block's
minimum period at each corner is the larger of the two: at the slow corner
the partition's, 99 ps inside the 6.666 ns period.

4.2 Fabric clock
----------------

``fabric_clk`` enters on the east edge near the northeast corner. It runs at
80 MHz (12.5 ns), asynchronous to ``core_clk``, and clocks only the AHB-Lite
slave and the fabric side of its crossing. Every crossing between the two
clocks lies inside the block (specification, section 8.3), so the chip need
not relate the two clocks. The mean clock arrival at the fabric port registers
was 0.334 ns at the slow corner, 0.211 ns at the typical and 0.142 ns at the
fast in the sign-off of F7, and the slow timing view of F16 gives a minimum
period of 4.647 ns. ``fabric_clk`` may stop between transfers,
but not during either reset.

5 Resets
========

Each clock domain has an active-low reset, which is asserted asynchronously and
released through a two-stage synchronizer inside the block. The clocks must
keep running during reset. The minimum lengths are given in the table below
(specification, section 8.2).

================  ============  ======================  ==========================================
Reset             Pin           Minimum low time        Reason
================  ============  ======================  ==========================================
``core_rst_n``    West, corner  50 ns (4 fabric         The fabric side's synchronizer must see
                                cycles)                 the core reset status
``fabric_rst_n``  East          25 ns (2 fabric         Covers the fabric reset synchronizer
                                cycles)
================  ============  ======================  ==========================================

The release need not be synchronous to either clock, because each reset pin
feeds only its domain's synchronizer and distribution stages. The constraints
bound that path by one core period, without a hold check. Each partition takes
its reset from a register of its own, which is placed beside the partition's
``core_rst_n`` pin and held there through the later steps (26 to 38 um from
the pin, F7). The latest of the four resets arrives with 0.726 ns to spare
within its budget of section 6.2 at the slow corner (F7).
While the core is in reset
``res_valid`` is low and the slave answers every transfer with ERROR. A fabric
reset leaves the core streaming with its registers unchanged. In the test mode
``scan_mode`` bypasses every reset synchronizer, so the resets then come
straight from the pins (section 7).

6 Port budgets
==============

6.1 Block ports
---------------

The block's port budgets count from the mean clock arrival at the top level's
own port registers on the port's clock, taken midway between the early and the
late arrival (section 4). An input budget is the most that the chip's launch
and wires may take from that clock edge to the pin. An output budget is the
least that the chip needs after the pin, its wires and its capture register's
setup included. The budgets are given in the table below (specification,
section 13).

==============  ==========  ==========  ===========
Ports           Clock       Input (ns)  Output (ns)
==============  ==========  ==========  ===========
``adc_*``       core_clk    2.5
``wr_*``        core_clk    3.4
``res_*``       core_clk                2.8
``ahb_*``       fabric_clk  5.0         6.0
==============  ==========  ==========  ===========

Every minimum delay is 0. Every port was timed as driven by ``sg13g2_buf_4``
and loaded with 20 fF. In the shift mode every port has 10 ns in and out.
Sign-off met these budgets at every corner in both modes on F7. The reset pins
and the scan ports have no functional budget. The reset pins and the scan
outputs are bounded by one core period, and the scan inputs by 3.5 ns, so
that they reach the partitions' chain inputs within the partition's budget.

6.2 Partition ports
-------------------

The partition's port budgets are held in ``constraints/ftc_group.func.sdc``
and ``constraints/ftc_group.shift.sdc`` and in the partition's sign-off
configuration ``signoff/ftc_group.toml``. They count from the mean clock
arrival at the partition's registers, and each gives the time that the top
takes outside the partition, from the 6.476 ns of a functional cycle that
remain after the setup uncertainty. An input budget bounds the top's arrival
at the pin and an output budget the time that the top needs after it, each as
a minimum and a maximum. The budgets are given in the table below in ns, by
port group and mode (specification, section 13).

==================================================  ======  ===========  ===========
Port group                                          Mode    Input        Output
==================================================  ======  ===========  ===========
Samples (``adc_*``)                                 func    0 to 4.2
Write stream (other ``wr_*`` inputs)                func    0 to 4.0
Static (``wr_present``, ``lnk_*_present``)          func    0 to 2.0
Reset (``core_rst_n``)                              func    -0.1 to 1.6
Register access in (``cfg_*`` inputs)               func    0 to 5.3
Register access out (``cfg_*`` outputs)             func                 -0.2 to 3.7
Residuals (``res_data``)                            func                 -0.3 to 2.1
Links                                               func    -0.3 to 3.3  0 to 3.3
Scan                                                func    0 to 2.0     0 to 2.9
Chain inputs (``scan_in``)                          shift   0 to 14.0
Test reset (``scan_rst_n``)                         shift   0 to 13.6
Chain outputs (``scan_out``)                        shift                0 to 13.3
Residuals (``res_data``)                            shift                -0.3 to 10.0
Other ports                                         shift   0 to 10.0    0 to 10.0
==================================================  ======  ===========  ===========

Each maximum is the top's share in flat timing of the routed top at the slow
corner plus 0.3 ns, and each minimum the top's earliest arrival at the fast
corner less 0.05 ns. The shares were measured on run H17. The minima of the
write stream and the reset were measured again on run E2, whose top clocks its
two strips together, and the maxima of the register access inputs and the scan
outputs are the largest shares over runs E3, E7 and E8. Flat timing of both
levels of F7 met every budget of the table at the slow and the fast corner in
both modes, with 0.067 ns to spare at the least. The links join two partitions
across a channel, and their hold delay is built into each partition's link
inputs. In the shift mode the chain and reset ports pass straight through the
top to its own 10 ns ports, so they keep that time, the top's wires and the
margin.

7 Scan
======

The block has full scan, with every flip-flop of both levels in one of 12
chains. The SRAM contents are in no chain. The chains are given in the table
below, with their lengths from the scan reports of both levels in F7 and,
for chain 9, of the ECO of release 1.2 (F12), which adds the 16 rail flags.

===========  ==========  ==============  ==========================================  ======
Chains       Clock       Flip-flops      Registers                                   Run
===========  ==========  ==============  ==========================================  ======
0 to 7       core_clk    1,884 each      Partitions, ``u_group<g>`` chain c is 2g+c  F7
8 and 10     core_clk    773 each        Top's core registers                        F7
9            core_clk    789             Top's core registers and the rail flags     F12
11           fabric_clk  89              AHB-Lite slave and fabric side              F7
===========  ==========  ==============  ==========================================  ======

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. In the shift mode
``scan_mode`` and ``scan_en`` are 1 and both clocks run at 25 MHz (40 ns). No
chain mixes clocks, so no lockup latch is needed and chain 11 shifts on
``fabric_clk`` alone. In the functional mode the chip must hold ``scan_mode``
and ``scan_en`` at 0. Every chain of the routed netlists of F7 shifted its
pattern intact in simulation, and a copy of the partition with one chain cut
was found broken.

8 AHB-Lite slave
================

The register file is reached through an AHB-Lite slave on ``fabric_clk``, with
a 16-bit byte address and 32-bit data. Only word transfers are served. Other
sizes and unaligned addresses get the two-cycle ERROR response, and
``ahb_hreadyout`` stays low while the fabric side is in reset. The register
map, the refused accesses and the transfers are given in the interface
specification (Callandera-FTC interface, sections 3 and 4). Release 1.2 adds
``RAIL`` at byte address 0x0018, one sticky flag per track that a residual
at -512 or +511 sets and a write of ones clears, which was unmapped (ERROR)
in release 1.1.

9 Metal fill and density
========================

Neither level contains metal or active fill. Their rows are filled with the
kit's plain fill cells, without decap cells, which break rule M1.b. The
kit's density deck on the merged top layout gives the global densities in
the table below (``ftc_top_density.rpt`` of the hand-off, F16), and finds
every layer but GatPoly under its minimum.

==========  ===========  ===========
Layer       Density (%)  Minimum (%)
==========  ===========  ===========
Activ       33.04        35
GatPoly     17.88        15
Metal1      28.57        35
Metal2      18.31        35
Metal3      22.72        35
Metal4      20.40        35
Metal5      13.42        35
TopMetal1   21.15        25
TopMetal2   22.37        25
==========  ===========  ===========

The same run marks 29, 15, 23 and 30 windows of 800 um under the local
minimum on Metal2 to Metal5. The chip must insert the fill over the block's
outline on every layer that the kit's density rules cover, and check density
on the merged layout. The fill adds capacitance that the block's parasitics
lack, so the chip's timing must be run again with it extracted. Sign-off left
0.138 ns of setup slack at the slow corner and 0.074 ns of hold slack at the
fast corner at the top (F16), and 0.099 ns and 0.102 ns in the partition
(F7).

10 Views
========

Every view is built by ``make handoff`` into ``build/handoff/`` from the routed
databases of both levels, the top's from release 1.4's top. On F16 it wrote 26
files, the top's density report among them, and passed its own checks
(``runs/handoff.rst``).
The views are given at the corners in the table below.

======  ================  ==================  ==================================
Corner  Standard cells    SRAM                Extraction
======  ================  ==================  ==================================
slow    1.08 V, 125 C     1.08 V, 125 C       Nominal, wire capacitance x 1.12
typ     1.20 V, 25 C      1.20 V, 25 C        Nominal
fast    1.32 V, -40 C     1.32 V, -55 C       Nominal, wire capacitance x 0.88
======  ================  ==================  ==================================

The files and the way each was made are given in the table below.

=============  ================================  =========================================================
View           Files                             Made by
=============  ================================  =========================================================
Layout         ``ftc_top.gds``,                  Copied from the routed levels. The top's GDS is merged
               ``ftc_group.gds``                 from its final DEF with the cells', the SRAM's and the
                                                 partition's layouts, so it stands alone.
Abstract       ``ftc_top.lef``,                  The router's abstract writer on the routed top, with
               ``ftc_group.lef``                 TopMetal2 cut back as in section 2, and checked for pin
                                                 edges and layers, supply pins and obstructions against
                                                 the netlist. The partition's is the one that the top was
                                                 built and signed off with.
Timing         ``ftc_top_slow.lib``,             One session a corner with that corner alone loaded, on
               ``ftc_top_typ.lib``,              the routed database, the corner's parasitics below and
               ``ftc_top_fast.lib``,             the sign-off Liberty views, with propagated clocks and
               ``ftc_group_slow.lib``,           the functional constraints without their driving cells.
               ``ftc_group_typ.lib``,            The top's sessions take the partition's view of the same
               ``ftc_group_fast.lib``            corner, the one that the top was signed off with.
Netlist        ``ftc_top.v``, ``ftc_group.v``    The routed netlists with scan, without fill cells.
LVS netlist    ``ftc_top_lvs.v``,                Every cell of the layout, fill cells included, with
               ``ftc_group_lvs.v``               ``VDD`` and ``VSS`` connected.
Parasitics     ``ftc_top_slow.spef``,            The routed level's DEF extracted as sign-off extracts
               ``ftc_top_typ.spef``,             it, by the kit's nominal rules, with the capacitance
               ``ftc_top_fast.spef``,            unit of each corner's file scaled by the factor above.
               ``ftc_group_slow.spef``,
               ``ftc_group_typ.spef``,
               ``ftc_group_fast.spef``
Constraints    ``ftc_top.func.sdc``,             The committed constraints of each level.
               ``ftc_top.shift.sdc``,
               ``ftc_group.func.sdc``,
               ``ftc_group.shift.sdc``
Tap report     ``ftc_top_taps.rpt``              The clock report of the top's final stage, which times
                                                 the extracted layout at every corner, judged against
                                                 the limits of section 4.
Density        ``ftc_top_density.rpt``           The kit's density deck on the merged top layout: global
                                                 density by layer and windows under the local minimum
                                                 (section 9), reported and not judged.
=============  ================================  =========================================================

The kit's extraction rules from its reference extractor are nominal only, so
sign-off scales the wire capacitance by 1.12 for the slow corner and 0.88 for
the fast, and the parasitics files carry that scale in their capacitance
unit. Sign-off gave release 1.4's top 598.8 pF of wire at the slow corner,
534.7 pF at the typical and 470.5 pF at the fast (F16). A chip with other
RC corners should scale the nominal extraction to its own. The timing views
were written without the driving cells, because these would otherwise count
into every arc. They leave out the constraints' exceptions that are given with
``-to`` or ``-through``, so the paths under those are timed by the plain clock
period there, which is tighter.

The constraints source the sign-off command's SDC file for the procedure
``at_mean_arrival``, which places the reference of section 6 at the register
whose clock arrival lies nearest the mean. A chip flow without that file must
set the reference itself. The hand-off fails when a view is missing or empty,
when the top's abstract breaks a rule of section 2 or 3, when the tap report
misses a limit, or when the kit's antenna deck finds a marker in the merged
top layout, and each of these checks is run on a damaged copy as well. The
antenna deck is made stricter at run time, so that a diode protects a gate
only where it shares the layer. The routed databases see a partition only
through its abstract, which states no gate behind its pins, so this deck on
the merged GDS is the check of the nets across the partitions' edges, which
carry a diode beside each partition pin. It found no marker in F16.

11 Power
========

The block drew 363.87 mW at the typical corner (1.20 V, 25 C) while streaming,
and 287.79 mW on average over the whole workload run (F7). The sign-off
figure is that of streaming, and the IR drop of section 3 was computed at it.
The parts are given in the table below.

===============================  ===============  ===============  ======
Part                             Streaming (mW)   Whole run (mW)   Run
===============================  ===============  ===============  ======
Four partitions                  313.72           243.65           F7
Aligner SRAM                     9.04             9.03             F7
Top's clock network              8.47             6.50             F7
Top's registers                  21.03            18.16            F7
Top's logic                      11.60            10.44            F7
Total                            363.87           287.79           F7
===============================  ===============  ===============  ======

Each partition drew 78.43 mW while streaming and 60.91 mW over the whole run.
The sign-off command takes the activity from a simulation of the workload run
on the routed netlist, without cell delays. The run streams random write data
with valid gaps and coupled ADC samples on all 16 tracks, with every group
adapting and ``DELAY`` at 37 (Callandera-FTC verification plan, section 3). It
lasts 15,457 core cycles with 190 host operations, over 103.04 us with
``core_clk`` at 6.666 ns and ``fabric_clk`` at 12.5 ns. The streaming figure
takes the toggles and high time of every net from the run's figure window
alone, 4.196 to 44.186 us (core edges 629 to 6,628), in which ``adc_valid`` is
high in every cycle and the write stream is valid in 84.4% of the cycles.
The whole-run figure takes them over the whole run, reset and the host's
readback included, in which ``adc_valid`` is high in 40.1% of the cycles; it
comes from ``make power-average``, which runs the same check without the
window. Power is computed with the typical corner's libraries and
parasitics, and each partition counts with the power of its own run over the
same span. Glitch power is left out, because the simulation has no delays.
The leakage of the top's cells and SRAM was 0.004 mW (F7).

On release 1.3's recovered top the block drew 364.469 mW while streaming
(F15): the top's clock network 8.50 mW, its registers 21.17 mW, its logic
12.03 mW, and the partitions and SRAMs 322.76 mW; release 1.2's top drew
364.537 mW (F12). Release 1.4's top draws 364.469 mW while streaming and
288.36 mW over the whole run (F16), where ``make power-average`` had given
287.79 mW on release 1.1's top.

12 Open items
=============

Release 1.1 meets every target of its specification on F7. Release 1.2, the
rail-flag ECO on release 1.1's routed top, gave SIGNOFF PASS at both levels
in F12 and meets every target but the top's utilization (``runs/eco.rst``).
Release 1.3's area recovery brings the top to 65.98% routed, gave SIGNOFF
PASS at every level with every own check passing in F15, and meets every
target of the specification (``runs/recovery.rst``). Release 1.4's AHB
response ECO gave SIGNOFF PASS at both levels in F16 and meets every target
but the top's utilization, 66.01% routed, 79 um2 over the band, and the far
filter's planned 8 taps per writer, built at 4 since release 1.0
(``runs/ahb.rst``); its hand-off views are those of release 1.4's top. The
README's status list gives
the state of the design, and the items below are its known weaknesses.

The top fills 63.9% of the area outside the partition array when placed and
65.8% once routed in release 1.1, against 64% within 2 points (F7). The
routed figure lies 0.2 points inside the band. One more row in the north
strip put the placed top at 61.9%, outside it (run K6). The ECO adds
5,453 um2 of new cells and repair buffers within the frozen outline, so
release 1.2's top stands at 66.7% routed, outside the band (F12). Release
1.3's recovery takes 4,311 um2 out again (65.98%, F15), 120 um2 inside
the band's edge; two setup paths through no changed cell lose margin to the
coupling of rerouted nets there (+0.140 and +0.166 ns at the slow corner,
F15). Release 1.4 adds 199 um2 and stands at 66.01%, 79 um2 over the edge
(F16).

There are 82 nets that still have wires in the die's margins beside the
array, most of them between the strips, around the partitions, where no
buffer can stand (F7). The global
route takes the margins' capacity away, which lowered their number in a trial,
but does not forbid them. Every slew and load of F7 is within its limit, but
on run K4, before the capacity cut, one such net of 4.85 mm broke a slew
limit. A change of the top's layout must therefore be checked for slews and
loads again.

The partitions' constant link inputs are tied from tie cells in the centre
rows beside their pins, up to eight pins a cell, over 108 to 252 um of wire
a net (F7), where release 1.0 had 1.0 to 2.9 mm. Sign-off found no antenna
violation, and the stricter antenna deck found no marker in the merged top
layout (F12, and F15 on the recovered top).

Metal fill is not inserted in the block and is left to the chip, and the
unfilled layout is under the kit's minimum density on Activ and every metal
(section 9). Hold buffers take 0.73% of the top's cell area, 1.51% of the
partition's and 1.40% of both levels together, against 2% (F7).
