.. ==========================================================================
.. 041_compact17_layout.rst: release 1.7 laid out three times
.. ==========================================================================

=============================================
Run 41: Release 1.7 Layouts and Clock Trim
=============================================

Run 41 lays out release 1.7 on the compact outline with release 1.6's
scripts and settings (``make compact-pnr`` at eight threads). Every stage
ran again from the trial placement each time, since the netlist was new.
Three layouts were made.

========  ==========================================  =======  ==========================
Layout    RTL and flow                                Commit   Cells, period estimate
========  ==========================================  =======  ==========================
A         first form of the mends                     db5e704  40,757, 9.651 ns
B         A with the clock trim in the eco stage      1de24bd  the same netlist
C         second form of the mends, with the trim     dd411e1  40,888, 9.772 ns
========  ==========================================  =======  ==========================

1. Layout A
===========

Layout A routed with no violation, and a whole sign-off of it passed every
check but the record, whose figures were still release 1.6's
(``excepted_endpoints`` 6,506 against 6,532, since the register port's
reset nets changed). The own clock check on extracted wires then failed
the skew target that release 1.6 had met.

::

  core_clk    6139 sinks, registers and macro pins, 5.545 to 5.893 ns, skew 0.349 ns
  check_clocks: FAIL core_clk skew 0.349 ns with macro pins is above 0.34 ns

The earliest and latest sinks were spare flip-flops. The logic's registers
and macro pins lay within 5.618 to 5.870 ns, while lane 0's north spare
branch (groups 10_01, 09_04, 03_09, 07_08) arrived at 5.545 to 5.573 ns.
The clock plan balances branch means on global-route estimates in steps of
one pad (0.20 ns), so a branch can end up to half a pad early once
extracted, and this one did.

2. Clock trim, layout B
=======================

A script of the eco stage (``flow/clock_trim.tcl``, ``FLOW_CLOCK_TRIM`` of
the compact level) now measures every spare branch on extracted wires at
ss after the antenna repair, and pads a branch whose earliest flip-flop is
more than 0.30 ns ahead of the latest sink, never so far that it becomes
the latest. Every other cell is locked while the pad is placed, the two
nets that it touches are routed again, and the antenna check runs on the
result.

::

  clock trim: before all sinks 5.544 to 5.893 ns (skew 0.349), logic alone 5.618 to 5.870 ns
  clock trim: clock_g_lane\[0\]_north_spares             8 flip-flops 5.544 to 5.573 ns, 1 pads
  clock trim: after  all sinks 5.618 to 5.896 ns (skew 0.278), logic alone 5.618 to 5.870 ns
  [INFO DRT-0199]   Number of violations = 0.

The stages before the eco stage gave the same databases as layout A. The
clock check now counts the trim's pads with the plan's (393). A sign-off
of layout B was stopped after its RTL check had passed, when the port
mends were changed.

3. Layout C
===========

Working the first form of the mends cycle by cycle found two faults in
the register port (plan review, section 10, E1 and E2). The register port
reset, which falls without a clock, entered the issue that both the toggle
and the armed flag take, and these were now cleared by different resets;
and ``cfg_ack`` rose on an answer even where ``cfg_req`` had fallen, so a
read dropped in the first cycle after a register port reset was
acknowledged into the next request. In the bench, the new dropped-request
case failed on that form:

::

  ERROR 184484.7 ns register port: cfg_ack rose without cfg_req
  ERROR 184523.7 ns cycle 18452: read of 00 dropped at falling edge 2 after reg_rst_n rose 10 ns past reg_clk: cfg_ack rose with cfg_req low and was taken by the write of 08
  BENCH FAIL (20 errors)

Layout C is the second form, laid out in the same way. Its logic sets the
skew at both ends (a header B clock pin at 5.304 ns, a snapshot 1 clock pin
at 5.629 ns), so the trim added no pad.

::

  clock trim: before all sinks 5.303 to 5.629 ns (skew 0.325), logic alone 5.303 to 5.629 ns
  clock trim: every spare branch within the window

4. Figures
==========

The table below gives the layouts against release 1.6's, from the own
checks (``make compact-checks``), the layout logs and, for setup and hold,
sign-off's slack group.

=============================================  ======================  ======================  ==================
Figure                                         Release 1.6 (run 34)    Layout A and B          Layout C
=============================================  ======================  ======================  ==================
Global-route overflow, first routes and final  16,071 and 380          17,087 and 242          15,495 and 226
Detailed route violations                      0                       0                       0
core_clk skew at ss, extracted, own check      0.309 ns                0.349 ns, 0.278 ns      0.325 ns
core_clk mean insertion at ss, extracted       5.522 ns                5.744 ns                5.457 ns
Pad buffers                                    390                     392, 393                387
Logic cells nearest the densest spare group    966                     1,144                   1,081
Setup at ss, func                              +0.268 ns               +0.139 ns (A)           +0.056 ns
Hold at ff                                     +0.136 ns               +0.131 ns (A)           +0.109 ns
=============================================  ======================  ======================  ==================

Overflow, mean insertion, pad count and spare density stay missed, as in
release 1.6 (``signoff/pending``). Each layout is a new placement of a
slightly different netlist, so these figures move both ways, and no script
was changed for them. Layout C's worst setup path is, as in every release
since 1.2, ``s_det_tvalid`` into the list writer's clock gate enable, with
the 5.0 ns input budget.
