.. ==========================================================================
.. 001_first_layout.rst: first layout of the full-size netlist
.. ==========================================================================

=====================================
Run 1: First Layout of the Full Design
=====================================

The first synthesis of the complete RTL (commit d0d5321, 42,723 cells, 5,906
flip-flops) was taken from floorplan to GDS with the layout scripts as they
stood before their first commit. The outline solved for 46% starting
utilization came to 2,466.1 x 1,761.5 um, 46.09% by the plan's measure and
45.13% by the tools'.

Placed timing at ss_100C_1v60, with scan flip-flops, clock gates, OCV and
uncertainty in, was met with +1.64 ns of setup slack, so no RTL change was
needed for the 5% target. After the clock tree setup was +2.22 ns and hold
+0.126 ns. Global routing left 19 tracks of overflow, all on edges with free
tracks. The setup slack read on global routes fell to -3.47 ns, from long
wires that placement had not estimated, and repair on the global routes
brought it back to +0.676 ns. The detailed router finished with 0
violations.

A partial sign-off (slack, clocks, electrical) on this layout gave the lines
below.

::

   PASS  clocks       latency 5.22 ns, skew 0.219 ns, port skew 0.069 ns, slew 106 ps
   PASS  electrical   (after every switching port got a buffer)
   FAIL  slack        func: scan_in[0..7] into SCD and scan_out[0..7], -9.8 ns at ss

The scan ports carried their 18 ns shift budgets in functional mode too,
against the 12.5 ns clock. They are static in functional mode, so they were
given a 2 ns budget there, and the 18 ns shift budgets stayed in shift.

=================  ==========  ==========
Figure             Placement   Final
=================  ==========  ==========
Setup slack (ns)   +1.64       +1.002
Hold slack (ns)    n/a         +0.141
Overflow           n/a         19
Router markers     n/a         0
=================  ==========  ==========

The final figures were read from the flow with all three corners loaded. DRC,
LVS, antennas and IR drop were not run on this layout.
