.. ==========================================================================
.. 022_release.rst: release 1.3 from a clean checkout
.. ==========================================================================

===========================
Run 22: Release 1.3
===========================

Run 22 built and signed off all four levels from a clean checkout of commit
4133ec4, with an empty build folder that is a link to a cache folder, in a
checkout beside the lock so that the release bars could be judged. The steps
and their results are given below.

=============================================  ================================================
Step                                           Result
=============================================  ================================================
``make signoff SIGNOFF_FLAGS=--release``       release 1.0, the release 1.1 ECO, the 100 MHz
                                               grade and release 1.3 rebuilt, ``SIGNOFF PASS``
                                               with nothing open at each level (30, 31, 31 and
                                               31 checks passed, the lock and the record among
                                               them), every own check and self-test passing,
                                               122 minutes
``make handoff-selftest``                      views of release 1.1, the grade and release 1.3
                                               built and checked (``check-handoff: PASS`` three
                                               times, the grade's abstract equal to release
                                               1.1's and release 1.3's to release 1.2's in
                                               outline, 204 pin shapes and keep-out), every bad
                                               input caught, 5 minutes
=============================================  ================================================

1. Figures
==========

The four layouts came out with their DEF files and routed netlists byte for
byte as in the working build of runs 18 and 21, and their GDS files equal
apart from the time stamps (``scripts/gds_equal.py``). The record check
passed at each level, so every recorded figure equals that of runs 9, 12, 17
and 21. The main figures are given below.

=================================  ==============  ==============  ==============  ==============
Figure                             Release 1.0     Release 1.1     Release 1.2     Release 1.3
=================================  ==============  ==============  ==============  ==============
Release sign-off                   PASS, 30        PASS, 31        PASS, 31        PASS, 31
core_clk period, func              12.5 ns         12.5 ns         10.0 ns         10.0 ns
Setup slack, ss (ns)               +1.435          +1.352          +0.502          +0.184
Hold slack, ff (ns)                +0.126          +0.117          +0.131          +0.121
Workload power (mW, estimate)      87.40           87.32           102.51          69.33
rtl points on random cycles        500 of 18,171   497 of 18,363   505 of 18,363   505 of 18,375
Scan shift, chains                 8 x 730 + 67    8 x 738 + 67    8 x 738 + 67    8 x 738 + 67
Clock check, floorplan check       pass, 21 of 21  pass, 21 of 21  pass, 21 of 21  pass, 21 of 21
Hand-off ports against sign-off    not built       0.054           0.098           0.097
(ns, both modes)
=================================  ==============  ==============  ==============  ==============

Release 1.3's own checks in ``make signoff`` were the scan shift, the clock
check at three corners with its 0.34 ns skew limit over registers and macro
pins, the floorplan check, four-state outputs on its RTL, netlist and layout
netlist, the excluded-cell count, the counter wrap bench, the gate activity
limits, and the self-tests of the gate assertion and of the activity limits.
Excerpts are in ``022_signoff.txt`` and ``022_own_checks.txt``.

2. Not checked
==============

The typical corner of the views is not compared with sign-off. The release
1.0 hand-off views were not built in this run (``make handoff-1.0``). CI was
not run beside this run; it passed on a clean clone of c983629 with an empty
HOME (35 steps in 17 minutes), and the commits after it change run records,
documents and the sign-off record only.
