.. ==========================================================================
.. 020_macro_gate_trial.rst: release 1.3 trial with SRAM port gates only
.. ==========================================================================

================================================
Run 20: Release 1.3 Trial with Port Gates Only
================================================

Run 20 is a trial layout of release 1.3 with the clock gates on the twelve
SRAM ports and none on the register banks. It was made before the review of
the Fold Resolver Specification, section 12, to try the changed clock plan
and hub anchors on a real layout and to measure what the port gates alone
recover. The RTL and scripts of the trial were not committed, so the run has
no commit.

1. What was run
===============

The trial level was synthesized and laid out to GDS with the release 1.2
pins and the clock plan of the specification's section 12.5, and only the
power check of sign-off was run on it (``--only power``, output
``build/signoff/lp_try1``). The figures are given below.

=================================  ======================  ======================
Figure                             Release 1.2 (run 17)    Trial (run 20)
=================================  ======================  ======================
Setup slack, ss (ns)               +0.502 (sign-off)       +0.152 (flow)
Hold slack, ff (ns)                +0.131 (sign-off)       +0.136 (flow)
Pad buffers of the clock plan      100                     100
Clock hub (um)                     1,307.2, 818.8          1,325.3, 814.4
Power, workload (mW, estimate)     102.51                  73.78
=================================  ======================  ======================

Release 1.2's slacks are sign-off's and the trial's the flow's own, and the
hub of release 1.2 is the register centroid of run 16. The power check
passed its four items. The run ended with ``SIGNOFF FAIL`` all the same,
because the goals group ran as well and found only the power figure, so the
goals on pair cycles, die area and period had nothing to judge:

::

  PASS  power        4 of 4 items passed, 172 s
  ERROR goals        1 of 4 items passed, 0 s
          error bench_pair_cycles: this run measured no figure bench_pair_cycles; ...
  figures: power_mw=73.781

2. Decision
===========

The port gates alone take 102.51 - 73.78 = 28.7 mW off the workload power
(estimate, runs 17 and 20), close to the 28.33 mW that run 19 estimated from
the selects. That leaves 73.78 mW against the target of 75.0 mW, a margin of
about 1.2 mW, which any later change to the tree or the enables could use
up. The bank gates of section 12.3 therefore stay in the release, as P1 of
the Fold Resolver Plan Review (section 6) requires, and run 21 adds them to
the port gates of the trial.

3. Overwritten layout folder
============================

During the trial the layout folder was overwritten once by a check run that
was started without the level's variables and so rebuilt the folder with the
release settings. This was found from the flow log, and the folder was
rebuilt with the trial's settings before the power run above. A first power
run, which had started on the overwritten folder, was stopped and its output
discarded.

4. Not run
==========

No sign-off group other than power (and the goals it triggered) was run on
the trial, so its slacks are the flow's own estimates, and DRC, LVS,
antennas, IR drop, mutants and the frozen table were not checked. The goal
verdict on the power figure with every other figure present was left to
run 21.
