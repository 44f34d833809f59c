.. ==========================================================================
.. 032_floorplan_study.rst: release 1.6 floorplan arrangements compared
.. ==========================================================================

==================================
Run 32: Floorplan Study at 60%
==================================

Run 32 places three macro arrangements on the compact outline without
spares and routes each globally, at 60% starting utilization, with the
flow's layer adjustments (met1 0.45, met2 0.35, met3 and met4 0.10) and the
router's own iterations (``make compact-study``, ``scripts/floorplan_study.tcl``).
Section 15.2 of the Fold Resolver Specification describes the arrangements.
The netlist is release 1.5's, and the placement is the flow's first
placement with scan stitching, hub anchors, port buffers and repair of
slew and capacitance. No timing repair ran before the measurement.

1. Results
==========

The table below gives each arrangement's figures. Overflow is in tracks
against the adjusted capacity, as the router reports it, and the first and
final figures come from the same route.

=====================================  ============  ============  ============
Figure                                 A, rows       B, staggered  C, corridor
=====================================  ============  ============  ============
Overflow, first routes                 21,461        23,840        17,333
Overflow, final                        2,370         2,164         126
Gcell edges over, final                749           1,214         125
Wire length                            3,551,347 um  3,668,600 um  3,378,101 um
Worst setup slack                      -1.116 ns     -3.648 ns     -0.163 ns
Total negative slack                   -12.543 ns    -15.844 ns    -0.453 ns
Header B loop                          1,401 um      811 um        846 um
Snapshot port to compensator           1,633 um      1,575 um      1,370 um
Compensator to farthest lane           1,437 um      906 um        716 um
Density, band 490.7 to 791.8 um        32.9%         39.0%         34.1%
Result path                            2,485 um      2,701 um      2,950 um
=====================================  ============  ============  ============

Release 1.4's routing stage, measured on the same basis (its first global
route after the tree, with the same adjustments and iterations), read 16,629
tracks at its first routes and 33 at the end, and 26 after the repair's
incremental route; every edge over the adjusted capacity had free tracks.

2. Diagnosis
============

A's overflow lies in the gap between snapshots 0 and 1 and under the
keep-out corner. Three of the four lanes were placed in the band behind the
north row, and their nets to the compensator in the middle band cross the
row through its gaps. Its worst path is inside a lane.

B's overflow lies in the gap between header A and snapshot 0 and along the
west edge of snapshot 1, where the traffic of the middle band meets the port
1 nets of snapshots 0 and 1. Its worst path is a snapshot read into the
compensator over 1.6 mm.

C opens a corridor of 155 um between the west and east snapshots from the
south edge to the north edge. Its overflow is a few gcells in the corridor's
neck between snapshots 0 and 1, and its wire length is the shortest. C was
chosen. The header B loop stays within the west band in B and C.

3. Pictures
===========

The congestion maps are ``032_congestion_rows.png``,
``032_congestion_staggered.png`` and ``032_congestion_corridor.png``,
drawn by ``scripts/congestion_map.py`` from each run's congestion report.
