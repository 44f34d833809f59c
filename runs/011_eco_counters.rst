.. ==========================================================================
.. 011_eco_counters.rst: release 1.1 counter ECO on the routed layout
.. ==========================================================================

==========================================
Run 11: Counter ECO on the Release Layout
==========================================

Run 11 puts AMBIGUOUS_COUNT and EDGE_COUNT into the routed release 1.0
database (``build/pnr/final.odb`` of commit a01d541's flow) by a scripted
ECO, and judges each attempt with sign-off groups on the ECO layout. The
attempts ran at commits 20df6d9 to a86cadd. Each took about two minutes from
the release database to the GDS, and the release layout was left untouched:
its stages, rebuilt once on the way, gave the release DEF and netlist byte
for byte.

1. Netlist
==========

The patched RTL built without the release choices came out at 42,657 cells,
with 221 fewer full adders and other sums rebuilt, so the rest of the netlist
would not have matched the layout. Built again with the operator choices of
the release run (which must first give the release netlist byte for byte),
243 of 246 operators follow the release build, and the netlist has 43,048
cells. The register records of the two builds differ by exactly the 64 new
counter bits. Their fan-in cones hold 207 cells, whose leaves are registers
that the release layout has (``result_valid``, ``result_quality[1]`` and
``[3]``, ``pair_active``, ``results_left``, ``entry_valid[3]``). Sign-off's
equivalence check proved the ECO layout equal to this netlist in every
attempt after the naming fix below.

2. Attempts
===========

The attempts and what failed in each are listed below. Slack and skew are
sign-off's, at ss for setup and skew and at ff for hold.

=======  =========  =====  ======================================================  ==================================================
Attempt  Commit     Added  Change                                                  Sign-off result
=======  =========  =====  ======================================================  ==================================================
1        20df6d9    442    new flops on the released leaves, four a leaf           clock slew 246 ps at tt on 196 pins (limit 150),
                                                                                   two new D pins 1.057 ns (limit 1)
2        (dropped)  n/a    repair_design at twice the slew margin                  buffered 399 released nets, so it was not kept
3        e574b67    459    own leaves from snake groups, released nets             ECO netlist unreadable: a leaf cell and its net
                           untouchable                                             shared a name; released buffer at fanout 37,
                                                                                   released driver 2.76 ns into a new AND-OR cell
4        34ed749    524    names apart, reset and scan enable buffered a group,    clock slew 208 ps at tt on 24 pins, skew 0.358 ns
                           touched released nets repairable
5        a86cadd    514    ten leaves clustered by legal place (k-means)           clocks, electrical, slack, frozen, equiv pass
=======  =========  =====  ======================================================  ==================================================

The clock slew had one cause in attempts 1 and 4. The counters' neighbourhood
is full, so the legalizer spreads the new flops over up to 130 um, and a leaf
cut from groups of start places drives flops that end far apart. Clustering
the legal places gives each leaf a compact set. The slew on released nets in
attempt 3 came from new cells that landed far from the released driver of a
net that now reaches them. Those nets are rerouted anyway, so repair may
buffer them, and every other released cell and net stays untouchable.

3. Result
=========

The layout of attempt 5 against the release is given below. The clock
figures are the project's clock check at ss (``make eco1-checks``), the rest
sign-off's.

==============================  ==============  ==============
Figure                          Release 1.0     ECO (run 11)
==============================  ==============  ==============
Setup slack, ss (ns)            +1.435          +1.352
Hold slack, ff (ns)             +0.126          +0.117
core_clk sinks                  5,852           5,916
core_clk insertion, ss (ns)     4.073 to 4.257  4.073 to 4.350
core_clk skew, ss (ns)          0.184           0.277
Sign-off clock skew, ss (ns)    0.212           0.340
Sign-off port skew, ss (ns)     0.100           0.134
Cells added, removed            n/a             514, 0
Cells moved, resized            n/a             0, 0
Scan chains                     8 x 730 + 67    8 x 738 + 67
==============================  ==============  ==============

The new leaves are later than the released ones by up to 0.09 ns, because
each mid-level net of the register file's branch gains up to three leaf
buffers. The skew stays within sign-off's clock checks, and the added
arrival costs the hold margin 9 ps. Balancing the new leaves with pad
buffers, as the clock plan does for whole branches, was not tried.

Not run in these attempts: DRC, LVS, IR drop, power, mutants and the rest of
the whole sign-off, which run 12 covers.
