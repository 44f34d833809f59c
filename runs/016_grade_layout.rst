.. ==========================================================================
.. 016_grade_layout.rst: first layouts of the 100 MHz grade
.. ==========================================================================

==========================================
Run 16: First Layouts of the 100 MHz Grade
==========================================

Run 16 built the grade three times with ``make grade-pnr`` (8 threads), each
from the grade's netlist of 42,832 cells (401,913 um2, the period found by
synthesis 9.42 ns) and the release flow with ``constraints/func_100mhz.sdc``.
Attempts a and c were judged with ``signoff run
signoff/fold_resolver_100mhz.toml --only timing,frozen``, and every attempt
with ``scripts/report_paths.tcl`` or the flow's own slack.

1. Attempts
===========

The attempts and their figures at ss are given below. Flow slacks are the
flow's own estimates and extraction, and sign-off slacks come from the
sign-off command's extraction.

===============================  ====================  ====================  ====================
Figure                           a                     b                     c
===============================  ====================  ====================  ====================
Pins                             placed by the flow    copied                copied
Commit                           b3b5207               uncommitted           3a62821
Hub anchors                      none                  none                  gates, reset root
Flow slack after the tree        +0.213                -0.351                +0.010
Flow slack on global routes      -1.481                -3.541                +0.093
Flow slack after repair on GR    +0.385                -2.098                +0.421
Flow slack, final                +0.366                not reached           +0.468
Overflow before repair (tracks)  21                    about 20              19
Sign-off setup, hold             +0.468, +0.118        not run               +0.502, +0.131
Sign-off frozen                  pins and pin_order    not run               4 of 4
                                 fail on 103 pins
===============================  ====================  ====================  ====================

2. Attempt a
============

The pin placer chose the grade's pins from its own netlist, so 103 pins moved
against release 1.1 (``fail pins: 103 changes: core_clk (was met3 0.0 771.31
0.8 771.61, is met3 0.0 784.91 0.8 785.21)``). The floorplan therefore takes
every pin of the release floorplan with its exact shape when
``FLOW_PIN_SOURCE`` names it, and the grade names ``build/pnr/floorplan.def``,
whose pins release 1.1 kept. Timing passed in every mode and corner at
10.0 ns, with the list writer's gate enable from ``s_det_tvalid`` at +0.50 ns
as the worst input path.

3. Attempt b
============

With the pins copied and nothing else changed, global routes read -3.54 ns,
and the repair gave up early ("the target was taken to be out of reach").
The worst paths were all on the core reset:

::

  u_list_writer.stored_b[7]$_DFFE_PP0P_/RESET_B   12.92   14.96   -2.04 (VIOLATED)
  u_result_output.u_clock_gate.u_cell/GATE        12.04   14.13   -2.09 (VIOLATED)
  u_association_engine.u_clock_gate.u_cell/GATE   12.20   13.87   -1.67 (VIOLATED)

The reset select (``test_mode`` between ``core_rst_n`` and the synchronizer)
drives about 5,900 RESET_B pins and the gate enables. The placer had left it
far from the port and the hub, and repair had strung its net through serial
chains of buf_12 and buf_6 cells, eleven from the port to the select and more
than fifteen beyond it. The gate enables, which open the gates in reset,
waited for that chain and then ran back to the hub. The antenna ECO also
left one scan net unrepaired. Attempt a had met timing with the same flow
only because its placement drew a shorter chain.

4. Attempt c
============

``flow/hub_anchors.tcl`` now runs between the first global placement and
timing-driven placement when ``hub_anchors`` is set (the grade's settings
file). It puts the eleven clock gates, the two core reset synchronizer
flops, the reset select and its inverter at the register centroid (1,307.2,
818.8 um), holds them there during timing-driven placement and lets
detailed placement legalize them. The reset tree is then repaired from the
middle of the core, and the enable cones are placed between their units and
the hub, where the clock tree stage puts the gates. Every group improved.
The worst paths by group are given below (flow extraction, ss).

==============  ========  ========  ==============================================================
Group           a         c         Worst path of c
==============  ========  ========  ==============================================================
stream_in       +0.500    +0.520    ``s_det_tvalid`` to the list writer's gate
stream_out      +1.410    +1.090    ``u_result_output.entry_valid[0]`` to ``m_res_tvalid``
gate_enable     +0.500    +0.520    as stream_in
macro_read      +1.940    +1.820    ``u_snapshot3.u_macro`` to ``u_phase_compensator.samples[238]``
macro_write     +0.810    +1.190    ``u_association_engine.pair_index[0]`` to ``u_header_b.u_macro``
association     +0.790    +0.950    ``end3_q`` to the association engine's gate
core_to_core    +0.370    +0.470    lane 1 ``cosine[7]`` to ``real_high[22]``
reg_to_core     +2.390    +0.830    ``held_address[0]`` to ``held_rdata[7]``, under 10.0 ns
core_to_reg     +9.830    +9.650    ``held_rdata[17]`` to ``cfg_rdata[17]``, under 12.5 ns
reset_ports     +5.350    +5.050    ``core_rst_n`` to the reset select, under 12.5 ns
==============  ========  ========  ==============================================================

The grade's own checks pass on attempt c (``make grade-checks``): nine
chains shift (8 x 738 + 67), the clock check gives core_clk insertion of
3.82 to 4.02 ns and 0.194 ns of skew at ss (1.46 to 1.53 ns at ff), the
floorplan check passes 21 of 21, the four-state check passes on the patched
RTL, the grade's netlist and its layout netlist, and no netlist holds an
excluded cell.

5. Release layouts
==================

The release stages read the new settings with ``hub_anchors`` at 0 and no
pin source. ``make all eco1-pnr`` rebuilt both release layouts after these
changes: the DEF files and netlists of release 1.0 and 1.1 are equal byte
for byte to those before the grade's changes, and ``scripts/gds_equal.py``
finds their GDS files equal apart from the time stamps (10,782,127 and
10,928,919 records). The same script fails on release 1.0's GDS against
release 1.1's (record 2,152,630 differs).

6. Not checked
==============

Attempt b was not timed by sign-off, and its antenna miss was not looked
into, since attempt c replaced it. Only one placement draw of each attempt
was made.
