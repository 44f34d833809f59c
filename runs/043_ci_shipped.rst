.. ==========================================================================
.. 043_ci_shipped.rst: CI with the shipped RTL's coverage and mutants
.. ==========================================================================

======================================================
Run 43: CI with the Shipped RTL's Coverage and Mutants
======================================================

Run 43 is CI of release 1.7 (commit a23b245) on a clean clone with an empty
HOME, ``.ci/run`` as committed. It adds a fifth lane for the shipped RTL:
``make compact-function`` (lock, design, bench, coverage and mutants of
release 1.7), the port cases' self-test on release 1.5's RTL, and the reset
order bench with its self-test. Release 1.0's function run moved from the
shared steps into its own lane, and release 1.7's synthesis into the
compact lane. The gate assertion's bench build is split and built at -O1,
which took the port self-test from 9 min 44 s to under 6 min. CI ran beside
the last 30 minutes of run 42's second sign-off (its DRC, LVS and RTL
checks) and a hand-off build, so it was not timed alone.

The table below gives the phases.

=====================================================  =====  ==========
Phase                                                  Steps  Time
=====================================================  =====  ==========
Shared: model check, kit, syntheses, floorplan         12     68 s
Lane release: function, flow through placement          12     763 s
Lane grade: release 1.1 and the 100 MHz grade           10     940 s
Lane lp: releases 1.3 and 1.4 through placement         8      641 s
Lane compact: release 1.5, release 1.7 placement        10     730 s
Lane shipped: release 1.7 function and port checks      4      954 s
Whole run (wall clock)                                  56     1,022 s
=====================================================  =====  ==========

All 56 steps passed in 17 min 2 s, within the 20 minutes that CI aims at.
The shipped lane is now the longest: ``compact-function`` took 603 s
(mutants 26 of 30 and 20 of 20, coverage 99.9% of lines and 99.6% of
branches) and ``compact-port-selftest`` 350 s. The clone with its build
took 3.6 GB of disk.

A second clean clone, of commit 60b9877 (whose later changes are records
and documents), ran CI alone on the machine: 56 of 56 steps passed in
16 min 46 s (1,006 s).
