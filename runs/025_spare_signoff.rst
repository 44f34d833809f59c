.. ==========================================================================
.. 025_spare_signoff.rst: sign-off of release 1.4
.. ==========================================================================

=====================================
Run 25: Sign-off of Release 1.4
=====================================

Run 25 signed off release 1.4, the level ``fold_resolver_100mhz_spare``,
with ``signoff run signoff/fold_resolver_100mhz_spare.toml --record`` on the
layout of ``make spare-pnr`` at commit d7c2ce7, whose layout stages are
those of commit 67cb2e9. It is attempt d of run 24, and its DEF is byte for
byte that of the first whole sign-off run on it. The level
is release 1.3's netlist with 90 spare groups, in release 1.3's slot at
10.0 ns. It gave ``SIGNOFF PASS`` with 31 checks passed, and every own check
passed (``make spare-checks spare-check-selftest``). Excerpts are in
``025_signoff.txt`` and ``025_own_checks.txt``.

A first whole run on the same layout (before ``--record``) passed every
check but the record, which has no row for a new level until one is
recorded. Equivalence and the RTL check took the netlist with the spares as
it is: the spare flip-flops load only a constant in function mode and reach
no output, and their outputs feed only the chains, which both checks leave
out with ``scan_en`` held low. The structure check reported nothing for the
spares, so the configuration has no entry for them.

1. Figures
==========

The main figures are given below against release 1.3.

=======================================  ==================  ==================
Figure                                   Release 1.3         Release 1.4
                                         (run 21)            (run 25)
=======================================  ==================  ==================
Setup slack, func, ss                    +0.184 ns           +0.152 ns
Setup slack, shift, ss                   +1.253 ns           +1.627 ns
Hold slack, ff                           +0.121 ns           +0.111 ns
Port skew, ss                            0.135 ns            0.182 ns
core_clk mean and skew, sign-off         4.892, 0.281 ns     4.497, 0.364 ns
core_clk mean and skew, own check        4.831, 0.289 ns     4.469, 0.296 ns
core_clk skew, own check, extracted      0.324 ns            0.369 ns
Pad buffers                              246                 245
Register clock slew, tt, worst           108 ps              109 ps (at most 150)
Power on the workload (estimate)         69.33 mW            70.39 mW
Clock, sequential, combinational, macro  9.88, 15.46,        10.32, 16.03,
(mW)                                     18.38, 25.61        18.44, 25.61
IR drop, worst rail (estimate)           0.30%               0.32%
Placed cells                             48,393              49,354
Starting utilization, floorplan check    45.82%              46.10%
rtl points on random cycles              505 of 18,375       504 of 18,375
Mutants                                  26 of 30, 20 of 20  26 of 30, 20 of 20
=======================================  ==================  ==================

The worst path is ``s_det_tvalid`` to the list writer's clock gate enable at
+0.152 ns. The spares take about 1.0 mW of the power (estimate): 0.57 mW of
the sequential group, the clock pins of the gated spare flip-flops, and
0.44 mW of the clock network, their branches less what the plain-wire bank
feeds saved.

2. Spares
=========

::

  PASS groups         90 groups of spare cells, at least 40 expected
  PASS record         90 groups of build/fold_resolver_100mhz_spare/pnr/spares.rpt found
  PASS mix            90 of 90 groups hold the 14-cell mix
  PASS area           11373.4 um2 of spares, 2.93% of 387557.9 um2 synthesized cell area (1.5% to 3.5%)
  PASS reach          worst 185.1 um (limit 200) from output111 at (2454.8, 537.2) to group 13_03, 0 of 48013 logic cells beyond, 0 unplaced
  PASS ties           spare inputs on their group's zero net, nand2_1 inv_2 inputs and flop RESET_B on the one net
  PASS outputs        every combinational spare output open
  PASS flop_clock     every spare flop clocked from a unit gate or reg_clk
  PASS place          every spare inside the core, off 6 macros with a 2.0 um halo and 1 hard blockages
        clock_reach    88 of 90 groups with a leaf net of another clock gate within 150 um (648 leaf nets)
  spare-check-selftest: no_group caught
  spare-check-selftest: output_tied caught

Three groups stand on the register file's gate for register map fixes,
and the two ``reg_clk`` groups (12_02 and 13_03) beside the register port.

3. Not checked
==============

The clock tree was balanced on placement estimates, and sign-off reads the
spare branches up to 0.23 ns later on extracted wires, so the skew on those
wires exceeds the placement figure (README, open items). No metal-only fix
was made on the base, so the antenna and hold rules of such a fix
(specification section 13.4) are not yet exercised.
