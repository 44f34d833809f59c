.. ==========================================================================
.. 039_overflow_density.rst: release 1.6, router rounds and placement density
.. ==========================================================================

========================================================
Run 39: Release 1.6, Router Rounds and Placement Density
========================================================

Run 39 made six more attempts at the zero-overflow gate of release 1.6
(Fold Resolver Specification, section 15.2), in scratch copies of commit
57100a7 with the changes given below, each a ``make compact-pnr`` at eight
layout threads from the stage that the change touched. None met the gate
and none was adopted; the layout of run 34 stays the signed-off one. The
changes were not committed.

1. Reading
==========

The global route log of the signed-off layout (run 34) shows the router's
own rounds ending at round 26 of its limit of 50, where every edge over
the adjusted capacity still had free tracks, with 330 tracks over; the
repair on global routes then leaves 380. Two readings were tested:

- that the router stopped its rounds early, so that more rounds would take
  the last tracks off;
- that the overflow follows how closely the placer packs the cells around
  the neck and the mouth of run 36 (target density 0.50 in
  ``flow/settings.tcl``): a denser placement shortens the nets that pass
  through the neck, a sparser one lowers the demand of the cells in each
  gcell.

2. Attempts
===========

Figures are the router's overflow in tracks at the end of its own rounds
in the first global route and at the end of the stage (the gate's figure),
and the flow's worst setup slack in ns after repair on global routes.

=========================================================  ======  =====  ======
Attempt                                                    Rounds  Final  GR
=========================================================  ======  =====  ======
run 34, signed off (density 0.50)                          330     380    +0.049
gi50: round limit of 50 given to the router                330     380    +0.049
gi150: round limit of 150 given to the router              330     380    +0.049
d65: placement density 0.65                                753     812    +0.329
v2d65: density 0.65, snapshot 0 13.8 um west (run 36 v2)   370     406    +0.290
d40: placement density 0.40                                953     937    -0.061
v2d40: density 0.40, snapshot 0 13.8 um west               460     470    +0.100
run 36 v2 (density 0.50, snapshot 0 13.8 um west)          n/a     316    +0.245
=========================================================  ======  =====  ======

- gi50 and gi150 gave the router's round limit explicitly on the first
  global route, which also turns off its early end. Its log still counted
  the rounds against 50 and ended at round 26 with the same figures as run
  34, so the rounds are not what leaves the overflow.
- d65 and v2d65 set ``place_density`` to 0.65 in ``flow/compact.tcl``, from
  the trial placement on; the overflow doubled on run 34's floorplan and
  rose by 28% on v2's.
- d40 and v2d40 set it to 0.40; the overflow rose 2.5 times on run 34's
  floorplan and by 49% on v2's, and setup failed at global route on run
  34's floorplan.
- The first-route figure of d40 was 14,134 tracks and of v2d40 14,347
  (run 34: 16,071); those of d65 and v2d65 were not kept.

3. Diagnosis
============

The round limit does not bear on the figure, and the placement density of
0.50 is the best of the three tried on both floorplans: packing the cells
closer or spreading them both raised the overflow. Why spreading did was
not measured, since the wire lengths of these attempts were not kept. The
gate stays missed and listed in ``signoff/pending``, with run 36's 316
tracks as the best figure. Detailed routing was not judged in these
attempts.
