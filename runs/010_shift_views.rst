.. ==========================================================================
.. 010_shift_views.rst: shift-mode timing views and their check
.. ==========================================================================

==================================
Run 10: Shift-Mode Timing Views
==================================

Run 10 adds a timing view of the scan shift mode at each corner and a check
of every view against the routed netlist. It was taken on the layout of runs
8 and 9 (commit 1a67dca), whose stages were found up to date and not rebuilt.
``make handoff`` and ``make check-handoff-selftest`` ran at commit 2b8e3b5 on
four threads and passed, in 2 min 41 s together. Sign-off's timing group was
run on the same layout (``signoff run signoff/fold_resolver.toml --only
timing``, SIGNOFF PARTIAL, 8 checks passed, setup +1.435 ns in shift at ss,
hold +0.126 ns at ff), which gives the figures of runs 8 and 9.

1. Views
========

Each view is written in a session with one corner alone, from the SDC of its
mode without set_driving_cell. The files are now named by mode and corner
(``fold_resolver_shift_ss_100C_1v60.lib`` beside
``fold_resolver_func_ss_100C_1v60.lib``), each with the insertion report of
its own session. The functional views are the files of run 9 under the new
names, with only the library name changed.

The functional views of run 9 already held the scan arcs. Case analysis on
``scan_en`` leaves the SCD checks of the scan flip-flops in place, so every
``scan_in`` pin has a setup and a hold arc and every ``scan_out`` pin a
clock-to-output arc on the clock of its chain (nine chains, eight on
``core_clk`` and one on ``reg_clk``, as ``scan_chains.txt`` lists). The shift
views hold the same scan arcs. They differ from the functional views in the
arcs of ``core_rst_n`` and ``reg_rst_n``, which reach every flip-flop directly
while ``test_mode`` is 1 (the first ``core_rst_n`` setup value at ss is
4.823 ns in shift against -1.318 ns in func), and at tt and ff in the pulse
width and period of ``core_clk``.

2. View check
=============

The check reads a view the way the SoC does. A top holds the block as one
cell, from the abstract, the view and the kit's Liberty of the corner, and the
hand-off SDC of the mode is applied at its ports. The budgets of that SDC
count from a register clock pin inside the block. In the top that pin becomes
the block's clock pin plus the mean insertion of the view's session, moved by
what the view's clock tree paths gain at the slew that reaches the pin, and
scaled by the late derate for a maximum delay and the early one for a minimum
delay. The worst slack of each interface and check must then agree with the
routed netlist and SPEF under the same SDC within 0.1 ns.

Two effects were found on the way, in trial runs of this check. The views'
delay arcs carry no derate, while their setup and hold arcs do, so the
outputs differed by up to 0.40 ns at ss until the SDC's cell derates were kept
on the block. The insertion report is taken with an ideal edge, and the buf_4
driver's slew at the clock pins adds 0.061 ns to ``core_clk`` and 0.132 ns to
``reg_clk`` at ss. Without that gain the ``reg_clk`` ports differed by up to
0.14 ns.

3. Figures
==========

The worst slack of each interface in shift mode is given below in ns, from
the view check, the port check of the netlist and sign-off's timing reports.

====================  ========  ==========  ===========  ========  ==========  ===========
Interface, check      ss view   ss netlist  ss sign-off  ff view   ff netlist  ff sign-off
====================  ========  ==========  ===========  ========  ==========  ===========
s_det in, setup       29.724    29.726      29.772       33.102    33.108      33.080
s_det in, hold        0.875     0.876       0.884        0.237     0.232       0.245
s_det out, setup      30.925    30.931      30.939       32.574    32.569      32.563
s_det out, hold       1.957     1.959       1.947        0.598     0.603       0.604
m_res in, setup       30.020    30.019      30.077       33.124    33.130      33.137
m_res in, hold        0.702     0.752       0.747        0.216     0.226       0.229
m_res out, setup      31.259    31.267      31.290       32.701    32.696      32.700
m_res out, hold       1.266     1.267       1.249        0.385     0.390       0.387
cfg in, setup         15.987    15.990      16.016       19.287    19.288      19.290
cfg in, hold          2.365     2.364       2.359        0.158     0.158       0.156
cfg out, setup        16.170    16.173      16.219       19.363    19.363      19.369
cfg out, hold         2.586     2.590       2.556        0.174     0.174       0.169
scan 0-7 in, setup    17.624    17.623      17.617       20.346    20.351      20.315
scan 0-7 in, hold     0.850     0.853       0.820        0.244     0.240       0.245
scan 0-7 out, setup   17.780    17.787      17.784       20.390    20.385      20.364
scan 0-7 out, hold    1.886     1.885       1.863        0.588     0.594       0.587
scan 8 in, setup      16.599    16.604      16.640       19.611    19.612      19.617
scan 8 in, hold       2.376     2.373       2.326        0.159     0.158       0.153
scan 8 out, setup     15.858    15.860      15.905       19.254    19.255      19.263
scan 8 out, hold      3.593     3.596       3.543        0.452     0.452       0.447
====================  ========  ==========  ===========  ========  ==========  ===========

The differences are summed up below, as the largest over all 20 rows.

=========================  ===========  ===========
Comparison                 ss (ns)      ff (ns)
=========================  ===========  ===========
view against netlist       0.050        0.010
netlist against sign-off   0.058        0.036
view against sign-off      0.057        0.031
=========================  ===========  ===========

The largest view difference is ``m_res_tready`` hold at ss, where the view
reads 0.702 ns and the netlist 0.752 ns. Every scan row agrees within
0.007 ns. The functional views gave the same differences against the netlist
(0.050 ns at ss and 0.010 ns at ff), and the functional port slacks are those
of run 8. The shift worst is 0.820 ns of hold on ``scan_in[3]`` at ss and
0.153 ns on ``scan_in[8]`` at ff in sign-off. Lines of each run are in
``010_handoff_views.txt``.

4. Self-test and other layouts
==============================

``make check-handoff-selftest`` gave the view check two bad inputs, and both
failed it:

.. code-block:: text

   FAIL  shift    scan_core input  max ss_100C_1v60   view no timed path, netlist   17.623
   FAIL  shift    scan_core output max ss_100C_1v60   view   23.152  netlist   17.787  difference +5.365  scan_out[5]
   check-handoff-selftest: shift view without scan arcs caught
   check-handoff-selftest: fast view at the slow corner caught
   check-handoff-selftest: PASS

The first line comes from the slow shift view with its scan arcs cut out (8
of 20 rows fail), the second from the fast shift view given as the slow one
(20 of 20 fail).

``make views-only`` and ``make handoff-only`` were run with
``PNR_DIR=build/eco1/pnr``, a folder holding links to the same final layout,
SPEF, netlists and GDS, and ``HANDOFF_DIR=build/eco1/handoff``. They built
every view byte for byte as in ``build/pnr/views`` and passed the checks, and
a second call remade nothing. A folder without ``final.odb`` stops at once
with ``views: no layout build/eco2/pnr/final.odb``.

5. Not checked
==============

The typical corner was not compared. The reset ports were not compared,
because their bounds are set_max_delay with -ignore_clock_latency, which a
timing model can't hold. ``test_mode`` and ``scan_en`` are held by case
analysis in both modes and have no arcs. The functional view given in place of
the shift view passes the check, since the scan arcs of the two are equal and
only the reset arcs differ. The views were read in OpenROAD's timer with the
SDC's buf_4 driver only. The whole sign-off, the scan shift simulation and an
ECO layout of its own were not run.
