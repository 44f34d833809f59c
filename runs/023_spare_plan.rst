.. ==========================================================================
.. 023_spare_plan.rst: release 1.3 tree and spare lattice measured
.. ==========================================================================

==========================================================
Run 23: Release 1.3's Clock Tree and the Spare Lattice
==========================================================

Run 23 measures, before release 1.4 is designed, why release 1.3's clock tree
is late and padded, and where the spare lattice of the Fold Resolver
Specification, section 13.3, puts its groups on release 1.3's outline and
placement. ``make spare-plan`` reads release 1.3's final layout with
``scripts/clock_branches.tcl``, runs release 1.3's clock tree stage again on
its own placement twice (unpadded, and with the bank gates fed over plain
wires), and measures the spare groups of the spare stage against release
1.3's placed logic cells with ``scripts/spare_reach.py``. Arrivals are at
ss_100C_1v60 with placement parasitics and no derates, as the flow's clock
check reads them, so they run about 0.9 ns below the sign-off figures.

1. The late branch
==================

Release 1.3's tree stage printed the compensator's output bank as the latest
branch before padding, at 5.03 ns. Read from the unpadded tree, the branches
arrive at 2.48 to 3.77 ns, and the bank's row is the latest by 0.26 ns. The
clock check reads the unpadded tree's registers over 3.115 to 4.634 ns, a
skew of 1.519 ns, which the 246 pads close to 0.261 ns at the tree stage.

::

  branch                            cell       place      hub um  bufs above sinks  spread  levels   CLK   GCLK  mean
  u_phase_compensator.u_clock_gate  sdlclkp_4  1353,  812     20   107     0   731  862x745      6  1.201 1.647 3.383
  u_phase_compensator.u_output_gate sdlclkp_2  1450, 1021    286    46     3   305  462x585      4  2.129 2.529 3.751
  u_phase_compensator.u_peak_gate   sdlclkp_2  1000, 1108    643    12     3    34  332x351      3  2.215 2.593 3.482
  u_snapshot0.u_port0_gate          sdlclkp_1   601, 1312   1246     0     3     1      0x0      0  2.357 2.655 2.655

The output bank's 305 flip-flops spread over 462 by 585 um, and its gate
stands at their centroid, 286 um from the hub. Three cells stand between the
hub and the gate: the unit gate, the bank's hub buffer and one buffer that the
tree builder put on the one-sink net from the hub buffer to the gate. The
gate's clock arrives 0.48 ns after the unit gate's output, and the bank's
four-level tree adds 1.22 ns below the gate. The unit's own registers,
behind the unit gate at the hub, are reached 1.74 ns after its output. Every
bank gate is fed through such a one-sink tree, and the banks arrive 0.3 to
0.5 ns after what their spread alone calls for. The latest of them sets the
pad count, 246 buffers.

2. Bank gates fed over a plain wire
===================================

With the bank gates' hub buffers driving the gates over plain wires
(``bank_gate_feed wire``), release 1.3's own placement gave the tree below.

=========================================  =================  =================
Figure at the clock tree stage             Release 1.3        Bank gates on wire
=========================================  =================  =================
Pad buffers                                246                195
Latest branch before padding               output bank 5.03   result output 4.60
core_clk mean insertion, ss                4.801 ns           4.398 ns
core_clk skew with macro pins, ss          0.261 ns           0.235 ns
Worst setup slack, flow estimate           -0.073 ns          +0.085 ns
=========================================  =================  =================

3. Spare lattice on release 1.3's placement
===========================================

The spare stage, run on release 1.3's outline and power grid (the same
floorplan as release 1.4's), gives 90 groups: 61 on the lattice and 29 in the
strips and channels, with 1,260 cells and 11,373.4 um2, 2.93% of the
synthesized cell area. Over release 1.3's 48,319 placed logic cells the
reach is as follows.

::

  spare_reach: 48319 logic cells of build/fold_resolver_100mhz_lp/pnr/final.def, 90 groups
    0-25      1064     100-125  9386
   25-50      3227     125-150 10411
   50-75      5497     150-175 10679
   75-100     7814     175-200   241
  worst cells:
       188.6 um  clkbuf_0_clock_u_header_a_clock at (484.1, 1687.8) from spare_02_10
       185.0 um  output111 at (2454.8, 529.0) from spare_13_03
  spare_reach: PASS worst 188.6 um within 200 um

A square lattice with its first node half a pitch from the core edge left
the core edges up to 255 um from a group and needed 38 added groups at a
170 um pitch. Nodes on the core edges, at 174.7 by 173.8 um, need 29, most of
them in the 64 um strips between the macro rows and the die edges and along
the macro rows, where the lattice rows fall on the macros.
