.. ==========================================================================
.. 013_mutant_102.rst: proof of mutant 102 in the peak interpolator
.. ==========================================================================

=============================================
Run 13: Proof of Mutant 102
=============================================

The peak interpolator keeps a running maximum over the 16 fine bins of a
detection. The power of the bin after the latest new peak is loaded into
``plus_power`` while ``take_plus`` is set, and the back end reads it once,
in the cycle of ``record_ready`` after bin 15. Mutant 102 of the sign-off
control draw holds ``power_valid_3`` at 1 in the logic of ``plus_power``, so
the register also loads in the gaps between groups of bins. Run 7 argued
that the mutant changes no output and left the proof undecided. This run
proves it. No RTL or testbench changed.

1. Cause
========

The stale power survives the next valid bin only if that bin and every one
after it is a new peak, which puts the peak at bin 15, and ``offset_zero``
then drops the interpolated offset. The divider registers of the two copies
differ after such a detection, and ``fraction`` is shifted out only during
the next division. A core reset clears ``take_plus`` but not ``plus_power``,
and the first bin after it is bin 0, which is always a new peak.

The miter of run 7 compared every register outside masks for these cases,
with nothing relating the two copies' ``plus_power`` to the pipeline. The
induction step therefore started from states that no input reaches, such as
a stale power with ``take_plus`` clear and a bin other than 0 next, and
failed at any depth.

2. Invariants
=============

The proof now places the miter in a wrapper that asserts the relations
below between the reference (gold) and mutant (gate) copies. They are
proved by the same k-induction as the miter's own comparison, which still
covers every output and every register but ``plus_power``, ``divisor``,
``remainder``, ``fraction``, ``scaled_fraction`` and ``offset_down``. The
next bin is the ``fine`` value of the first valid pipeline stage, counted
from ``power_valid_3`` back to ``fine_index``.

=====================================================  =========================================
Condition                                              Asserted
=====================================================  =========================================
``plus_power`` differs                                 ``take_plus`` set or next bin is 0
``plus_power`` differs and ``record_ready``            ``take_plus`` set
``record_ready`` and ``take_plus``                     ``peak_index`` is 15
``offset_zero`` clear                                  ``remainder``, ``divisor``, ``offset_down``
                                                       equal
``offset_zero`` clear, ``back_step`` 1 to 13           low ``back_step`` - 1 bits of ``fraction``
                                                       equal
``offset_zero`` clear, ``back_step`` 14                ``fraction``, ``scaled_fraction`` equal
=====================================================  =========================================

With these invariants the property is inductive in one step. Yices had not
finished that step after 30 minutes and Z3 took 364 s. Assertions turned
into assumptions one group at a time showed that the whole cost lay in the
``scaled_fraction`` equality, where the solver must show two copies of the
product ``fraction * half_span`` equal from equal but separate fractions.
The product is loaded into ``scaled_fraction`` only at ``back_step`` 13.
While ``offset_zero`` is clear in that step, the mutant copy therefore
reads the reference's ``fraction_product`` instead of its own. The
invariants prove the two fractions equal in exactly those cycles, and the
product is the same function of ``fraction`` and ``half_span`` in both
copies, so no reachable state changes. The substitution is made in the
netlist of the miter and is not an assumption of the solver.

3. Results
==========

The attempts are listed below. Those after the first two, which are
run 7's, ran on the miter of commit 771f8c2 and its forerunners.

=============================================  =======================================  ========
Proof                                          Outcome                                  Time
=============================================  =======================================  ========
Masks, Yices, depth 8 (run 7)                  undecided, induction fails               5 s
Masks, Yices, depth 24 (run 7)                 base case fails on the divider           5 min
No masks, abc pdr                              stopped in frame 5                       20 min
Invariants, Yices                              stopped, still in the first step         30 min
Invariants, Z3                                 proved                                   364 s
Invariants, abc pdr                            stopped, 1 of 10 properties proved       6 min
Invariants, ABC ``scorr`` then ``dprove``      undecided                                72 s
Invariants and product substitution, Yices     proved                                   678 s
Invariants and product substitution, Z3        proved (in use)                          5 s
=============================================  =======================================  ========

``make prove-mutants`` now passes in 2 min 3 s, running one proof at a
time, with these verdicts:

.. code-block:: text

   mutant 16           PASS     expected PASS  depth 8
   mutant 21           PASS     expected PASS  depth 8
   mutant 22           PASS     expected PASS  depth 8
   mutant 102          PASS     expected PASS  depth 8
   mutant control      FAIL     expected FAIL  depth 8
   mutant edge_control FAIL     expected FAIL  depth 8
   prove-mutants: PASS

The new control loads ``plus_power`` while ``take_plus`` is clear. It runs
through the same wrapper and invariants and fails in step 5 on the first
invariant, so the target fails if the wrapper drops its assertions. Two
further bad inputs were run once and not kept. With every invariant removed
the induction fails on the miter's own assertion, and with the first
invariant weakened to a next bin of 0 it fails on that invariant. Both end
undecided, which fails the target.

4. Not checked
==============

Sign-off's own mutant check still counts 102 as a survivor, because its
proof gives up after about a minute. This run did not change the draw and
did not rerun that check. The equality of the two products relies on the
product logic being unchanged by the edit, which the edit's single match
in the RTL ensures, and is not proved by the solver. As in run 7, the proof
starts both copies from zeros, treats the gating cell as an ideal enable
and covers the peak interpolator alone, with its inputs free.
