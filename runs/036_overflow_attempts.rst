.. ==========================================================================
.. 036_overflow_attempts.rst: release 1.6, further attempts at the overflow gate
.. ==========================================================================

===============================================
Run 36: Release 1.6, Overflow Gate Attempts
===============================================

Run 36 made five more attempts at the zero-overflow gate of release 1.6
(Fold Resolver Specification, section 15.2), each a full ``make
compact-pnr`` at eight layout threads in a scratch copy of commit 5350d44
with the changes given below, beside the first sign-offs of the release
run (run 37). Three ran to GDS and two stopped in placement; none met the
gate, and none was adopted: the layout of run 34 stays the signed-off one.
The changes were not committed.

1. Where the overflow stands
============================

On the signed-off layout (run 34) the router's final overflow of 380
tracks lies in two places, read from its congestion report with
``scripts/congestion_map.py`` and summed over two boxes:

- the neck of the corridor between snapshot 0's east edge (x 1,283.4 um)
  and snapshot 1's west edge (x 1,438.4 um), where the two overlap in y
  (1,054 to 1,208 um); box x 1,260 to 1,440 um, y 1,000 to 1,260 um: 276
  tracks, 269 of them on vertical edges, spread evenly over the neck's 22
  gcell columns, one or two tracks over capacities of 13 to 19;
- the west mouth of the band between snapshots 3 and 1, where the
  corridor's traffic turns east; box x 1,380 to 1,600 um, y 450 to
  820 um: 82 tracks, 76 of them on horizontal edges, on the compensator's
  nets among others.

The neck holds 2,388 placed cells and the area north of snapshot 1
(x 1,283 to 1,892 um, y above 1,208 um) 6,794, among them 463 cells
named in lanes 0 and 2 and 651 buffers of the timing repair.

2. Attempts
===========

The table gives the router's overflow in tracks at its first routes and
at the end of its own iterations, the flow's worst setup slack in ns at
global route and at the end of the flow, and the detailed router's
violations.

=====================================================  ======  =====  ======  ======  ===
Attempt                                                First   Final  GR      End     DRT
=====================================================  ======  =====  ======  ======  ===
run 34, signed off                                     16,071  380    +0.049  +0.070  0
r1 routability-driven timing placement                 15,891  1,348  -0.156  -0.105  0
v2 snapshot 0 moved 13.8 um west                       20,674  316    +0.245  +0.306  0
v3 v2 with snapshot 1 one SRAM grid step higher        16,631  772    +0.392  +0.400  0
=====================================================  ======  =====  ======  ======  ===

- r1: ``global_placement -incremental -timing_driven -routability_driven
  -routability_use_grt -routability_max_density 0.60`` in place of the
  timing-driven placement, with the flow's layer adjustments set before
  it.
- v2: snapshot 0 at x 586.46 in ``macro_places``, so the channel between
  header A and snapshot 0 narrows from 80 to 66 um and the neck widens from
  155 to 169 um.
- v3: v2 with snapshot 1's top bound at 1,220.99 um, one SRAM grid step
  (6.9 um) higher, for a taller band between snapshots 3 and 1.

The cells placed in the two boxes (fill, taps and decaps left out),
counted in each final DEF:

=====================================================  =====  =====
Attempt                                                Neck   Mouth
=====================================================  =====  =====
run 34, signed off                                     2,388  3,246
r1                                                     2,077  3,346
v2                                                     2,565  3,460
v3                                                     2,626  3,843
=====================================================  =====  =====

- r1: the neck held 1,083 tracks of overflow and the mouth 253, with fewer
  cells in the neck than run 34. Setup failed at global route.
- v2: the neck's overflow fell from 276 to 112 tracks, as its width grew
  by 9%, but the mouth's rose from 82 to 194 tracks, with 7% more cells
  there (``036_congestion_neck.png``).
- v3: the neck held 98 tracks, but the mouth 641, with 18% more cells
  there than run 34.

Two more attempts, v4 (v2 with the mouth's box capped at a placement
density of 35%) and v5 (v4 with the neck's box capped at 40%), put
``create_blockage -max_density`` boxes into the floorplan stage, aimed at
the mouth's crowding in v2 and v3 (7% and 18% more cells in the box than
in run 34). Both stopped in the trial placement's
check: 940 tap cells lie under the capped boxes, and the detailed placer
fails them (DPL-0004, DPL-9532), while a soft blockage, which the taps
pass, drops the cap. They gave no figures.

3. Diagnosis
============

The neck and the mouth trade the overflow between them: with more room at
the neck (v2, v3), the placer put more cells at the mouth, and the mouth
crowded; routability-driven placement (r1) took cells out of the neck, and
the neck's overflow still rose fourfold. The best figure is v2's 316
tracks (signed-off layout: 380). The gate stays missed and listed in
``signoff/pending``; every attempt's detailed routing ended with no
violation, as before. By this reading, a floorplan with room at both
places needs a wider corridor and a taller band at once, which the locked
outline of 3,335,000 to 3,343,000 um2 does not leave at 60% starting
utilization; that was not tried.
