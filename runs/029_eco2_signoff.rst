.. ==========================================================================
.. 029_eco2_signoff.rst: release 1.5 signed off
.. ==========================================================================

=====================================================
Run 29: Release 1.5 Signed Off on Release 1.4's Base
=====================================================

Run 29 is the whole sign-off of release 1.5, ``signoff run
signoff/fold_resolver_100mhz_eco2.toml --record``, on the layout of run 28's
attempt g (commit 600d709, the mapping of the Fold Resolver Specification,
section 14.3), with the own checks (``make eco2-checks``), the fix path
table (``make eco2-paths``) and the release 1.5 hand-off views. It gave
``SIGNOFF PASS`` with 30 checks, and wrote the level's row of
``runs/signoff.csv``. Excerpts are in ``029_signoff.txt``,
``029_own_checks.txt``, ``029_fix_paths.txt``, ``029_masks.txt`` and
``029_handoff_ports.txt``, and ``029_eco2_map.png`` maps the groups used and
the fix's nets.

1. Sign-off
===========

The [frozen] table held ports, pins, pin order, outline, the clock tree and
the base layers against release 1.4's routed DEF, and ``via3``, ``met4``,
``via4`` and ``met5`` as layers, with no ``except`` entry. The goals passed:
0 cells added, removed, moved or resized, 44 nets rerouted (at most 60),
10.0 ns and 70.40 mW. Equivalence proved the ECO netlist equal to the
resynthesized patched netlist with the new register on its spare, and the
RTL check compared it with the patched RTL, so no ``tool:`` row was needed.
The bench, with its six new cases, passed on the RTL, and gatesim on the
resynthesized and the final netlist. Mutants kill 26 of 30 and 20 of 20 and
coverage is 99.9% of lines and 99.6% of branches, as in release 1.4.

::

  PASS  frozen       10 of 10 items passed, 313 s
  PASS  equiv        6 of 6 items passed, 275 s
  PASS  rtl          7 of 7 items passed, 1048 s
  PASS  drc          3 of 3 items passed, 1379 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS fold_resolver_100mhz_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The figures against release 1.4 are given below.

=======================================  =====================  =====================
Figure                                   Release 1.4 (run 25)   Release 1.5 (run 29)
=======================================  =====================  =====================
Setup, func at ss_100C_1v60              +0.152 ns              +0.152 ns
Setup, shift at ss_100C_1v60             +1.627 ns              +1.626 ns
Hold at ff_n40C_1v95                     +0.111 ns              +0.110 ns
Port skew at ss                          0.182 ns               0.186 ns
core_clk mean insertion and skew         4.497 ns, 0.364 ns     4.497 ns, 0.364 ns
Power on the workload (estimate)         70.39 mW               70.40 mW
IR drop, worst rail (estimate)           0.32%                  0.32%
Wire length                              2,517,860 um           2,521,940 um
Cells added, removed, moved, resized     base                   0, 0, 0, 0
Nets rerouted                            base                   44
Spares used                              none                   20 from 5 groups
Masks changed                            base                   mcon, met1, via, met2, via2, met3
=======================================  =====================  =====================

2. Own checks
=============

``make eco2-checks`` passed. The scan shift ran through the nine chains of
release 1.4 (8 x 760 + 71) with the used spare flip-flop in its place. On
extracted wires the clock check reads ``core_clk`` at 4.377 to 4.746 ns
(skew 0.369 ns) at ss, release 1.4's figures within 0.001 ns. On placement
parasitics it reads 4.095 to 4.411 ns (mean 4.293 ns, skew 0.316 ns)
against release 1.4's 4.310 to 4.606 ns from its own database, within the
tree limits. The tree is the same (sign-off's clock_tree item), so the
difference comes from the database read back from DEF, whose cause was not
looked into. The four-state check, excluded cells (0 in each netlist), the
counter wrap bench and the gate activity limits passed, and the spare check
passed with the 20 used spares taken from the stage's record. Its self-test
left ``spare_09_03_sdfrtp_0`` out of the record and failed on its ties. The
free spares' reach by cell type is given in section 14.3 of the
specification.

The per-layer comparison with release 1.4's GDS found six masks changed and
every other layer equal, ``li1`` among them, and its self-test failed a copy
with one ``met4`` stripe moved by 0.1 um.

::

  compare_layers: PASS, changed masks: mcon met1 via met2 via2 met3
  compare_layers: FAIL, met4 changed (71/20)
  layer-compare-selftest: PASS

3. Fix paths and hand-off
=========================

Every fix path has margin at both corners (``029_fix_paths.txt``), the
tightest being every path into the writer's ready register, +0.554 ns at ss
and +0.578 ns at ff. The hand-off views' port slacks lie within 0.137 ns of
sign-off's in both modes, the view the lower on ``m_res`` input at ss (run
25: 0.144 ns). The abstract equals release 1.4's in outline, 204 pin shapes
and keep-out.

Not run here: the release run of all six levels from a clean checkout,
which is run 30.
