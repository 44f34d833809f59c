.. ==========================================================================
.. 030_release.rst: release 1.5 from a clean checkout
.. ==========================================================================

===========================
Run 30: Release 1.5
===========================

Run 30 built and signed off all six levels from a clean checkout of commit
8e07d17, with an empty build folder that is a link to a cache folder, in a
checkout beside the lock so that the release bars could be judged. The steps
and their results are given below.

=============================================  ================================================
Step                                           Result
=============================================  ================================================
``make signoff SIGNOFF_FLAGS=--release``       release 1.0, the release 1.1 ECO, the 100 MHz
                                               grade, releases 1.3, 1.4 and 1.5 rebuilt,
                                               ``SIGNOFF PASS`` with nothing open at each level
                                               (30, 31, 31, 31, 31 and 31 checks
                                               passed, the lock and the record among them),
                                               every own check and self-test passing,
                                               186 minutes
``make handoff-selftest``                      views of releases 1.1 to 1.5 built and checked
                                               (``check-handoff: PASS`` at each, release 1.5's
                                               abstract equal to release 1.4's, its spare list
                                               with 20 of 1,260 spares used and its mask list
                                               of mcon, met1, via, met2, via2 and met3), every
                                               bad input caught, 10 minutes
=============================================  ================================================

1. Figures
==========

Releases 1.0 to 1.4 came out with their DEF files and routed netlists byte
for byte as in the release 1.4 run (run 26), and release 1.5's as in run 29,
with the same spare record and net list. Every GDS file is equal to its
earlier build apart from the time stamps (``scripts/gds_equal.py``, 10.7 to
11.0 million records each). The record check passed at each level, so every
recorded figure equals that of runs 9, 12, 17, 21, 25 and 29.

Release 1.5's own checks in ``make signoff`` were those of run 29
(``make eco2-checks``): scan shift, clocks, floorplan, four-state, excluded
cells, counter wrap, gate activity, the spare check from the fix's record
and its self-test, the free spares' reach, the per-layer comparison with
release 1.4's GDS and its self-test, and the collision case self-test.
Excerpts are in ``030_signoff.txt``.

CI ran on a clean clone of the same commit with an empty HOME beside this
run: 43 steps passed in 21m37s. That is over the 20 minutes that CI aims at,
on a machine shared with the release run; release 1.4's CI took 14m26s alone
and 18m10s beside a sign-off, and release 1.5 adds about four minutes of
steps. A run of CI alone was not made.
