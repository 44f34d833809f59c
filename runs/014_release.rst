.. ==========================================================================
.. 014_release.rst: release 1.1 from a clean checkout
.. ==========================================================================

=============================
Run 14: Release 1.1
=============================

Run 14 builds and signs off both levels from a clean checkout of commit
369b5cb with an empty build folder, on eight threads a job. It ran in three
steps, one after the other.

1. ``make signoff`` rebuilt the kit view, both syntheses, the release 1.0
   layout and the ECO on it, then ran the own checks and the whole sign-off
   of each level (56 minutes). Both gave SIGNOFF PASS.
2. ``make handoff`` built and checked the views of the ECO layout
   (1 minute 32 seconds): the abstract read back, 20 port slacks of each mode
   and corner positive, and every view within 0.1 ns of the netlist.
3. ``signoff run ... --release`` on both configurations, from a checkout
   beside the lock, so that its lock check ran: SIGNOFF PASS
   with nothing open on both (30 passed at the release 1.0 level, 31 at the
   ECO level, lock and record among them). Their lines are in
   ``014_signoff.txt``, and the own checks of step 1 in ``014_own_checks.txt``.

1. Results
==========

The results of the release run are given below, with the figures against
the runs they repeat.

=================================  ======================  ======================
Item                               Release 1.0 level       Release 1.1 level
=================================  ======================  ======================
Whole sign-off                     SIGNOFF PASS, 29 passed SIGNOFF PASS, 30 passed
Release sign-off                   SIGNOFF PASS, 30 passed SIGNOFF PASS, 31 passed
Layout DEF                         equal to run 9          equal to run 12
Netlists, SPEF                     equal to run 9          equal to run 12
Figures of report.json             equal to run 9          equal to run 12
rtl points on random cycles        500 of 18,171           497 of 18,363
Scan shift, chains                 9 pass (8 x 730 + 67)   9 pass (8 x 738 + 67)
Clock check, floorplan check       pass, 21 of 21          pass, 21 of 21
Four-state check                   not in make signoff     RTL, netlist, layout
Excluded cells                     0                       0
=================================  ======================  ======================

The figures in ``report.json`` differ from those of runs 9 and 12 only in
the bench's simulation time. The GDS files differ from those runs only in
their header time.

2. Not checked
==============

The lock check is not applicable in a checkout that has no lock beside it,
as in step 1, and ran in step 3. Release 1.0's own four-state check runs in
CI on its synthesized netlist, not in ``make signoff``. The typical corner
of the views is not compared with sign-off.
