.. ==========================================================================
.. 024_spare_layout.rst: first layouts of release 1.4 and its tree
.. ==========================================================================

==============================================
Run 24: First Layouts of the Tape-Out Base
==============================================

Run 24 built release 1.4 with ``make spare-pnr`` on release 1.3's netlist,
outline, pins and macro places: floorplan, power grid, the spare stage
(``flow/spares.tcl``), placement with the spare clocks and the scan chains,
clock tree, routing, antennas, fill and GDS. Every attempt kept the same
spares and placement and changed the clock plan only, so the attempts were
judged at the clock tree stage with the flow's clock check, with the tree
targets of the Fold Resolver Specification, section 13.6 (at most 246 pad
buffers, mean core_clk insertion at ss no later than 4.831 ns, skew at most
0.34 ns). Attempts b to e ran the tree stage on the placed database in
scratch folders, and attempt d's settings are the release's.

1. Spares and chains
====================

The spare stage placed 90 groups, 61 on the lattice and 29 in the strips and
channels (1,260 cells, 11,373.4 um2). After the first placement the spare
flip-flops took the gated clocks of their nearest units, two groups took
``reg_clk``, and the chains came out equal.

::

  spare clocks: 180 flip-flops in 90 groups, 2 groups on reg_clk
  scan chain 0   core_clk scan_in[0]   scan_out[0]     760
  ...
  scan chain 7   core_clk scan_in[7]   scan_out[7]     760
  scan chain 8   reg_clk  scan_in[8]   scan_out[8]      71

2. Tree attempts
================

The bank gates were fed over plain wires in every attempt (run 23). With the
spare flip-flops on their unit's register net (attempt a), the compensator's
branch took 24 groups out to the die edges and came 0.96 ns later than
without them. Each later attempt followed from the latest branch of the one
before it.

=======  ==============================================  ====  =========  =======  ==============================  ========
Attempt  Spare clocks in the plan                        Pads  Mean, ns   Skew,    Latest branch before padding    Worst
                                                                          ns       (ns, tree stage's basis)        setup
=======  ==============================================  ====  =========  =======  ==============================  ========
a        on the unit's register net                      314   5.014      0.303    compensator registers 5.244     -0.084
b        a branch of their own for each unit             353   4.857      0.238    association spares 4.936        -0.717
c        as b, branches built with ``clkbuf_8`` alone    313   4.700      0.278    compensator spares 4.782        -0.501
c1       as c, sinks clustered in pairs                  366   4.874      0.270    compensator spares 4.975        -0.526
c2       as c1, spares near their unit on its net        290   4.647      0.236    compensator spares 4.850        -0.444
c3       as c, spares near their unit on its net         302   4.740      0.311    compensator spares 4.943        -0.583
d        as c3, spare branches north and south of hub    245   4.452      0.305    output bank 4.520               -0.002
e        as d, repeater on bank feeds over 350 um        288   4.668      0.306    association copy gate 4.681     -0.078
=======  ==============================================  ====  =========  =======  ==============================  ========

Figures are those of the flow's clock check at the clock tree stage, at
ss_100C_1v60 with placement estimates and no derates, and the flow's worst
setup slack there, except attempt e, whose mean, skew and slack are those of
its final layout. In attempt b the spare branches, 2 to 48 flip-flops spread
over the die, were built with ``clkbuf_4`` and came 0.45 ns later than the
register branches; with ``clkbuf_8`` alone (c) that fell to about 0.3 ns.
Clustering the pairs added a level (c1). Spares within their unit's sink box
grown by 50 um went back to the unit's register net (c2, c3), which removed
the small early spare branches that each needed 6 to 9 pads. Splitting each
unit's far spares north and south of the hub (d) halved each spare tree's
span, and the spare branches dropped below the register branches. Attempt e
answered review T4 and was not kept.

The clock check was run with the release's limits on attempt c1 and failed
as it must::

  check_clocks: FAIL core_clk mean insertion 4.874 ns is above 4.831 ns
  pads         366 pad buffers in front of core_clk branches
  check_clocks: FAIL 366 pad buffers are above 246

3. Layout of attempt d
======================

The layout went to GDS in 2 minutes 14 seconds after placement. Global
routing ended with 33 tracks over the adjusted capacity on 32 gcell edges,
each with free tracks left (release 1.3: 13), and detailed routing was
clean. The antenna check found 14 nets after routing (release 1.3's flow
needed two rounds too), and the second round of the antenna ECO cleared the
last of them. The flow's worst setup slack at the end was +0.023 ns on its
own extraction. Its own checks (``make spare-checks``) passed.

::

  clock plan: hub at 1349.3,811.3, 3 trunk buffers, 245 pad buffers
  worst slack max 0.023          (finish, flow extraction)
  core_clk    6092    1099     41      18     16     4.310    4.469    4.606    0.296   2.96%
  spare        176 spare flip-flops on core_clk, 4.310 to 4.606 ns, mean 4.458 ns
  spare          4 spare flip-flops on reg_clk, 1.096 to 1.098 ns, mean 1.097 ns
  PASS reach          worst 185.1 um (limit 200) from output111 at (2454.8, 537.2) to group 13_03
  PASS  util           (398931 + 1519579) / (4250231 - 88217) = 46.10% (target 46%)
  PASS  chain_balance  core_clk lengths 760 760 760 760 760 760 760 760, reg_clk 71

4. Releases 1.0 to 1.3
======================

After the shared scripts changed (settings, flow rules, placement, clock
plan), ``make lp-pnr`` and then ``make pnr eco1-pnr grade-pnr`` rebuilt the
four released layouts. Each DEF and routed netlist came out byte for byte as
in the release 1.3 run (run 22), and ``scripts/gds_equal.py`` found each GDS
equal to run 22's apart from time stamps (10.7 to 11.0 million records).
