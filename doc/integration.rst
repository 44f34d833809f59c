.. ==========================================================================
.. integration.rst: notes for chip integration
.. ==========================================================================

==================================
Fold Resolver Integration Notes
==================================

1. Block
========

The fold resolver is delivered to the SoC as one hardened macro,
``fold_resolver``, on sky130hd. It has two asynchronous clocks, ``core_clk``
at 80 MHz and ``reg_clk`` at 25 MHz, a 32-bit detection input on the west
edge, a 64-bit result output on the east edge and the register port and test
pins on the south edge. Ports and protocols are given in the Fold Resolver
Interface (sections 2 to 7).

The figures in these notes come from run 6, which is the layout of run 4's
flow at commit 7f63f07 rebuilt, unless a row names another run. Section 10
lists the figures that change with a new layout.

2. Hand-off views
=================

``make handoff`` builds every view from a clean checkout and places it in
``build/handoff/``. It then reads the abstract back and times the hand-off
netlist, SPEF and SDC (section 6). The views and their generators are listed
below.

===================================  =======================================  ======================================
File                                 Content                                  Generator
===================================  =======================================  ======================================
``fold_resolver.gds``                layout, pins on datatypes 16 and 20      ``flow/finish.tcl``
``fold_resolver.lef``                abstract, keep-out free of obstructions  ``flow/views.tcl``
``fold_resolver.v``                  routed netlist without supply pins       ``flow/finish.tcl``
``fold_resolver_pg.v``               routed netlist with VPWR and VGND        ``flow/finish.tcl``
``fold_resolver_CORNER.spef``        parasitics, one file a corner            ``flow/finish.tcl``
``fold_resolver_CORNER.lib``         timing view, one file a corner           ``flow/views.tcl``
``fold_resolver_CORNER_clocks.rpt``  insertion delay of the view's session    ``flow/views.tcl``
``fold_resolver_func.sdc``           constraints of the functional mode       ``flow/views.tcl``
``fold_resolver_shift.sdc``          constraints of the scan shift mode       ``flow/views.tcl``
``approved_cells.tcl``               approved cell list applied to the kit    copy of ``scripts/approved_cells.tcl``
===================================  =======================================  ======================================

CORNER is ss_100C_1v60 (slow, maximum RC), tt_025C_1v80 (typical, nominal
RC) or ff_n40C_1v95 (fast, minimum RC). Each timing view is written in a
session with that corner alone, because with several corners loaded the fast
view would take the slow clock-to-output delays and hide hold misses. The
views are written from the functional SDC without its set_driving_cell line,
so they take an ideal edge at every input and the SoC's own drivers are timed
through the tables. The SDC files need no file beyond themselves.

3. Outline, keep-out and pins
=============================

The outline is 2,465.645 x 1,761.175 um (1.4:1). A square keep-out of one
eighth of the width (308.205 um) lies at the north-east corner, from
(2,157.440, 1,452.970) um to the corner. It holds no cells, routing or supply
metal, and the abstract obstructs no layer there, so the SoC's process and
temperature monitor can be placed in it. Everywhere else the abstract
obstructs nwell, pwell, li1 and met1 to met5.

Signal pins lie on the die edge, 0.14 x 0.485 um, as listed below.

=========  ======  =====================================  ==============================
Edge       Layer   Ports                                  Span (um)
=========  ======  =====================================  ==============================
West       met3    ``core_clk``, ``core_rst_n``,          y 511.7 to 772.8
                   ``s_det_*`` (36)
East       met3    ``m_res_*`` (67)                       y 530.7 to 665.4
South      met2    ``reg_clk``, ``reg_rst_n``, ``cfg_*``  x 2,117.2 to 2,444.7
                   (75), ``test_mode``, ``scan_*`` (19)
=========  ======  =====================================  ==============================

Signals inside the block use met1 to met4. The SoC can route over the block
on no layer and over the keep-out on every layer.

4. Power
========

VPWR and VGND are the block's met5 straps, 3.2 um wide, running east to west
at a pitch of 55.2 um for each net. They are given below by the centre of the
first and the last strap.

=====  ======  =====================  ==========================================
Net    Straps  Centres, y (um)        Ends
=====  ======  =====================  ==========================================
VPWR   32      24.68 to 1,735.88      26 reach both edges, 6 end at x 2,155.84
VGND   31      52.28 to 1,708.28      26 reach both edges, 5 end at x 2,155.84
=====  ======  =====================  ==========================================

The SoC feeds the straps at their ends, at x 1.6 um on the west edge and at
x 2,464.045 um on the east edge. Straps that end under the keep-out are fed
from the west alone. The grid was judged with exactly these feed points and
ideal supplies there.

The static drop inside the block is 0.35% of the supply (6.3 mV) on the worst
rail, against the block's own limit of 3% (run 4, an estimate with 4 mW for
each SRAM macro). The SoC's drop to the feed points adds to it, so the block's
share of each rail's budget is 0.35%, and the SoC's grid has the rest of the
chip budget up to the feed points.

5. Clocks
=========

``core_clk`` runs at 12.5 ns in the functional mode and 40 ns in scan shift,
and ``reg_clk`` at 40 ns in both. They are asynchronous, and the block
bounds every crossing internally. The insertion delay per corner is given
below, read in each timing view's own session with an ideal edge at the clock
port. The mean is taken over the rising-edge flip-flops and is the reference
of the port budgets. Minimum, maximum and skew are over every sink, the SRAM
clock pins included, with the 5% early and late derates.

==============  ==========  ==========  ==============  ==========  =========================
Corner          Clock       Mean (ns)   Min, max (ns)   Skew (ns)   View min, max path (ns)
==============  ==========  ==========  ==============  ==========  =========================
ss_100C_1v60    core_clk    5.521       5.184, 6.518    1.333       5.457, 6.207
ss_100C_1v60    reg_clk     0.630       0.593, 0.667    0.075       0.624, 0.636
tt_025C_1v80    core_clk    2.953       2.768, 3.492    0.724       2.914, 3.326
tt_025C_1v80    reg_clk     0.350       0.328, 0.370    0.042       0.345, 0.353
ff_n40C_1v95    core_clk    1.920       1.800, 2.262    0.462       1.894, 2.154
ff_n40C_1v95    reg_clk     0.235       0.221, 0.249    0.029       0.232, 0.237
==============  ==========  ==========  ==============  ==========  =========================

The last column is the view's min_clock_tree_path and max_clock_tree_path at
the smallest input slew, which the SoC's timer uses to balance the block. With
the SDC's buf_4 driver on the clock port, sign-off's reference register for
``core_clk`` is clocked at 5.786 ns at ss and 2.051 ns at ff (run 6, sign-off
slack group). The skew
between the registers of the port paths is 0.097 ns (run 4).

6. Port timing
==============

The SoC must meet the budgets below at its side of the ports. They count from
the mean clock arrival at the block's registers, not from the clock port, so
the SDC of each mode names a reference pin: the register clock pin nearest the
mean at every corner, resolved on the routed block with its parasitics.

===============================  ======================  ==============  ===========
Ports                            Budget outside          Clock           Modes
===============================  ======================  ==============  ===========
``s_det_*`` inputs,              5.0 ns of 12.5 ns       core_clk        func
``m_res_tready``
``m_res_*`` outputs,             6.25 ns of 12.5 ns      core_clk        func
``s_det_tready``
``cfg_*``, both ways             18 ns of 40 ns          reg_clk         func, shift
``scan_*``, both ways            18 ns of 40 ns          chain's clock   shift
===============================  ======================  ==============  ===========

The minimum delay of every port is 0 ns. The reference pins of run 6 are
``u_phase_compensator.product_low[2]$_DFFE_PP0P_/CLK`` for ``core_clk`` and
``u_register_port.held_wdata[10]$_DFFE_PP0P_/CLK`` for ``reg_clk``. A flat
timing run at the SoC must prefix them with the block's instance path.

Timed with the hand-off netlist, SPEF and SDC in OpenROAD's timer, every port
has positive setup and hold slack at ss and ff in both modes. The worst are
1.609 ns of setup (``m_res_tready`` at ss) and 0.152 ns of hold (``cfg_wdata``
at ff), and each interface agrees with sign-off within 0.072 ns (run 6).

7. Resets
=========

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted at any
time without a clock. Each is released inside the block through a two-flop
synchronizer on its own clock, so the domain leaves reset two cycles of its
clock after the port rises. The SoC therefore needs no timing relation between
a reset and either clock. Either domain can be reset alone, with the effects given in the Fold Resolver Interface (section 7).
No port accepts a transfer while the logic behind it is in reset.

8. Scan test
============

Every flip-flop is a scan flip-flop, and the clock gates open while
``scan_en`` is high. The test is run with ``test_mode`` held at 1 for its
whole length, which routes the reset ports straight to the flip-flops and
bypasses the synchronizers. ``scan_en`` at 1 shifts and at 0 captures. Shift
runs with both clocks at 40 ns (25 MHz), and capture uses the functional
timing. The chains are listed below.

==============  ==========  ================================  ======
Chains          Clock       Ports                             Length
==============  ==========  ================================  ======
0 to 3, 5 to 7  core_clk    ``scan_in[n]``, ``scan_out[n]``   730
4               core_clk    ``scan_in[4]``, ``scan_out[4]``   729
8               reg_clk     ``scan_in[8]``, ``scan_out[8]``   67
==============  ==========  ================================  ======

Outputs change on the rising edge of the chain's clock. The chain on
``reg_clk`` must be shifted with that clock, and the eight others with
``core_clk``. The longest chain needs 730 shift cycles for a full load.

9. Estimates
============

The SRAM macros have a typical Liberty view only, which every corner reuses
with a 10% derate in place of 5%. The figures below rest on it and are
estimates.

- Timing of every path into or out of an SRAM macro, in the sign-off runs and
  in the block's timing views.
- Power, 86.4 mW on the workload (run 4).
- IR drop, with 4 mW assumed for each macro (section 4).

10. Open items
==============

The clock plan is being revised. Once a new layout is built, ``make handoff``
rewrites every view, and the figures below must be taken again from the new
files.

- The clock table of section 5, from ``fold_resolver_CORNER_clocks.rpt`` and
  the clock pins of each timing view.
- The reference pins of section 6, from the two SDC files, and the slacks
  there, from the port check that ``make handoff`` prints.
- The sign-off clock means and port skew of section 5, and the IR drop of
  section 4, from a new sign-off run.
- The chain lengths of section 8, if the stitching changes.

The outline, keep-out, pin edges and supply straps are fixed by the frozen
floorplan and do not change with the clock plan.

The timing views cover the functional mode, in which ``test_mode`` and
``scan_en`` are held at 0, so they give the scan pins no arcs. Shift timing at
the SoC needs the netlist, SPEF and shift SDC of the block. The views leave out
the block's crossing bounds between its own two clocks, which lie inside it.
Run 6 reran the sign-off slack group on the rebuilt layout (PASS) but not the
whole sign-off.
