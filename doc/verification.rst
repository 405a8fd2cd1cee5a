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
``resets_min``    2619    38     Both resets at their minimum lengths from a random
                                 start state, then each alone and both together in
                                 mid-traffic, with an access after each.
================  ======  =====  ===================================================

The ``resets_min`` run is given ``+verilator+rand+reset+2`` as well, so that it
starts from random register contents. The other runs start from zero.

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

All ten runs take about 8 s of simulation together.

5 Limits of the plan
====================

``DRAINED`` is clear with ``ADAPT`` clear only for the few cycles in which
the last updates complete, at a time that the host cannot place. Access
refused for ``DRAINED`` alone is therefore not tested, and the ERROR while
``DRAINED`` is clear is tested with ``ADAPT`` set. The scan ports are held in
the functional mode.
