.. ==========================================================================
.. 021_lp_signoff.rst: layout and sign-off of release 1.3
.. ==========================================================================

=====================================
Run 21: Sign-off of Release 1.3
=====================================

Run 21 built release 1.3, the level ``fold_resolver_100mhz_lp``, with
``make lp-pnr`` and signed it off with ``signoff run
signoff/fold_resolver_100mhz_lp.toml``. The level is the release 1.2 grade
with clock gates on the twelve SRAM ports and on the 18 register banks of
the Fold Resolver Specification, section 12.3, in the release 1.2 slot at
10.0 ns. The layout is that of commit 8aad67b. It took three attempts, and
the third gave ``SIGNOFF PASS`` with 30 checks passed and every own check
passing. The power on the workload is 69.33 mW (estimate) against the
target of 75.0 mW.

1. Attempts
===========

The attempts are given below.

===================  ===============================  ===============================  ===============================
Step                 a                                b                                c
===================  ===============================  ===============================  ===============================
Synthesis            fresh operator choices,          the grade's operator choices,    as b
                     10.09 ns, stopped                9.70 ns, 40,750 cells
Layout               not reached                      stopped after the antenna ECO    GDS in about 2.5 minutes
Antenna ECO          not reached                      one net left over its ratio      second round, clean
Flow setup, hold     not reached                      not reached                      +0.051, +0.141 ns
Sign-off             not run                          not run                          PASS, 30 checks passed
===================  ===============================  ===============================  ===============================

2. Attempt a
============

Synthesis chose the operators afresh for the patched RTL and found a period
of 10.09 ns at the release trade-off, over the 10.0 ns clock, so the stage
stopped. The latest path is the lane's 17 x 12 product:

::

  the latest path runs from g_lane[3].u_zoom_lane.sample_real_2[0]$_DFF_P_/Q to g_lane[3].u_zoom_lane.real_low[22]$_DFF_P_/D
  synthesis: the period found (10.0866 ns) misses the 10.0 ns clock

The clock gating changes nothing in the lanes' data path, and the grade's
netlist builds the same product within its period. The level therefore
follows the grade's operator choices (``tools/synth_eco.tcl`` with
``build/fold_resolver_100mhz/synth/choices.txt``), as the release 1.1 ECO
follows the release build's. Synthesis then found 9.70 ns with 40,750 cells
and 387,558 um2 of cells.

3. Attempt b
============

The layout reached the antenna ECO. Its first round put 11 diodes and
3 buffers on the nets into the SRAM address pins of ``u_snapshot3``, and
the reroute after it left one net over a ratio: ``net730`` into the B_N pin
of a ``nor2b_1``, with a met4 side-area ratio of 4,438.6 against 3,478.0
allowed with the diode. The flow stopped with the net in
``eco_antenna_nets.txt``.

The ECO now has a second round (``flow/flow.mk``, ``flow/antenna_eco.tcl``,
prefix ``antenna_eco2``, commit 86a8e7f). It takes the nets that the first
round's reroute leaves over a ratio and puts a buffer beside each such pin,
which cuts the long met4 run off the gate. The release layouts never reach
the second round and rebuild byte for byte.

4. Attempt c and sign-off
=========================

The whole flow ran in about 2.5 minutes with both ECO rounds and gave
+0.051 ns of setup and +0.141 ns of hold slack with the flow's extraction.
The first whole sign-off on the layout (``--out build/signoff/lp_run20``)
passed 30 checks and failed only the record, because ``runs/signoff.csv``
had no row for the level. The ``--record`` run on the same layout then gave
``SIGNOFF PASS`` with 30 checks passed in about 26 minutes and wrote the
level's 15 figures into ``runs/signoff.csv``. Both runs gave the same
figures. Its lines, with the end of the first run, are in
``021_signoff.txt``.

5. Figures
==========

The table below sets release 1.3 beside release 1.2 (run 17). Clock
insertion and skew are the own clock check's, with placement parasitics
and no derates (run 18's check for release 1.2, on the layout of run 16).
Power and IR drop rest on the SRAMs' typical Liberty and the fixed 4 mW of
each macro, and every path into or out of an SRAM is an estimate.

==================================  ======================  ======================
Figure                              Release 1.2             Release 1.3
==================================  ======================  ======================
Power, workload, tt (mW, estimate)  102.51                  69.33
Internal, switching, leakage (mW)   56.49, 21.93, 0.09      24.39, 20.84, 0.09
Setup slack, func ss (ns)           +0.502                  +0.184
Setup slack, shift ss (ns)          +1.169                  +1.253
Output setup slack, ss (ns)         +1.119                  +1.327
Hold slack, ff (ns)                 +0.131                  +0.121
IR drop, VPWR, VGND (estimate)      0.400%, 0.364%          0.302%, 0.302%
core_clk insertion, ss (ns)         3.821 to 4.015          4.705 to 4.994
core_clk mean, ss (ns)              3.895                   4.831
core_clk skew, ss, tt, ff (ns)      0.194, 0.098, 0.071     0.289, 0.144, 0.108
Clock tree buffers, gates, depth    713, 11, 13             1,066, 41, 19
Port skew, core_clk, ss (ns)        0.118                   0.135
Clock slew, tt (ps)                 105                     108
Synthesized cells                   42,832                  40,744
Cell area, sign-off (um2)           482,268                 469,812
Starting utilization                46.17%                  45.82%
Mutants, all                        27 of 30, 1 proved      26 of 30 (86.7%)
Mutants, control                    19 of 20                20 of 20
Coverage, lines, branches           99.896%, 99.606%        99.898%, 99.602%
rtl points on random cycles         505 of 18,363           505 of 18,375
Pair cycles, dense pair cycles      10,843, 10,941          10,843, 10,941
==================================  ======================  ======================

The worst setup path is the same in both releases, ``s_det_tvalid`` to the
list writer's clock gate enable. It lost 0.318 ns, since the deeper tree
below the hub puts the mean register arrival, from which the input budget
counts, further behind the gate. The port skew stays under its limit of
0.5 ns and the clock skew under the level's 0.34 ns at ss. The starting
utilization is (387,558 + 1,519,579) / (4,250,231 - 88,217) = 45.82%, within
the floor of 45.5% that the specification sets in section 12.7. The goals
held: the period is 10.0 ns against at most 10.0, and ``power_mw`` 69.326
against at most 75.0, and the locked goals held with them (5 of 5). The
frozen table found no change of port, pin shape, pin order or outline
against the release 1.2 layout.

6. Power by group
=================

The power check's split by group is given below (estimate).

===============  ====================  ====================  =========
Group            Release 1.2 (run 17)  Release 1.3 (run 21)  Change
===============  ====================  ====================  =========
Clock network    9.96                  9.88                  -0.08
Sequential       19.28                 15.46                 -3.82
Combinational    19.41                 18.38                 -1.03
Macro            53.86                 25.61                 -28.25
Total            102.51                69.33                 -33.18
===============  ====================  ====================  =========

The macro group is the fixed 24.0 mW and the SRAMs' Liberty share, which
fell from 29.86 to 1.61 mW with the port gates, against run 19's estimate of
1.44 mW for the gated pins. The trial of run 20, with the port gates alone,
gave 73.78 mW, so the bank gates and the removed enable multiplexers took a
further 4.45 mW (runs 20 and 21), against the plan's 4.6 mW for the
netlist's bank widths. The cell sums of the power report show where the
sequential power went.

================================  ======================  ================================
Cells                             Release 1.2 (mW)        Release 1.3 (mW)
================================  ======================  ================================
``clkbuf``, all sizes             10.27 (1,470 cells)     10.04 (2,116 cells)
``sdfrtp``, all sizes             7.49                    5.15
``sedfxtp``, all sizes            5.16                    3.55
``sdfxtp``, all sizes             6.55                    6.67
================================  ======================  ================================

The enable flip-flops of the banks are now plain scan flip-flops behind
their gates, so ``sedfxtp`` power falls while ``sdfxtp`` rises slightly.

7. Gate activity
================

``make lp-activity`` ran the workload on the patched RTL at 10.0 ns and
counted, in 11,468 core_clk cycles, the cycles in which each new gate is
open against the bank loads or port selects behind it. Every bank gate is
open exactly on its loads, and every port gate within its selects.

======================  ========================  =====  =====  =========
Unit or macro           Gate                      Flops  Open   Reference
======================  ========================  =====  =====  =========
Association engine      ``u_ready_gate``          57     256    256
Association engine      ``u_residues_high_gate``  48     768    768
Association engine      ``u_gate_copy_gate``      98     256    256
Phase compensator       ``u_detection_gate``      38     256    256
Phase compensator       ``u_product_gate``        37     256    256
Phase compensator       ``u_working_gate``        272    2,048  2,048
Phase compensator       ``u_peak_gate``           34     735    735
Phase compensator       ``u_output_gate``         305    256    256
Zoom lane 0 to 3, each  ``u_hold_gate``           64     1,024  1,024
Interpolator            ``u_queue0_gate``         33     128    128
Interpolator            ``u_queue1_gate``         33     128    128
Interpolator            ``u_peak_gate``           76     2,156  2,156
Interpolator            ``u_plus_power_gate``     36     308    308
Interpolator            ``u_divisor_gate``        59     256    256
Interpolator            ``u_result_gate``         59     256    256
``u_header_a``          ``u_port0_gate``          n/a    256    256
``u_header_a``          ``u_port1_gate``          n/a    256    256
``u_header_b``          ``u_port0_gate``          n/a    1,475  1,219
``u_header_b``          ``u_port1_gate``          n/a    1,219  963
``u_snapshot{i}``       ``u_port0_gate``          n/a    768    768
``u_snapshot{i}``       ``u_port1_gate``          n/a    256    256
======================  ========================  =====  =====  =========

The reference is the bank's loads or the port's selects, and the port gates
have no flip-flops of their own. Flip-flop counts are RTL widths. Each
header B gate is open 256 cycles more than its port is selected, one cycle
in each of the 256 sweeps, which is exactly the allowance of the Fold
Resolver Specification, section 12.8, and leaves no margin.

``make lp-activity-selftest`` holds the product gate and the port 1 gate of
``u_snapshot2`` open, and both were caught while the copy still gives
``BENCH PASS``:

::

  open in 7169 cycles against 256 loads
  open in 11468 cycles, 11212 over its 256 selects

``make lp-gate-selftest`` sets header B's enable to the sweep flag alone,
and the gate assertion stopped the workload at 27,505 ns with "port 1
selected while its clock gate is closed".

8. Clock plan
=============

The tree has 36 branches below the hub: four behind the unit gates without
banks, seven for the other registers of the units with banks, 18 banks, six
SRAMs (each hub buffer drives the two port gates beside its macro) and the
ungated registers. Release 1.2 had 18 branches. The hub lies at
(1,357.3, 810.6) um behind three trunk buffers. The eleven unit and lane
gates at the hub are ``sdlclkp_4`` and the 30 new gates ``sdlclkp_2``.

Before padding, the compensator's output bank is the latest branch by
itself (5.03 ns), so every other branch is padded up to it. This takes 246
pad buffers, against 100 in release 1.2, and puts the branch means after
padding between 5.10 and 5.29 ns (the tree builder's placement estimate).
The pad buffers and the extra hub buffers keep the clock network at
9.88 mW despite the gating (9.96 mW in release 1.2). Fewer and smaller pads
are the first place to look for more power, which the target does not need.

9. Mutants
==========

Sign-off killed 26 of the level's 30 mutants (86.7%, bar 85%) and 20 of 20
control mutants. The survivors are given below.

========  ====================================================  ==============================================
Mutant    Change                                                Reason it survives
========  ====================================================  ==============================================
11        ``u_register_file.u_clock_gate`` enable stuck at 1    a unit gate held open, not visible at the
                                                                ports; proved equivalent by
                                                                ``make prove-mutants-lp``
16        ``u_association_engine.triple_a[0]`` stuck at 1 in    equivalent under the start protocol of the
          the ``start`` branch                                  association engine (``make prove-mutants``)
21        ``u_association_engine.final_overflow`` never reset   equivalent (``make prove-mutants``)
22        ``u_association_engine.pair_index`` never reset       equivalent (``make prove-mutants``)
========  ====================================================  ==============================================

``make prove-mutants-lp`` proves mutant 11 with a sequential miter and
k-induction to depth 8 on the patched copy. Its control, ``lp_control``,
drops the result term from the gate's enable and must fail the proof, and
it does. Survivors 16, 21 and 22 are those of the earlier releases, proved
on the release RTL (runs 7 and 13). No surviving mutant in this draw holds
a port or bank gate open.

While the patch was written, each bank gate was held open in turn on the
RTL. With the output bank open, all 12 bench runs gave ``BENCH FAIL`` (first
error at cycle 2847), and every other bank failed the bench too, except the
product bank, which passed the workload, random, core reset and sweep runs.
That case is Q1 of the Fold Resolver Plan Review, section 6.

10. Own checks
==============

``make lp-checks`` passed on the layout (excerpt in ``021_own_checks.txt``):

* scan shift through nine chains, 8 x 738 + 67, with an 802-bit pattern
* clocks at three corners, core_clk skew 0.289, 0.144 and 0.108 ns at ss,
  tt and ff over 5,916 register sinks, and 0.289 ns at ss over 5,928 sinks
  with the twelve macro clock pins (4.705 to 4.883 ns), limit 0.34 ns
* floorplan 21 of 21, utilization 45.82%, keep-out empty, chains 8 x 738
  + 67
* four-state outputs of the patched RTL, the netlist and the layout netlist,
  0 unknown
* excluded cells, 0 in the synthesized netlist, the layout netlist and the
  final DEF
* the counter wrap bench on the patched RTL, in the simulator and in
  Verilator with a 10 ns core clock
* the gate activity limits of section 7, all 30 gates within

11. Release layouts
===================

The clock plan, hub anchors, settings and the SDC comment changed for
release 1.3, and the second antenna round was added. Releases 1.0, 1.1 and
1.2 were rebuilt after these changes: their DEF files and netlists are byte
for byte as before, and ``scripts/gds_equal.py`` finds their GDS files equal
apart from the time stamps. Checksums were compared before and after.

12. Power goal and hand-off
===========================

The power goal was seen to fail once on the release 1.2 layout. A copy of
the configuration that names release 1.2's netlist, DEF and GDS, run with
the bench, placement, parasitics, slack, power and goals groups, gave the
line below and ``SIGNOFF FAIL``.

::

    fail power_mw: 102.51 (at most 75)

``make handoff`` then built the views of release 1.3 beside the others.
Their abstract, port slack and view checks pass in both modes at three
corners, the abstract matches release 1.2's in outline, 204 pin shapes and
keep-out, and the port slacks agree with sign-off within 0.097 ns
(``runs/021_handoff_ports.txt``).

13. Not checked
===============

Sign-off's own clock report (mean arrival and skew with derates)
is not compared here, only the own check's. The power comes from a
simulation without cell delays, so glitch power is left out, and the macro
power is the fixed 4 mW of each macro plus the typical Liberty. The RTL
check rests 505 of 18,375 compare points on random cycles. Only one
placement draw was made.
