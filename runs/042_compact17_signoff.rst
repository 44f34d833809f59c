.. ==========================================================================
.. 042_compact17_signoff.rst: release 1.7 signed off
.. ==========================================================================

==================================
Run 42: Release 1.7 Signed Off
==================================

Run 42 is the whole sign-off of release 1.7, ``signoff run
signoff/fold_resolver_compact.toml --record``, on layout C of run 41
(commit dd411e1), with the own checks (``make compact-checks``) and the
hand-off views. It was run twice. Excerpts are in ``042_signoff.txt`` and
``042_own_checks.txt``; ``042_spare_map.png`` maps the spare groups, and
``runs/layout.png`` shows the layout.

1. First run: two mutants alive
===============================

The first run, with the bench of commit 8f21dd6, passed every check but the
mutants, which caught 24 of 30 (at least 26 needed).

::

  FAIL  mutants      1 of 2 items passed, 785 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
          note: survivor 7 (all): register_port.v:59: u_register_port.port_open stuck at 1
          note: survivor 13 (all): bit_sync.v:15: u_register_port.u_answer_sync.stage1 is never reset

The new RTL moved the draw in the register port. Survivors 11, 16, 21 and
22 are those of every release since 1.3. Survivor 7 lets a request issue
inside a register port reset, which no case raised there. Survivor 13 can
not be seen in functional mode, where the core reset's ``reg_clk``
synchronizer holds the port for two edges in which the first stage takes
the cleared answer toggle, but it can with ``test_mode`` at 1, where a core
reset pulse between two ``reg_clk`` edges leaves that stage set after an
odd number of accesses and delays the next issue by one cycle. Two cases
were added (commit 1b32ad5): ``port_reg_reset_raised`` raises a write
inside a register port reset, and ``port_bypass_reset`` compares the
acknowledge latency after a short and a long core reset in test mode. Each
failed on a copy with its mutant:

::

  ERROR 216043.7 ns cycle 21604: write of 08 raised 3 cycles into a register port reset 10 ns past reg_clk and dropped in it: register 08 reads 00002208, expected 0000820e
  ERROR 847083.7 ns cycle 84708: first read after a 5 ns core reset in test mode, 1 accesses before it: cfg_ack after 6 reg_clk cycles, 5 after a long reset

2. Second run
=============

The second run, with the bench of commit 1b32ad5, gave ``SIGNOFF PASS``
with 30 checks and wrote the level's rows of ``runs/signoff.csv``. The
mutants catch 26 of 30 and 20 of 20, with survivors 11, 16, 21 and 22, and
coverage is 99.9% of lines and 99.6% of branches. Equivalence proved the
layout's netlist equal to release 1.7's synthesized netlist, and the RTL
check compared it with the patched RTL, with 830 of 18,378 compare points
resting on random cycles. The goals passed: 10.0 ns and 73.79 mW (at most
75.0), and the [frozen] table held release 1.4's ports and pin order. The
hand-off views (``make handoff-compact``, whose checks passed) agree with
sign-off within 0.087 ns on every port group in both modes
(``042_handoff_ports.txt``).

::

  PASS  mutants      2 of 2 items passed, 816 s
  PASS  drc          3 of 3 items passed, 2116 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS fold_resolver_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The figures against release 1.6 are given below.

=======================================  =====================  =====================
Figure                                   Release 1.6 (run 34)   Release 1.7 (run 42)
=======================================  =====================  =====================
Setup, func at ss_100C_1v60              +0.268 ns              +0.056 ns
Setup, shift at ss_100C_1v60             +0.605 ns              +0.673 ns
Hold at ff_n40C_1v95                     +0.136 ns              +0.109 ns
Power on the workload (estimate)         73.22 mW               73.79 mW
Clock network power (estimate)           11.44 mW               11.81 mW
Static IR drop, worst rail (estimate)    0.29%                  0.31%
core_clk mean latency at ss              5.510 ns               5.451 ns
core_clk skew at ss                      0.308 ns               0.320 ns
Port skew at ss                          0.128 ns               0.138 ns
Placed cells                             50,942                 51,259
Wire length                              2,571,788 um           2,574,517 um
RTL check on random cycles               837 of 18,378 points   830 of 18,378 points
=======================================  =====================  =====================

The worst setup path is ``s_det_tvalid`` into the list writer's clock gate
enable, the path that has been the worst since release 1.2, at +0.056 ns.
In shift it is a core reset into the association engine's gate enable. The
own checks pass but for the three pending targets: mean insertion 5.457 ns
and 387 pads (at most 4.40 ns and 200), and 1,081 logic cells nearest the
densest spare group (at most 650). The skew is 0.325 ns on the own check
(at most 0.34), the reset order bench passes, and the port cases' and the
reset order's self-tests see release 1.5's RTL fail.
