.. ==========================================================================
.. 008_closure_signoff.rst: whole sign-off with the cut-packet rule
.. ==========================================================================

==================================================
Run 8: Whole Sign-off with the Cut-Packet Rule
==================================================

Run 8 is the whole sign-off of commit 1a67dca, built from committed files by
``make signoff`` in a clean build folder. The layout carries three changes
since run 4:

- The first bit of the result words (plan review case N5, commit b108332),
  one register in the result output. It is the only RTL change since the
  freeze, and synthesis gives 42,125 cells against 42,203.
- The clock plan of run 5 (Fold Resolver Specification, section 6.1).
- Buffers in the antenna ECO stage for SRAM inputs at the end of long wires
  (commit 1a67dca). With the clock plan, the first build of the ECO stage
  left three SRAM inputs (``u_snapshot1/csb0``, ``u_header_a/addr1[6]``,
  ``u_snapshot1/addr0[7]``) at twice the allowed side-area ratio on met3
  after one diode each. Past the first diode the allowed ratio rises by only
  about 170, so the stage now puts a buf_8 beside such a pin, and the long
  wire ends on its gate. The same layout was clean after one ECO round, with
  five buffers and five diodes.

1. Result
=========

Every check passed in both modes except ``record``, which compares the main
figures with the last recorded run:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 133 s
   PASS  clocks       16 of 16 items passed, 193 s
   PASS  drc          3 of 3 items passed, 1334 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 6398, recorded as 6400 (within 0.02)
           fail setup_slack_ns: 1.4349, recorded as 1.0731 (within 0.25)
   SIGNOFF FAIL fold_resolver (not signed off): 29 passed; failed: record

Both figures moved for a known reason. The lower clock latency gives the
recovery path of ``core_rst_n`` and the port paths more room, and the new
register of the first bit takes two excepted endpoints off the reset
crossing's count. The figures were recorded with ``--record`` on the
checks that make them (bench, size, placement, routing, power, slack,
constrained, exceptions, goals) and ``runs/signoff.csv`` was committed. The
outline goal (``die_area_um2`` 4,342,432 um2) passed. The full lines are in
``008_signoff.txt`` and the project's own checks on the same layout in
``008_own_checks.txt``: nine scan chains shift, the clock check passes at
three corners and the floorplan check passes 21 of 21.

2. Figures
==========

The table compares run 4 with run 8. Clock figures come from the project's
clock check at placement without derates, the rest from sign-off.

=================================  =============  =============
Figure                             Run 4          Run 8
=================================  =============  =============
Setup slack, worst (shift, ss)     +1.073 ns      +1.435 ns
Setup slack, func at ss            +1.681 ns      +1.831 ns
Hold slack, worst (ff)             +0.126 ns      +0.126 ns
core_clk insertion, mean at ss     5.672 ns       4.147 ns
core_clk skew at ss                0.501 ns       0.179 ns
core_clk tree buffers              661            742
Port skew                          0.097 ns       0.100 ns
Synthesized cells                  42,203         42,125
Placed cells                       49,184         48,655
Cell area                          476,615 um2    477,103 um2
Power on the workload (estimate)   86.4 mW        87.4 mW
Static IR drop (estimate)          0.35%          0.35%
DRC, LVS, antennas                 0, clean, 0    0, clean, 0
Mutants caught, all / control      27/30, 20/20   27/30, 19/20
=================================  =============  =============

3. Not closed
=============

The ``rtl`` check notes that 500 of 18,171 compare points (the high bits of
the product registers) rest on 20,000 random cycles (run 7 gives the cause).
The equivalence job after synthesis and sign-off's ``equiv`` check prove the
chain from RTL to layout. Four mutants survive within the bars: 16, 21 and
22 in the association engine, proved equivalent in run 7 (16 under the
start protocol), and 102 in the peak interpolator, argued and not proved.
