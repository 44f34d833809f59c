.. ==========================================================================
.. 009_release.rst: release 1.0 from a clean checkout
.. ==========================================================================

==================================
Run 9: Release 1.0
==================================

Run 9 is release 1.0, made at commit a01d541 from a clean checkout with an
empty build folder. The commit differs from run 8's only in documents and
records, so the layout is the same. Three commands were run in order:

- ``make signoff``, which built the approved kit view, synthesis, equivalence
  and the layout to GDS, ran the project's own checks on the routed layout
  and then the whole sign-off in both modes.
- ``make handoff``, which collected the hand-off views and ran their checks.
- ``signoff run signoff/fold_resolver.toml --release``.

1. Result
=========

Both the whole sign-off of ``make signoff`` and the release run gave
``SIGNOFF PASS`` with 30 checks passed and frozen,
rebuilt, levels and faults not applicable. The ``record`` check passed on
all 17 items, so every main figure lies within 2% of the figures recorded in
run 8, and they are in fact equal. The release run's report marks it as a
release with nothing open. Its lines are below, and all lines of both runs
are in ``009_signoff.txt``.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 132 s
   PASS  drc          3 of 3 items passed, 1400 s
   PASS  lvs          11 of 11 items passed, 911 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fold_resolver: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed on the same layout: nine scan chains shift
(eight of 730 flops on ``core_clk``, one of 67 on ``reg_clk``), the clock
check passes at three corners and the floorplan check passes 21 of 21.
``make handoff`` passed the abstract read-back (6 of 6) and the port check
(12 of 12 in each mode and corner). The netlists, abstract, Liberty views and
SDC files are byte for byte those of run 8's build. The GDS differs only in
its header, which holds the time of writing.

2. Figures
==========

The figures are those of run 8 (see its record): setup +1.435 ns worst
(shift, ss) and +1.831 ns in func at ss, hold +0.126 ns at ff, core_clk
insertion 4.15 ns at ss with 0.18 ns skew at placement, IR drop 0.35%, power
87.4 mW on the workload (estimate), 42,125 synthesized cells, DRC 0, LVS
clean, antennas clean, outline goal met.

3. Not checked
==============

The faults check is not applicable because the configuration lists no
project fault. The points left open in run 8 (the ``rtl`` check's 500
compare points on random cycles and the four surviving mutants) stand.
