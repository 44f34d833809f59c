.. ==========================================================================
.. 026_release.rst: release 1.4 from a clean checkout
.. ==========================================================================

===========================
Run 26: Release 1.4
===========================

Run 26 built and signed off all five levels from a clean checkout of commit
919dec1, with an empty build folder that is a link to a cache folder, in a
checkout beside the lock so that the release bars could be judged. The steps
and their results are given below.

=============================================  ================================================
Step                                           Result
=============================================  ================================================
``make signoff SIGNOFF_FLAGS=--release``       release 1.0, the release 1.1 ECO, the 100 MHz
                                               grade, release 1.3 and release 1.4 rebuilt,
                                               ``SIGNOFF PASS`` with nothing open at each level
                                               (30, 31, 31, 31 and 31 checks passed, the lock
                                               and the record among them), every own check
                                               and self-test passing, 111 minutes
``make handoff-selftest``                      views of releases 1.1, 1.2, 1.3 and 1.4 built
                                               and checked (``check-handoff: PASS`` at each,
                                               release 1.4's abstract equal to release 1.3's in
                                               outline, 204 pin shapes and keep-out, its spare
                                               list of 1,260 cells written), every bad input
                                               caught, 6 minutes
=============================================  ================================================

1. Figures
==========

The four released layouts came out with their DEF files and routed netlists
byte for byte as in the release 1.3 run (run 22), and release 1.4's as in
run 25. Every GDS file is equal to its earlier build apart from the time
stamps (``scripts/gds_equal.py``, 10.7 to 11.0 million records each). The
record check passed at each level, so every recorded figure equals that of
runs 9, 12, 17, 21 and 25.

Release 1.4's own checks in ``make signoff`` were the scan shift through the
nine chains with the spare flip-flops, the clock check at three corners with
the tree limits (and on extracted wires as a record), the floorplan check,
four-state outputs on its RTL, netlist and layout netlist, the excluded-cell
count, the counter wrap bench, the gate activity limits, the spare check and
its self-test. Excerpts are in ``026_signoff.txt`` and
``026_own_checks.txt``.
