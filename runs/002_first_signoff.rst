.. ==========================================================================
.. 002_first_signoff.rst: first whole sign-off run
.. ==========================================================================

===============================
Run 2: First Whole Sign-off Run
===============================

The layout of commit f43e49b was built from a clean build folder by
``make`` and the whole sign-off was run on it in both modes. It gave
``SIGNOFF FAIL`` with 24 checks passed and these lines failed:

::

   FAIL  structure    16 unread inputs not listed: cfg_wdata[16], cfg_wdata[17], ...
   FAIL  antenna      6 nets break an antenna rule: net1598 on met4 at load_slew6751/A
                      (ratio 3289.02, at most 3130.28), ...
   FAIL  gatesim      0 of 24 items passed: ... fails from ones: BENCH FAIL (6 errors)
   FAIL  drc          rule/npc.2: 3 markers at (2078.82, 801.30), (1723.24, 801.30),
                      (1015.30, 1037.53)
   FAIL  mutants      all: 76.667 % (at least 85), 23 of 30 caught
   ERROR record       runs/signoff.csv has no row for fold_resolver

Timing passed in every mode at every corner. The worst setup slack was
+1.105 ns (shift, ss_100C_1v60), +2.093 ns in func at ss, and the worst hold
slack +0.126 ns at ff_n40C_1v95. LVS, the RTL and equivalence proofs,
crossings, clocks, electrical and power passed.

Each failure had its own cause.

- No writable register field lies above bit 15, so cfg_wdata[31:16] reach
  nothing. They stay in the port for its 32-bit width and are now listed
  with that reason.
- From an all-ones start, the result FIFO of the synthesized netlist holds
  valid entries before reset, and the testbench took those words as output.
  It now judges output only after the first core reset.
- The three npc.2 markers lie where and2_0 abuts o21ai_0 or a21boi_0. and2_0
  (141 instances) now gets the same one-site padding as the tie cell.
- The six antenna nets were within 5% of the limit after detailed routing,
  while the flow's repair on global routes and its own check after routing
  saw none.
- The mutant survivors are answered with better tests (run records that
  follow).

The IR drop of this run, 0.06%, was judged with feeds on every met5 strap
shape, which the plan does not intend. The feeds were moved to the strap
ends on the west and east edges for the next run.

=====================  ==========
Figure                 Run 2
=====================  ==========
Setup slack (ns)       +1.105
Hold slack (ns)        +0.126
Cell area (um2)        470,746
Utilization (%)        47.9
Power (mW)             86.4
Clock skew (ns)        0.096
Router markers         0
DRC markers            3
=====================  ==========

Power and IR drop rest on the SRAMs' typical view and 4 mW for each macro,
so they are estimates.
