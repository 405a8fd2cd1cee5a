.. ---------------------------------------------------------------------
.. specification.rst
.. Callandera-FTC block specification
.. ---------------------------------------------------------------------

=========================================
Callandera-FTC feedthrough canceller
=========================================

1 Design
========

Callandera-FTC is the write-to-read feedthrough canceller of a 16-track tape
channel chip, in IHP SG13G2 at 150 MHz. During read-while-write verify every
writer couples into the readers near it. For each track and each core cycle the
block subtracts a learned replica of that coupling from the reader's 8-bit ADC
sample and sends a 10-bit residual to the detectors.

The replica of a reader has a near part and a far part. The near part comes from
the writers at offsets -1, 0 and +1. It is looked up in one SRAM table per writer,
addressed by the writer's last five bits and the shared transition phase. The far
part covers the writers at offsets -3, -2, +2 and +3 and is computed by a linear
filter over their last ``FAR_TAPS`` bits. Both parts adapt by sign-error LMS.

The block is built in two levels. The channel-group partition ``ftc_group``
handles four tracks and is hardened once and placed four times, as ``u_group0``
to ``u_group3``. The top level ``ftc_top`` holds the write-stream aligner, the
write broadcast, the sample and residual pipelines, the 16 residual power
monitors, the AHB-Lite slave with its register file, and the core clock H-tree.
Ports and registers are given in the interface specification.

2 Normal operation
==================

Both streams advance on every rising edge of ``core_clk``. Edges are numbered,
and a value "taken at edge n" is the value on the pins just before edge n.

The write stream (``wr_bits``, ``wr_phase``, ``wr_valid``) is delayed by the
aligner by a programmable ``DELAY`` of 0 to 255 samples and broadcast to the four
groups. The ADC samples (``adc_data``, ``adc_valid``) pass through six register
stages to ``res_data``. The pairing of the two streams is fixed:

    The write word taken at edge n is subtracted from the ADC samples taken at
    edge n + DELAY + 8.

The residual of the ADC samples taken at edge m is on ``res_data`` after edge
m + 5, together with ``res_valid`` equal to the ``adc_valid`` taken at edge m.
The latency is therefore six cycles on every track, against the limit of nine.

An update of the near tables and of the far coefficients of a group is made for
a sample pair only when the ADC valid and the aligned write valid are both high,
the group's ``ADAPT`` bit is set and the group's clear has ended. ``ADAPT`` is
taken with the table address of the write word, at R - 1 (section 6.1). A near
field is updated by the ``ADAPT`` bit of the group that owns its table, and a far
coefficient by that of its reader's group. An update takes ``FAR_STEP`` at R + 5
and ``NEAR_STEP`` at R + 6, not with ``ADAPT``, so a write of ``STEP`` also
changes updates already in flight. A write word whose aligned valid is low gives
a zero replica, near and far, for every reader.

3 Number formats
================

All values are two's complement unless stated otherwise. The formats are listed
in the table below.

============================  ======  ===========================================
Quantity                      Bits    Unit
============================  ======  ===========================================
ADC sample ``x``              8       ADC LSB
Near field ``f``              10      1/4 ADC LSB (the replica LSB)
Far coefficient ``c``         14      1/64 ADC LSB (1/16 replica LSB)
Far sum ``F``                 20      1/16 replica LSB
Replica ``y``                 17      replica LSB
Residual ``e``                10      replica LSB
Near step                     3       replica LSB, unsigned
Far step                      4       coefficient LSB, unsigned
============================  ======  ===========================================

The operations are exact in the widths above, with these rules:

- ``sat10(v)`` limits ``v`` to -512 to 511, and ``sat14(v)`` to -8192 to 8191.
- A write bit ``b`` enters the far filter as ``s(b) = +1`` for 1 and ``-1`` for 0.
  An absent writer contributes 0.
- ``F = sum of s(b) * c`` over the reader's four far writers and their taps.
- The far part of the replica is ``F >>> 4``, an arithmetic shift that rounds
  towards minus infinity.
- ``y = f(-1) + f(0) + f(+1) + (F >>> 4)`` when the aligned write valid is high,
  and ``y = 0`` when it is low.
- ``e = sat10(4 * x - y)``.
- The residual sign ``g`` is -1 when bit 9 of ``e`` is set and +1 otherwise, so a
  zero residual counts as positive.
- Near update: ``f <- sat10(f + NEAR_STEP * g)``.
- Far update: ``c <- sat14(c + FAR_STEP * g * s(b))``, where ``b`` is the same
  write bit that multiplied ``c`` in the product being corrected.

4 Write-stream aligner
======================

The aligner is a 256-word ring in one 256x32 two-port SRAM. Each word holds the
16 write bits (bits 15:0), the phase (bits 18:16) and the valid (bit 19). Bits
31:20 are written as zero.

The write word taken at edge n is held in the write input register after edge n.
At edge n + 1 it is written through port A at the write pointer ``P``, which
advances by one every edge, and port B reads address ``P - DELAY`` (modulo 256)
at the same edge. The read word is registered at edge n + 2 in the aligner output
register.

For ``DELAY`` = 0 the two addresses are equal and the SRAM read data is undefined.
The aligner then takes the word being written from the forward register, which
holds a copy of the write input register, instead of the SRAM. The output register
after edge n + 2 therefore holds the word taken at edge n - DELAY for every
setting.

A restart happens at the release of the core reset and at every write of the
``DELAY`` register. After a restart the output valid is held low, and the bits and
phase are output as zero, for every word written before the restart. The word
read at an edge is passed only when at least ``DELAY`` + 1 words have been written
since the restart, counting the write at that edge. The write at the restart edge
does not count, so a restart holds the ``DELAY`` + 1 reads from its own edge on.
A fill counter of nine bits, cleared by the restart and saturating at 256,
implements this. When the output valid is low for any reason, the output bits
and phase are zero.

5 Write broadcast and track mapping
===================================

The aligner output is registered once more at edge n + 3 in the broadcast
register and reaches the group write input registers at edge n + 4.

Each group sees its tracks in a local order 0 to 3. Groups ``u_group0`` and
``u_group2`` are mirrored, so their local order runs against the track order.
The mapping from local index ``k`` to track is given in the table below. It holds
for readers, writers, ADC inputs, residual outputs and for the broadcast writers
at local offsets -3 to +6.

==========  =============  ==============
Instance    Tracks         Local k is track
==========  =============  ==============
u_group0    0 to 3         3 - k
u_group1    4 to 7         4 + k
u_group2    8 to 11        11 - k
u_group3    12 to 15       12 + k
==========  =============  ==============

A group receives ten writers at local indices -3 to +6 (port bit ``k + 3``).
A writer whose track lies outside 0 to 15 is absent. Its bit is tied to 0 and its
present flag to 0. Local offsets are taken in the group's local order, so a field
or far offset at local offset ``o`` in a mirrored group lies at track offset
``-o``. The host view of the register map is in track order and hides this.

6 Channel group
===============

6.1 Pipeline
------------

A group handles readers and own writers 0 to 3. All stages of one write word are
counted from the edge ``R`` at which port B of the near tables reads the entry
addressed by that word. The group write input register holding the word taken
at edge n is loaded at R - 2, which is edge n + DELAY + 4, so
R = n + DELAY + 6. The ADC sample paired with it is in the group input register
after R + 4. Every stage is listed in the table below.

=======  ===================================================================
Edge     Register loaded
=======  ===================================================================
R - 2    Write input register, which is stage 0 of the write history
R - 1    Table address register of each own writer, valid, ``ADAPT`` and the
         clear state
R        Port B of each near table reads the addressed entry
R + 1    Read data register (raw SRAM output)
R + 2    Bypassed field register. Far sum stage 1
R + 3    Local field register and link field capture register. Far sum stage 2
R + 4    Replica register. Group input register holds the paired ADC sample
R + 5    Residual register, which drives ``res_data`` and the link residual
R + 6    Link residual capture register and delayed local residual signs.
         Far coefficients take their update
R + 7    Table write data register, after the merge
R + 8    Port A writes the updated entry
=======  ===================================================================

6.2 Write history and addresses
-------------------------------

Each of the ten writers has a shift register of write bits that shifts on every
edge and is never clock-gated. Stage 0 is the write input register. The history
is long enough that the far update at R + 6 multiplies by the same bit as the
product at R + 1, so it holds ``FAR_TAPS`` + 7 bits.

The table address of own writer ``w`` for the word taken at edge ``n`` is
``{b(n), b(n-1), b(n-2), b(n-3), b(n-4), phase(n)}``: bits 7:3 hold the write
window with the newest bit at bit 7, and bits 2:0 hold the phase.

6.3 Near tables
---------------

Each own writer ``w`` has one 256x32 table. Bits 9:0, 19:10 and 29:20 of an
entry hold the fields for the readers at local offsets -1, 0 and +1 from the
writer, that is readers ``w - 1``, ``w`` and ``w + 1``. Bits 31:30 are zero.

The near part of reader ``k`` is the sum of field +1 of writer ``k - 1``, field 0
of writer ``k`` and field -1 of writer ``k + 1``. For reader 0 the first term
comes from link P, and for reader 3 the last term comes from link Q.

The forward read at R is registered at R + 1. At R + 2 the bypassed field
register takes the data of the port-A write made at edge R when that write had
the same address, because the SRAM read data is undefined in that case, and
takes the read data otherwise. No later write is bypassed into the forward read.
The forward replica therefore contains every update made for words at least 8
samples older, and no update of a younger word.

Until the clear of the group has ended, every near field of a read reads as zero.
The flag is taken with the read at R: a read at R counts as cleared only if the
last clear write was made before R.

6.4 Table update
----------------

The update of writer ``w``'s entry for a read at R is written through port A at
R + 8. Each of its three fields moves by the near step in the direction of the
sign of its reader's residual for the same word. The residual signs of the end
readers of the neighbours arrive over the links at R + 6, and the local signs
are delayed to R + 6 to match. A field whose reader is absent (the far side of a
tied-off link) keeps its value.

The merge stage beside port A computes the new entry in the cycle before R + 7.
It compares the update's address with every port-A write made after the forward
read, at edges R + 1 to R + 6, and with the write in the write data register,
which is made at R + 7. It takes the data of the newest matching write, or else
the bypassed read data. It then applies the three saturating steps and loads the
write data register at R + 7. Updates of one entry in consecutive cycles
therefore chain without a lost step, and every update applies to the newest
value of its entry.

Clear writes, host writes and update writes are all port-A writes, and the bypass
and merge treat them alike.

6.5 Far filter and its update
-----------------------------

Reader ``k`` has four far writers at local offsets -3, -2, +2 and +3, each with
``FAR_TAPS`` coefficients ``c[k][o][j]``, where tap ``j`` multiplies the writer's
bit of the word ``j`` samples older than the current one. The products are
formed in the cycle before R + 2 from the coefficients held after R + 1. Stage 1
at R + 2 holds the sum of each writer's products, and stage 2 at R + 3 holds
``F``. The replica register at R + 4 adds ``F >>> 4`` to the three near fields.

Each coefficient takes its update at R + 6 from the residual register of its own
reader. An update made at R + 6 is first used by the product formed after R + 6,
so the product for a word contains every far update for words at least 5
samples older. Coefficients of an absent writer are neither used nor updated.

6.6 Clear
---------

After the release of the core reset each group writes zero to entries 0 to 255 of
all four tables through port A, one entry per edge, in 256 cycles. The clear
starts at the first edge after the group leaves reset. The status bit
``CLEAR_DONE`` is set after the last clear write. Until then near fields read as
zero, no update is made and host table and coefficient access is answered with
ERROR. Counted from the first core edge after ``core_rst_n`` rises (edge 1), the
top and the groups run from edge 5, ``CLEAR_DONE`` is set at edge 260, and the
first word that can update is read at R = 261.

6.7 Links
---------

Link P serves local reader 0's neighbour and link Q local reader 3's neighbour.
Over link P a group sends field -1 of own writer 0, taken from the bypassed field
register (R + 2), and receives field +1 of the neighbour's writer for its own
reader 0, which it captures at R + 3. It also sends the residual of reader 0 from
the residual register (R + 5) and captures the neighbour's end residual at R + 6.
Link Q does the same with own writer 3's field +1 and reader 3. Every link signal
goes from one flip-flop at the sender's pin to one flip-flop at the receiver's pin
within one cycle.

The links join ``u_group0`` P to ``u_group1`` P, ``u_group1`` Q to ``u_group2`` Q
and ``u_group2`` P to ``u_group3`` P. The Q links of ``u_group0`` and ``u_group3``
are tied off at the top, with their present flag low: their inputs read as zero
and the fields that would serve them are not updated.

6.8 Host access
---------------

Host access to a table goes through port A, and to a coefficient directly to its
register. Either is allowed only when the clear has ended, the group's ``ADAPT``
bit is clear and its update pipeline has drained (``DRAINED`` set). Otherwise it is
answered with ERROR and changes nothing. ``DRAINED`` is set when ``ADAPT`` is clear
and no table or coefficient update is in flight.

7 Residual power monitors
=========================

Each track has one monitor on its residual as driven on ``res_data``. A
counter counts samples with ``res_valid`` high. Each valid sample adds ``e * e``
to the track's accumulator. The sample that completes a window of ``2^WINDOW``
samples loads ``(sum of the window) >> WINDOW`` into the track's 19-bit result
register and starts the next window from zero. The counter and accumulators
restart at the core reset and at every write of the ``MON`` register. When the
register file takes the write at core edge A, a window completed by a residual
driven after edge A - 2 or A - 1 loads no result, and the first valid residual
driven after edge A opens the first new window. The accumulators are
clock-gated by ``res_valid``.

The monitors stand in two banks of eight, each with its own counter, so that
each bank lies in the strip where its tracks' residuals are. The north bank
holds tracks 4 to 11 and takes ``res_data`` and ``res_valid`` from the output
registers. The south bank holds tracks 0 to 3 and 12 to 15 and takes the same
values from registers of its own, loaded from the residual transport registers
of ``u_group0`` and ``u_group3`` in the cycle in which the output registers load.
Both banks therefore see the same samples in the same cycles as one bank of
sixteen would.

A read of ``RESULT[t]`` takes two core cycles in the register file. In the
first cycle of the access each bank registers the result that the read
selects, and in the second the register file answers with the selected
bank's value. The read returns the result register as it stood in the first
cycle. Only this 19-bit value and its 3-bit select cross the partition array
between the strips.

7.1 Rail flags
--------------

Release 1.2 adds one sticky flag per track, readable and cleared by ones in
``RAIL`` (interface, section 3). Flag t is set in the cycle after a residual of
track t is driven on ``res_data`` with ``res_valid`` high and equals -512 or +511,
so a residual that lies exactly at a rail without clipping sets it too. The
compare reads the top's output registers, and the 16 flags stand beside the
register file in the north strip, so nothing of the change crosses the
partition array. In each core cycle a flag takes its old value, less the
clear of a ``RAIL`` write in that cycle, or with a set of that cycle, so a set
wins over a clear. The flags take their clock through one ``ftc_clock_gate``,
enabled by any set or clear, and are reset by the core reset alone. A read
samples them, and a write clears them, in the core cycle in which the
register file takes the synchronized request, which lies two to three core
cycles after the fabric side raises it. The flags were added to release 1.1's
routed top by a functional ECO (section 15).

8 Clocks, resets and crossings
==============================

8.1 Clocks
----------

``core_clk`` runs at 150 MHz (6.666 ns) and clocks everything but the AHB
slave. ``fabric_clk`` runs at 80 MHz (12.5 ns), asynchronous to the core, and
clocks the AHB slave and the fabric side of its crossing. In the shift mode both
clocks run at 25 MHz (40 ns).

8.2 Resets
----------

Each domain has an active-low asynchronous reset with a synchronous release
through a two-stage reset synchronizer. The clocks keep running during reset.
The minimum lengths are given in the table below.

================  ====================  ===============================================
Reset             Minimum low time      Reason
================  ====================  ===============================================
``core_rst_n``    50 ns (4 fabric       The core reset status must be seen by the
                  cycles)               fabric side's two-stage synchronizer.
``fabric_rst_n``  25 ns (2 fabric       Covers the fabric reset synchronizer. The
                  cycles)               crossing needs no clearing from this side.
================  ====================  ===============================================

A core reset clears the datapath, the aligner, the tables' clear state, the far
coefficients, the monitors and the core register file. The synchronized core
reset passes through two more pipeline stages to every group, so that all groups
leave reset in the same cycle. While the core is in reset ``res_valid`` is low,
and the fabric side answers every access with ERROR. A core reset starts a new
clear in every group.

A fabric reset clears the AHB slave and its request flag. The core keeps
streaming with its registers unchanged. The held address, write data and
direction have no reset, and they are never loaded while the fabric side is in
reset, so a request that has already entered the core's synchronizer completes
with its own data. While the fabric side is in reset ``ahb_hreadyout`` is low and
no transfer is accepted. After the release the slave answers with a two-cycle
ERROR response, which ends any data phase that the reset interrupted, before it
accepts a new transfer. On a bus with several slaves ``ahb_hready`` high ahead
of that response shows that no data phase of the slave's was interrupted, and
the slave gives none. ``ahb_hready`` high in the response's first cycle shows
that another slave's data phase ends there, and the slave takes the transfer
accepted at that edge. A transfer accepted at the third or fourth
``fabric_clk`` edge after the release is refused with the two-cycle ERROR,
whether or not the slave gave the response (interface specification,
section 4).

8.3 Crossings
-------------

The crossings are listed in the table below. Each crossing's data path is bounded
by ``set_max_delay`` of one core period.

===================================  ==============  ==========================================
Signal                               Scheme          Destination
===================================  ==============  ==========================================
request flag                         synchronizer    core, two stages
acknowledge flag                     synchronizer    fabric, two stages, reset value 1
held address, write data, direction  qualified       core, enabled by the synchronized request
returned read data and response      qualified       fabric, enabled by the synchronized ack
core reset status                    synchronizer    fabric, two stages
``core_rst_n``, ``fabric_rst_n``     reset           reset synchronizers
===================================  ==============  ==========================================

The core reset status is the inverted synchronized core reset. Both edges of
the status pass two fabric flip-flops before the slave uses it, so a core reset
that starts close to a fabric edge cannot be seen by part of the slave's state
only. The core's returned data and response registers have no reset, so a core
reset cannot change a value that the fabric side is capturing.

After its own reset the core acts only on a request that it has first seen low.
The fabric side raises a request only when its synchronized acknowledge is low
and its synchronized core reset status is clear.

9 Test
======

The design has full scan. Every flip-flop lies in a chain, except the SRAM
contents. Each group has two chains and the top has four, one of them on
``fabric_clk``, so the top has 12 chain ports. Chains never mix clock domains, so
no lockup latch is needed, and no chain ends on a synchronizer's first stage.
In the shift mode ``scan_mode`` and ``scan_en`` are 1, and in the functional mode
both are 0.

Every reset net has a bypass that ``scan_mode`` selects after the last pipeline
stage. Inside a group it selects ``scan_rst_n``, which the top drives from the
``core_rst_n`` pin, and at the top it selects the reset pin of the domain. Shift
data therefore never reaches a reset.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``ftc_clock_gate``, with the test
enable on ``scan_en``. They gate the far coefficients, the monitors'
accumulators and the rail flags, and never the write history. The rail flags
of release 1.2 join top core chain 9, which is 16 flip-flops longer than in
release 1.1.

10 Memories
===========

The design has 17 instances of ``RM_IHPSG13_2P_256x32_c2_bm_bist``
(702.83 um x 136.97 um, 0.0963 mm2 by its LEF), one in the aligner and four in
each group, each behind ``ftc_sram_256x32``. The wrapper ties ``A_DLY`` and
``B_DLY`` to 1, the BIST enables and inputs to 0 and the bit masks to all ones.
Every signal pin lies on the bottom edge in Metal2, and the supply pins run
upright in Metal4.

The read access at the slow corner is 5.25 ns to 5.43 ns. With 5% OCV, a
0.32 ns register setup and the 0.19 ns uncertainty the read needs 6.21 ns of
the 6.666 ns period, so the read data goes straight into a register. The input
hold times at the slow corner are 0.85 ns (address) and 1.03 ns (data), against
about 0.43 ns of scan flip-flop clock-to-output. Each used SRAM input therefore
gets one ``sg13g2_dlygate4sd3_1`` (0.66 ns slow, 0.29 ns fast), which counts as
hold buffering.

11 Floorplan
============

The four groups form a 2 x 2 array with plain channels of 40 um between them.
The placement of each instance is given in the table below.

==========  ==========  ===========
Instance    Place       Orientation
==========  ==========  ===========
u_group0    southwest   R0
u_group1    northwest   MX
u_group2    northeast   R180
u_group3    southeast   MY
==========  ==========  ===========

In R0 a group has link P on its north edge and link Q on its east edge, both at
the northeast corner, its clock pin at the middle of its east edge and its other
ports on its south edge, east of its SRAM column. After mirroring every clock
pin faces the vertical centre channel, and the other ports of ``u_group0`` and
``u_group3`` face the south strip and those of ``u_group1`` and ``u_group2`` the
north strip, all near the centre channel. The top's logic lies in two strips
across the die: south (sample input registers, the write-stream input at the
west end, the aligner with its SRAM at the east end, the broadcast, the
transport registers of the southern groups and the monitors of their tracks)
and north (residual output registers, the monitors of tracks 4 to 11, host
logic and AHB slave, and the transport registers of the northern groups). The
array reaches the core's east and west edges, so there are no side strips.
Wires between the strips run on TopMetal1 over the groups, between their
straps, and in the centre channel, and never in the die's margins beside the
array. The strips are sized in proportion to what each holds, the north strip
its cells and the south strip its cells and the SRAM with its halo and pin
channel, and the south strip holds at least the SRAM and its pin channel.

A group is sized at 62% utilization from its routed cell area, which is its
synthesized scan cell area raised by the measured growth. The top is sized at
64%, counted as the top's cells and the aligner SRAM over the core area outside
the group footprints, the plain channels and the halo. The die must be
rectangular with an aspect ratio of at most 1.3 and an area of at most 7 mm2,
and the outline at RTL freeze is held to 5.9 mm2 for the top and 1.2 mm2 for a
group.

Release 1.2's functional ECO added 5,453 um2 within the frozen outline and
left the routed top at 66.7% (405,411 of 607,910 um2, F12), outside the band.
Release 1.3 recovers cell area on release 1.2's routed top with the outline,
partitions, pins, function and clock tree unchanged (design review, section
5): cells with slack are downsized in place and buffers that no rule needs are
taken out, each change kept only where every path through it keeps 0.2 ns of
setup slack at the slow corner and 0.1 ns of hold slack at the fast corner in
both modes, with the partitions' port budgets. 663 cells downsized and 165
buffers taken out, with no cell added or moved, bring the top's cells from
309,145 to 304,834 um2, so the routed top fills 65.98% (401,101 of 607,910
um2) against 65.8% in release 1.1 and 66.7% in release 1.2 (F15). Release
1.4's ECO on that top adds 199 um2 of cells and stands at 66.01% (401,300 of
607,910 um2, F16), 79 um2 outside the band.

A group routes signals on Metal1 to Metal5, with its grid on Metal5 and
TopMetal1 and its supply pins on TopMetal1. The top routes signals up to
TopMetal1 and carries its power on TopMetal2, with 5 um between TopMetal2 lines
wider than 5 um that run side by side for over 50 um. Static IR drop is shared as
2.0% in a group and 1.0% at the top, within the 3% limit per rail.

12 Clock distribution
=====================

``core_clk`` enters at the southwest corner pin. A scripted H-tree on Metal5
(horizontal) and TopMetal1 (vertical) carries it through the south strip and up
the vertical centre channel to the die centre, and from there north and south to
one tap per group. The taps lie at equal distance from the centre, and their
arrivals lie within 80 ps of each other. The top's own tree is rooted at the
same centre point, with one root for each strip, and balanced to the groups'
internal insertion delay. The two strips' trees are balanced against each
other by pads at the earlier strip's root.

The insertion delay at the slow corner is budgeted in the table below, against
the limit of 5.1 ns.

=============================================  ===========
Segment                                        Budget (ns)
=============================================  ===========
Corner pin to centre, about 2.5 mm             1.6
Centre to taps, about 0.6 mm                   0.4
Group tree, farthest sink about 1.7 mm away    1.8
Margin                                         1.3
=============================================  ===========

The skew limit of 0.7 ns covers every flip-flop and SRAM clock pin of both
levels, and the design aims at 0.5 ns. SRAM clock pins may lead the flip-flops
around them by at most 0.2 ns. Hold buffers, including the SRAM input delay cells
and the link delay cells, stay under 2% of the cell area.

In the shift mode the groups' reset pins, ``scan_rst_n``, are driven from the
corner pin by a buffer tree that follows the H-tree: repeaters beside the trunk
in the south strip, one buffer in the centre rows, and arms of equal length up
and down the centre channel to the south and the north pair of pins.

Each link launches and captures on different H-tree arms. Below the centre the
uncommon clock path is about 2.2 ns at the slow corner and 1.4 ns at the fast
one. With 5% OCV on each side (0.14 ns at the fast corner), the 0.05 ns hold
uncertainty, the 0.08 ns tap mismatch and the spread of the two groups' leaves,
a link needs about 0.4 ns of data delay at the fast corner, built into each
group's link inputs.

13 Timing budgets
=================

The top's port budgets count from the mean clock arrival at the port registers,
as given in the table below. The minimum delays are 0. Every port is driven by
``sg13g2_buf_4`` and loaded with 20 fF. In the shift mode every port has 10 ns in
and out.

==============================  ==========  ==========  ===========
Ports                           Clock       Input (ns)  Output (ns)
==============================  ==========  ==========  ===========
``adc_*``                       core_clk    2.5
``wr_*``                        core_clk    3.4
``res_*``                       core_clk                2.8
``ahb_*``                       fabric_clk  5.0         6.0
==============================  ==========  ==========  ===========

Setup uncertainty is 0.19 ns and hold uncertainty 0.05 ns, and hold is met at
the fast corner too, with 5% OCV at both corners.

The partition's port budgets are part of the hand-off. They count from the
mean clock arrival at the partition's registers, and each gives the time that
the top takes outside the partition, of the 6.476 ns of a functional cycle. Each
maximum is the top's share in flat timing of the routed top at the slow corner
plus a margin of 0.3 ns for later changes of the top's layout, rounded up to
0.1 ns. Each minimum is the top's earliest arrival at the fast corner less
0.05 ns, rounded down to 0.1 ns, or 0 where the top gives more. The shares
were measured on run H17. Once the top's two strips were clocked together,
the write stream's and the reset's minima were measured again on run E2,
and the maxima of the register access inputs and the scan outputs are the
largest shares over runs E3, E7 and E8, three routed tops of the same
clocking, since one layout alone moved them by up to 0.35 ns. The links join two
partitions and keep the split of section 12. In the shift mode every partition
port has 10 ns outside, except the chain and reset ports, which pass straight
through the top to its own 10 ns ports and so keep that, the top's wires and
the margin. The budgets are given in the table below, in ns.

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

The partition's constraints and its sign-off configuration hold these budgets,
and flat timing with extracted parasitics across both levels checks the top
against them. Flat timing runs in both modes at the slow, typical and fast
corners, on each level's parasitics as sign-off extracts them (the kit's
nominal rules, with the wire capacitance times 1.12 at the slow corner and
0.88 at the fast) and with sign-off's Liberty views. The partition's timing
views for the top's sign-off and for the hand-off are written from the same
parasitics, one corner at a time.

14 Sizes and margins
====================

The sizing parameter ``FAR_TAPS`` is 4, the value within 2 to 12 that brings
the partition nearest its estimate of 21,000 cells. The main sizes of the
current implementation are derived in the table below.

==========================================  =====================================================
Quantity                                    Derivation and value
==========================================  =====================================================
Partition cells                             21,907 synthesized and 26,211 routed with scan,
                                            port buffers, SRAM delay cells, the clock tree
                                            and repair (F6, and the same in F7)
Partition outline                           Scan cell area raised by a growth of 1.085,
                                            between the 6.1% that placement adds and the
                                            10.2% of routing, at 62% beside four SRAMs:
                                            1075.68 um x 1081.08 um, 1.163 mm2, placed at
                                            60.5% and routed at 61.8% (F6, F7)
Top cells                                   12,488 synthesized and 18,605 routed (F7),
                                            against the estimate of 30,000; 12,718
                                            synthesized and 19,049 routed with the
                                            ECO (F12); 18,884 routed after the area
                                            recovery (F15); 12,726 synthesized and
                                            18,908 routed with the AHB ECO (F16)
Die                                         Array of 2 x 2 partitions with 40 um channels
                                            reaching the core's east and west edges. The
                                            strips share the depth that 64% calls for
                                            with 1.18 times the synthesized scan cell
                                            area, in proportion to what each holds, and
                                            the south strip holds at least the SRAM and
                                            its pin channel. South 173.88 um, north
                                            94.50 um, die 2247.84 um x 2536.38 um,
                                            5.701 mm2, aspect ratio 1.128 (F7)
Top utilization                             63.9% placed and 65.8% routed of 607,910 um2,
                                            the core outside the partitions' box grown
                                            by the halo (F7); 66.7% routed with the ECO
                                            (F12); 65.98% routed after the area
                                            recovery, 401,101 um2 (F15); 66.01%
                                            routed with the AHB ECO, 401,300 um2 (F16)
SRAM read margin                            6.666 - 6.21 = 0.46 ns at the slow corner
Link hold delay                             About 0.4 ns at the fast corner (section 12)
Insertion delay margin                      5.1 - 3.8 = 1.3 ns (section 12)
Static IR drop                              2.0% partition plus 1.0% top = 3.0% per rail
==========================================  =====================================================

15 RTL freeze
=============

The RTL of both levels is frozen. The outline goals of the freeze hold the
die to 5.9 mm2 and the partition to 1.2 mm2. A later change to the RTL needs a
reason from a report, a review or a failing test, and is recorded with that
reason. The changes after the freeze are listed in the table below.

=======  ==============================================  ==================================================
Release  Change                                          Reason
=======  ==============================================  ==================================================
1.1      Monitors in two banks of eight, the south bank  Review finding R16 (design review, section 3): with
         fed from its own copy of the output registers,  the monitors split between the strips, 152 result
         and a registered result select in each bank     wires would cross the array to the register file,
         (section 7); a ``RESULT`` read takes one more   where the free-monitor trial of run H9 already
         core cycle                                      overflowed. The select leaves 22.
1.2      Rail flags in ``RAIL`` (section 7.1), added     A functional change asked for after release 1.1's
         as a functional ECO on release 1.1's routed     sign-off. The release's RTL and bench stay frozen
         top; the RTL, model and bench changes are       so that its routed top rebuilds exactly; review
         patches applied to a copy                       findings R17 to R19 (design review, section 4).
1.3      Area recovery on release 1.2's routed top:      Release 1.2's routed top at 66.7%, outside 64%
         cells downsized in place and buffers taken      within 2 points (section 11); review findings R20
         out, with no change of function, RTL, model     to R24 (design review, section 5).
         or bench
1.4      The AHB slave answers every transfer that the   A failing test: on a bus with another slave, a
         bus accepts after a fabric reset and in the     transfer in the first ERROR cycle after a fabric
         first cycle of its ERROR response (section      reset ended in one cycle with ERROR, and an IDLE
         8.2), as a functional ECO on release 1.3's      there got ERROR. The patches follow release 1.2's
         routed top; RTL and bench patches applied       on the same copy.
         after release 1.2's
=======  ==============================================  ==================================================

