.. ==========================================================================
.. 033_compact_layout.rst: release 1.6 layout attempts
.. ==========================================================================

=====================================
Run 33: Release 1.6 Layout Attempts
=====================================

Run 33 is the layout of the chosen arrangement C (``make compact-pnr``)
and its attempts at the spare rule, the tree targets and the overflow
gate, from the first full layout to the one that was signed off (run 34).
Each attempt changed the settings in ``flow/compact.tcl`` or a flow script,
and the figures are the flow's own unless named.

1. Spare groups
===============

The table below gives the spare attempts. Counts are logic cells of the
trial placement nearest the worst group, by the Manhattan distance of the
reach.

==========================================================  ======  ===========  ============================
Attempt                                                     Groups  Worst count  Result
==========================================================  ======  ===========  ============================
a  lattice at 180 um, strips, then splits of the most       107     932          stopped at the group limit
   loaded group
b  the same with a lattice at 360 um and splits first       107     675          stopped at the group limit
c  splits with median moves (flow/spare_density.py)         95      713          density missed
d  cuts into parts of equal count                           95      769          density missed
e  Lloyd rounds weighted by local density, then swaps       95      733          density missed
f  e with row points of the soft-blocked channels left out  106     780          reach 450 um in the south
                                                                                 port 1 channel (191 cells)
g  e with every row point but those of the 30 um channels   107     822          reach 226 um in the 30 um
                                                                                 channels (10 cells)
h  g with no rows in the 30 um channels (signed off)        105     843          see run 34
==========================================================  ======  ===========  ============================

The spare area limit of 3.5% allows 107 groups of 126.4 um2. The strip
groups that bring every row point within reach, the port 1 channels along
the die edges among them, take 29 to 32 of those, which leaves too few for
the density cap of 650 cells. The worst group on the final layout is
counted in run 34.

2. Clock tree
=============

The table below gives the tree attempts at the tree stage, with the
latest branch before padding on placement parasitics and the branches'
mean arrivals after padding on global-route parasitics.

================================================  ====  ===========  =============  ==========================
Attempt                                           Pads  Latest, ns   Routed, ns     Result
================================================  ====  ===========  =============  ==========================
t1 release 1.4's tree on the compact floorplan    425   5.145        6.4 to 6.6     list writer gate enable
                                                                                    -1.35 ns after routing
t2 t1 balanced again on global routes             650   5.19         6.1 to 6.6     more pads
t3 t2 with the upper levels on met3 and met4      593   5.19         6.1 to 6.5     overflow 497, setup
                                                                                    -1.74 ns; dropped
t4 t2 with the interpolator and result output     971   5.95         n/a            setup -1.93 ns at
   held in regions by the east pins                                                 placement; dropped
t5 t2 with shared pads ahead of the unit gates    430   5.19         6.0 to 6.4     gate enables met
t6 t5 with the spares of attempt h (signed off)   390   5.06         5.7 to 5.9     mean 5.522 ns, skew
                                                                                    0.309 ns extracted
================================================  ====  ===========  =============  ==========================

The latest branch is the compensator's output bank: 305 registers that the
placer spreads over 800 um between the compensator and the result output,
reached through five levels of ``clkbuf_8``. Every other branch is padded
up to it.

3. Overflow
===========

The router's final overflow on the full layout, with spares, tree and
repair, came out at 194 tracks (first full layout), 471 and 504 with the
corridor widened to 175 um, 1,132 with the corridor's neck and the area
behind snapshot 1 kept free of placement (the lanes then crowded the band
between snapshots 3 and 1), 1,349 with t5, and 380 on the signed-off layout
(16,071 at its first routes). Every edge over the adjusted capacity had
free tracks, and detailed routing ended with no violation each time.

4. Other repairs
================

The first sign-off of t5 found six pins over the 1.0 ns slew limit at ss
(up to 1.327 ns on ``load_slew11772/A``), and its own checks found ten
repair buffers in the 30 um macro-side channels up to 226 um from a spare
group. The detailed route stage now repairs slew on the extracted wires,
read back as SPEF at the slow corner (4 violations at its 20% margin, 5
buffers, 9 nets routed again), and the compact floorplan has no rows in
those channels. The first form of the repair ran on placement estimates,
because the extraction alone did not reach timing.
