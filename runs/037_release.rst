.. ==========================================================================
.. 037_release.rst: release 1.6 from clean checkouts
.. ==========================================================================

===========================
Run 37: Release 1.6
===========================

Run 37 built and signed off all seven levels with the release bars
(``--release``) from clean checkouts of commit 5350d44, each with an empty
build folder that is a link to a cache folder, beside the lock so that the
release bars could be judged, with an empty HOME. It ran in two lanes:

- Lane 1, ``make signoff SIGNOFF_FLAGS=--release`` in the first checkout
  from 03:34: ``make layouts`` (667 s), then release 1.0's own checks and
  sign-off, and each later level's own checks and sign-off in turn. Once
  the sign-offs had been seen to take 50 to 55 minutes each, about six
  hours for the seven, the run was stopped at 08:16, after release 1.4's
  sign-off.
- Lane 2, from 05:29 in a second clean checkout of the same commit: ``make
  layouts`` (882 s, beside lane 1's sign-off), then the steps that ``make
  signoff`` runs for the last two levels, each as written there: ``make
  compact-checks`` and ``signoff run signoff/fold_resolver_compact.toml
  --release``, ``make eco2-checks`` and ``signoff run
  signoff/fold_resolver_100mhz_eco2.toml --release``, then ``make
  handoff-selftest``.

The steps and their results are given below.

=============================================  ======  ================================================
Step                                           Lane    Result
=============================================  ======  ================================================
``make layouts``                               1, 2    all seven layouts, 667 s (lane 1) and 882 s
                                                       (lane 2, beside lane 1's first sign-off)
release 1.0: own checks, sign-off              1       own checks passing, ``SIGNOFF PASS`` with 30
                                                       checks, 03:46 to 04:36
release 1.1: ``make eco1-checks``, sign-off    1       ``eco1-checks: PASS``, ``SIGNOFF PASS`` with 31
                                                       checks, to 05:31
100 MHz grade: ``make grade-checks``,          1       ``grade-checks: PASS``, ``SIGNOFF PASS`` with 31
sign-off                                               checks, to 06:26
release 1.3: ``make lp-checks`` and the two    1       all passing, ``SIGNOFF PASS`` with 31 checks,
self-tests, sign-off                                   to 07:23
release 1.4: ``make spare-checks``,            1       ``spare-checks: PASS``,
                                                       ``spare-check-selftest: PASS``, ``SIGNOFF PASS``
                                                       with 31 checks, to 08:16
``make spare-check-selftest``, sign-off
release 1.6: ``make compact-checks``,          2       own checks failing only on the three pending
sign-off                                               targets (473 s); ``SIGNOFF PASS`` with 31
                                                       checks, the record among them, 2,544 s, to 06:34
release 1.5: ``make eco2-checks``, sign-off    2       ``eco2-checks: PASS`` with its self-tests
                                                       (1,199 s); ``SIGNOFF PASS`` with 31 checks,
                                                       3,102 s, to 07:46
``make handoff-selftest``                      2       views of releases 1.1 to 1.6 built and checked
                                                       (``check-handoff: PASS`` at each, release 1.6's
                                                       spare list of 1,470 spares), every bad input
                                                       caught, 1,284 s; the compact layout's stages
                                                       from the grid to global routing were run
                                                       again on the way, with the final DEF
                                                       unchanged
=============================================  ======  ================================================

Every level passed the release bars: nothing open at sign-off, the lock
and the record check passing. The project's own pending rows of release 1.6 are not
sign-off items.

1. Figures
==========

Both checkouts built every layout with its DEF and routed netlist byte for
byte as the build of the signed-off layouts (runs 26, 30 and 34), and every
GDS equal apart from time stamps (``scripts/gds_equal.py``, lane 1's seven
files against the earlier build, 10.0 to 11.0 million records each). The
record check passed at each level, so every recorded figure equals that of
runs 9, 12, 17, 21, 25, 29 and 34.

Release 1.6's own checks (``make compact-checks``) passed scan shift
through all nine chains, four-state outputs, the floorplan check (21 of
21), excluded cells, counter wrap, gate activity and the spare check's
self-test, and failed, as in run 34, on the three targets that stand in
``signoff/pending``: the tree's mean insertion (5.522 ns against 4.40) and
pads (390 against 200) at all three corners, and the spare density (33
groups over 650 cells, the largest 966). ``make signoff`` therefore ends
with a failed own check for release 1.6, while its sign-off passes.

2. Schedule and memory
======================

Each whole sign-off took 42 to 57 minutes on this machine, its DRC decks
alone 49 to 54 (2,937 to 3,220 s), against about 30 in run 30. Seven one
after another, with ``make layouts`` and the own checks, would take about
six and a half hours; the two lanes took 4 hours 42 minutes (03:34 to 08:16) from the first command
to the last sign-off.

The used memory of the whole machine (MemTotal less MemAvailable), sampled
every 20 s through the run, was 12.5 to 15.1 GB with one sign-off running,
and peaked at 40.9 GB with two sign-offs and release 1.5's own checks side
by side (07:00), of the 47 GB. A sign-off kept one to three of the 15
cores busy outside its layout-reading steps. Two whole sign-offs side by
side therefore fit on this machine, with about 6 GB to spare at the
measured peak; three did not (README, section on release 1.6: the kernel
stopped two of three). ``make signoff`` still runs them one after
another; the second lane ran outside it, as listed above.

Excerpts are in ``037_signoff.txt``.
