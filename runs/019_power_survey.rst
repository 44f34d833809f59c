.. ==========================================================================
.. 019_power_survey.rst: power split and clock activity of the grade
.. ==========================================================================

===========================================================
Run 19: Power Split and Clock Activity of the 100 MHz Grade
===========================================================

Run 19 measures how often the clocks of the 100 MHz grade are needed on the
workload, to size the clock gating of release 1.3 (Fold Resolver
Specification, section 12). ``make activity-survey`` runs the workload of
the locked testbench at 10.0 ns on the RTL of release 1.2 with a monitor
beside it (``scripts/activity_monitor.py``, list
``tests/activity/survey.txt``). On every rising core_clk edge the monitor
samples each unit gate enable, the load enable of each register bank of 16
or more flip-flops and each SRAM port select. The report is
``019_activity_survey.txt``.

::

  Counted cycles (core_clk, after core reset): 11468
  FIGURE pair_cycles 10843, BENCH PASS
  Banks meeting the rule: 18, 1441 flops, saving 5.086 mW

1. Power split
==============

The power check of run 17 gives 102.51 mW on the workload (estimate). The
macros take 53.86 mW of it, the fixed 4 mW of each macro and 29.86 mW from
the SRAMs' typical Liberty, which charges 9.59 pJ (256x32) or 13.81 pJ
(512x32) on every clock edge whether or not the port is selected. The twelve
clock pins take 29.77 mW, the largest share that gating can recover, and the
clock network 9.96 mW.

2. Macro ports
==============

The selected cycles of the ports are given below with their clock pin power,
now and if gated by the selects (estimate).

========================  ========  =====  =======  =========
Port                      Cycles    Duty   Now mW   Gated mW
========================  ========  =====  =======  =========
``u_header_a`` port 0     256       2.2%   1.918    0.043
``u_header_a`` port 1     256       2.2%   1.918    0.043
``u_header_b`` port 0     1,219     10.6%  1.918    0.204
``u_header_b`` port 1     963       8.4%   1.918    0.161
``u_snapshot{i}`` port 0  768       6.7%   2.762    0.185
``u_snapshot{i}`` port 1  256       2.2%   2.762    0.062
Twelve pins                                29.768   1.437
========================  ========  =====  =======  =========

Gating would save 28.33 mW. Each header B port serves 963 sweep reads,
against the plan's estimate of about 1,130, and the gated pins take 1.44 mW
against its 1.7 mW.

3. Unit gates and banks
=======================

The unit gate duties and the banks that meet the rule (Fold Resolver
Specification, section 12.3) are given below, with savings estimated from
the CLK pin energy and half the tree energy per sink.

====================  =====  =====  =====  =========
Unit                  Duty   Banks  Flops  Saving mW
====================  =====  =====  =====  =========
Association engine    0.714  3      203    0.834
Phase compensator     0.625  5      686    2.157
Zoom lanes, all four  0.715  4      256    0.936
Interpolator          0.717  6      296    1.158
List writer           0.224  0      0      0
Result output         0.045  0      0      0
Register file         0.023  0      0      0
Total                        18     1,441  5.086
====================  =====  =====  =====  =========

The interpolator's ``previous_power`` missed the rule on its saving
(0.080 mW at e/c 0.498), as did its ``remainder`` (0.098 mW) and the small
banks of the association engine (0.060 to 0.092 mW). The result FIFO entries
and the list writer's word registers load on enables that follow the inputs
``m_res_tready`` and ``s_det_tvalid``. Apart from the pipeline banks, whose
enable is a constant 1, no bank enable is high while its unit gate is
closed.

4. Not measured
===============

Power was not analysed again, so every saving above is an estimate, and the
new gates' own clock pins are not counted. The flip-flop counts are RTL
widths, and each lane's hold registers are 32 bits in the RTL but 17 in the
netlist, so those banks may save about 0.12 mW each. The duty of header B's
gates, whose enable is wider than the select, needs the release 1.3 RTL. The
register port's front end on reg_clk (73 flip-flops) and the bench tests
other than the workload were not surveyed.
