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

The top's port budgets count from the mean clock arrival at the top's port
registers, as the block specification gives in section 13. These are the
top's registers at the far end of every timed path from an input port or to
an output port that starts and ends on the same clock. A session reads the
constraints once to find them, and then again with the port register
nearest their mean as the reference of that clock's budgets. The flat
record gives each clock's mean and reference.

The targets and their keys are listed in the table below.

=========================  ===================================================  ===================================
Target                     Measure                                              Keys
=========================  ===================================================  ===================================
``own-flat-timing``        Worst setup and hold slack, flat                     ``flat_{setup,hold}_CORNER_MODE``
``own-port-budgets``       Each port budget of the partition's configuration    ``port_budget_MODE_DIR_NAME_SIDE_CORNER``
                           against flat arrival or required times at its pins
``own-taps``               Spread of the arrivals behind the four clock pins    ``tap_spread_CORNER``
``own-insertion-delay``    Latest clock arrival at a flip-flop or SRAM          ``insertion_delay_slow``
``own-skew``               Spread of the clock arrivals of each clock, and the  ``skew_CLOCK_CORNER_MODE``,
                           lead of each SRAM over the registers around it       ``sram_lead_CORNER_MODE``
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
their spread over every flip-flop and SRAM clock pin of a clock on both
levels, in both modes at the slow and the fast corner, and the SRAM lead is
measured against the latest register that drives the SRAM or takes its read
data. Beside the skew the check prints the spread of the top's registers
alone, in late arrivals, in midway arrivals (the sign-off's
``clock_skew_ns``) and from the earliest early to the latest late arrival
(the flow's clock report). Hold buffering counts the hold repair buffers
(``hold*``), the SRAM input delay cells (``sram_delay*``), the buffers and
delay cells behind each link input, and every other delay cell. The
partition counts four times in the figure over both levels. No constraint
file sets ``set_max_transition -clock_path``, so ``own-clock-slew`` passes
with a printed reason until one does. The floorplan checks hold each level's
utilization within 2 points of its target, placed and routed.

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
Skew given the functional mode alone                       can't check, no shift-mode session
``set_max_transition 0.05 -clock_path`` on core_clk        23,818 of 24,659 clock pins over
3,000 more hold buffers in the partition                   10.85% in the partition
A TopMetal2 strap 3 um from a wide one                     one TM2.bR fault
=========================================================  ======================================

4 Port reference and skew coverage
==================================

The checks ran again on run H7 after two changes, one to the reference of
the top's port budgets in flat timing and one to the coverage of the skew
check. The figures before the change come from the earlier scripts on the
same H7 databases and parasitics.

4.1 Port reference
------------------

Flat hold on H7 missed by 0.070 ns at the fast corner, at 64 endpoints in
the functional mode and 65 in the shift mode, all of them ADC sample input
registers (``u_pipeline.adc_input``). The sign-off's constraint procedure, read in the
flat session, placed the top's budgets at the register nearest the mean
over every register of both levels. The 15,104 partition clock pins arrive
earlier than the top's, so the reference fell on a partition register whose
early arrival is 0.980 ns, while the sample registers' clock arrives at
1.379 ns. The sign-off times the top with the partitions as Liberty views,
so its reference is taken from the top's own registers.

Flat timing now reads the constraints twice and counts the budgets from
the mean at the top's port registers. The port registers found are those
that the sign-off's clock check counts on H7: 310 on ``core_clk`` and 82 on
``fabric_clk`` in the functional mode, and 2,148 and 89 in the shift mode,
where the reset pins reach every register of the top. Lines of the report::

    flat_timing: func fast: core_clk ports count from 1.217 ns, the mean over 310 port registers, at u_pipeline.adc_input[33]$_DFF_PP0_/CLK (1.138 ns early, 1.292 ns late)
    flat_timing: flat_hold_fast_func: WNS +0.060 ns, TNS 0.000 ns, 0 violating endpoints

The reference of each clock is given in the table below as the mean
midway arrival, with the early and late arrival at the reference pin. The
shift mode has the same figures as the functional mode before the change.

==========  ======  =====  =========================  ===============================
Clock       Corner  Mode   Before, every register     After, port registers
                           (ns, early / late)         (ns, early / late)
==========  ======  =====  =========================  ===============================
core_clk    slow    func   2.293 (2.156 / 2.429)      2.462 over 310 (2.318 / 2.615)
core_clk    fast    func   1.054 (0.980 / 1.127)      1.217 over 310 (1.138 / 1.292)
core_clk    slow    shift  2.293 (2.156 / 2.429)      2.432 over 2,148 (2.285 / 2.579)
core_clk    fast    shift  1.054 (0.980 / 1.127)      1.212 over 2,148 (1.133 / 1.291)
fabric_clk  slow    func   0.381 (0.344 / 0.418)      0.381 over 82 (0.343 / 0.418)
fabric_clk  fast    func   0.176 (0.157 / 0.194)      0.175 over 82 (0.157 / 0.193)
fabric_clk  slow    shift  0.381 (0.344 / 0.418)      0.381 over 89 (0.344 / 0.418)
fabric_clk  fast    shift  0.176 (0.157 / 0.194)      0.176 over 89 (0.157 / 0.194)
==========  ======  =====  =========================  ===============================

The worst flat slacks before and after the change are given in the table
below.

=======  ======  ============  ============  ============  ============
Mode     Corner  Setup before  Setup after   Hold before   Hold after
=======  ======  ============  ============  ============  ============
func     slow    +0.152 ns     +0.152 ns     +0.273 ns     +0.304 ns
func     fast    +2.217 ns     +2.053 ns     -0.070 ns     +0.060 ns
shift    slow    +4.321 ns     +4.321 ns     +0.273 ns     +0.304 ns
shift    fast    +5.675 ns     +5.675 ns     -0.070 ns     +0.060 ns
=======  ======  ============  ============  ============  ============

Flat hold is now met in both modes. Its worst path lies inside the top,
from ``u_pipeline.valid_stage[3]`` to ``u_pipeline.valid_stage[4]``. A
further session of the same script on H7 gave the ADC sample registers
+0.088 ns of hold at the fast corner, beside the sign-off's worst hold of
+0.089 ns on the top.
Setup at the fast corner fell by 0.164 ns, because the input budgets start
that much later. The partition's port budgets moved in the shift mode
alone, where the reset and chain ports count from the later reference. The
worst of them went from -6.182 ns to -6.332 ns at ``u_group2/scan_rst_n``,
and the other 12 listed misses stayed misses.

4.2 Skew coverage
-----------------

The H7 record gives the top's register skew at the slow corner as 0.604
ns, where the skew check gave 0.465 ns. The three figures measure
different things, as the table below shows for the slow corner of H7.

=====================  ====================================  =======================  ========
Source                 Sinks                                 Measure                  Skew
=====================  ====================================  =======================  ========
Flow's clock report    2,181 top registers                   Earliest early to        0.604 ns
                                                             latest late arrival
Sign-off, ``clocks``   2,181 top registers                   Midway arrival, own      0.327 ns
                                                             extraction at max RC
Own check              17,253 flip-flop and 34 SRAM clock    Late arrival             0.465 ns
                       pins of both levels
=====================  ====================================  =======================  ========

The flow's figure runs from 2.168 ns (early) to 2.772 ns (late), so it
holds the 5% derates on both sides of the whole insertion delay, about
0.3 ns at the top's registers, which no spread of arrivals contains. The
block-wide check takes the late arrivals, from 2.306 ns at a partition
SRAM's ``A_CLK`` to 2.772 ns at ``u_aligner.forward_out[10]``. The
sign-off's figure comes from ``signoff run signoff/ftc_top.toml --only
clocks`` on H7, and counts the top's own registers only. On the flat data
the top's registers alone give all three measures, and the last of them
equals the flow's figure::

    skew: skew_core_clk_slow_func: 0.465 ns over 17253 flip-flop and 34 SRAM clock pins of both levels, 2.306 ns at u_group0/g_near[3].u_table.u_sram.u_macro/A_CLK to 2.772 ns at u_aligner.forward_out[10]$_DFF_PP0_/CLK
    skew: skew_core_clk_slow_func: top registers alone 0.319 ns late, 0.304 ns midway, 0.604 ns from the earliest early to the latest late arrival, over 2181 registers

The midway spread of 0.304 ns lies 23 ps under the sign-off's, because
flat timing takes the nominal extraction and the sign-off the maximum at
the slow corner. The check now judges every session, in both modes at the
slow and the fast corner, with the results given in the table below.

==========  ======  ==============  ===============  ========================
Clock       Corner  Before (func)   After (func and  Top alone after (late,
                                    shift)           midway, early to late)
==========  ======  ==============  ===============  ========================
core_clk    slow    0.465 ns        0.465 ns         0.319, 0.304, 0.604 ns
core_clk    fast    0.335 ns        0.335 ns         0.169, 0.160, 0.317 ns
fabric_clk  slow    0.027 ns        0.027 ns         0.027, 0.023, 0.098 ns
fabric_clk  fast    0.023 ns        0.023 ns         0.023, 0.020, 0.059 ns
==========  ======  ==============  ===============  ========================

The clock network and its arrivals are the same in both modes, so the
shift mode gives the functional figures. The SRAM lead is 0.135 ns at the
slow corner and 0.055 ns at the fast one in both modes. Measured from the
earliest early to the latest late arrival over both levels, skew would be
0.728 ns at the slow corner and 0.461 ns at the fast one. The check keeps
the late arrivals, so that the derates are not counted as skew. Flat timing
is not run at the typical corner, where the sign-off's midway arrivals at
the top's registers spread by 0.199 ns.

5 Utilization tolerance
=======================

The floorplan checks now hold both levels within 2 points of their target,
placed and routed, where they allowed 4 before. The figures on H7 and G6
are given in the table below.

=========  ======  ======  ========  ============  ============
Level      Layout  Target  Measured  Before (4)    After (2)
=========  ======  ======  ========  ============  ============
ftc_group  placed  62%     65.9%     pass          listed miss
ftc_group  routed  62%     68.0%     listed miss   listed miss
ftc_top    placed  64%     38.8%     listed miss   listed miss
ftc_top    routed  64%     41.9%     listed miss   listed miss
=========  ======  ======  ========  ============  ============

The placed partition is a new miss, so ``signoff/pending`` lists
``floorplan_group_utilization`` with its cause. The small top level of the
check's own test stood at 66.2%, so its rows were made 10 sites wider, which
gives 64.1%. The copy with ``u_group1`` unmirrored still fails on its
orientation.

``make own-checks`` on H7 ended with 10 passed and 0 failed, every miss
listed. The flat hold rows were removed from ``signoff/pending``, and the
rows of the shift-mode port budgets carry the new figures. The placed
floorplan checks and their test were run alone, and ``make ci`` and the
whole sign-off were not run again.
