.. ==========================================================================
.. 018_release.rst: release 1.2 from a clean checkout
.. ==========================================================================

===========================
Run 18: Release 1.2
===========================

Run 18 built and signed off all three levels from a clean checkout of commit
25e87fc, with an empty build folder that is a link to a cache folder, in a
checkout beside the lock so that the release bars could be judged. The steps
and their results are given below.

=============================================  ================================================
Step                                           Result
=============================================  ================================================
``make signoff SIGNOFF_FLAGS=--release``       release 1.0, the release 1.1 ECO and the 100 MHz
                                               grade rebuilt, ``SIGNOFF PASS`` with nothing open
                                               at each level (30, 31 and 31 checks passed, the
                                               lock and the record among them), every own check
                                               passing, 83 minutes
``make handoff-selftest``                      views of release 1.1 and the grade built and
                                               checked (``check-handoff: PASS`` twice, the
                                               grade's abstract equal to release 1.1's in
                                               outline, pins and keep-out), every bad input
                                               caught, 4 minutes
``make ci`` on a clean clone, empty HOME       28 steps passed in 16 minutes, beside the run
=============================================  ================================================

1. Figures
==========

The three layouts came out with their DEF files and routed netlists byte for
byte as in runs 9, 12 and 16, and their GDS files equal apart from the time
stamps (``scripts/gds_equal.py``). The figures of each ``report.json`` equal
those of runs 9, 12 and 17 except the bench's simulation time, and the record
check passed at each level. The main figures are given below.

=================================  ==============  ==============  ==============
Figure                             Release 1.0     Release 1.1     100 MHz grade
=================================  ==============  ==============  ==============
Release sign-off                   PASS, 30        PASS, 31        PASS, 31
core_clk period, func              12.5 ns         12.5 ns         10.0 ns
Setup slack, ss (ns)               +1.435          +1.352          +0.502
Hold slack, ff (ns)                +0.126          +0.117          +0.131
rtl points on random cycles        500 of 18,171   497 of 18,363   505 of 18,363
Scan shift, chains                 8 x 730 + 67    8 x 738 + 67    8 x 738 + 67
Clock check, floorplan check       pass, 21 of 21  pass, 21 of 21  pass, 21 of 21
Four-state check                   RTL, layout     RTL, netlist,   RTL, netlist,
                                                   layout          layout
Excluded cells                     0               0               0
Hand-off ports against sign-off    not built       0.054 ss,       0.098 ss,
(ns, both modes)                                   0.036 ff        0.038 ff
=================================  ==============  ==============  ==============

The release 1.0 layout's four-state check, which run 14 left to CI, now runs
in ``make signoff`` on its routed netlist and passed. Its own excerpts are in
``018_signoff.txt`` and ``018_own_checks.txt``.

2. Not checked
==============

The typical corner of the views is not compared with sign-off. The release
1.0 hand-off views were not built in this run (``make handoff-1.0``).
