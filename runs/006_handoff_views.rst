.. ==========================================================================
.. 006_handoff_views.rst: hand-off SDC, timing views and abstract
.. ==========================================================================

==========================
Run 6: Hand-off Views
==========================

Run 6 is the layout of run 4's flow at commit 7f63f07, rebuilt from its
stages. The finish and view stages were redone at commit 6ecb516, where the
views moved to a stage of their own, and ``make handoff`` built and checked
them. The sign-off slack group was run on the same layout
(``signoff run --only slack``, SIGNOFF PARTIAL, slack PASS 45 of 45, setup
+1.073 ns, hold +0.126 ns). A second ``make handoff`` from a clean checkout
of 6ecb516 ran synthesis, layout, views and checks in 3 min 5 s on four
threads and gave the same netlist, SDC, abstract and clock reports byte for
byte.

Constraints
===========

The sign-off SDC counts every port budget from the mean clock arrival at the
block's registers, through a helper that the SoC does not have. The old
hand-off SDC replaced it with a plain ``-clock``, so the budgets counted from
the clock port and about 5.8 ns of insertion at ss fell on the wrong side of
every port. The result outputs then missed setup by 2.5 ns and the inputs
missed hold by 4.7 ns.

The view stage now resolves the reference pin of each clock on the routed
block with all three corners and their SPEF loaded, picking the register
clock pin nearest the mean at every corner, and writes it into the SDC of
each mode as ``set_input_delay -clock core_clk -reference_pin
$core_clk_reference``. The means in that session equal those of one-corner
sessions to the last digit. Sign-off picks a pin for each corner, so its pins
differ, but they lie within a few ps of the same mean.

The hand-off netlist, SPEF and SDC were timed in OpenROAD's timer, which is
the one sign-off uses. The worst slack of each interface in the functional
mode is given below in ns, against the same SDC without reference pins and
against the sign-off run.

==================  =========  ===========  ===========  =========  ===========  ===========
Interface, check    ss before  ss hand-off  ss sign-off  ff before  ff hand-off  ff sign-off
==================  =========  ===========  ===========  =========  ===========  ===========
s_det in, setup     9.055      2.995        3.022        7.923      5.812        5.798
s_det in, hold      -4.734     0.750        0.746        -1.724     0.186        0.196
s_det out, setup    -2.188     3.873        3.928        3.125      5.236        5.243
s_det out, hold     7.140      1.656        1.614        2.393      0.483        0.478
m_res in, setup     7.669      1.609        1.681        7.534      5.423        5.414
m_res in, hold      -4.408     1.075        1.071        -1.638     0.272        0.283
m_res out, setup    -2.476     3.584        3.549        3.006      5.118        5.101
m_res out, hold     6.774      1.290        1.265        2.298      0.388        0.379
cfg in, setup       16.999     15.919       15.941       19.731     19.338       19.339
cfg in, hold        1.433      2.410        2.403        -0.205     0.152        0.157
cfg out, setup      15.043     16.123       16.154       18.961     19.355       19.356
cfg out, hold       3.589      2.612        2.604        0.542      0.186        0.196
==================  =========  ===========  ===========  =========  ===========  ===========

Lines of the two reports for the result port follow, sign-off first.

::

  output_setup/func/ss_100C_1v60  3.5486 ns (at least 0), u_result_output.entry_data[0][25]$_DFFE_PP0P_/Q to m_res_tdata[25]
  output_hold/func/ss_100C_1v60   1.2646 ns (at least 0), u_result_output.entry_data[0][13]$_DFFE_PP0P_/Q to m_res_tdata[13]
  output_setup/func/ff_n40C_1v95  5.1009 ns (at least 0), u_result_output.entry_data[0][24]$_DFFE_PP0P_/Q to m_res_tdata[24]

  PASS  func     m_res  output max ss_100C_1v60      3.584  m_res_tdata[25]
  PASS  func     m_res  output min ss_100C_1v60      1.290  m_res_tdata[13]
  PASS  func     m_res  output max ff_n40C_1v95      5.118  m_res_tdata[24]
  FAIL  func     m_res  output max ss_100C_1v60     -2.476  m_res_tdata[25]      (without reference pins)

The hand-off agrees with sign-off within 0.072 ns at ss and 0.017 ns at ff.
The shift mode gives the same cfg figures and 29.1 ns or more of setup on the
stream ports. With sign-off's own SPEF in place of the flow's, the hand-off
SDC agrees within 0.004 ns at ss and 0.001 ns at ff, so the rest is the
difference between the two extractions. The router's own timer reads the
outputs up to 0.40 ns lower at ss (3.146 ns on ``m_res_tdata[25]``, against
3.545 ns), because it takes the reference pin's early arrival for setup.
The port check therefore runs in OpenROAD's timer.

Abstract
========

``write_abstract_lef -bloat_occupied_layers`` had obstructed every used layer
over the whole die, the keep-out included. The view stage now cuts the
keep-out out of each OBS rectangle, which leaves two rectangles on each layer.
The abstract was read back in the router, and the check's lines are below.

::

  PASS  outline        2465.645 x 1761.175 um (frozen outline 2465.645 x 1761.175)
  PASS  obstructions   OBS on nwell, pwell, li1, met1, met2, met3, met4, met5
  PASS  keepout        308.206 um square at (2157.439, 1452.969): no obstruction on any layer
  PASS  pins           202 signal pins, 0 off their edge, layer or outside the keep-out
  PASS  supply         VPWR: 32 met5 straps, 64 shapes on the west edge, 52 on the east edge
  PASS  supply         VGND: 31 met5 straps, 62 shapes on the west edge, 52 on the east edge

The abstract as written before the cut fails the same check with ``FAIL
keepout ... obstructed on li1, met1, met2, met3, met4, met5, nwell, pwell``,
and the SDC without reference pins fails the port check on the four stream
misses above. ``make check-handoff-selftest`` repeats both and a missing
abstract. The floorplan check on the final DEF still finds the keep-out empty
of rows, cells and metal.

Timing views
============

Each corner's view is written in a session with that corner alone, from the
functional SDC without set_driving_cell. The same session reports the
insertion delay, with an ideal edge at the clock port.

==============  ==============  =============  ====================
Corner          core_clk mean   reg_clk mean   core_clk skew, all
                (ns)            (ns)           sinks (ns)
==============  ==============  =============  ====================
ss_100C_1v60    5.521           0.630          1.333
tt_025C_1v80    2.953           0.350          0.724
ff_n40C_1v95    1.920           0.235          0.462
==============  ==============  =============  ====================

Not checked
===========

The whole sign-off was not rerun on this layout, only its slack group. The
timing views were not compared with timing of the netlist at a parent level,
which sign-off does not judge either. The views hold the functional mode
only, so the scan pins have no arcs in them. The router warned that the
views leave out the exceptions with ``-to`` (the crossing bounds between the
two clocks, which stay inside the block). The keep-out in the GDS was judged
through the final DEF, not by reading the GDS itself.
