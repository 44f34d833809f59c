.. ==========================================================================
.. 035_ci_lanes.rst: CI with the levels in lanes side by side
.. ==========================================================================

=====================================
Run 35: CI in Lanes Side by Side
=====================================

Run 35 is CI of release 1.6 (commit 9296e11) on a clean clone with an empty
HOME, ``.ci/run`` as committed. It builds the netlists and the release
floorplan that the levels share one step after another, then runs four
lanes side by side at four layout threads, each with its steps in order. It
ran beside the last 20 minutes of run 34's sign-off, whose DRC, LVS and RTL
checks held three of the 15 cores, so it was not timed alone.

The table below gives the phases.

=========================================================  =====  ==========
Phase                                                      Steps  Time
=========================================================  =====  ==========
Shared: model check, kit, function, syntheses, floorplan   12     411 s
Lane release: release 1.0 through placement and checks     11     270 s
Lane grade: release 1.1 and the 100 MHz grade              10     741 s
Lane lp: releases 1.3 and 1.4 through placement            8      517 s
Lane compact: release 1.5 and release 1.6 through          9      735 s
placement, early run and checks
Whole run (wall clock)                                     50     1,152 s
=========================================================  =====  ==========

All 50 steps passed in 19 min 13 s, within the 20 minutes that CI aims at,
against 36 min 22 s for the 43 steps of release 1.5 run one after another
(run 31). The lanes share the machine: the whole run used 639% of one core
on average. The longest lanes, those of the grade and of release 1.6, each
hold a bench run of about 330 s and two placements.

The placements of CI run at four threads, so they differ from those of the
release layouts, which run at eight; CI judges them on their own checks and
early runs.
