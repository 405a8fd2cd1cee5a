.. ---------------------------------------------------------------------
.. verification.rst
.. Test plan of the top-level and partition testbenches
.. ---------------------------------------------------------------------

=================================
Callandera-FTC verification plan
=================================

1 Testbenches
=============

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

The partition testbench ``ftc_group_tb`` drives ``ftc_group`` alone, at the
ports that the interface specification gives in section 2. It can therefore
send what the top never sends: a coefficient tap at or above ``FAR_TAPS``,
any writer or link absent, arbitrary link inputs and an access right after
``ADAPT`` is cleared. Its expected values come from a cycle-based model of
the partition at its ports, written from section 6 of the block
specification. The model and the case generator are in
``model/make_group_cases.py``, which writes ``tests/cases/group_<run>.hex``
in a few seconds (``python3 model/make_group_cases.py``). A file holds every
input of every cycle with the expected outputs, and it must not be edited.
Its header holds ``FAR_TAPS``, which the bench compares with the shared
package, and every cycle word holds its own cycle number, so a stale or
truncated file fails.

Both benches run in the partition's sign-off configuration. ``ftc_tb`` is
the design's own bench there, and ``ftc_group_tb`` is an extra bench. The
sign-off command counts an extra bench for the coverage and mutants checks
but not at a release, so at a release the partition's mutants are judged by
``ftc_tb`` alone, with the figures of run M1 (section 5).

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

The partition testbench also changes its inputs and samples its outputs on
the falling edge. It compares ``res_data`` and both link residuals on every
cycle, the cycles in reset included, ``cfg_clear_done`` on every cycle and
the link field outputs for every valid write word. ``cfg_drained`` is
compared where the interface fixes it: clear once ``ADAPT`` has been set at
two successive edges, and set once ``ADAPT`` has been clear for twelve edges or since
the release, when every update has been written. Each request must get
exactly one ``cfg_ack`` within eight cycles, with the expected ``cfg_error``
and, for an accepted read, ``cfg_rdata``. An acknowledge without a request
fails. A watchdog ends a run 200 cycles after its case length, and with
``+trace`` every request is printed with its answer and latency.

The bench holds a request's signals until the next request, as the top's
register file does. The interface asks for them only until ``cfg_ack``, but
the partition needs ``cfg_write`` of a table write for two more cycles
(section 5). With ``+release_at_ack`` the bench drives the case's other
values from the cycle after ``cfg_ack``, which shows this.

The generator keeps every case to what the interface fixes, and refuses a
case that leaves it. The access rule holds still from two edges before a
request to the end of its answer window, except for the requests refused
for ``DRAINED`` alone. Each of these is sent one cycle after ``ADAPT`` is
cleared, with updates in flight for six more cycles. An
accepted write lands among invalid write words, so that no output depends
on the edge at which it is made. ``ADAPT`` does not change while a request
is open, and no request is open near a reset. The steps hold still from
R - 1 to R + 8 of every update, because the specifications do not say at
which of these edges they are taken. The field input of an absent link is
driven as zero, as the top ties it, and its residual input at random. An own
writer is absent only with ``NEAR_STEP`` at 0 and its table at zero, because
the specifications give no rule for the near part of an absent own writer.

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

The partition testbench's runs are selected in the same way and listed in
the table below, with their length in core cycles and their number of
requests. Local writers are numbered -3 to +6, as on ``wr_present``.

====================  ======  ====  =============================================
Run                   Cycles  Req.  Coverage
====================  ======  ====  =============================================
``group_stream``      3374    99    Every writer and both links present, random
                                    samples, write words with valid gaps and
                                    link inputs. Access refused during the
                                    clear, ``ADAPT`` set across its end, access
                                    refused for ``DRAINED`` alone, taps at and
                                    above ``FAR_TAPS`` read, written and refused
                                    with the bank read back, fields and
                                    coefficients preloaded at their limits and
                                    driven past both by constant words and
                                    extreme samples, access refused while
                                    adapting, and a core reset in mid-traffic
                                    with the second clear. ``scan_rst_n``
                                    pulses change nothing.
``group_absent``      2459    83    Writers -3, -1, +4 and +6 and both links
                                    absent. Fields of the readers beyond the
                                    links and every coefficient of the absent
                                    writers preloaded, adapted against and read
                                    back unchanged.
``group_own_absent``  2475    101   Writers -2, 0 to 3 and +5 absent, which are
                                    those present in ``group_absent``, with
                                    ``NEAR_STEP`` at 0. Every coefficient of the
                                    absent writers preloaded, adapted against
                                    and read back unchanged.
``group_test_mode``   1888    41    The test mode throughout, reset by
                                    ``scan_rst_n``, from random register and
                                    SRAM contents. Adapting across the end of
                                    both clears, a reset in mid-traffic and
                                    ``core_rst_n`` pulses that change nothing.
====================  ======  ====  =============================================

The ``group_test_mode`` run is given ``+verilator+rand+reset+2``. Every
writer is absent in one of ``group_absent`` and ``group_own_absent``, so
every far bank is read back after adapting with its writer absent. The four
runs also pass in the flow's simulator (``tools/README.rst``) in four states.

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

All eleven runs take about 8 s of simulation together. In run M2 (section
5) they took 6.1 s, and the four partition runs 0.16 s in its coverage step,
by Verilator's own count. In that step the partition runs alone reach all
315 line points of the partition's RTL.

5 Limits of the plan
====================

At the top, ``DRAINED`` is clear with ``ADAPT`` clear only for the few cycles
in which the last updates complete, at a time that the host cannot place.
``ftc_tb`` therefore tests the ERROR while ``DRAINED`` is clear with ``ADAPT``
set. The partition testbench tests access refused for ``DRAINED`` alone at
every end of adaptation.

The testbenches hold ``scan_en`` at 0. The RTL has no chains, and with
``scan_en`` at 1 it would open every clock gate and go on computing, while in
the netlist every flip-flop takes its chain input. The shift mode is therefore
checked on the netlists alone (section 6).

The partition answers a table write a second time when ``cfg_write`` is low
in the second cycle after the write's ``cfg_ack``. Its access unit takes the
direction on every edge and answers a table read from its third pending
stage, which the write reaches two cycles after its own answer. The
interface asks for the request signals only until ``cfg_ack``. The top's
register file holds them until its next request, so the chip is not
affected, and the partition testbench does the same. With
``+release_at_ack`` the ``group_stream`` run fails with two such answers and
``group_absent`` with four, one after each accepted table write whose
following cycles drive ``cfg_write`` low.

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
- Port A's enable or write flag of a near table, or the request flag of a
  group's access unit, without its reset. Such a register is then loaded on
  every edge. While the partition is in reset the clear sequencer asks for the
  write of entry 0 and no request is raised, so the first edge in reset
  loads the reset value. A core reset of the minimum length spans seven core
  edges, and in the functional mode the distribution stages hold the groups in
  reset for four edges after the release. Only a core reset pulse in the test
  mode that contains no core edge, far below the minimum length, leaves entry 0
  uncleared and so shows the flags of port A. The interface does not say what
  the partition does with a request raised while it is in reset, so neither
  testbench raises one.

The mutants check of the sign-off command was run on the partition twice.
Run M1 had ``ftc_tb`` alone, and run M2 both testbenches, with the design,
bench and coverage checks. Both drew the same 30 mutants over all modules
and 20 in control logic. The survivors of M1 are listed in the table below,
by the number that the command gives them.

======  ==========================================================  ========  ====================
Mutant  Change                                                      M1        M2
======  ==========================================================  ========  ====================
6       Test enable of the clock gate of reader 1, local offset     survived  caught,
        +2, inverted                                                          ``group_own_absent``
104     Refusal of a tap at or above ``FAR_TAPS`` stuck off         survived  caught,
                                                                              ``group_test_mode``
106     Reset term of the gate enable of reader 0, local offset     survived  caught,
        -3, stuck high                                                        ``group_absent``
92, 93  Port A enable and write flag of table 0 without reset       survived  survived
101     Port A write flag of table 1 without reset                  survived  survived
109     Request flag of the access unit without reset               survived  survived
======  ==========================================================  ========  ====================

The gates of mutants 6 and 106 are held open, and their banks' writers are
present at the top in all four groups, so that outside an update and a host
write the step is zero and every tap keeps its value. In the partition
testbench these writers are absent, the banks take the updates that their
gates should have stopped, and the read-back differs. Mutant 104 shows in
the three partition runs that request such a tap, which the top never
sends. The totals are given in the table below.

==================  ===========  ===========  ===========
Draw                Bar          M1           M2
==================  ===========  ===========  ===========
All modules         26 of 30     29 of 30     30 of 30
Control logic       14 of 20     14 of 20     16 of 20
==================  ===========  ===========  ===========

At a release the extra bench does not count, so the partition stands at the
M1 figures, with the control mutants at the bar. Neither run included the
gate-level simulation check, so the partition testbench has not yet run on
a netlist.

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


8 Rail flags of release 1.2
===========================

The patched copy of release 1.2 (``make eco-sources``) carries the model and
bench changes for ``RAIL`` as patches (``eco/model.patch``,
``eco/bench.patch``), and ``eco/design.json`` gives its runs: the eleven of
release 1.1 with ``host`` replaced by ``host_eco``, and ``rail``. The cases
were written from the interface specification, not from the RTL patch, and
are generated by the patched ``model/make_cases.py``. The release 1.1 case
files stay as they are.

``host_eco`` is ``host`` with 0x0018 mapped: its reads there return the
flags and its writes clear them by ones, and 0x001C takes its place among
the unmapped addresses. The ``rail`` run (33,163 core cycles, 619 host
operations) covers the items below.

- Each of the 16 tracks clipped alone at +511 and at -512, with adaptation
  off and the samples at full scale. Each flag is read, kept by a write of
  zeros, cleared, and read again.
- Residuals of +510 and -511, full-scale samples with ``adc_valid`` low,
  and +511 and -512 reached without clipping.
- Refused sizes and alignments at 0x0018, and a ``MON`` write, which leave the
  flags.
- Clears of tracks held at a rail, so that a set and a clear meet.
- One rail residual swept from 1 cycle before to 30 cycles after the start
  of a clear and of a read, and 60 random reads and clears during rail
  traffic.
- Three fabric resets during traffic and one core reset, each followed by a
  ``RAIL`` access in the first cycle after it.

The bench tracks each flag as set, clear or undecided. A residual driven
before the transfer is accepted must be seen by a read and cleared by a
write, one driven after the transfer ends must not be, and one in between
may be either (interface, sections 3 and 4). The ``rail`` run reads ``RAIL``
272 times, and 146 flag bits were left open by that window.

A clear that wins over a set in one cycle cannot be seen at the ports, since
the set falls inside the window. The bench's assertion on the flag register
checks that the set wins. It names ``u_rail`` inside the design, which the
netlists and the mutated copies lack, so it is built only under
``RAIL_FLAG_CHECK``, and ``make eco-rail-check`` runs it on the patched RTL
in the ``rail`` case and fails a copy in which the clear wins. In CI and in
``make signoff`` it runs beside the sign-off command's bench.

On the patched copy the sign-off command gave, with ``--only
design,bench,coverage,mutants`` and again in the ECO top's sign-off of the
release runs F11 and F12: every run passed, 99.41% of line points
(676 of 680) and 99.57% of branch points (232 of 233) covered, with the
only uncovered branch the slave's ``default`` state code, and 29 of 30
mutants killed, 17 of 20 of the control class. No mutant of the new logic
survived; the survivors lie in ``ftc_far_bank``, ``ftc_group`` and
``ftc_group_access``, as in release 1.1. Two further draws of mutants, with
other seeds, killed every mutant of ``ftc_rail`` and of the register file's
new lines. Of 16 hand-made mutants of the new logic, the port bench killed
15; the one that survived is the clear that wins, which the assertion
kills.

A ``RAIL`` write that a fabric reset interrupts is not tracked by the bench,
which stops with a failure if a case tries one; no case does.

9 Shared bus of release 1.4
===========================

The patched copy of release 1.4 (``make ahb-sources``) applies
``eco/ahb/model.patch`` and ``eco/ahb/bench.patch`` after release 1.2's
patches, and ``eco/ahb/design.json`` gives its runs: those of release 1.2
with ``fabric_reset`` replaced by ``fabric_reset_ahb``, since the sign-off
command takes at most twelve runs. ``fabric_reset_ahb`` is ``fabric_reset``
with the same seed and operations, followed by the six transfers below. The
case was written from the interface specification, section 4.

The bench models a bus with a second slave. In a data phase of the block's
own, ``ahb_hready`` is the block's ``ahb_hreadyout``, and otherwise it is the
other slave's ready, which the bench holds low through that slave's wait
states. Each of the six operations asserts ``fabric_rst_n`` for 25 ns just
after a fabric edge and drives a write, a read or an IDLE to ``STEP``:

- in the block's first ERROR cycle, with the other slave's data phase held
  from before the reset and ending in that cycle, and
- in the second cycle after the release, with the bus idle since before the
  reset.

A transfer must end with OKAY or with the two-cycle ERROR, an IDLE with a
zero-wait OKAY, and a read of ``STEP`` afterwards must show the written value
only where the write ended with OKAY. The bench's protocol monitor judges
the two-cycle ERROR only in the block's own data phases, and takes a ready
bus in the cycles after a reset as a sign that no data phase was cut short.

On release 1.3's RTL the case fails with seven mismatches: the write, the
read and the IDLE in the first ERROR cycle end in one cycle with ERROR, and
the IDLE in the second cycle gets the two-cycle ERROR. On the patched RTL
every run passes, and the four transfers get the two-cycle ERROR and the two
IDLEs a zero-wait OKAY. ``make ahb-bus-check`` runs the case on the patched
RTL and on a copy with release 1.3's slave, which must fail with those
messages. CI and ``make signoff`` run it.

With ``--only lock,design,bench,coverage,mutants`` on the patched copy the
sign-off command gave: every run passed, 99.42% of line points (680 of 684)
and 99.57% of branch points (234 of 235) covered, the only uncovered branch
again the slave's ``default`` state code, and 29 of 30 mutants killed, 17 of
20 of the control class, with the survivors in ``ftc_far_bank``,
``ftc_group`` and ``ftc_group_access`` as before.
