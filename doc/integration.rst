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
pins on the south edge. Ports, protocols and registers are given in the Fold
Resolver Interface (sections 2 to 7). Release 1.1 adds the read-only
registers AMBIGUOUS_COUNT (0x28) and EDGE_COUNT (0x2C), which read zero in
release 1.0 (Interface, section 6). Ports, pins and outline are the same in
both releases. Release 1.2 adds a 100 MHz grade of the same block for the
same slot (section 10), and release 1.3 gates the clocks of that grade
for lower power in the same slot (section 11).

The block as released in 1.1 is the layout of run 12: the release 1.0
layout (run 8, rebuilt in run 9) with the counter ECO of run 11, which adds
514 cells and moves, resizes or removes none. The figures in these notes come
from that layout, its sign-off (run 12) and its hand-off views, unless a
figure names another run. The release 1.0 views can still be built with
``make handoff-1.0``.

2. Hand-off views
=================

``make handoff`` builds every view of the ECO layout from a clean checkout and
places it in ``build/handoff/``. It then reads the abstract back, times the hand-off
netlist, SPEF and SDC (section 6) and compares each timing view with that
netlist. ``make handoff-only PNR_DIR=DIR HANDOFF_DIR=DIR`` does the same for a
layout folder that holds its own ``final.odb``, SPEF, netlists and GDS, such
as an ECO layout, without rebuilding its stages. The views and their
generators are listed below.

===========================================  =======================================  ======================================
File                                         Content                                  Generator
===========================================  =======================================  ======================================
``fold_resolver.gds``                        layout, pins on datatypes 16 and 20      ``flow/finish.tcl``
``fold_resolver.lef``                        abstract, keep-out free of obstructions  ``flow/views.tcl``
``fold_resolver.v``                          routed netlist without supply pins       ``flow/finish.tcl``
``fold_resolver_pg.v``                       routed netlist with VPWR and VGND        ``flow/finish.tcl``
``fold_resolver_CORNER.spef``                parasitics, one file a corner            ``flow/finish.tcl``
``fold_resolver_MODE_CORNER.lib``            timing view, one file a mode and corner  ``flow/views.tcl``
``fold_resolver_MODE_CORNER_clocks.rpt``     insertion delay of the view's session    ``flow/views.tcl``
``fold_resolver_func.sdc``                   constraints of the functional mode       ``flow/views.tcl``
``fold_resolver_shift.sdc``                  constraints of the scan shift mode       ``flow/views.tcl``
``approved_cells.tcl``                       approved cell list applied to the kit    copy of ``scripts/approved_cells.tcl``
===========================================  =======================================  ======================================

MODE is func or shift. CORNER is ss_100C_1v60 (slow, maximum RC),
tt_025C_1v80 (typical, nominal RC) or ff_n40C_1v95 (fast, minimum RC). Each
timing view is written in a session with that corner alone, because with
several corners loaded the fast view would take the slow clock-to-output
delays and hide hold misses. The views are written from the SDC of their mode
without its set_driving_cell line, so they take an ideal edge at every input
and the SoC's own drivers are timed through the tables. The SDC files need no
file beyond themselves.

Both modes give every ``scan_in`` pin a setup and a hold arc and every
``scan_out`` pin a clock-to-output arc, on the clock of its chain (section 8).
The shift views differ in the arcs of ``core_rst_n`` and ``reg_rst_n``, which
reach every flip-flop directly while ``test_mode`` is 1, so the scan chains
are timed at the SoC with the shift views and the shift SDC. ``test_mode``
and ``scan_en`` are held constant in both modes and have no arcs. The delay
arcs of a view (clock to output, clock tree paths) carry no derate, while its
setup and hold arcs do, so the SoC applies its cell derates to the block as to
any cell.

3. Outline, keep-out and pins
=============================

The outline is 2,465.645 x 1,761.175 um (1.4:1). A square keep-out of one
eighth of the width (308.205 um) lies at the north-east corner, from
(2,157.440, 1,452.970) um to the corner. It holds no cells, routing or supply
metal, and the abstract obstructs no layer there, so the SoC's process and
temperature monitor can be placed in it. Everywhere else the abstract
obstructs nwell, pwell, li1 and met1 to met5.

Signal pins lie on the die edge. The met3 pins are 0.3 um wide along the
edge and reach 0.8 um into the block, and the met2 pins are 0.14 um wide and
reach 0.485 um. The pins of run 12, the same as in run 8, are listed below, with each span given
between pin centres.

=========  ======  =====================================  ==============================
Edge       Layer   Ports                                  Span (um)
=========  ======  =====================================  ==============================
West       met3    ``core_clk``, ``core_rst_n``,          y 511.7 to 771.5
                   ``s_det_*`` (36)
East       met3    ``m_res_*`` (67)                       y 522.6 to 653.1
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
rail, against the block's own limit of 3% (run 12, an estimate with 4 mW for
each SRAM macro). The SoC's drop to the feed points adds to it, so the block's
share of each rail's budget is 0.35%, and the SoC's grid has the rest of the
chip budget up to the feed points.

5. Clocks
=========

``core_clk`` runs at 12.5 ns in the functional mode and 40 ns in scan shift,
and ``reg_clk`` at 40 ns in both. They are asynchronous, and the block
bounds every crossing internally. The ``core_clk`` tree follows the clock plan
of the Fold Resolver Specification (section 6.1). Three trunk buffers carry
the clock from the west pin to a hub at the register centroid, where the
eleven clock gates stand, and padded branches below the hub reach the
registers and the SRAM clock pins.

The insertion delay per corner is given below, read in each timing view's own
session with an ideal edge at the clock port (layout of run 12). The mean is
taken over the rising-edge flip-flops and is the reference of the port
budgets. Minimum, maximum and skew are over every sink, the SRAM clock pins
included, with the 5% early and late derates.

==============  ==========  ==========  ==============  ==========  =========================
Corner          Clock       Mean (ns)   Min, max (ns)   Skew (ns)   View min, max path (ns)
==============  ==========  ==========  ==============  ==========  =========================
ss_100C_1v60    core_clk    4.073       3.758, 4.577    0.818       3.956, 4.359
ss_100C_1v60    reg_clk     0.618       0.580, 0.654    0.073       0.611, 0.622
tt_025C_1v80    core_clk    2.189       2.016, 2.490    0.474       2.122, 2.371
tt_025C_1v80    reg_clk     0.343       0.322, 0.364    0.041       0.339, 0.346
ff_n40C_1v95    core_clk    1.426       1.317, 1.617    0.301       1.386, 1.540
ff_n40C_1v95    reg_clk     0.232       0.217, 0.246    0.028       0.229, 0.234
==============  ==========  ==========  ==============  ==========  =========================

The last column is the view's min_clock_tree_path and max_clock_tree_path at
the smallest input slew, which the SoC's timer uses to balance the block. The
latest ``core_clk`` sink is an SRAM clock pin at every corner, and about half
of the skew in the table is the derates.

Sign-off times the block with the SDC's buf_4 driver on each clock port, so
its arrivals are later than the means above. Its mean arrival at the
registers is given below for run 12.

==============  =============  =============
Corner          core_clk mean  reg_clk mean
                (ns)           (ns)
==============  =============  =============
ss_100C_1v60    4.206          0.959
tt_025C_1v80    2.291          0.530
ff_n40C_1v95    1.498          0.355
==============  =============  =============

The worst port skew, the largest distance of a port register's clock from
that mean, is 0.134 ns at ss (0.100 ns in release 1.0). Over all ``core_clk``
registers, without the SRAM clock pins, sign-off gives 0.340 ns of skew at ss
(0.212 ns in release 1.0). The ECO's 64 flops hang on ten new leaf buffers
one level below the register file's clock gate, which arrive up to 0.09 ns
after the released leaves (run 11).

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

The minimum delay of every port is 0 ns. The reference pins of the layout of
run 12 are ``u_result_output.entry_data[1][1]$_DFFE_PP0P_/CLK`` for
``core_clk`` and ``u_register_port.cfg_rdata[31]$_DFFE_PP0P_/CLK`` for
``reg_clk``, the same in both modes. A flat timing run at the SoC must prefix
them with the block's instance path.

The hand-off netlist, SPEF and SDC were timed in OpenROAD's timer, which is
the one sign-off uses. Every port has positive setup and hold slack at ss and
ff in both modes (layout of run 12). The worst slack of each interface in the
functional mode is given below.

=========  =========  ==============  =============  ==============  =============
Ports      Direction  Setup, ss (ns)  Hold, ss (ns)  Setup, ff (ns)  Hold, ff (ns)
=========  =========  ==============  =============  ==============  =============
s_det      in         2.205           0.895          5.600           0.239
s_det      out        3.452           1.940          5.077           0.596
m_res      in         2.543           0.722          5.634           0.220
m_res      out        3.738           1.292          5.191           0.394
cfg        in         15.991          2.364          19.288          0.158
cfg        out        16.179          2.590          19.363          0.174
=========  =========  ==============  =============  ==============  =============

The worst are 2.205 ns of setup (``s_det_tvalid`` at ss) and 0.158 ns of hold
(``cfg_wdata[1]`` at ff). In the shift mode the scan ports have 15.858 ns or
more of setup (``scan_out[8]`` at ss) and 0.158 ns or more of hold
(``scan_in[8]`` at ff), and the stream ports 29.7 ns or more of setup. Every
figure of both modes agrees with the sign-off timing of run 12 within
0.054 ns at ss and 0.036 ns at ff (``runs/012_handoff_ports.txt``, written by
``scripts/handoff_port_table.py``). With the block as one cell, each timing
view gives the worst slack of every interface within 0.1 ns of the netlist
in both modes, which ``make check-handoff`` requires. That comparison counts
each budget from the clock at the block's pin plus the mean insertion of the
view's clocks report, corrected for the slew at that pin with the view's
clock tree paths (run 10). Every port arc of a view, by port edge, check,
clock and clock edge, must also be one that the mode's SDC times in the
netlist, and every such arc must be in the view, so a functional view given
as a shift view fails on the falling-edge arcs of the reset ports.

7. Resets
=========

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted at any
time without a clock. Each is released inside the block through a two-flop
synchronizer on its own clock, so the domain leaves reset two cycles of its
clock after the port rises. For the block itself the SoC therefore needs no
timing relation between a reset and either clock. Either domain can be reset
alone, with the effects given in the Fold Resolver Interface (section 7), and
no port accepts a transfer while the logic behind it is in reset.

The core does not need ``reg_clk``. While it is stopped the core works with
its register values, which are the reset values after a core reset.

From release 1.7 ``core_rst_n`` reaches the ``reg_clk`` domain through one
synchronizer, and the register port's acknowledge state waits for it as well
as for the register port reset, so it never leaves reset ahead of the
request state. In releases 1.0 to 1.6 two synchronizers carry it there, and
when the port's acknowledge state leaves reset one ``reg_clk`` edge ahead of
its request state, a request held or raised in that cycle gets no
``cfg_ack`` until the master drops ``cfg_req``. A master of those releases
should therefore give up an access after a bound (for example 16 ``reg_clk``
cycles) and raise it again.

The result outputs are cleared asynchronously by ``core_rst_n``. The tracker
must take no word on ``m_res_*`` at the ``core_clk`` edge at which
``core_rst_n`` is low or has fallen since the edge before, so the SoC must
bring ``core_rst_n`` to the tracker as well (Fold Resolver Interface,
section 7, and Fold Resolver Plan Review, case N6). A core reset can cut a
packet without a trailer, and the tracker must drop an open packet when it
takes a word with the first bit set (Fold Resolver Interface, section 4).

8. Scan test
============

Every flip-flop is a scan flip-flop, and the clock gates open while
``scan_en`` is high. The test is run with ``test_mode`` held at 1 for its
whole length, which routes the reset ports straight to the flip-flops and
bypasses the synchronizers. ``scan_en`` at 1 shifts and at 0 captures. Shift
runs with both clocks at 40 ns (25 MHz), and capture uses the functional
timing. The chains of run 12 are listed below. The ECO put eight new flops
into each ``core_clk`` chain.

==============  ==========  ================================  ======
Chains          Clock       Ports                             Length
==============  ==========  ================================  ======
0 to 7          core_clk    ``scan_in[n]``, ``scan_out[n]``   738
8               reg_clk     ``scan_in[8]``, ``scan_out[8]``   67
==============  ==========  ================================  ======

Outputs change on the rising edge of the chain's clock. The chain on
``reg_clk`` must be shifted with that clock, and the eight others with
``core_clk``. The longest chain needs 738 shift cycles for a full load.

9. Estimates
============

The SRAM macros have a typical Liberty view only, which every corner reuses
with a 10% derate in place of 5%. The figures below rest on it and are
estimates.

- Timing of every path into or out of an SRAM macro, in the sign-off runs and
  in the block's timing views.
- Power, 87.3 mW on the workload (run 12).
- IR drop, with 4 mW assumed for each macro (section 4).

10. The 100 MHz grade
=====================

Release 1.2 adds a second speed grade of the release 1.1 block for the SoC's
100 MHz variant. It has the release 1.1 function, counters included, and the
same outline, keep-out, pins (shape, edge and order), ports, macros and
supply straps, so it drops into the same slot. Its cells, clock tree and
wiring are built afresh (Fold Resolver Specification, section 11). The
figures below are from the grade's sign-off (run 17) and its hand-off views,
which ``make handoff`` places in ``build/handoff_100mhz/`` beside release
1.1's, with the same file names and checks. The grade's abstract is also
compared with release 1.1's (``scripts/compare_abstract.py``): the outline,
all 204 pin shapes and the 308.2 um keep-out are equal.

What differs from release 1.1 at the SoC is listed below.

===============================  ==========================  ==========================
Item                             Release 1.1                 100 MHz grade
===============================  ==========================  ==========================
``core_clk``, func               12.5 ns (80 MHz)            10.0 ns (100 MHz)
Port budgets outside             5.0 ns in, 6.25 ns out      unchanged, of 10.0 ns
Request crossing bound           12.5 ns                     10.0 ns (inside the block)
Reset and answer bounds          12.5 ns                     12.5 ns
Shift mode                       both clocks at 40 ns        unchanged
Sign-off setup slack, ss         +1.352 ns (shift)           +0.502 ns (func)
Sign-off hold slack, ff          +0.117 ns                   +0.131 ns
core_clk mean arrival, ss        4.206 ns                    3.961 ns
core_clk skew, ss, sign-off      0.340 ns                    0.252 ns
Port skew, ss                    0.134 ns                    0.118 ns
Chains                           8 x 738 + 67                8 x 738 + 67
Power, workload (estimate)       87.3 mW                     102.5 mW
IR drop (estimate)               0.35% (6.3 mV)              0.40% (7.2 mV)
Placed cells                     49,169                      49,481
===============================  ==========================  ==========================

The grade's ``core_clk`` tree follows the release plan: a trunk from the
west pin to a hub at the register centroid, the eleven clock gates at the
hub and padded branches below it. The gates, the core reset synchronizer and
its select are held at the hub during placement, so that the reset tree and
the gate enables start from the middle of the core. The insertion per corner
is given below, read in each timing view's own session as in section 5.

==============  ==========  ==========  ==============  ==========  =========================
Corner          Clock       Mean (ns)   Min, max (ns)   Skew (ns)   View min, max path (ns)
==============  ==========  ==========  ==============  ==========  =========================
ss_100C_1v60    core_clk    3.788       3.499, 4.187    0.687       3.684, 3.987
ss_100C_1v60    reg_clk     0.666       0.629, 0.703    0.074       0.663, 0.670
tt_025C_1v80    core_clk    2.035       1.878, 2.278    0.400       1.977, 2.169
tt_025C_1v80    reg_clk     0.367       0.347, 0.388    0.041       0.365, 0.369
ff_n40C_1v95    core_clk    1.325       1.220, 1.482    0.262       1.284, 1.412
ff_n40C_1v95    reg_clk     0.246       0.232, 0.261    0.028       0.245, 0.248
==============  ==========  ==========  ==============  ==========  =========================

Sign-off's mean arrival at the registers, with the buf_4 driver on the clock
ports, is 3.961, 2.165 and 1.417 ns for ``core_clk`` at ss, tt and ff, and
1.042, 0.579 and 0.385 ns for ``reg_clk``. The reference pins of the grade's
SDC are ``u_phase_compensator.working_real[62]$_DFFE_PP0P_/CLK`` for
``core_clk`` and ``u_register_port.answer_seen$_DFF_PP0_/CLK`` for
``reg_clk``.

The worst port slack of each interface of the grade in the functional mode
is given below, from the hand-off netlist, SPEF and SDC.

=========  =========  ==============  =============  ==============  =============
Ports      Direction  Setup, ss (ns)  Hold, ss (ns)  Setup, ff (ns)  Hold, ff (ns)
=========  =========  ==============  =============  ==============  =============
s_det      in         0.520           0.701          3.231           0.164
s_det      out        1.427           1.514          2.746           0.460
m_res      in         0.751           0.669          3.412           0.183
m_res      out        1.092           1.296          2.617           0.423
cfg        in         16.125          2.367          19.332          0.164
cfg        out        15.971          2.639          19.327          0.182
=========  =========  ==============  =============  ==============  =============

The worst input is ``s_det_tvalid`` to the list writer's clock gate enable.
In the shift mode the scan ports have 16.132 ns or more of setup and
0.172 ns or more of hold. Every figure of both modes agrees with the grade's
sign-off within 0.098 ns (``runs/017_handoff_ports.txt``), and each timing
view agrees with the netlist within the view check's 0.1 ns.

The grade's power, 102.5 mW on the workload at 10.0 ns, and its IR drop
rest on the SRAMs' typical view and are estimates, as are its macro path
slacks (section 9).

11. Release 1.3: clock gating of the 100 MHz grade
==================================================

Release 1.3 is the 100 MHz grade of release 1.2 with clock gates added on
the twelve SRAM ports and on 18 register banks, for the SoC's variant that
allows the block 75.0 mW (estimate) on the workload at 10.0 ns (Fold
Resolver Specification, section 12). Function, counters, throughput,
outline, keep-out, pins (shape, edge and order), ports and macro places are
those of release 1.2, so nothing in the slot changes for the SoC. Its cells,
clock tree and wiring are built afresh. The figures below are from its
sign-off and own checks (run 21). ``make handoff`` places its views in
``build/handoff_100mhz_lp/`` with the file names and checks of section 2,
timing views per mode and corner at 10.0 ns among them, and compares its
abstract with release 1.2's.

What differs from release 1.2 at the SoC is listed below.

===============================  ==========================  ==========================
Item                             Release 1.2 (run 17)        Release 1.3 (run 21)
===============================  ==========================  ==========================
``core_clk``, func               10.0 ns (100 MHz)           unchanged
Port budgets, bounds, shift      section 10                  unchanged
Sign-off setup slack, ss         +0.502 ns (func)            +0.184 ns (func)
Sign-off hold slack, ff          +0.131 ns                   +0.121 ns
Port skew, ss                    0.118 ns                    0.135 ns
Clock gates                      11                          41
Chains                           8 x 738 + 67                8 x 738 + 67
Power, workload (estimate)       102.5 mW                    69.3 mW
IR drop, worst rail (estimate)   0.40%                       0.30%
Synthesized cells                42,832                      40,744
===============================  ==========================  ==========================

The worst path is still ``s_det_tvalid`` to the list writer's clock gate
enable. The hand-off views of release 1.3 pass the abstract, port slack and
view checks in both modes at three corners, their abstract matches release
1.2's in outline, 204 pin shapes and keep-out, and their port slacks agree
with sign-off within 0.097 ns in both modes (run 21,
``runs/021_handoff_ports.txt``).

11.1 Gated clocks
-----------------

Each SRAM port's clock pin has a gate of its own beside the macro, open in
the cycles in which the port is selected. The enables are given below
(Fold Resolver Specification, section 12.2), with the cycles each gate was
open in the workload's 11,468 core_clk cycles (run 21).

=================  ====  ========================================================  ===========
Macro              Port  Enable                                                    Open cycles
=================  ====  ========================================================  ===========
``u_header_a``     0     ``header_a_write``                                        256
``u_header_a``     1     ``header_a_select``                                       256
``u_header_b``     0     ``loading ? header_b_write : header_b_enable``            1,475
``u_header_b``     1     ``header_b_enable``                                       1,219
``u_snapshot{i}``  0     ``loading ? snapshot_write[i] : snapshot_select[i]``      768 each
``u_snapshot{i}``  1     ``snapshot_select[i]``                                    256 each
=================  ====  ========================================================  ===========

Header B's enable, ``sweep_active | (ready_state == READY_FULL &
~queue_full)``, covers the first read of every sweep and opens one cycle a
sweep more than the selects. Each register bank below has a gate of its own
behind its unit's gate, enabled by the bank's load enable, and is open
exactly in the cycles in which the bank loads.

=======================  =================  =====  ===========
Unit                     Bank               Flops  Open cycles
=======================  =================  =====  ===========
Association engine       ``ready``          57     256
Association engine       ``gate_copy``      98     256
Association engine       ``residues_high``  48     768
Phase compensator        ``detection``      38     256
Phase compensator        ``product``        37     256
Phase compensator        ``working``        272    2,048
Phase compensator        ``peak``           34     735
Phase compensator        ``output``         305    256
Zoom lane 0 to 3, each   ``hold``           64     1,024
Interpolator             ``queue0``,        33     128
                         ``queue1``, each
Interpolator             ``peak``           76     2,156
Interpolator             ``plus_power``     36     308
Interpolator             ``divisor``        59     256
Interpolator             ``result``         59     256
=======================  =================  =====  ===========

The flip-flop counts are RTL widths. Every new gate takes ``scan_en`` as its
test enable like the eleven unit and lane gates, so in shift every gate is
open as before, and the chains, their lengths and the shift procedure of
section 8 are unchanged.

11.2 Power
----------

The power on the workload at 10.0 ns and tt_025C_1v80 is 69.33 mW against
102.51 mW for release 1.2 (runs 21 and 17), an estimate that rests on the
SRAMs' typical Liberty and the fixed 4 mW of each macro. The SoC can budget
69.3 mW for the block on the workload. Its split by group is given below.

===============  ====================  ====================
Group            Release 1.2 (mW)      Release 1.3 (mW)
===============  ====================  ====================
Clock network    9.96                  9.88
Sequential       19.28                 15.46
Combinational    19.41                 18.38
Macro            53.86                 25.61
Total            102.51                69.33
===============  ====================  ====================

The macro group holds the fixed 24.0 mW of the six macros, and the SRAMs'
Liberty share fell from 29.86 to 1.61 mW with the port gates. The static
drop is 0.302% on each rail (run 21, estimate), against 0.400% on VPWR for
release 1.2.

11.3 Clocks
-----------

The ``core_clk`` tree keeps the trunk and the hub of section 10, with the
eleven unit and lane gates at the hub. Below the hub it has 36 branches,
padded to equal insertion: four behind the unit gates without banks, seven
for the other registers of the units with banks, one for each of the 18
banks, one for each macro's pair of port gates and one for the ungated
registers. The insertion per corner is given below from the block's own
clock check (run 21), with placement parasitics and without derates, over
the 5,916 register clock pins, and over those with the twelve SRAM clock
pins for the skew.

==============  ==========  ==============  ==========  ==============  =========================
Corner          Clock       Min, max (ns)   Mean (ns)   Skew (ns)       SRAM clock pins (ns)
==============  ==========  ==============  ==========  ==============  =========================
ss_100C_1v60    core_clk    4.705, 4.994    4.831       0.289           4.705 to 4.883
ss_100C_1v60    reg_clk     1.011, 1.019    1.014       0.008           none
tt_025C_1v80    core_clk    2.621, 2.766    2.698       0.144           2.630 to 2.726
tt_025C_1v80    reg_clk     0.577, 0.582    0.579       0.006           none
ff_n40C_1v95    core_clk    1.764, 1.872    1.827       0.108           1.780 to 1.844
ff_n40C_1v95    reg_clk     0.394, 0.399    0.396       0.005           none
==============  ==========  ==============  ==========  ==============  =========================

The same check gives 3.895 ns of mean and 0.194 ns of skew at ss for
release 1.2 (run 18), so the deeper tree puts ``core_clk`` about 0.94 ns
later at the registers. The SoC must therefore balance the block with the
clock tree paths of the release 1.3 timing views, not those of release 1.2.
The skew limit of the level's clock check is 0.34 ns at ss.

12. Release 1.4: tape-out base with spare cells
===============================================

Release 1.4 is release 1.3's netlist laid out afresh with 90 groups of spare
cells spread over the logic, so that a fault found after the base-layer
tape-out can be fixed in metal alone (Fold Resolver Specification, section
13). Function, counters, throughput, outline, keep-out, pins (shape, edge and
order), ports and macro places are those of release 1.3, so nothing in the
slot changes for the SoC. ``make handoff`` places its views in
``build/handoff_100mhz_spare/`` with the file names and checks of section 2,
compares its abstract with release 1.3's, and adds the generated spare list
``spare_cells.txt``. The figures below are from its sign-off and own checks
(run 25).

What differs from release 1.3 at the SoC is listed below.

===============================  ==========================  ==========================
Item                             Release 1.3 (run 21)        Release 1.4 (run 25)
===============================  ==========================  ==========================
``core_clk``, func               10.0 ns (100 MHz)           unchanged
Port budgets, bounds, shift      section 10                  unchanged
Sign-off setup slack, ss         +0.184 ns (func)            +0.152 ns (func)
Sign-off hold slack, ff          +0.121 ns                   +0.111 ns
Port skew, ss                    0.135 ns                    0.182 ns
Chains                           8 x 738 + 67                8 x 760 + 71
Spare cells                      none                        90 groups, 1,260 cells
Power, workload (estimate)       69.3 mW                     70.4 mW
IR drop, worst rail (estimate)   0.30%                       0.32%
Placed cells                     48,393                      49,354
===============================  ==========================  ==========================

The worst path is still ``s_det_tvalid`` to the list writer's clock gate
enable.

12.1 Spare cells
----------------

Each group holds two ``sdfrtp_1``, two each of ``nand2_1``, ``nor2_1`` and
``inv_2``, one each of ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1`` and
``buf_4``, and the group's ``conb_1``, in two neighbouring rows. The groups
stand on a lattice at 45 degrees with groups added in the strips between the
macros and the die edges and in the channels, 61 and 29 of them, and every
logic cell lies within 185.1 um of a group (centre to centre along x plus
y). Names are ``spare_<column>_<row>_<cell>_<count>``. Every spare input is
tied to its group's ``conb_1`` (``spare_<column>_<row>_zero`` and ``_one``),
and no combinational output is connected. The flip-flops have ``D`` low,
``RESET_B`` high and ``SCE`` on ``scan_en``, sit in the scan chains, and are
clocked by the gated clock of the unit whose registers lie nearest. Two
groups beside the register port take ``reg_clk``. The spare list of the
hand-off gives each spare's instance, cell, place, tie and clock.

A metal-only fix on this base may change ``mcon``, ``met1`` to ``met4`` and
``via`` to ``via3``. It may not change any cell, cell place, fill or tap,
``li1`` or any layer below, nor ``met5`` and ``via4``, which carry the power
grid. It routes long runs on ``met1`` and ``met2`` to keep the antenna rule,
since it cannot add a diode, and re-times shift hold on the chain it
changes. The SoC's views of the block change with such a fix only in the
cells that the fix connects.

12.2 Clocks
-----------

The ``core_clk`` tree keeps the trunk, the hub and the unit and lane gates of
section 11. Each bank gate now takes its clock from its hub buffer over a
plain wire, and the spare flip-flops far from their unit's registers form
branches of their own, one north and one south of the hub for each unit.
The tree has 245 pad buffers against release 1.3's 246. The insertion per
corner is given below from the block's own clock check on placement
parasitics and without derates, over the register clock pins (spare
flip-flops included), and over those with the twelve SRAM clock pins for the
skew.

==============  ==========  ==============  ==========  ==============
Corner          Clock       Min, max (ns)   Mean (ns)   Skew (ns)
==============  ==========  ==============  ==========  ==============
ss_100C_1v60    core_clk    4.310, 4.606    4.469       0.296
ss_100C_1v60    reg_clk     1.095, 1.099    1.097       0.004
tt_025C_1v80    core_clk    2.412, 2.584    2.506       0.172
ff_n40C_1v95    core_clk    1.636, 1.752    1.697       0.116
==============  ==========  ==============  ==========  ==============

``core_clk`` arrives about 0.36 ns earlier than in release 1.3 at ss (mean
4.469 against 4.831 ns on this basis, 4.497 against 4.892 ns in sign-off), so
the SoC must balance the block with the clock tree paths of the release 1.4
timing views, not those of release 1.3. On the flow's extracted wires the
same check reads a skew of 0.369 ns at ss (release 1.3: 0.324 ns), and
sign-off reads 0.364 ns (release 1.3: 0.281 ns), because the spare branches'
long wires come out up to 0.23 ns later once routed than the placement
estimates with which the tree was balanced.

12.3 Power
----------

The power on the workload at 10.0 ns and tt_025C_1v80 is 70.39 mW against
69.33 mW for release 1.3 (runs 25 and 21), an estimate that rests on the
SRAMs' typical Liberty and the fixed 4 mW of each macro. The split by group
is given below.

===============  ====================  ====================
Group            Release 1.3 (mW)      Release 1.4 (mW)
===============  ====================  ====================
Clock network    9.88                  10.32
Sequential       15.46                 16.03
Combinational    18.38                 18.44
Macro            25.61                 25.61
Total            69.33                 70.39
===============  ====================  ====================

The spares take about 1.0 mW of it (estimate): the clock pins of the 176
gated spare flip-flops in the sequential group while their units are
active, and their branches' buffers and wires in the clock network, less
what the plain-wire bank feeds saved. The static drop is 0.32% on the worst
rail (estimate).

13. Release 1.5: STOP_ON_ERROR in metal
=======================================

Release 1.5 is release 1.4 with one register function more, made in metal
alone on release 1.4's base layers (Fold Resolver Specification, section
14). CONTROL bit 1, ``STOP_ON_ERROR``, stops the input after a pair whose
trailer carries any of flags 0 to 6 (section 6 of the interface). Cells,
places, fill, pins, outline and the clock tree are release 1.4's, so the
slot, the abstract and the clock arrivals do not change for the SoC.
``make handoff`` places its views in ``build/handoff_100mhz_eco2/``, compares
its abstract with release 1.4's, marks the used spares in ``spare_cells.txt``
and adds the mask list ``masks.txt``.

13.1 Software
-------------

Software that keeps CONTROL bit 1 at 0 sees release 1.4. With the bit set,
a flagged pair completes and the input then stays closed. Software restarts
it by reading STATUS, clearing the flags it has handled (write 1s), and
writing CONTROL with ENABLE at 1. A driver that writes all ones to CONTROL,
which set only ENABLE up to release 1.4, now also sets ``STOP_ON_ERROR`` and
must write 0x1 to keep the old behaviour. A core reset clears the bit and
opens the input, and a register port reset leaves both.

13.2 Masks and spares
---------------------

The fix changes only the masks ``mcon``, ``met1``, ``via1``, ``met2``,
``via2`` and ``met3``, as ``masks.txt`` lists them from the per-layer
comparison with release 1.4's GDS. Every base layer, ``li1``, ``via3``,
``met4``, ``via4`` and ``met5`` stay as taped out, so the respin needs six
masks. The fix uses 20 of the 1,260 spare cells, in groups 09_03 and 10_03
beside the register file, 07_03 and 05_03 on the way west, and 03_03 beside
the list writer. The table below lists what is left in those groups, and
every other group is untouched.

=======  =====================================================  ============================================
Group    Used                                                   Left
=======  =====================================================  ============================================
09_03    sdfrtp_1, mux2_1, 2 nor2_1, nand2_1, a21oi_1, buf_4,  sdfrtp_1 (register file's gate), nand2_1,
         inv_2                                                  inv_2, o21ai_1, xor2_1
10_03    2 nor2_1, nand2_1, mux2_1, o21ai_1, a21oi_1, inv_2     2 sdfrtp_1 (register file's gate), nand2_1,
                                                                inv_2, xor2_1, buf_4
07_03    buf_4                                                  every other cell
05_03    buf_4                                                  every other cell
03_03    2 inv_2, nand2_1                                       every other cell
=======  =====================================================  ============================================

Group 10_00 keeps the register file's third pair of spare flip-flops, in
the south row.

13.3 Figures
------------

What differs from release 1.4 at the SoC is listed below, from the run 29
sign-off.

===============================  ==========================  ==========================
Item                             Release 1.4 (run 25)        Release 1.5 (run 29)
===============================  ==========================  ==========================
Sign-off setup slack, ss         +0.152 ns (func)            +0.152 ns (func)
Sign-off hold slack, ff          +0.111 ns                   +0.110 ns
Port skew, ss                    0.182 ns                    0.186 ns
``core_clk`` insertion, skew     4.497 ns, 0.364 ns          the same tree and figures
Power, workload (estimate)       70.4 mW                     70.4 mW
IR drop, worst rail (estimate)   0.32%                       0.32%
Hand-off ports against sign-off  within 0.144 ns             within 0.137 ns
===============================  ==========================  ==========================

14. Release 1.6: the compact slot
=================================

Release 1.6 is release 1.5's function and netlist laid out afresh for a
smaller slot (Fold Resolver Specification, section 15), as a new tape-out
base with spare cells. The function, the registers, the throughput and the
port budgets are those of release 1.5. The outline, the keep-out, the pin
places, the supply feed points and the clock arrivals are new, so the SoC
takes the block into a new slot. ``make handoff`` places its views in
``build/handoff_compact/`` with the file names and checks of section 2, and
adds the generated spare list ``spare_cells.txt``. The figures below are
from its sign-off and own checks (run 34).

The table below gives the slot.

===============================  ====================================================
Item                             Release 1.6
===============================  ====================================================
Die                              2,162.09 x 1,544.35 um (3,339,024 um2)
Keep-out                         270.26 um square at the north-east corner, from
                                 (1,891.83, 1,274.09) um, free of cells and metal
West pins (38)                   ``core_clk``, ``core_rst_n`` and ``s_det_*``, from
                                 641.58 to 901.34 um in y, met3
East pins (67)                   ``m_res_*``, from 576.30 to 706.86 um in y, met3
South pins (97)                  register port, ``test_mode`` and scan, from
                                 1,305.25 to 1,410.13 um in x, met2
Supply feed points               met5 strap ends: 28 VPWR and 27 VGND on the west
                                 edge, 23 of each on the east edge; straps under the
                                 keep-out end at its west side
===============================  ====================================================

Pins keep release 1.4's ports, edges, order and shapes, so every pin has
the same neighbours along its edge, but each stands at a new place. The
feed points are listed in ``build/fold_resolver_compact/pnr/ir_sources.txt``.

What differs from release 1.5 at the SoC is listed below.

===============================  ==========================  ==========================
Item                             Release 1.5 (run 29)        Release 1.6 (run 34)
===============================  ==========================  ==========================
Outline                          2,465.645 x 1,761.175 um    2,162.09 x 1,544.35 um
Keep-out side                    308.2 um                    270.26 um
Pin places                       release 1.0's               new, same order
``core_clk``, func               10.0 ns (100 MHz)           unchanged
Sign-off setup slack, ss         +0.152 ns (func)            +0.268 ns (func)
Sign-off hold slack, ff          +0.110 ns                   +0.136 ns
Port skew, ss                    0.186 ns                    0.128 ns
core_clk mean insertion, ss      4.497 ns                    5.510 ns
Chains                           8 x 760 + 71                8 x 764 or 765 + 71
Spare cells                      90 groups, 1,260 cells      105 groups, 1,470 cells
Power, workload (estimate)       70.40 mW                    73.2 mW
IR drop, worst rail (estimate)   0.32%                       0.29%
===============================  ==========================  ==========================

The clock arrives later at every register than in release 1.5 (section 15.6
of the specification), which moves the port budgets' reference; the views
carry the new arrivals. The spare list gives each spare's place, tie and
clock as for release 1.4.

15. Open items
==============

The views leave out the block's crossing bounds between its own two clocks,
which lie inside it, and the reset ports' bounds, which a view cannot carry.
Release 1.1 is signed off on the layout of run 12, the 100 MHz grade on the
layout of run 17, release 1.3 on the layout of run 21, release 1.4 on the
layout of run 25, release 1.5 on the layout of run 29 and release 1.6 on
the layout of run 34, with the status given in the README.

The open items of release 1.3 are listed below.

* Header B's gates are open 256 cycles a pair more than their selects, one
  cycle a sweep, which is exactly the limit of the gate activity check and
  leaves no margin (run 21).
* The clock network keeps 9.88 mW, about as much as in release 1.2, because
  246 pad buffers even out the 36 branches (run 21).
* Sign-off kills 26 of the 30 mutants (86.7%), just above the bar of 85%
  (run 21).
* Sign-off's RTL check rests 505 of 18,375 compare points on random cycles
  (run 21).
* The SRAMs' clock energy and the 4 mW of each macro are estimates, and so
  are the power, the IR drop and the macro path slacks of release 1.3.

The open items of release 1.4 are listed below. Those of release 1.3 hold
for it too, with 504 of 18,375 compare points of sign-off's RTL check on
random cycles (run 25).

* 51 of the 90 groups have no register within 200 um, mostly in the strips
  beside the macros, so a fix there that needs a state bit takes a long
  wire. In the register band one group is the nearest to up to 817 logic
  cells (plan review T1).
* On extracted wires the ``core_clk`` skew at ss is 0.369 ns by the block's
  own check and 0.364 ns in sign-off, against 0.296 ns on placement
  parasitics, because the spare branches extract later than estimated
  (run 25).
* Scan hops to spare flip-flops in the strips run up to about 2.2 mm, and a
  fix that moves a spare's clock must re-time shift hold on its chain.
* Groups 00_04 and 11_10 have no clock leaf of another gate within 150 um
  (spare check, run 25).

The open items of release 1.5 are listed below. Those of release 1.4 hold
for it too.

* Groups 09_03, 10_03 and 03_03 have no free NOR, inverter, AOI or
  multiplexer left, so a later fix in the register band reaches such a cell
  only within 278 um (run 29).
* The bench's stop cases ride on existing runs, because the bench may hold
  twelve runs, and no drawn mutant of release 1.5 touches the stop logic.

The open items of release 1.6 are listed below. Those of release 1.5 hold
for its function.

* The global router's final overflow is 380 tracks against its adjusted
  capacity, where the gate before detailed routing is 0. Every such edge
  has free tracks, and detailed routing ends with no violation (runs 32
  and 33).
* The tree's mean insertion at ss is 5.522 ns and it has 390 pad buffers,
  against targets of 4.40 ns and 200 (run 34). The SoC sees the later
  arrival in the views.
* No spare group may be the nearest of more than 650 logic cells; the
  densest is the nearest of 966 (run 34). The reach of every logic cell is
  within 200 um.
* The result output stands about 1,430 um west of the east pins and the
  register port about 485 um from the south pins, where the placer puts
  them; their port paths meet their budgets in sign-off (run 34).
* The release run of release 1.6 from a clean checkout was not made.

