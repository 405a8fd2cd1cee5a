.. ---------------------------------------------------------------------
.. README.rst
.. Table of the implementation runs
.. ---------------------------------------------------------------------

======================
Implementation runs
======================

Every run that decided something is listed in the table below, with a
record of its own. Slacks are setup slacks at the slow corner
(1.08 V, 125 C) with 5% derates and 0.19 ns of uncertainty. The first
placements (S1 to T2) were timed on ideal clocks and estimated wires, the
later runs as the notes below the table give. Hold,
overflow and DRC counts are given only where the run measured them. Area
is the standard-cell area without the SRAMs and partitions.

=====  ==========  ============  ========  =======  ========  ==========  =====  ===========
Run    Level       Stage         WNS (ns)  TNS      Hold      Overflow    DRC    Area (um2)
=====  ==========  ============  ========  =======  ========  ==========  =====  ===========
S1     both        synthesis     n/a       n/a      n/a       n/a         n/a    546,610 (group, 8 taps)
P1     ftc_group   placement     +0.331    0        not run   not run     n/a    see record
T1     ftc_top     placement     +0.225    0        not run   6,143       n/a    see record
P2     ftc_group   placement     +0.359    0        not run   not run     n/a    450,035
T2     ftc_top     placement     +0.180    0        not run   not run     n/a    283,819
G3     ftc_group   global route  -0.277    n/a      n/a       0           n/a    see record
G6     ftc_group   sign-off      +0.090    0        +0.144    0           0      460,125
H4     ftc_top     route         -0.917    -11.43   +0.021    2,997       0      316,791
H5     ftc_top     route         -0.041    -0.117   +0.074    1,873       0      293,857
H6     ftc_top     route         +0.152    0        +0.070    2,723       1      310,132
H7     ftc_top     sign-off      +0.346    0        +0.054    2,700       2      307,630
G7     ftc_group   route         +0.236    0        +0.137    0           0      456,064
G8     ftc_group   route         +0.143    0        +0.137    0           0      458,711
H8     ftc_top     global route  n/a       n/a      n/a       8,876       n/a    see record
H9     ftc_top     global route  n/a       n/a      n/a       see record  n/a    see record
H10    ftc_top     global route  +0.455    0        +0.052    see record  n/a    see record
H11    ftc_top     global route  +0.461    0        +0.053    see record  n/a    see record
H12    ftc_top     route         n/a       n/a      n/a       421         74     see record
H13    ftc_top     route         +0.090    0        +0.042    37          19     323,627
H14    ftc_top     route         +0.117    0        +0.023    see record  0      352,948
H15    ftc_top     route         +0.027    0        -0.211    see record  0      337,696
H16    ftc_top     route         +0.143    0        +0.064    see record  0      315,878
H17    ftc_top     route         +0.275    0        +0.051    see record  0      319,269
F1     both        sign-off      +0.197    0        +0.051    see record  0      315,795
F2     ftc_top     route         -0.070    -0.190   -0.542    see record  n/a    see record
F3     ftc_top     route         +0.028    0        -0.712    see record  n/a    see record
E1     ftc_top     route         +0.508    0        +0.095    753         0      285,636
E2     ftc_top     route         +0.324    0        +0.079    757         0      286,639
E3     ftc_top     route         +0.416    0        +0.096    611         0      285,832
E4     ftc_group   route         +0.347    0        +0.095    n/a         0      458,582
E5     ftc_group   route         +0.378    0        +0.085    n/a         0      454,602
E6     ftc_group   route         +0.200    0        +0.102    n/a         0      459,172
E7     ftc_top     route         +0.425    0        +0.094    921         0      283,164
E8     ftc_top     route         +0.513    0        +0.071    610         0      284,511
E9     ftc_top     route         +0.419    0        +0.114    509         0      285,545
E11    ftc_top     route         +0.461    0        +0.107    653         0      286,488
E12    ftc_top     route         +0.506    0        +0.111    662         0      285,968
F4     both        sign-off      +0.419    0        +0.113    see record  0      285,832
F5     both        sign-off      +0.429    0        +0.127    509         0      285,545
F6     both        sign-off      +0.437    0        +0.111    662         0      285,968
K1     ftc_top     route         +0.224    0        +0.053    see record  0      302,217
K2     ftc_top     route         +0.382    0        +0.084    969         0      303,056
K3     ftc_group   route         +0.065    0        +0.093    n/a         0      454,322
K4     ftc_top     route         +0.431    0        +0.051    1,511       0      299,900
K5     ftc_top     route         +0.407    0        +0.050    1,436       0      303,691
K6     ftc_top     route         +0.480    0        +0.056    1,023       0      302,038
K7     ftc_top     route         +0.259    0        +0.062    1,356       0      298,262
F7     both        sign-off      +0.474    0        +0.075    1,436       0      303,691
K8     ftc_top     global route  +0.606    0        n/a       1,226       n/a    283,861
Q1     ftc_top     ECO           -2.483    n/a      +0.057    n/a         0      see record
Q2     ftc_top     ECO           -2.512    n/a      +0.058    n/a         0      see record
Q3     ftc_top     ECO           -0.679    n/a      +0.037    n/a         0      see record
Q4     ftc_top     ECO           stopped   n/a      n/a       n/a         8,424  see record
Q5     ftc_top     ECO           -1.196    -1.962   +0.037    n/a         6,872  see record
Q6     ftc_top     ECO           stopped   n/a      n/a       n/a         5,752  see record
Q7     ftc_top     ECO           -2.156    -4.149   +0.057    n/a         0      see record
Q8     ftc_top     ECO           -0.732    -1.275   +0.057    n/a         0      see record
Q9     ftc_top     ECO           -0.821    -0.910   +0.056    n/a         0      see record
Q10    ftc_top     ECO           -0.665    -1.066   +0.056    n/a         0      see record
Q11    ftc_top     ECO           -2.116    -22.05   +0.057    n/a         0      see record
Q12    ftc_top     ECO           stopped   n/a      n/a       734         3,047  see record
Q13    ftc_top     ECO           +0.047    0        +0.053    n/a         0      309,264
Q14    ftc_top     ECO           +0.212    0        +0.056    n/a         0      309,228
Q15    ftc_top     ECO           -0.095    -0.095   +0.057    n/a         0      309,130
Q16    ftc_top     ECO           +0.344    0        +0.056    n/a         0      309,796
Q17    ftc_top     ECO           +0.211    0        +0.055    n/a         0      309,252
Q18    ftc_top     ECO           +0.341    0        +0.054    n/a         0      309,145
F8     all three   sign-off      stopped   n/a      n/a       n/a         n/a    see record
F9     all three   sign-off      -2.567    -30.04   +0.075    n/a         0      see record
F10    all three   sign-off      stopped   n/a      n/a       n/a         n/a    see record
F11    all three   sign-off      +0.161    0        +0.075    n/a         0      309,228
F12    all three   sign-off      +0.266    0        +0.075    n/a         0      309,145
V1     ftc_top     recovery      n/a       n/a      n/a       n/a         n/a    see record
V2     ftc_top     recovery      n/a       n/a      n/a       n/a         n/a    see record
V3     ftc_top     recovery      stopped   n/a      n/a       n/a         n/a    see record
V4     ftc_top     recovery      stopped   n/a      n/a       n/a         n/a    see record
V5     ftc_top     recovery      stopped   n/a      n/a       n/a         n/a    see record
V6     ftc_top     recovery      n/a       n/a      n/a       n/a         0      305,463
V7     ftc_top     recovery      stopped   n/a      n/a       n/a         n/a    see record
V8     ftc_top     recovery      n/a       n/a      n/a       n/a         0      305,229
V9     ftc_top     recovery      +0.105    0        +0.074    n/a         0      304,616
V10    ftc_top     recovery      stopped   n/a      n/a       n/a         n/a    see record
V11    ftc_top     recovery      stopped   n/a      n/a       n/a         n/a    see record
V12    ftc_top     recovery      +0.140    0        +0.074    n/a         0      304,834
F13    all four    sign-off      +0.105    0        +0.074    n/a         0      304,616
F14    all four    sign-off      +0.140    0        +0.074    n/a         0      304,834
F15    all four    sign-off      +0.140    0        +0.074    n/a         0      304,834
A1     ftc_top     ECO           +0.074    0        +0.054    n/a         0      305,042
A2     ftc_top     ECO           +0.074    0        +0.054    n/a         0      305,022
A3     ftc_top     ECO           +0.138    0        +0.074    n/a         0      305,033
F16    both        sign-off      +0.138    0        +0.074    n/a         0      305,033
=====  ==========  ============  ========  =======  ========  ==========  =====  ===========

T1's overflow counts congested edges in a trial global route, not a full
run. H4's counts overflowing global-route cells, and its detailed routing
still ended with no violation. H4 used development views of the partition,
as its record says. H5 to H7 used the routed partition's views, and their
DRC column counts the router's markers.
G3's slack is before repair. From G6 on, slacks are from extracted
parasitics and propagated clocks, hold at the fast corner. H10 and H11 give
the clock tree stage's slacks, since their global routes stopped. From H12
on, the overflow column counts global-route edges over their adjusted
capacity, and the DRC column the router's final markers. H12 was stopped while its
markers stood at 74. F1's row is the top's flow; its sign-off results are in
``top_backend.rst`` section 5. F2 and F3 were stopped in their repair
rounds, with the figures of the last round. G8 and H17 are the layouts whose flat timing set the
partition's first budgets, and E2, E3, E7 and E8 those that re-derived some of them
(specification, section 13). E4 to E6 are partition builds that tried the
tree builder's bounds; E10 repeated E9 and is not listed. The E and F rows give
the routed flow's figures; the F rows' sign-off results are in ``closure.rst``
section 6 for F4 to F6 and in ``strips.rst`` section 6 for F7. From K2 on, the
overflow column sums the gcell edges over their adjusted capacity in the
first global route's report by area (``route_congestion_areas.rpt``); none of
them had more wires than free tracks. K3 rebuilt the partition alone and was
stopped before its top. K8's row gives its placed slack and cell area; it
was stopped during detailed routing. The Q rows are the rail-flag ECO on F7's routed
top: slacks from the ECO's final stage on extracted wires, DRC the router's
markers, and Q2's slack the same as Q1's within 0.03 ns. Q4, Q6 and Q12 were
stopped when their detailed routing did not converge; Q12's overflow is that
of its incremental global route. F8 to F12 are the release runs
of release 1.2, with the partition, release 1.1's top and the ECO top; F8
and F10 were stopped. The rows of F9, F11 and F12 give the ECO top's
sign-off slacks, its router's markers and, for F11 and F12, its cell area.
The V rows are the area recovery of release 1.3 on F12's routed top, with
the sign-off slacks of V9 and V12 and the area of the recovered top's cells
where a run ended; V3 to V5, V7, V10 and V11 were stopped. F13 to F15 are
the release runs of release 1.3, F13 on V9's layout and F14 and F15 on
V12's, with the recovered top's sign-off figures; F15 is the run of the
release commit. The A rows are the AHB response ECO of release 1.4 on
F15's routed top: A1 and A2 with the ECO's final-stage slacks, A3 with its
sign-off slacks; F16 is the release run of release 1.4, with the partition
and release 1.4's top, and the top's sign-off figures.

The records are:

- ``sizing.rst``: S1, the trial synthesis and the choice of ``FAR_TAPS``.
- ``placement.rst``: P1, T1, P2 and T2, the first placements of both levels.
- ``group_backend.rst``: G1 to G6, the partition's clock tree, routing and
  sign-off.
- ``top_backend.rst``: H1 to H7, the top's H-tree, clock trees, routes and
  the changes that each sign-off of the top called for.
- ``top_signoff.rst``: the sign-off command and the own checks on H7.
- ``own_checks.rst``: the project's own sign-off checks on H4, and the
  port reference and skew coverage on H7.
- ``group_backend.rst`` section 6: G7 and G8, the partition's outline, pins
  and budgets.
- ``top_backend.rst`` section 4: H8 to H17, the floorplan at the utilization
  and outline targets.
- ``closure.rst``: E1 to E12, the clock balance, the partition resets,
  budgets, keep-outs and the placed stage's slack, and the sign-off runs F4
  to F6.
- ``strips.rst``: K1 to K8, the top's strips at 64% utilization, and the
  release run F7.
- ``eco.rst``: Q1 to Q18, the rail-flag ECO of release 1.2, and the release
  runs F8 to F12.
- ``recovery.rst``: C1 to C6, the correlation of the flow's timing with
  sign-off's, V1 to V12, the area recovery of release 1.3, and its release
  runs F13 to F15.
- ``ahb.rst``: A1 to A3, the AHB response ECO of release 1.4, flat timing
  and the port budgets at sign-off's corners, and the release run F16.
- ``handoff.rst``: the hand-off views of release 1.4, from the release run
  F16, beside release 1.3's from F15.
