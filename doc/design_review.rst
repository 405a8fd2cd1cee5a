.. ---------------------------------------------------------------------
.. design_review.rst
.. Review findings of the architecture plan
.. ---------------------------------------------------------------------

=====================================
Callandera-FTC design review results
=====================================

1 Findings
==========

The architecture plan was reviewed against the requirements before design work
started, by working concrete cases through it and recomputing its budgets. A
second pass on the reset and crossing rules added R13 and R14. Each finding below
gives the failing case, its severity, the fix now in the specification and the
bench run (``+test=NAME`` in ``tb/ftc_tb.sv``) or flow check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a launch flop after the bypass register, reader track 3 summed
       writer 4's field for sample n-1 with its local fields for sample n.
       Random data hides nothing, constant data hides it.
     - serious
     - Stages counted from the port-B edge R. The bypassed field register (R+2)
       is the link's launch flop, the neighbour captures at R+3, local fields
       pass one more register (specification 6.1, 6.7).
     - ``workload`` and ``links``, bit-exact on tracks 3, 4, 7, 8, 11 and 12
   * - R2
     - An 8-bit write history had lost the bits that an update three or four
       cycles after its product needs, and gating the history by write valid
       changed the lag across gaps.
     - serious
     - The history holds ``FAR_TAPS`` + 7 bits, shifts every cycle and is never
       gated (specification 6.2, 6.5).
     - ``workload`` with write-valid gaps, bit-exact on every track
   * - R3
     - One aligner delay reads the address being written, so all 20 aligned
       bits are undefined every cycle. The kit's model hides it.
     - serious
     - The word being written is forwarded from a register at ``DELAY`` = 0
       (specification 4).
     - ``delay`` over every setting 0 to 255, and the aligner's assertion
   * - R4
     - A host table write in the first cycle after core reset was overwritten
       by the clear, yet answered OKAY.
     - serious
     - Table and coefficient access is refused until the clear ends, and
       ``CLEAR_DONE`` shows the end (specification 6.6).
     - ``host`` and ``core_reset``
   * - R5
     - A request raised just before a core reset stalled through the reset and
       was then executed and answered OKAY.
     - serious
     - The core reset status is synchronized into the fabric domain, the fabric
       side drops the request with ERROR, and the core acts only on a request
       first seen low (specification 8.2, 8.3).
     - ``core_reset``
   * - R6
     - A fabric reset between the core's synchronizer stages cleared the held
       address and data, so the core wrote 0 to register 0.
     - serious
     - The held address, data and direction have no reset. Only the request flag
       is reset (specification 8.2).
     - ``fabric_reset``, a fabric reset in each cycle of a write transfer
   * - R7
     - With the scan bypass at the top's synchronizer, the reset pipeline flops
       carried shift data into the group resets mid-shift.
     - serious
     - The bypass sits after the last pipeline stage, inside each group, and
       selects ``scan_rst_n`` (specification 9).
     - Scan shift simulation through every chain (not built yet)
   * - R8
     - SRAM clocks 0.5 ns early left no skew margin, and 1.03 ns of data hold
       still needed delay on every SRAM input.
     - serious
     - SRAM lead at most 0.2 ns, one delay cell on each used SRAM input, skew
       aimed at 0.5 ns (specification 10, 12).
     - Skew and hold-buffer scripts and sign-off hold (not run yet)
   * - R9
     - At 1,080 um square a group left 9 um2 per logic cell at 62% once its
       scan flip-flops were placed.
     - serious
     - Each group is sized from its own synthesis (specification 11).
     - Floorplan check, utilization per level
   * - R10
     - The top's 64% counted the plain channels, which put the strips at 75%.
     - serious
     - The top's utilization excludes the groups and the channels
       (specification 11).
     - Floorplan check, utilization at the top
   * - R11
     - Mirrored groups reverse the local order, so a preload in track order
       landed on the wrong reader and field.
     - minor
     - The register map presents tables, fields and coefficients in track order
       (interface 3).
     - ``host``, preload and readback on all 16 tracks
   * - R12
     - A corner clock pin put the farthest group register 2.2 mm from it, and
       understated the link's uncommon path.
     - minor
     - The clock pin sits at the middle of the R0 east edge, the group tree is
       budgeted at 1.8 ns and the link carries 0.4 ns of delay (specification
       12).
     - Tap report, insertion-delay script and flat hold (not run yet)
   * - R13
     - During a fabric reset a slave that rests at ``hreadyout`` high lets the
       master complete a write as OKAY and then loads its next address into the
       held request, which the core then uses for the old write.
     - serious
     - ``ahb_hreadyout`` is low during the fabric reset, the held request is
       never loaded then, and the interrupted data phase ends with a two-cycle
       ERROR after release (specification 8.2).
     - ``fabric_reset``
   * - R14
     - The core reset status asserted asynchronously into running AHB logic, so
       a reset close to a fabric edge could leave part of the slave waiting and
       part in its error state, and hang the bus.
     - serious
     - Both edges of the status pass two fabric flip-flops before use, the core
       reset is at least 50 ns long, and the core's returned data and response
       registers have no reset (specification 8.2, 8.3).
     - ``core_reset`` and ``resets_min``

2 Review of the first signed-off layouts
========================================

The signed-off layouts of runs G6 and H7 were reviewed against the
specification's targets, by reading the run records, the open items, the
constraints and the layout pictures. Each finding below gives the failing case,
its severity, the fix now in the specification or the flow and the run or check
that covers it. The runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The top filled 41.9% of the area outside the array against 64%. The
       south strip was set by the SRAM along the whole width, the side strips
       by the wires to the partitions' side pins and the north strip by the
       monitors.
     - serious
     - Partition ports on the R0 south edge, no side strips, the monitors and
       host logic in the north strip and the aligner with its SRAM in the
       south strip, wires between the strips on TopMetal1 over the partitions
       (specification 11). The outline is now bound by the die-area goal of
       5.9 mm2, and the strips stood at their least depths, which left
       the top at 50.4% routed (run F6). Release 1.1 moved the southern
       monitors into the south strip and sized the strips from what each
       holds (section 3): 63.9% placed and 65.8% routed (run F7).
     - Runs H8 to H17, F6, K1 to K7 and F7, floorplan check
   * - L2
     - The routed partition filled 68.0% against 62%, since the outline was
       sized from synthesis.
     - moderate
     - The outline counts the measured growth between the placed and the
       routed layout (specification 14): 60.5% placed, 61.8% routed.
     - Runs G7, E2 and F6, floorplan check
   * - L3
     - The floorplan check passed utilization within 4 points.
     - minor
     - 2 points at both levels, placed and routed.
     - ``make test-check-floorplan``
   * - L4
     - The ADC sample registers were clocked about 0.2 ns after the mean of
       the top's registers, so every sample bit carried hold buffers and the
       top's hold buffering was 2.61%.
     - moderate
     - Each strip's registers hang on a clock root at their middle (run H17),
       each monitor clock gate stands at the middle of its registers, and
       pads balance the two strips (runs E1 and E2). The top's hold
       buffering is 0.97% and the block skew 0.160 ns (run F6).
     - Own hold-buffer and skew checks, run F6
   * - L5
     - Flat timing placed the top's budgets at the mean arrival over every
       register of both levels, not over the top's port registers.
     - moderate
     - Flat timing uses the port registers' mean, as section 13 counts it.
     - ``runs/own_checks.rst`` section 4, own check cases
   * - L6
     - The partition's port budgets predated the top's layout, with 13 misses
       in flat timing, worst -6.18 ns.
     - serious
     - Budgets by port group, derived from the routed top with a stated margin
       (specification 13), some of them over three routed tops.
     - Own port-budget check (worst margin +0.048 ns, run F6), partition
       sign-off
   * - L7
     - The shift-mode reset reached the partitions through a chain of about 35
       buffers, 16.2 ns at the slow corner.
     - moderate
     - A buffer tree beside the H-tree, with arms of equal length
       (specification 12).
     - Own port-budget check, shift mode
   * - L8
     - The partition abstract's obstruction began at a pin's own edge, so the
       top's Metal3 wire to ``cfg_wdata[25]`` broke the spacing rule.
     - minor
     - Every obstruction is cut back from the pins by the layer's spacing.
     - Router markers of the top's final stage
   * - L9
     - The top's register skew read 0.604 ns in the flow's report against
       0.465 ns in the block-wide check.
     - minor
     - The block-wide check covers every flip-flop and SRAM clock pin of both
       levels in both modes and gives the top's own spread beside it.
     - ``runs/own_checks.rst`` section 4
   * - L10
     - The run records did not show each goal of the limits with its figure.
     - minor
     - The sign-off record lists every goal with its figure.
     - ``runs/top_signoff.rst``
   * - L11
     - The partition's refusal of a coefficient tap at or above ``FAR_TAPS``
       survived mutation, since the top never sends one.
     - moderate
     - A partition bench drives the partition's own ports.
     - ``tb/ftc_group_tb.sv``, mutants of the partition

3 Review of the top-strip change
================================

The change of release 1.1 (specification 7, 11 and 15) was reviewed in the
same way, against its area, wiring, timing and clock budgets. Each finding
below gives the failing case, its severity, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - The first sizing spread the strips over the die's width (2247.84 um)
       and left the halo rows out of the count, which put the north strip at
       95.6 um and the routed top outside the 2-point window. The release's
       50.4% seemed to imply a larger denominator than the core outside the
       array.
     - medium
     - The strips are sized over the core's width, which the array spans, in
       proportion to the cells and the SRAM that each holds, with the south
       strip at least the SRAM and its pin channel. The floorplan check
       divides by the core outside the array box grown by its halo, as
       section 11 of the specification defines it, and prints both terms;
       F6's 50.4% was that quotient (382,234 um2 over 758,109 um2).
     - Floorplan check on the placed and routed top, with its terms in the
       run record (runs K4 and F7); ``make test-check-floorplan`` fails a floorplan
       with widened rows
   * - R16
     - With the monitors split between the strips, 152 result wires would
       cross the array to the register file's read multiplexer whichever
       strip holds it, nearly doubling the crossings over the partitions,
       where the free-monitor trial of run H9 already overflowed. A host split
       across the array would add about 84 handshake wires.
     - serious
     - Each bank registers the selected result in the access's first cycle,
       so 22 wires (result and select) cross, and a ``RESULT`` read takes one
       more core cycle (specification 7, interface 3). The host logic stays
       whole in the north strip, which the area calls for.
     - Global-route overflow over the partitions (runs K2 to K4), the bench's
       ``RESULT`` reads of all 16 tracks in ``workload`` and ``monitor``

4 Review of the rail-flag ECO
=============================

The functional ECO of release 1.2 (specification 7.1 and 15) was reviewed
against its register semantics, clocking, placement and budgets. Each
finding below gives the failing case, its severity, the fix and what covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - A first draft returned the flags as they stood in the access's first
       cycle. The flags are in the core domain, which takes the request two
       to three core cycles after the fabric raises it, so a residual at +511
       one core cycle after the address phase could read as set where the
       rule says clear, and no bit-exact model could predict a set near a read
       or a clear. A clear that wins over a set cannot be seen at the ports.
     - serious
     - A read samples and a write clears in the core cycle that takes the
       synchronized request. A set between the transfer's acceptance and its
       end may or may not be seen or survive a clear, and the model and bench
       accept either outcome there. A set wins over a clear in one cycle
       (interface 3 and 4).
     - The patched bench's ``rail`` case (reads and clears during rail
       traffic, window sweeps on both edges); ``make eco-rail-check``, whose
       assertion on the flag register fails a copy in which the clear wins
   * - R18
     - Sixteen flag flip-flops wired straight to the nearest leaf buffer add
       16 clock pins and their wire to a leaf balanced for its own cluster, so
       every register on that leaf clocks later, and an endpoint whose hold
       was repaired to a few picoseconds can fail at the fast corner.
     - medium
     - One ``ftc_clock_gate`` for the 16 flags, with two buffers of eight,
       hangs on the nearest clock net with room for one load, a leaf or a
       net one level above the leaves, since every leaf near the flags
       already drives eight registers, the library's fanout limit. The gate,
       its buffers and the flops are listed in the frozen clock-tree
       comparison, and the data inputs of every register clocked through
       that net are open to hold repair.
     - Sign-off hold at the fast corner and clock-pin slew on the ECO top,
       the skew and tap figures before and after (runs/eco.rst, runs Q13,
       Q14 and Q18)
   * - R19
     - The routed top has fill in every free site, so with every other cell
       locked the new cells cannot be legalized, and a repair that upsizes a
       kept driver overlaps its locked neighbour.
     - serious
     - Fill is removed from the rows around the new cells' first positions,
       only new cells are placed, every kept cell is locked and marked
       dont-touch through the repairs, which add new buffers only, and the
       rows are filled again before the final routing.
     - The frozen comparison's placement item and the ECO goal of no moved
       cell (runs/eco.rst)

5 Review of the area recovery
=============================

The plan of release 1.3 (specification 9.3 and 15), an area recovery by
downsizing and buffer removal on release 1.2's routed top, was reviewed
against its timing, budget, antenna and base figures. Each finding below
gives the failing case, its severity, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The first draft left out only cells on paths that already had under
       0.1 ns of hold slack. A path at +0.10 ns loses about 0.09 ns when a
       ``sg13g2_buf_2`` (0.116 ns at the fast corner) is removed and its
       load moves to the driver before it, so it could end near +0.01 ns in
       the flow and below zero in sign-off.
     - serious
     - A change is kept only if every path through it keeps 0.1 ns of hold
       slack at the fast corner after it, in both modes (the shift mode's
       hold paths opened in the same session), with a guard band from the
       correlation; a driver of a changed cell's input loses nothing under
       the margins. The check runs before routing and again on the routed
       layout, read afresh, and a change that misses there is put back for
       the next round.
     - The keep rule of the sizing stage and its routed check, the
       recovery's verify report, sign-off hold at the fast corner in both
       modes and flat timing on the recovered top
   * - R21
     - The guard band was read from the top's timing against the
       partitions' views, while the partition port budgets were judged only
       in flat timing, where their margins stood at +0.067 ns (early) and
       +0.290 ns (late).
     - serious
     - The budgets enter the recovery as a limit at each partition pin: the
       slack that a pin may lose is its budget margin on release 1.2's flat
       timing less the keep margin, and none where it is already under it;
       cells on the worst paths through a pin that lost more are put back.
       An OpenSTA maximum delay at a partition pin replaces the pin's own
       check and adds the capture clock, so the limit is applied as a slack
       loss, not as set_max_delay.
     - The flat timing and port-budget own checks on the recovered top
   * - R22
     - Release 1.2's 100 worst endpoints hold no small driver on a heavy net,
       so they could agree within 50 ps while a downsized driver carries a
       larger error.
     - serious
     - The correlation set adds every path with a size-1 or size-2 driver on
       over 100 fF, the route stage's 10% slew and load margins hold on
       every changed net, and flow and sign-off are compared again on the
       paths through the resized cells after the recovery.
     - The correlation reports of ``make recovery`` (runs/recovery.rst) and
       sign-off setup at the slow corner
   * - R23
     - The top depends on its antenna diodes, the router moves neighbours of
       rerouted nets, and a removed buffer joins two wire segments; a refill
       before the antenna repair leaves no site for a diode.
     - serious
     - Antennas are repaired before the refill, with metal bridges first
       and diodes only for what they leave; the routed check stops on any
       added cell but an antenna diode, and the goal on added cells is
       none, since sign-off leaves antenna diodes out of that count. A buffer is taken out only where the
       joined net's pins span at most 80 um and its estimated ratio stays
       under the limit less the antenna margin. The frozen comparison keeps
       the logic rather than the placement, so the diodes need no exception
       there (sign-off fails an exception that matches no change).
     - Sign-off's antenna check, the stricter antenna deck on the merged GDS
       and the recovery's ECO goals
   * - R24
     - The draft took the top's cell area from run F11 and the cell counts
       from release 1.1.
     - minor
     - Every base figure is F12's: 309,145 um2 of top standard cells, 12,718
       synthesized cells, worst setup +0.341 ns in the flow and +0.266 ns in
       sign-off; more than 4,190 um2 must go.
     - The recovery's run record, which gives F12's figures as its base
