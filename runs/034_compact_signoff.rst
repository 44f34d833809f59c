.. ==========================================================================
.. 034_compact_signoff.rst: release 1.6 signed off
.. ==========================================================================

==================================
Run 34: Release 1.6 Signed Off
==================================

Run 34 is the whole sign-off of release 1.6, ``signoff run
signoff/fold_resolver_compact.toml --record``, on the layout of run 33's last
attempt (commit 3f3574b), with the own checks (``make compact-checks``) and
the release 1.6 hand-off views. It gave ``SIGNOFF PASS`` with 30 checks and
wrote the level's rows of ``runs/signoff.csv``. Excerpts are in
``034_signoff.txt``, ``034_own_checks.txt`` and ``034_handoff_ports.txt``;
``034_spare_map.png`` maps the spare groups and their reach, and
``runs/layout.png`` shows the layout.

1. Sign-off
===========

The [frozen] table held release 1.4's ports and pin order, and the goals
passed: 10.0 ns and 73.22 mW (at most 75.0). The die area of 3,339,024 um2
lies in the locked window. Equivalence proved the layout's netlist equal to
release 1.5's resynthesized netlist, and the RTL check compared it with the
patched RTL, with 837 of 18,378 compare points resting on random cycles.
The bench passed on the RTL, and gatesim on both netlists. Mutants kill 26
of 30 and 20 of 20, and coverage is 99.9% of lines and 99.6% of branches.

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS fold_resolver_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The figures against release 1.5 are given below.

=======================================  =====================  =====================
Figure                                   Release 1.5 (run 29)   Release 1.6 (run 34)
=======================================  =====================  =====================
Setup, func at ss_100C_1v60              +0.152 ns              +0.268 ns
Setup, shift at ss_100C_1v60             +1.626 ns              +0.605 ns
Hold at ff_n40C_1v95                     +0.110 ns              +0.136 ns
Power on the workload (estimate)         70.40 mW               73.22 mW
Clock network power (estimate)           10.32 mW               11.44 mW
Static IR drop, worst rail (estimate)    0.32%                  0.29%
core_clk mean latency at ss              4.497 ns               5.510 ns
core_clk skew at ss                      0.364 ns               0.308 ns
Port skew at ss                          0.186 ns               0.128 ns
Placed cells                             49,354                 50,942
Wire length                              n/a                    2,571,788 um
=======================================  =====================  =====================

The worst setup path is ``m_res_tready`` into the result FIFO, and in
shift a core reset into the register port's gate enable. The first sign-off
of the same flow without the routed slew repair failed electrical on six
pins (up to 1.327 ns against 1.0 ns, run 33); here the worst pin is an SRAM
address at 0.73 ns.

2. Own checks
=============

``make compact-checks`` fails on the targets that stand in the pending
list and passes everything else: scan shift through all nine chains (8 x 764
or 765 and 71 flip-flops), four-state outputs on the RTL and both netlists,
the floorplan check (21 of 21, utilization 60.13%), 0 excluded cells in
each netlist, the counter wrap at 10 ns and the gate activity limits.

The table below gives the targets of section 15 that the checks judge.

=====================================  ===============  ==========================
Target                                 Limit            Run 34
=====================================  ===============  ==========================
core_clk skew at ss, extracted         0.34 ns          0.309 ns, met
core_clk mean insertion at ss          4.40 ns          5.522 ns, missed
Tree pad buffers                       200              390, missed
Reach of every logic cell              200 um           188.2 um, met
Spare area                             1.5% to 3.5%     3.42%, met
Logic cells nearest any group          650              966 (mean 470.6), missed
=====================================  ===============  ==========================

19 of 105 groups have no register within 200 um (release 1.4: 51 of 90).
The spare check's self-test caught all three faulty copies: a group
removed (reach 303 um), a spare output tied to a spare input, and a dense
group removed, judged at the layout's own largest count.

3. Hand-off
===========

Release 1.6's part of ``make handoff`` (``make handoff-only`` with the
level's settings) built ``build/handoff_compact/``, and ``check-handoff``
passed: the abstract has the compact outline, the keep-out free of
obstructions, 202 pins on their edges and layers, and the met5 straps of
both supplies on the west and east edges. The hand-off views agree with
sign-off within 0.112 ns on every port group in both modes
(``034_handoff_ports.txt``).
