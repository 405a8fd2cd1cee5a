.. ---------------------------------------------------------------------
.. own_checks.rst
.. Own sign-off checks on the routed levels
.. ---------------------------------------------------------------------

================================
Own sign-off checks, first runs
================================

1 Checks
========

The sign-off command times each level alone, with the partition as a
Liberty view. The targets of the specification that need both levels, or
that it does not measure, are checked by the project's own scripts. Each is
a make target that prints its figure and PASS or FAIL, and fails on a miss
and on any input that it can't read. A miss passes only while
``signoff/pending`` lists its key, and a listed key with nothing failing
under it fails. ``make own-checks`` runs them all, and ``make signoff`` runs
the sign-off command on the partition and then on the top, then the own
checks and the simulations.

Flat timing links the top's routed netlist with the partition's netlist
under each of its four instances. The top's parasitics are extracted from
its routed database by the kit's nominal rules, as the partition's are, and
each partition copy reads its parasitics under its instance. Every session
loads one corner and reads the top's constraints of one mode, with their
5% derates, so four sessions cover the slow and fast corners in the
functional and the shift mode. A loaded net without parasitics makes every
check on flat timing fail.

=========================  ===================================================  ===================================
Target                     Measure                                              Keys
=========================  ===================================================  ===================================
``own-flat-timing``        Worst setup and hold slack, flat                     ``flat_{setup,hold}_CORNER_MODE``
``own-port-budgets``       Each port budget of the partition's configuration    ``port_budget_MODE_DIR_NAME_SIDE_CORNER``
                           against flat arrival or required times at its pins
``own-taps``               Spread of the arrivals behind the four clock pins    ``tap_spread_CORNER``
``own-insertion-delay``    Latest clock arrival at a flip-flop or SRAM          ``insertion_delay_slow``
``own-skew``               Spread of the clock arrivals of each clock, and the  ``skew_CLOCK_CORNER``,
                           lead of each SRAM over the registers around it       ``sram_lead_CORNER``
``own-hold-buffers``       Hold buffering over the standard-cell area           ``hold_buffers_{group,top,all}``
``own-tm2-spacing``        The kit's TM2.bR rule on the top's GDS, or its DEF   ``tm2_spacing``
``own-clock-slew``         Clock network slew against a clock-path limit        ``clock_slew_CORNER_MODE``
``own-floorplan``          The floorplan checks on the routed DEFs              ``routed_floorplan_LEVEL_ITEM``
``own-cases``              Every check on its damaged input                     none
=========================  ===================================================  ===================================

A port budget counts from the mean clock arrival at the partition copy's
own registers. An input is read at the cells behind the pin, where the
outside has taken the arrival less that mean. An output is read at the
cell that drives the pin, where the outside takes the period plus that
mean less the setup uncertainty and the required time, and leaves the mean
plus the hold uncertainty less the early required time. The name in a key
is the budget's port pattern without its wildcards (``lnk_in``, ``lnk_out``
or ``all``), and the side is late (setup) or early (hold).

Clock arrivals are the late arrivals with the derates of the mode. Skew is
their spread over every flip-flop and SRAM clock pin of a clock, and the
SRAM lead is measured against the latest register that drives the SRAM or
takes its read data. Hold buffering counts the hold repair buffers
(``hold*``), the SRAM input delay cells (``sram_delay*``), the buffers and
delay cells behind each link input, and every other delay cell. The
partition counts four times in the figure over both levels. No constraint
file sets ``set_max_transition -clock_path``, so ``own-clock-slew`` passes
with a printed reason until one does.

2 Results
=========

The checks ran on the partition's final layout and on the top after
detailed routing, before its final stage. The top's netlist and parasitics
were taken from that database, and its DEF stood in for the GDS, which the
flow does not write yet. Four flat sessions took about 17 s each with
three threads, and the whole set about 2.5 minutes.

=========================  ==========================================  =========
Check                      Figure                                      Verdict
=========================  ==========================================  =========
Flat setup, func           -0.243 ns slow, +1.938 ns fast              miss
Flat hold, func            +0.322 ns slow, +0.076 ns fast              pass
Flat setup, shift          -1.549 ns slow, +3.131 ns fast              miss
Flat hold, shift           +0.163 ns slow, +0.029 ns fast              pass
Port budgets               9 of 24 keys miss, worst by 3.175 ns        miss
Tap spread                 0.9 ps at both corners                      pass
Insertion delay            2.722 ns                                    pass
Skew of core_clk           0.541 ns slow, 0.465 ns fast                pass
SRAM lead                  0.499 ns slow, 0.411 ns fast                miss
Hold buffering             1.35% group, 7.23% top, 2.20% over all      miss
TM2.bR                     no fault                                    pass
Clock-path slew            no limit set                                pass
Floorplan, routed          group utilization, top keep-outs            miss
=========================  ==========================================  =========

The worst functional setup path lies in the top alone, from
``u_host_core.access_addr[12]`` to ``u_host_core.return_rdata[2]``, as in the
top's own routed report. The shift-mode misses are all recovery paths from
``core_rst_n``, which the shift constraints bound by one core period. Across
the die and into a partition the reset reaches a register after 7.42 ns,
for example::

    flat_timing: flat_setup_slow_shift: WNS -1.549 ns, TNS -1490.574 ns, 2857 violating endpoints (miss)

The partition's port budgets hold on the links at both corners. The other
ports miss at the slow corner because the broadcast and the register file
lie far from some partition pins::

    port_budgets: port_budget_func_input_all_late_slow: arrival 7.074 ns at u_group1/cfg_wdata[0] against mean clock 2.248 ns, outside takes +4.826 ns of +2.000 ns, margin -2.826 ns over 492 bits (miss)
    port_budgets: port_budget_func_output_all_late_slow: required 5.689 ns at u_group1/cfg_clear_done against mean clock 2.248 ns, outside takes +3.035 ns of +2.000 ns, margin -1.035 ns over 304 bits (miss)
    port_budgets: port_budget_func_output_all_early_fast: required 1.091 ns at u_group1/res_data[35] against mean clock 1.020 ns, outside leaves -0.022 ns of +0.000 ns, margin -0.022 ns over 304 bits (miss)

The shift-mode budgets of 10 ns miss on the scan ports, where the chain
wires from the top's scan pins and to the next partition take 11.4 ns to
13.2 ns.

The aligner SRAM's clock leads the latest of the 56 registers around it by
0.499 ns, which agrees with the top's own routed clock report::

    skew: sram_lead_slow: 0.499 ns before the latest register around u_aligner.u_ring.u_macro (0.250 ns before their mean), against 0.2 ns, 17 SRAMs (miss)

Hold repair at the top added 2,776 buffers, 21,918 um2::

    hold_buffers: hold_buffers_top: 22506 of 311333 um2, 7.23% against 2% (hold repair 2776 cells 21918 um2, SRAM input delay 36 cells 588 um2, link delay 0 cells 0 um2, other delay 0 cells 0 um2) (miss)

On the routed DEFs the partition's utilization is 68.0% against 62% within
4 points, and the H-tree's centre buffers lie in the keep-out of
``u_group0`` and ``u_group3``.

3 Damaged inputs
================

``make own-cases`` builds a damaged copy of each check's input under
``build/own/cases/`` and passes only when every check fails on it with its
own message. The copies and the figures they gave are listed in the table
below.

=========================================================  ======================================
Damage                                                     Failure
=========================================================  ======================================
Core clock of 4 ns                                         flat setup -2.909 ns, slow func
Flat record cut after 100 lines                            can't check, record ends early
Link budgets of 0.5 ns                                     link input late margin -2.163 ns
4 ns more on the arm into ``u_group1``                     tap spread 4.1 ns, insertion 6.6 ns,
                                                           skew 4.4 ns
1 ns more on a register that takes the aligner's data      SRAM lead 1.22 ns
``set_max_transition 0.05 -clock_path`` on core_clk        23,818 of 24,659 clock pins over
3,000 more hold buffers in the partition                   10.85% in the partition
A TopMetal2 strap 3 um from a wide one                     one TM2.bR fault
=========================================================  ======================================
