.. ---------------------------------------------------------------------
.. interface.rst
.. Ports, registers and access rules
.. ---------------------------------------------------------------------

=============================
Callandera-FTC interface
=============================

1 Top-level ports
=================

The ports of ``ftc_top`` are listed in the table below, grouped by the edge of
the outline on which they lie. Track ``k`` of a bus lies at bits 8k+7:8k of
``adc_data`` and 10k+9:10k of ``res_data``.

==================  =====  ======  ==========  ============================================
Port                Width  Dir.    Clock       Function
==================  =====  ======  ==========  ============================================
``adc_data``        128    in      core_clk    ADC samples, 8 bits a track
``adc_valid``       1      in      core_clk    The samples are valid
``wr_bits``         16     in      core_clk    Write bit of each track
``wr_phase``        3      in      core_clk    Transition phase, shared by all tracks
``wr_valid``        1      in      core_clk    The write word is valid
``res_data``        160    out     core_clk    Residuals, 10 bits a track
``res_valid``       1      out     core_clk    The residuals are valid
``ahb_hsel``        1      in      fabric_clk  AHB-Lite slave select
``ahb_haddr``       16     in      fabric_clk  Byte address
``ahb_htrans``      2      in      fabric_clk  Transfer type
``ahb_hwrite``      1      in      fabric_clk  Write transfer
``ahb_hsize``       3      in      fabric_clk  Transfer size, only 2 (word) is served
``ahb_hwdata``      32     in      fabric_clk  Write data
``ahb_hready``      1      in      fabric_clk  Bus ready
``ahb_hreadyout``   1      out     fabric_clk  Slave ready
``ahb_hresp``       1      out     fabric_clk  0 OKAY, 1 ERROR
``ahb_hrdata``      32     out     fabric_clk  Read data
``scan_mode``       1      in      static      Test mode, bypasses the reset synchronizers
``scan_en``         1      in      static      Scan shift enable
``scan_in``         12     in      shift       Chain inputs
``scan_out``        12     out     shift       Chain outputs
``core_clk``        1      in                  Core clock, southwest corner
``core_rst_n``      1      in      async       Core reset, active low, southwest corner
``fabric_clk``      1      in                  Fabric clock
``fabric_rst_n``    1      in      async       Fabric reset, active low
==================  =====  ======  ==========  ============================================

The south edge holds ``adc_data`` and ``adc_valid``, the west edge the write
stream, the north edge ``res_data`` and ``res_valid``, and the east edge the
AHB-Lite port, the fabric clock and reset and the scan ports. ``core_clk`` and
``core_rst_n`` lie at the southwest corner.

Scan chains 0 to 7 are the group chains (``u_group<g>`` chain ``c`` is chain
2g + c). Chains 8 to 10 are the top's core chains and chain 11 its fabric chain.

2 Partition ports
=================

The ports of ``ftc_group`` are listed in the table below. All are on
``core_clk``, and all but the clock and the links lie on the R0 south edge.
Local track ``k`` lies at bits 8k+7:8k of ``adc_data`` and 10k+9:10k of
``res_data``. Broadcast writer ``m`` (local -3 to +6) lies at bit
``m + 3`` of ``wr_bits`` and ``wr_present``.

=======================  =====  ====  ===================================================
Port                     Width  Dir.  Function
=======================  =====  ====  ===================================================
``core_clk``             1      in    Core clock, at the middle of the R0 east edge
``core_rst_n``           1      in    Pipelined synchronized core reset
``adc_data``             32     in    ADC samples of the four local tracks
``adc_valid``            1      in    The samples are valid
``wr_bits``              10     in    Aligned write bits of local writers -3 to +6
``wr_present``           10     in    The writer exists (static)
``wr_phase``             3      in    Aligned phase
``wr_valid``             1      in    Aligned valid
``res_data``             40     out   Residuals of the four local tracks
``cfg_adapt``            1      in    ``ADAPT`` bit of this group
``cfg_near_step``        3      in    ``NEAR_STEP``
``cfg_far_step``         4      in    ``FAR_STEP``
``cfg_req``              1      in    Access request, one cycle
``cfg_write``            1      in    The request is a write
``cfg_space``            1      in    0 table, 1 coefficient
``cfg_addr``             10     in    Table: writer (9:8), entry (7:0). Coefficient:
                                      reader (9:8), offset (7:6), tap (3:0)
``cfg_wdata``            30     in    Write data
``cfg_ack``              1      out   Access done, one cycle
``cfg_error``            1      out   The access was refused, valid with ``cfg_ack``
``cfg_rdata``            30     out   Read data, valid with ``cfg_ack``
``cfg_clear_done``       1      out   ``CLEAR_DONE``
``cfg_drained``          1      out   ``DRAINED``
``lnk_p_present``        1      in    A neighbour is on link P (static)
``lnk_p_field_out``      10     out   Field -1 of own writer 0
``lnk_p_field_in``       10     in    Field +1 of the neighbour's writer for reader 0
``lnk_p_res_out``        10     out   Residual of reader 0
``lnk_p_res_in``         10     in    Residual of the neighbour's end reader
``lnk_q_present``        1      in    A neighbour is on link Q (static)
``lnk_q_field_out``      10     out   Field +1 of own writer 3
``lnk_q_field_in``       10     in    Field -1 of the neighbour's writer for reader 3
``lnk_q_res_out``        10     out   Residual of reader 3
``lnk_q_res_in``         10     in    Residual of the neighbour's end reader
``scan_mode``            1      in    Test mode
``scan_en``              1      in    Scan shift enable
``scan_rst_n``           1      in    Raw reset for the test mode
``scan_in``              2      in    Chain inputs
``scan_out``             2      out   Chain outputs
=======================  =====  ====  ===================================================

Coefficient offsets are coded 0 for -3, 1 for -2, 2 for +2 and 3 for +3. A table
word holds field -1 at bits 9:0, field 0 at 19:10 and field +1 at 29:20, and a
coefficient is read sign-extended to 30 bits and written from bits 13:0.

``cfg_req`` is raised for one cycle with the other request signals, which stay
stable until the next request, not only until ``cfg_ack``. ``cfg_ack`` follows
within eight cycles. A refused access (section 3) gives ``cfg_error`` and
changes nothing. The top raises a new request only after the previous
``cfg_ack``. Note that a table write whose ``cfg_write`` falls in the second
cycle after its ``cfg_ack`` is answered a second time, because the access unit
reads ``cfg_write`` again for the pending write. The top's register file holds
every request signal until its next request, so this never happens at the top.

3 Register map
==============

The host sees every table, field and coefficient in track order. The register
file lies in the core domain. All registers are 32 bits wide and only word
accesses are served. The map is given in the table below.

===============  ==============  ======  ==========================================================
Byte address     Name            Access  Contents
===============  ==============  ======  ==========================================================
0x0000           ``CTRL``        RW      3:0 ``ADAPT``, bit g for ``u_group<g>`` (tracks 4g to 4g+3)
0x0004           ``STEP``        RW      2:0 ``NEAR_STEP``, 11:8 ``FAR_STEP``
0x0008           ``DELAY``       RW      7:0 aligner ``DELAY``; a write restarts the aligner
0x000C           ``MON``         RW      3:0 ``WINDOW``; a write restarts the monitors
0x0010           ``STATUS``      RO      3:0 ``CLEAR_DONE`` per group, 7:4 ``DRAINED`` per group
0x0014           ``PARAM``       RO      3:0 ``FAR_TAPS``, 12:8 number of tracks (16)
0x0018           ``RAIL``        RW1C    15:0 rail flag of track t at bit t (release 1.2)
0x0100 + 4t      ``RESULT[t]``   RO      18:0 mean square residual of track t, t = 0 to 15
0x4000 + ...     ``COEF``        RW      Far coefficient, see below
0x8000 + ...     ``TABLE``       RW      Near table entry, see below
===============  ==============  ======  ==========================================================

Unused bits read as zero, and writes to them are ignored. Every register resets
to zero. A read of ``RESULT[t]`` is served one core cycle later than a read of
the other registers, and returns the result as it stood in the access's first
core cycle. The far coefficient of reader ``r`` (track order), offset ``o`` and tap
``j`` lies at ``0x4000 + 0x100 * r + 0x40 * i + 4 * j``, with ``i`` = 0, 1, 2, 3
for ``o`` = -3, -2, +2, +3 in track order. Bits 13:0 hold the value, and a read
returns it sign-extended to 32 bits. The table entry ``e`` of writer ``w`` lies
at ``0x8000 + 0x400 * w + 4 * e``, with the field for reader ``w - 1`` at bits
9:0, ``w`` at bits 19:10 and ``w + 1`` at bits 29:20. Bits 31:30 read as zero.

``RAIL`` holds one sticky flag per track. Bit t is set by every residual of
track t that is driven on ``res_data`` with ``res_valid`` high and equals -512
or +511, so a residual that lies exactly at a rail without clipping sets it
too. Writing 1 to a bit clears it, and writing 0 leaves it. The core reset
clears every flag, and neither a write of ``MON`` nor a fabric reset changes
them. A read samples the flags, and a write clears them, in the core cycle in
which the register file takes the synchronized request. That cycle lies two to
three core cycles after the fabric side raises the request, by the phase of the
two clocks. A residual driven before the ``fabric_clk`` edge that accepts the
transfer is therefore seen by a read and cleared by a write of that transfer,
and one driven after the transfer has ended is neither. One driven in between
may or may not be seen by the read or survive the clear. When a set and a clear
of one bit fall in one core cycle, the bit stays set, so that no rail event is
lost. ``RAIL`` was added by a functional ECO in release 1.2, and in release 1.1
its address lies in no register (ERROR).

An access is answered with ERROR, and changes nothing, in each of these cases:

- the transfer size is not a word, or the address is not word-aligned,
- the address lies in no register of the map, or is a tap at or above ``FAR_TAPS``,
- a write to a read-only register,
- a table or coefficient access while the clear of that group has not ended,
  its ``ADAPT`` bit is set or ``DRAINED`` is clear,
- the core is in reset, or the transfer was interrupted by a core reset,
- the data phase was interrupted by a fabric reset.

4 AHB-Lite transfers
====================

A transfer is accepted when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
high at a ``fabric_clk`` edge. The slave takes every transfer that the bus
accepts, in the first cycle of its own ERROR response too. It drives
``ahb_hreadyout`` low in that cycle, so ``ahb_hready`` high there shows that
the cycle belongs to another slave's data phase, and the slave's response is
not seen. IDLE and BUSY transfers get a zero-wait OKAY, except in a data
phase that a fabric reset interrupted, which ends with the two-cycle ERROR.
A transfer that is refused by its size or alignment gets the two-cycle ERROR
response at once. Every other transfer is passed to the core as a request with
its address, direction and (for a write) the write data of the first data-phase
cycle. ``ahb_hreadyout`` stays low until the core's acknowledge has been seen.
The transfer then ends with OKAY, with the read data on ``ahb_hrdata``, or with
the two-cycle ERROR response. ``ahb_hrdata`` is zero in every cycle but the one
that ends a read with OKAY.

Edges are counted from the first ``fabric_clk`` edge after the release of
``fabric_rst_n`` (edge 1). The slave holds ``ahb_hreadyout`` low until edge 3
and then gives the two-cycle ERROR response, which ends any data phase that
the reset interrupted. On a bus with several slaves ``ahb_hready`` shows
whether that data phase is the slave's own. Where it is high in the cycle that
ends at edge 3, no data phase of the slave's was interrupted and it gives no
ERROR response. An IDLE or BUSY addressed to the slave in the cycle that ends
at edge 3 or 4 gets a zero-wait OKAY. A transfer accepted at edge 3 or 4 gets
the two-cycle ERROR whether or not the response was given, because the held
request is not loaded at edge 3 and the core's reset status is seen only from
edge 5 on. Transfers accepted from edge 5 on are served as usual.

The outcome wherever requests meet on one resource is given in the table below.

==============================================  ==========================================================
Case                                            Outcome
==============================================  ==========================================================
Host table access and table updates             Cannot meet: host access needs ``ADAPT`` clear and
                                                ``DRAINED``, otherwise ERROR.
Host table access during the clear              ERROR, the clear goes on unchanged.
Clear writes and update writes                  Cannot meet: no update is made before the clear ends.
Update of an entry with updates in flight       The merge applies every update to the newest value;
                                                no step is lost.
Port-A write and port-B read of one entry       The read takes the written data (bypass).
in one edge
Aligner read and write of one address           Only at ``DELAY`` = 0; the output takes the forwarded
                                                word.
Write of ``DELAY`` while streaming              Aligner restart; valid low until refilled.
Write of ``ADAPT`` = 0 while adapting           Updates already read complete; ``DRAINED`` rises after.
Transfer while the core is in reset             ERROR.
Core reset during a transfer                    ERROR once the fabric side has seen the reset status,
                                                and the request is dropped. A write may or may not
                                                have been made before the reset; the reset clears it.
Fabric reset during a data phase                ``ahb_hreadyout`` low during reset, then two-cycle
                                                ERROR. A request already seen by the core completes
                                                there with its own address and data.
Transfer in the first cycle after a reset       Fabric: with one slave on the bus, accepted at the
                                                end of the ERROR response and served. With several,
                                                one accepted at edge 3 or 4 after the release gets
                                                the two-cycle ERROR, and an IDLE there a zero-wait
                                                OKAY. Core: ERROR until the fabric side sees the
                                                release, then served (table access: ERROR until the
                                                clear ends).
Set and clear of one ``RAIL`` bit, one cycle    The bit stays set.
Read or clear of ``RAIL`` during rail events    Residuals driven before the transfer is accepted are
                                                seen and cleared, those driven after it ends are not,
                                                and those in between may be either.
Core reset with ``RAIL`` flags set              Every flag clears. Accesses during the reset get ERROR.
Fabric reset with ``RAIL`` flags set            The flags are unchanged, and rail residuals still set
                                                them during the reset.
``RAIL`` access in the first cycle after reset  Core: ERROR until the fabric side sees the release,
                                                then served, reading zero until a rail residual is
                                                driven. Fabric: accepted at the end of the ERROR
                                                response, and served with the flags as they stand.
==============================================  ==========================================================
