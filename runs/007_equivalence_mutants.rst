.. ==========================================================================
.. 007_equivalence_mutants.rst: product compare points and surviving mutants
.. ==========================================================================

=====================================================
Run 7: Product Compare Points and Surviving Mutants
=====================================================

This run looked at the two gaps that run 4 left in the function checks: the
compare points of the sign-off RTL check that rest on random cycles, and the
three mutants of the association engine that the testbench does not catch.
No RTL, constraint or layout changed.

1. RTL check on the synthesized netlist
=======================================

The synthesized netlist of commit 25f4dfd (42,203 standard cells, period
found 9.50 ns) was judged by the sign-off ``rtl`` check alone. A scratch
configuration in the build folder includes the project's limits and names a
DEF of that netlist, written without placement, as its layout. The check
passed in 590 s with 4 cores and gave this note:

.. code-block:: text

   note: not a full proof: 501 of 18168 compare points rest on 20000 random
   cycles (g_lane[0].u_zoom_lane.imag_high[10], ... and 498 more)

The routed layout of run 4 had 499 such points on the same registers. The
points of the synthesized netlist fall into the units below.

=====================  =========================================================  ======
Unit                   Registers                                                  Points
=====================  =========================================================  ======
Zoom lanes (4)         ``real_low``, ``real_high``, ``imag_low``, ``imag_high``   328
Phase compensator      complex products, ``product_low/high``, ``coarse_*``,      132
                       ``real_cross``, ``imag_cross``, ``even_*``
Peak interpolator      ``power``, ``real_cross``, ``imag_cross``,                 41
                       ``scaled_fraction``, ``centre``
=====================  =========================================================  ======

Every one of these registers loads a product or a sum of products, and only
its lowest bits are proved. Synthesis builds such a sum as one tree of
radix-4 digits with a single carry network at its end, so no net of the
netlist carries either product of the RTL. The check compares each point
with a fixed solver effort and without the synthesis stages, and a radix-4
tree against the plain partial products of the RTL is beyond that effort
in all but the lowest bits. A single product (``product_low``,
``real_cross``) is left open in the same way as a merged sum, so the merge
alone is not the cause.

The project's own equivalence job, which CI runs after synthesis, proved the
same netlist equal to the RTL in full in 21 s, with the synthesis stages as
hints (its log line is kept with the tool notes in tools/). Run 4's sign-off
``equiv`` check proved the routed netlist equal to the synthesized one with
no undecided point. The chain from RTL to layout is
therefore proved, although the ``rtl`` check on its own does not show it.

2. Synthesis settings tried
===========================

Each setting below was built with the flat pass of the synthesis script in a
scratch folder. The product form is read from the list of operators built
whole in the synthesis estimate report.

===========================================  ======  ======  ====================  ================
Setting                                      Cells   Period  Products              RTL check points
===========================================  ======  ======  ====================  ================
Trade-off 0.1, planned at 1000 (in use)      42,203  9.50    radix 4, merged sums  501
The same, rewrites that are hard to prove    42,203  9.50    identical netlist     not run
left out
Planned at 100 or 10                         42,203  9.50    radix 4, merged sums  not run
Planned at 1                                 42,217  9.33    radix 4, merged sums  not run
Planned at 0.1                               41,088  9.57    radix 4, merged sums  not run
Planned at 0.01 or 0.001                     40,086  10.16   radix 4, merged sums  496
Trade-off and plan 0.01                      none    13.52   stopped               not run
Lowest effort                                45,972  11.95   radix 4, merged sums  not run
===========================================  ======  ======  ====================  ================

No setting changed how the products are built. Synthesis picks the product
form by timing and the library alone, the rebuild of products acts only on
products that the RTL writes out as rows, and a kept module boundary cannot
split an operator inside a module. Splitting each sum at its products would
need a keep in the RTL, which is not changed to suit a checker. The points
stay an open item, with the equivalence job as the proof that covers them.

3. Surviving mutants
====================

Commit 25f4dfd fails every testbench run, because the model and the cases
now set the first-word bit of the result words and the RTL does not yet. The
mutant run was therefore made on a copy of commit 7f63f07, whose RTL and
testbench are the same, with ``--only lock,design,bench,mutants``. It passed
in 385 s and left the three survivors of run 4, there numbered 16, 20 and
21. The whole sign-off of run 8, on the RTL with the first bit, draws the same
three as 16, 21 and 22, and one more in the control draw, 102. The numbers
below are those of run 8.

.. code-block:: text

   survivor 16 (all): rtl/association_engine.v:149: u_association_engine.triple_a[0]
     stuck at 1 in 'end else if (start) begin', in the logic of
     u_association_engine.triple_a (Yosys's $mux, pin B, bit 0 of 10)
   survivor 21 (all): rtl/association_engine.v:644: u_association_engine.final_overflow
     is never reset
   survivor 22 (all): rtl/association_engine.v:378: u_association_engine.pair_index
     is never reset
   survivor 102 (control): rtl/peak_interpolator.v:222: u_peak_interpolator.power_valid_3
     stuck at 1 as the condition of 'if (power_valid_3) begin', in the logic of
     u_peak_interpolator.plus_power

Each mutant was proved with ``make prove-mutants``. The target writes the
mutant as an edit of the association engine's RTL and builds a sequential
miter of it against the RTL in SymbiYosys. Every output and every register
but the mutated one are compared in each cycle, both copies start at zero,
and the proof is by k-induction at depth 8 with Yices. The gated clock is
taken as a load enable, which is what the gating cell gives on a clean
clock. The outcomes are listed below.

=======  ===============================  ===========================  ======
Mutant   Change                           Outcome                      Time
=======  ===============================  ===========================  ======
16       ``triple_a[0]`` set at start     proved, under the start      39 s
                                          protocol
21       ``final_overflow`` not reset     proved                       26 s
22       ``pair_index`` not reset         proved                       33 s
102      ``plus_power`` loads without     undecided: induction fails   5 s
         ``power_valid_3``                at depth 8, and at depth 24
                                          the base case fails on
                                          internal registers
control  ``detection_valid`` inverted     fails in step 3, as it must  1 s
=======  ===============================  ===========================  ======

Mutants 21 and 22 are equivalent outright. ``final_overflow`` is read only
through ``final_valid``, which is loaded in the same cycle from the same end
mark, and ``pair_index`` only through ``pair_valid``, which is loaded with
it. A reset clears both flags, so the stale value is never read.

Mutant 16 sets ``triple_a[0]`` during the eight cycles in which the moduli
are divided, and ``triple_a`` is rewritten at the end of them. It changes an
output only if a detection with a fold count of 3 is finalized in those
cycles. The proof assumes that ``start`` comes only while the engine holds
no detection, and proves that the engine stays idle while the moduli are
divided. Without that assumption the induction fails, and a start during a
result would show the mutant at the engine's ports. The list writer raises
``start`` only after the trailer of the previous pair, which the result
output sends once every detection of that pair has left the engine. That
argument rests on the RTL of three units and is not proved at the top
level. While it holds, no testbench can reach the mutant, so no test was
added.

Mutant 102 lets ``plus_power`` load in a cycle without ``power_valid_3``
while ``take_plus`` is set, which happens in the gaps between the groups of
fine bins. Each later valid bin that is not a new peak loads it again, so it
can keep the stale power only when every bin after the gap is a new peak up
to bin 15. The peak is then at the edge, ``offset_zero`` is set and the
interpolated offset is not used, so the azimuth does not change. The miter
compares every register, and at depth 24 its base case fails after 5 minutes
with ``divisor`` and ``remainder`` different in exactly that case (peak at
bin 15), while every output is equal. The proof therefore compares ``plus_power`` only while
``take_plus`` is clear and the back-end registers only while ``offset_zero``
is clear. Its induction at depth 8 still fails: from a start state with
``take_plus`` set, a core reset clears ``take_plus`` but not ``plus_power``,
which has no reset, so the stale value shows outside the mask. In the block
the next detection rewrites it before the back end reads it, but the
induction does not see that far. The mutant is therefore argued and not
proved, and ``make prove-mutants`` fails on it as a listed miss. No test can
catch it while the argument holds. Run 13 later proved it with invariants
that relate the two copies.

The control mutant inverts ``detection_valid``. Its base case fails with a
counterexample in step 3, and the target passes only when it does.

4. Not checked
==============

The start protocol behind mutant 16 is argued from the RTL and not proved on
the full design, and mutant 102 is argued and not proved. The base case of every proof starts from zeros, as the
sign-off mutant check does, while the induction step covers any pair of equal
states. The gating cell is modelled as an ideal enable, so glitches are outside
the proofs. The ``rtl`` check was run on two synthesized
netlists only, and not on a new layout.
