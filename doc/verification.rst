.. ---------------------------------------------------------------------
.. verification.rst
.. Test plan of the top-level testbench
.. ---------------------------------------------------------------------

=================================
Callandera-FTC verification plan
=================================

1 Testbench
===========

The testbench ``ftc_tb`` drives ``ftc_top`` at its ports only and compares
every output with the results of a bit-exact reference model. The expected
behaviour is taken from the block specification and the interface
specification alone.

The model (``model/ftc_model.py``) is cycle-based and sees the block at its
ports, one step per ``core_clk`` edge. It follows the stream pairing, the aligner
with its fill counter and restart, the mirrored track mapping, the near tables
with their bypass and merge, the far filter, the clear, the monitors and the
register map. Host accesses act on it at a given edge, and it returns the read
data in track order.

The generator (``model/make_cases.py``) builds each run as a stimulus for every
core cycle, a list of host operations and the expected outputs, and writes them
to ``tests/cases/<run>.hex``. The files are generated and must not be edited.
They are rebuilt with ``python3 model/make_cases.py``, which takes about a
minute, and every file must be listed among the bench data. The generator reads
``FAR_TAPS`` from the shared package, so the files must be rebuilt when it
changes. Every run reads ``PARAM``, which fails on a stale file.

2 Checks
========

``res_data`` and ``res_valid`` are compared on every cycle of a run, valid or
not, including the cycles during a reset. Inputs change and outputs are sampled
on the falling edge of ``core_clk``.

Host operations run on an AHB-Lite master on ``fabric_clk``. Each operation has
a start cycle and a deadline in core cycles, and the run fails when a transfer
ends after its deadline. A read is compared bit for bit, unused bits included.
The master also checks the bus protocol: ``ahb_hreadyout`` low during a fabric
reset, a two-cycle ERROR response after every fabric reset release, both cycles
of every ERROR response and zero read data after an ERROR.

A register write reaches the core at a cycle that depends on the crossing, and
a core reset release reaches the groups a few edges after the pin. The generator
therefore runs the model twice, with every such event at the early and at the
late end of its window, and refuses a case whose outputs or read data differ.
The stimulus is shaped for this. No update can be made near a write of
``CTRL`` or ``STEP``, no valid sample reaches the monitors near a write of
``MON`` or a read of ``RESULT``, the write words whose fate depends on the exact
restart edge of a ``DELAY`` write are sent invalid, and the inputs are quiet
from a core reset to a few cycles after its release.

In the test mode (``scan_mode`` = 1 with ``scan_en`` = 0) both reset pins act
directly on every register, as the block specification gives in section 9.
The core then runs, and the clear starts, at the first core edge after the
pin release, and the fabric slave leaves reset at the first fabric edge. A
case in the test mode is generated with these edges exact, so the inputs need
be quiet only while the core reset is low, and every release lies at least
1 ns from an edge of its clock. The master then also requires the first cycle
of the ERROR response in the first fabric cycle after each fabric reset
release.

The core period is taken from ``+period_ns``. ``fabric_clk`` runs at 12.5 ns,
offset by 2.371 ns. A watchdog ends a run that exceeds its case length by 3,000
core cycles. The last line of a passing run is ``BENCH PASS``. With ``+trace``
every host operation is printed with its response and the cycles it took.

3 Runs
======

Each run is selected by ``+test=<run>``. The runs are listed in the table below,
with their length in core cycles and their number of host operations.

================  ======  =====  ===================================================
Run               Cycles  Host   Coverage
================  ======  =====  ===================================================
``workload``      15457   190    Random write data with valid gaps and coupled ADC
                                 samples, ``adc_valid`` held high, every group
                                 adapting, ``DELAY`` = 37. Latency marker, figures,
                                 monitors, readback of tables and coefficients.
``constant``      6036    86     Constant write words and short repeating patterns,
                                 so that one entry is updated on consecutive
                                 cycles. Readback of the entries used.
``links``         10684   185    Link ends and absent writers at ``DELAY`` = 0.
                                 Fields of absent readers and coefficients of absent
                                 writers preloaded, adapted against and read back
                                 unchanged.
``delay``         50923   272    Every ``DELAY`` from 0 to 255, set while streaming
                                 and adapting, with 0 and 255 taken twice and
                                 ignored upper bits written.
``host``          30880   633    Table and coefficient access during the clear,
                                 register readback with unused bits, every ERROR
                                 case of the register map, back-to-back transfers
                                 with a refused one among them, table preload and
                                 readback on all 16 writers, coefficients on all 16
                                 readers, their use on the right tracks, and access
                                 refused while adapting.
``monitor``       7081    96     ``WINDOW`` of 0, 2, 5 and 9 with valid gaps, the
                                 largest result, and a restart in mid-window.
``saturate``      16116   286    Fields preloaded at and next to their limits, one
                                 tap of every far bank at -8190 and one at +8190,
                                 extreme samples, constant words alternating with
                                 their complements and the largest steps, so that
                                 the residual, field and coefficient saturations
                                 act on both sides.
``core_reset``    4508    66     Core reset in mid-traffic with an access in the
                                 first cycle after it, the clear after it with
                                 tables that held data, a core reset with a request
                                 pending, and accesses while the core is in reset.
``fabric_reset``  14069   212    Fabric reset in mid-traffic with an access in the
                                 first cycle after it, and a fabric reset in each
                                 of 26 cycles of a register write and of a table
                                 write, with the register file read after each.
``resets_min``    6647    119    Both resets at their minimum lengths from a random
                                 start state, then each alone and both together in
                                 mid-traffic, with an access after each. Entry 0 of
                                 every table, filled before each core reset, streamed
                                 with ``ADAPT`` clear and read after each clear.
``test_mode``     3727    57     The test mode throughout. Streaming from the first
                                 edge after each core reset release, and every
                                 group adapting across the end of its clear, so
                                 that the first update after the clear counts. A
                                 core reset in mid-traffic with a second clear and
                                 an aligner restart in it, a fabric reset with an
                                 access after it, and both resets at their minimum
                                 lengths.
================  ======  =====  ===================================================

The ``resets_min`` run is given ``+verilator+rand+reset+2`` as well, so that it
starts from random register and SRAM contents. The other runs start from zero.
Entry 0 takes the first clear write, at the first edge after the release, so
the run checks it in every table. It streams zero write bits with phase 0 and
zero samples, which must give a zero residual on every track, and reads the
entries back.

After a fabric reset that interrupts a write, the written register may hold
either value, as the interface specification allows. The bench then accepts
both, but requires the new value when the transfer ended with OKAY.

4 Figures
=========

The ``workload`` run prints the figures below.

=======================  ========  ============================================
Figure                   Result    Measurement
=======================  ========  ============================================
``residuals_per_cycle``  16        Residual words per core cycle with
                                   ``adc_valid`` high, from the first valid
                                   output to the end of the random traffic.
``latency_cycles``       6         Largest over the 16 tracks of the cycles
                                   from the edge that takes a marker sample to
                                   the edge at which its residual is taken, as
                                   observed on ``res_data``.
=======================  ========  ============================================

All eleven runs take about 8 s of simulation together.

5 Limits of the plan
====================

``DRAINED`` is clear with ``ADAPT`` clear only for the few cycles in which
the last updates complete, at a time that the host cannot place. Access
refused for ``DRAINED`` alone is therefore not tested, and the ERROR while
``DRAINED`` is clear is tested with ``ADAPT`` set.

The testbench holds ``scan_en`` at 0. The RTL has no chains, and with
``scan_en`` at 1 it would open every clock gate and go on computing, while in
the netlist every flip-flop takes its chain input. The shift mode is therefore
checked on the netlists alone (section 6).

Some mutants of the RTL change no output under any input sequence that the
specifications allow, in the functional or the test mode, and are left as
survivors:

- The saturation of a far coefficient of an absent writer, such as the bank at
  local offset +3 of reader 3 in ``u_group0`` (track 0, track offset -3). The
  bank's clock gate opens for an update only when its writer is present, so
  its coefficients change only at a reset or a host write. A host write adds a
  zero step to the bank's other taps, so their sum never overflows.
- A bit of the write history of an absent writer inverted or stuck, as bit 3
  of a tied-off writer in ``u_group0`` or ``u_group3``. That history reaches
  only the writer's far banks, whose partial sums are forced to zero and whose
  coefficients take no update.
- The request space register of a group's access unit without its reset. It
  is loaded on every edge together with the request flag, which is reset, and
  it is read only while that flag is set, so no value that it holds after a
  reset is used.
- The clock gate of a far bank held open, by its test enable inverted or by
  the reset term of its enable stuck high, where the bank's writer is present.
  Outside an update and a host write the step is zero, and the next value of
  every tap equals the held one. The partition's survivors of this kind lie at
  reader 0, local offset -3, and reader 1, local offset +2, whose writers are
  present in all four groups. A bank of an absent writer would take updates,
  which the ``links`` run reads.
- Port A's enable or write flag of a near table, or the request flag of a
  group's access unit, without its reset. Such a register is then loaded on
  every edge. While the partition is in reset the clear sequencer asks for the
  write of entry 0 and the top raises no request, so the first edge in reset
  loads the reset value. A core reset of the minimum length spans seven core
  edges, and in the functional mode the distribution stages hold the groups in
  reset for four edges after the release. Only a core reset pulse in the test
  mode that contains no core edge, far below the minimum length, leaves entry 0
  uncleared and so shows the flags of port A.
- The partition's own refusal of a coefficient tap at or above ``FAR_TAPS``
  stuck off. The register file refuses such an address itself and sends a
  coefficient request to a group only for a tap below ``FAR_TAPS``, and the
  refusal is read only with a request.

6 Scan shift and four-state simulations
=======================================

Two more checks run the simulator in four states, with the kit's cell and
SRAM models and without cell delays. The event-driven run keeps the order of
the chains through clock gates and a clock tree, which was tried on a
partition with its tree built, and it shows an unknown value where a
two-state model would hide it behind a random one. The whole top, with the
four copies of the partition, takes under 10 s.

6.1 Scan shift
--------------

``scripts/scan_shift.py`` traces each chain of a netlist from ``scan_in`` to
``scan_out``, through buffers, inverters and, at the top, the partition's
chains, and compares each length with the one that placement reported. A
chain that forks, ends elsewhere or mixes clocks fails at this step. The
script then writes a harness that holds ``core_rst_n``, ``fabric_rst_n`` and
``scan_rst_n`` high, ``scan_mode`` and ``scan_en`` at 1 and every other input
at 0, runs both clocks at the shift period of 40 ns and shifts its own
pseudo-random pattern of 256 bits into every chain at once, after a flush of
one chain length. A chain of length L passes when the bit taken at edge t is
on its ``scan_out`` after edge t + L - 1 for every bit of the pattern, so a
chain that is one flip-flop longer or shorter fails as a broken one does.

6.2 Unknown values after reset
------------------------------

The testbench ``ftc_xcheck_tb`` drives every input of ``ftc_top`` from time
zero, applies both resets, releases the fabric reset at 100 ns and the core
reset at 200 ns, and then sends random samples, write words, valids and scan
inputs in the functional mode. Its host reads and writes the registers, is
refused table and coefficient access during the clear and while a group
adapts, and reads and writes a table entry and a coefficient of every group
after it. For 1,000 core cycles after the release, ``res_valid``,
``ahb_hreadyout``, ``ahb_hresp`` and each group's ``cfg_ack``,
``cfg_error``, ``cfg_clear_done`` and ``cfg_drained`` must be 0 or 1 at every
falling edge of their clock. The run counts only when every group has
answered an access and one has refused one. ``scripts/xcheck.py`` writes the
file list for the RTL or the netlists and reads the log.

6.3 Targets
-----------

The netlists are set by ``SIM_GROUP`` and ``SIM_TOP``. CI runs the targets
on the placed netlists, and ``make signoff`` on the routed ones, with every
hold buffer and diode of the final layouts. The targets are listed in the
table below, with their time on one machine. The two damaged copies are made under
the build folder from the real netlist and bench, and their targets pass only
when the copy fails in the way given.

========================  ====================================  ======  ==========================
Target                    Design                                Time    Result
========================  ====================================  ======  ==========================
``group-scan-shift``      Partition netlist                     3 s     2 chains of 1,884
``top-scan-shift``        Top netlist with four partitions      7 s     8 chains of 1,884, 3 of
                                                                        727 and 1 of 89
``group-scan-shift-cut``  Partition copy whose middle           3 s     Chain 1 broken, chain 0
                          flip-flop of chain 1 takes a 0 as             intact
                          its scan input
``xcheck``                RTL                                   1 s     No unknown output
``xcheck-placed``         Top and partition netlists            3 s     No unknown output
``xcheck-undriven``       RTL, with ``adc_valid`` left          1 s     ``res_valid`` unknown
                          undriven in a copy of the bench
========================  ====================================  ======  ==========================

``make simulations`` runs them all.

The routed netlists of run H7 gave the same results: every chain of both
levels shifts its pattern intact, the cut chain is found, and no control
output is unknown after reset.

7 Continuous integration
========================

CI (``make ci``) runs the bench, the coverage check and the mutants at both
levels through the sign-off command, and the flow at full size through
detailed routing at both levels. It fails on an unlisted miss in any of
them, on negative stage slack, router or antenna violations or unrouted
nets that ``signoff/pending`` does not list, and on a failing equivalence
proof or simulation. The coverage check runs without exclusions.

