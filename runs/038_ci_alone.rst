.. ==========================================================================
.. 038_ci_alone.rst: CI of release 1.6 timed alone
.. ==========================================================================

============================
Run 38: CI Timed Alone
============================

Run 38 is CI of release 1.6 (commit 7586a7e, whose build steps are those
of commit 5350d44) on a clean clone with an empty HOME, ``.ci/run`` as
committed, with nothing else running on the machine: it started at 08:27,
after the last sign-off of run 37 had ended.

=========================================  ==========================
Figure                                     Value
=========================================  ==========================
Steps                                      50 passed, 0 failed
Wall time                                  18 min 12 s (1,092 s)
CPU share                                  669% (of 15 cores)
Peak resident memory of one process        2.3 GB
=========================================  ==========================

CI is within the 20 minutes that it aims at when timed alone, against
36 min 22 s for release 1.5's 43 steps one after another (run 31) and
19 min 13 s for these 50 steps beside a sign-off (run 35). The FAIL lines
in its log are the self-tests' bad inputs, each caught.
