.. ==========================================================================
.. 005_clock_plan.rst: core clock trunk, gate hub and branch balance
.. ==========================================================================

=============================================
Run 5: Core Clock Trunk, Gate Hub and Balance
=============================================

The layout of run 4 carried a ``core_clk`` tree of the tree builder's own
shape. The clock check of that layout, at placement and without derates,
read as follows.

::

   domain     sinks buffers  gates  fanout  depth    min ns  mean ns   max ns  skew ns  period
   core_clk    5851     661     11      20     18     5.632    5.672    6.132    0.501   4.01%
   macro     u_snapshot2.u_macro                      clk0 6.095  clk1 6.128

1. Cause
========

All but four of the 5,839 registers sit behind the eleven clock gates, so
the top of the tree had only 27 sinks: the gates, the twelve SRAM clock pins
and four synchronizer stages. The tree builder still gave it five to nine
levels of two-way splits, many of them stacked in one place. Tracing the
paths of the run 4 layout (flow estimates, no derates) gave these figures:

- The first three buffers took the clock from the west pin at x = 0 to
  x = 1,594 um, and the next three brought it back to x = 888 um. The first
  branch point was reached after 1.85 ns, with two hops of 720 and 765 um
  at 0.53 and 0.61 ns.
- The gates were reached at levels 9 to 13, 3.8 to 4.9 ns after the pin.
  Of the 93 buffers above them, 29 were stacked within 30 um of the
  buffer that drove them, with one load each, and these added 6.5 ns over
  all branches.
- Below the gates the 568 buffers took 1.0 to 2.1 ns in 2 to 4 levels. The
  gates stood 88 to 421 um from the centroid of their registers.
- The SRAM clock pins sat at levels 15 to 17 and arrived up to 0.46 ns
  after the register mean. The latest sink is an SRAM pin, so they set the
  0.50 ns of skew.

2. Fix
======

The clock plan (Fold Resolver Specification, section 6.1) builds the top of
the tree by hand. Three ``clkbuf_8`` cells carry the clock from the pin to a
hub at the register centroid, the eleven gates stand at the hub, and each
gate, each SRAM and the ungated registers form a branch that the tree
builder grows alone. Pad buffers then even the branches out. The branch
record of the clock tree stage (slow corner, 5% late derate) shows the
branches before and after the pads:

::

   branch                                          sinks  alone ns   mean ns
   u_phase_compensator.u_clock_gate.u_cell          1417     4.127     4.597
   g_lane\[0\].u_zoom_lane.u_clock_gate.u_cell       402     4.476     4.600
   u_snapshot0.u_macro                                 2     3.370     4.632
   registers without a gate                            4     2.737     4.508
   clock plan: hub at 1314.5,819.9, 3 trunk buffers, 103 pad buffers

The branch trees that the builder grows are now the larger part of the
delay. Their internal nets reach 0.4 to 0.54 ns of slew, so a level costs
0.5 to 0.64 ns at the slow corner, and lane 0's branch takes 2.7 ns below its
gate. The clock check of run 5 (slow, then fast) reads:

::

   core_clk    5851     772     11      18     16     4.141    4.234    4.303    0.162   1.30%
   core_clk    5851     772     11      18     16     1.562    1.607    1.636    0.074   0.59%

The figures of both layouts are given below. Clock figures are from the
clock check at placement without derates, global-route latency from
report_clock_latency with derates (earliest at ff, latest at ss), the clock
pin slew from placement estimates with nominal RC, and clock power is the
clock group at tt_025C_1v80 with placement estimates and a data input
activity of 0.1. Slack is the flow's own estimate, at the end of the
clock tree stage, and in the route stage at global route before and after
its repair.

========================================  =====================  =====================
Figure                                    Run 4 (before)         Run 5 (after)
========================================  =====================  =====================
Insertion, ss, placement (ns)             5.632 to 6.132         4.141 to 4.303
Insertion, ff, placement (ns)             2.127 to 2.353         1.562 to 1.636
Insertion, global route (ns)              2.079 to 6.863         1.527 to 4.706
Skew, ss and ff (ns)                      0.501, 0.225           0.162, 0.074
Clock pin slew, tt, worst (ps)            164                    114
Clock buffers, core_clk                   661                    772
Levels                                    18                     16
Clock power (mW)                          13.72                  14.84
WNS, TNS, hold, clock tree stage (ns)     +1.440, 0, +0.112      +1.842, 0, +0.123
WNS, TNS, hold, global route (ns)         -5.884, -6119, +0.100  -0.083, -0.6, +0.111
WNS, TNS, hold, after its repair (ns)     +0.844, 0, +0.108      +1.921, 0, +0.124
Overflow at global route                  14                     12
========================================  =====================  =====================

The large miss at global route in run 4 is the recovery path from
``core_rst_n``. Its input delay counts from the mean clock arrival, so the
whole insertion delay is taken off its 12.5 ns bound. The route stage's
repair inserted 706 buffers to mend its 2,535 endpoints. With 1.4 ns less
insertion, the worst path at global route misses by 0.083 ns before repair.

3. Attempts
===========

Each attempt ran the clock tree stage and global routing on the placement
of run 4. Insertion is the slow-corner mean of the clock check.

===================================================  =========  ======  =======  ======  ===================================
Attempt                                              Insertion  Skew    Buffers  Levels  Outcome
===================================================  =========  ======  =======  ======  ===================================
Gates at their register centroids, one tree          4.353      0.294   729      15      superseded by the plan
As above, with gate copies made by the builder       4.856      0.397   1071     16      rejected, 3 copies and later
As above, leaf slew aim 0.25 ns                      5.215      0.461   619      16      rejected, deeper and later
As above, cluster diameter 300 um                    6.676      0.385   967      24      rejected, 24 levels
As above, builder blind to data paths                4.295      0.213   908      15      rejected, 25% more buffers
As above, ``clkbuf_8`` alone                         4.909      0.383   611      17      rejected, later
Trunk with five taps, no balance across taps         5.177      3.743   779      18      rejected, taps not balanced
Gates at the hub, top built by a second pass         3.850      0.469   789      13      rejected, see below
As above, SRAMs behind one buffer                    3.761      0.323   766      12      rejected, see below
Trunk, gates at the hub, pads, one SRAM branch       4.352      0.191   733      16      superseded, SRAMs set the pace
Trunk, gates at the hub, pads, a branch per SRAM     4.234      0.162   772      16      kept
===================================================  =========  ======  =======  ======  ===================================

The two attempts with a second pass of the tree builder were the fastest,
but that pass resized the first pass's buffers to ``buf_12``, which is not in
the clock buffer list. Its rise and fall are not matched for a clock that the
SRAMs use on both edges, and the clock power rose from 14.2 to 20.3 mW.

With the ``core_clk`` pin moved to the south edge between ``u_snapshot2`` and
``u_snapshot3`` (x = 1,323 um), an earlier form of the plan (a buffer in
front of each gate, one SRAM branch) read 4.082 ns against 4.359 ns with the
west pin, with 0.287 ns of skew against 0.174 ns. The pin was moved after
placement for this estimate only, and the floorplan is unchanged.

4. Open and unchecked
=====================

The layout of commit eaad624 was run with ``make pnr``. Floorplan,
placement, the clock tree and the route stage finished, with 0 markers from
the router. The antenna ECO stage did not finish:

::

   antenna check: 3 violating sink pins in build/pnr/eco.def
   net3867 u_snapshot1.u_macro csb0
   net4216 u_header_a.u_macro addr1[6]
   net6317 u_snapshot1.u_macro addr0[7]

Before the ECO, ten sink pins broke a ratio, and one diode each cleared
seven of them. The three left are SRAM inputs whose drivers the setup
repair of the clock tree stage upsized and moved into the channel west of
``u_snapshot0``, up to 780 um from their sink. On met3 the side-area ratio
of ``net3867`` reads 6,148.93 against 2,947.76. A second diode at each pin
(tried outside the flow) cleared two of the three, which leaves
``net6317``. The antenna ECO and the setup repair were left as they are,
so no final layout, GDS or extracted timing of this plan exists.

Not checked: detailed-route and extracted timing of the plan, sign-off,
equivalence of the layout netlist (the gates are only resized), the
setting of the clock wire estimate (``met4``, not changed), and the effect
of the hub's 130 clock cells on the local IR drop.
