.. ==========================================================================
.. 040_release.rst: all seven levels with two sign-off lanes
.. ==========================================================================

==============================================
Run 40: Seven Levels with Two Sign-off Lanes
==============================================

Run 40 ran ``make signoff SIGNOFF_FLAGS=--release`` once, whole, from a
clean checkout of commit 21626ef beside the lock, with an empty build
folder that is a link to a cache folder and an empty HOME, then ``make
handoff-selftest`` in the same checkout. Commit 21626ef changes two things
against release 1.6's commit 5350d44, and no layout script or setting:

- ``make signoff`` runs the seven whole sign-offs in two lanes side by
  side, each level's own checks ahead of its sign-off: lane a holds
  releases 1.0 and 1.1, the 100 MHz grade and release 1.3; lane b holds
  releases 1.6, 1.5 and 1.4. Run 37 had measured two sign-offs side by side
  at a peak of 40.9 GB of the machine's 47 GB, and three side by side had
  run out of memory, so there are two lanes. The levels were split by the
  times of run 37 (about 217 and 175 minutes).
- ``views-only``, which the hand-off uses for every layout, hangs the views
  on the content of the final database alone. Before, it kept the final
  database with make's ``-o`` but make still walked the stages behind it,
  and in a scratch copy whose time stamps the copy had cut to whole seconds
  that walk ran release 1.6's stages from the grid to detailed routing
  again, as ``make handoff-selftest`` had in run 37. On the scratch copy the
  walk is gone with the change. Run 37's case was on a fresh build, where
  the trigger could not be made to appear again, so its cause is read, not
  shown.

1. Steps and results
====================

==========================================  ====  =========================================================
Step                                        Lane  Result
==========================================  ====  =========================================================
``make layouts``                            both  all seven layouts, 651 s, 10:33 to 10:44
release 1.0: own checks, sign-off           a     own checks passing; ``SIGNOFF PASS``, 30 checks, 10:44
                                                  to 11:34 (49 min)
release 1.1: ``make eco1-checks``,          a     ``eco1-checks: PASS``; ``SIGNOFF PASS``, 31 checks,
sign-off                                          11:36 to 12:28 (52 min)
100 MHz grade: ``make grade-checks``,       a     ``grade-checks: PASS``; ``SIGNOFF PASS``, 31 checks,
sign-off                                          12:29 to 13:19 (49 min)
release 1.3: ``make lp-checks`` and two     a     all passing; ``SIGNOFF PASS``, 31 checks, 13:25 to 14:09
self-tests, sign-off                              (43 min)
release 1.6: ``make compact-checks``,       b     own checks failing only on the three pending targets
sign-off                                          (mean insertion 5.522 ns and 390 pads at every corner,
                                                  spare density 966); ``SIGNOFF PASS``, 31 checks, 10:51
                                                  to 11:34 (42 min)
release 1.5: ``make eco2-checks``,          b     ``eco2-checks: PASS`` with its self-tests;
sign-off                                          ``SIGNOFF PASS``, 31 checks, 11:58 to 12:46 (48 min)
release 1.4: ``make spare-checks``,         b     both passing; ``SIGNOFF PASS``, 31 checks, 12:50 to
``make spare-check-selftest``, sign-off           13:37 (47 min)
``make handoff-selftest``                   --    ``check-handoff: PASS`` for releases 1.1 to 1.6, release
                                                  1.6's spare list of 1,470 spares, every bad input
                                                  caught, 1,076 s to 14:35, no layout stage run
==========================================  ====  =========================================================

Sign-off times above are those of each sign-off folder's first and last
files. ``make signoff`` ended with exit code 2 after 12,998 s (3 h 37 min;
the lanes 12,347 s), because release 1.6's own checks fail on its pending
targets, as in run 37; every level gave ``SIGNOFF PASS`` with the release
bars, the lock and the record among them, so every recorded figure equals
runs 9, 12, 17, 21, 25, 29 and 34. Lane a ended at 14:09 and lane b at
13:37. One after another, as in run 37, the seven took about six and a half
hours on this machine.

2. Rebuilds
===========

Every DEF and routed netlist of the seven levels came out byte for byte the
same as the build of the signed-off layouts (runs 34 and 37), and every
GDS equal apart from time stamps (``scripts/gds_equal.py``); see
``040_signoff.txt``.

3. Memory
=========

The memory in use on the whole machine, sampled every 20 s from the start
of ``make signoff`` to its end, had a median of 26.7 GB and a peak of 43.5
GB of 47 at 12:54, when lane a ran the 100 MHz grade's sign-off and lane b
release 1.4's own checks; three samples were above 40 GB. Two lanes fit,
with 3.5 GB to spare at the sampled peak; a shorter peak between samples
would not have been seen.

4. CI
=====

After the records of this run were committed (commit 89456b6), CI ran on
a clean clone of that commit with an empty HOME and nothing else running:
``.ci/run`` passed its 50 of 50 steps in 18m46s wall time, and the clone
with its build folder took 3.3 GB of disk. An earlier CI run, on commit 57100a7, had failed in its function
step, where the simulator's build of the bench stopped on a precompiled
header while the machine's disk held 282 MB free.

5. Excerpt
==========

``040_signoff.txt`` holds the lanes' summary lines, the hand-off self-test's
lines and the rebuild comparison, taken from the run's logs by ``grep``.
