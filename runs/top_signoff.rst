.. ---------------------------------------------------------------------
.. top_signoff.rst
.. Sign-off and own checks of the routed top level
.. ---------------------------------------------------------------------

==========================================
Run H7: sign-off of the routed top level
==========================================

Run H7 is the top level of commit ``d917a04``, built at ``THREADS=4`` on the
routed partition of run G6 and its views, and streamed with the partition's,
the SRAM's and the cells' layouts. Both levels went through the sign-off
command in the functional and shift modes, with every check.

1 Sign-off command
==================

The top gave SIGNOFF PASS in 29 minutes with ``-j 4``. Its figures were
recorded in ``signoff.csv`` by that run. Lines of the report:

::

    PASS  crossings    7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  electrical   19 of 19 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    figures: setup_slack_ns=0.29485 hold_slack_ns=0.089038 power_mw=290.79
             die_area_um2=5.8456e+06 cell_area_um2=3.0763e+05 synth_cells=12213
    SIGNOFF PASS ftc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition gave SIGNOFF PASS again on the same build (29 checks,
``group_backend.rst``, section 5). The top's sign-off times the partition by
its Liberty views and checks it as a black box in DRC and LVS, which its own
sign-off covers. Metal density was not checked, because neither level has
metal fill. Earlier sign-offs of the top (H5, H6) and what each called for
are given in ``top_backend.rst``.

2 Own checks
============

``make own-checks`` ran on H7. The verdicts are given in the table below,
each against ``signoff/pending``.

=================  =========================================  ========================
Check              Result                                     Verdict
=================  =========================================  ========================
Flat timing        Setup +0.152 ns (func, slow); hold -0.070  Listed misses
                   ns at the fast corner in both modes, 64
                   and 65 ADC sample input registers
Port budgets       13 misses against the partition's          Listed misses
                   budgets, worst -6.18 ns (shift reset)
Taps               0.6 ps spread                              Pass
Insertion delay    2.772 ns                                   Pass
Skew               0.465 ns over both levels, SRAM lead       Pass
                   0.135 ns
Hold buffers       1.35% partition, 2.61% top, 1.53% all      Top listed
TopMetal2 spacing  0 faults                                   Pass
Clock-path slew    No clock-path slew limit broken            Pass
Floorplan          Partition 68.0%, top 41.9% of its strips,  Listed misses
                   centre rows in the keep-outs
Damaged inputs     Every check fails on its damaged input     Pass
=================  =========================================  ========================

The flat hold miss comes from the port reference. Flat timing takes the
mean clock arrival over every register of both levels (0.98 ns at the fast
corner) as the reference of the top's input budgets, where the top alone
and the sign-off take the top's own registers (1.16 ns). The ADC sample
registers' clock arrives at 1.38 ns, so the flow's repair, which meets the
top's reference by +0.054 ns, falls 0.070 ns short of the flat one. The
same registers take most of the top's hold buffers.

The partition's port budgets were set in its sign-off configuration before
the top was laid out. The routed top takes more on the long nets from the
strips and on the shift-mode reset from the corner pin, while flat setup
is met at both corners in both modes.

3 Simulations
=============

``make simulations`` on H7's routed netlists (every hold buffer and diode
included) found every chain of both levels shifting its pattern intact, the
cut chain of the damaged copy, and no control output unknown after reset.

4 End to end
============

``make signoff`` from a clean checkout of commit ``c1263b6`` rebuilt both
levels to GDS and ran both sign-offs, the own checks and the simulations in
69 minutes with ``THREADS=4``. Its last lines:

::

    SIGNOFF PASS ftc_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS ftc_top: 31 passed; not applicable: frozen, rebuilt, faults
    own-checks: 10 passed, 0 failed
    signoff: 4 passed, 0 failed

The top's ``record`` check passed there against the figures of H7.

