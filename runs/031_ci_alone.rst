.. ==========================================================================
.. 031_ci_alone.rst: CI timed alone before release 1.6
.. ==========================================================================

============================
Run 31: CI Timed Alone
============================

Run 31 is CI as it stood at release 1.5 (commit 0c377e8), on a clean clone
with an empty HOME and nothing else running on the machine, before any work
on release 1.6. Its 43 steps ran one after another through ``.ci/run``.

=========================================  ==========================
Figure                                     Value
=========================================  ==========================
Steps                                      43 passed, 0 failed
Wall time                                  36 min 22 s
CPU share                                  306% (of 15 cores)
Peak resident memory of one process        2.3 GB
=========================================  ==========================

The run is far over the 20 minutes that CI aims at. Release 1.5's record
gave 21 min 37 s for the same steps beside a release run on another
machine, so the steps take longer on this machine by themselves. Most of the
time goes to the testbench runs of the function steps and to four
placements, one at a time, while the machine's cores stay mostly idle. The
CI of release 1.6 therefore builds the shared netlists first and then runs
the levels in four lanes side by side (run 35).
