.. ==========================================================================
.. 017_grade_signoff.rst: whole sign-off of the 100 MHz grade
.. ==========================================================================

=======================================
Run 17: Sign-off of the 100 MHz Grade
=======================================

Run 17 is ``signoff run signoff/fold_resolver_100mhz.toml --record`` on the
layout of run 16's attempt c (commit 3a62821, rebuilt byte for byte at
commit 98fbc2e). It gave SIGNOFF PASS with 30 checks passed, the frozen
table (ports, pins, pin order and outline of release 1.1) and every goal
among them, and wrote the grade's first rows into ``runs/signoff.csv``. A
first attempt of the run stopped at the power check, because the power
workload was named without the bench's ``period_ns=10`` (``error run:
power.workload is plusargs, or one of the bench's runs``). The
configuration now names ``test=workload,period_ns=10``. Its lines are in
``017_signoff.txt``.

1. Figures
==========

The table below sets the grade beside release 1.1 (run 12).

===============================  ==============  ==============
Figure                           Release 1.1     100 MHz grade
===============================  ==============  ==============
core_clk period, func            12.5 ns         10.0 ns
Synthesized cells                43,048          42,832
Placed cells                     49,169          49,481
Cell area (um2)                  481,773         482,268
Setup slack, ss (ns)             +1.352 (shift)  +0.502 (func)
Setup slack, func ss (ns)        +1.778          +0.502
Setup slack, shift ss (ns)       +1.352          +1.169
Hold slack, ff (ns)              +0.117          +0.131
Clock mean arrival, ss (ns)      4.206           3.961
Clock skew, ss (ns)              0.340           0.252
Port skew, ss (ns)               0.134           0.118
Power, workload (mW)             87.3            102.5
IR drop                          0.35%           0.40%
rtl points on random cycles      497 of 18,363   505 of 18,363
Mutants, control mutants         90%, 95%        90%, 95%
DRC, LVS, antennas               0, clean, 0     0, clean, 0
===============================  ==============  ==============

The goals held: ``period_core_clk_ns`` is 10.0 against at most 10.0, with
the locked goals on the pair cycles (10,843) and the die area. The frozen
check found no change of port, pin shape, pin order or outline against the
release 1.1 layout. Power came out at 102.5 mW against the plan's estimate
of about 109 mW. Sequential and combinational power rose by 24% and 25%
with the clock, while the macros' share rose by 12% (47.9 to 53.9 mW), less
than the plan's linear scaling assumed.

2. Worst paths
==============

The closure groups of ``scripts/report_paths.tcl`` were timed on the grade's
routed netlist with this run's parasitics at ss. Their worst paths are given
below beside release 1.1's layout at 10.0 ns (run 15).

==============  ===============  ========  ==============================================================
Group           Release 1.1      Grade     Worst path of the grade
==============  ===============  ========  ==============================================================
stream_in       -0.250           +0.500    ``s_det_tvalid`` to the list writer's gate enable
stream_out      +0.970           +1.120    ``u_result_output.entry_valid[0]`` to ``m_res_tvalid``
gate_enable     -0.720           +0.500    as stream_in
macro_read      +1.270           +1.770    ``u_snapshot3.u_macro`` to ``u_phase_compensator.samples[238]``
macro_write     +0.910           +1.400    ``u_association_engine.pair_index[0]`` to ``u_header_b.u_macro``
association     +0.530           +1.010    ``end3_q`` to the association engine's gate enable
reg_to_core     +1.730           +1.000    ``held_address[0]`` to ``held_rdata[7]``, under 10.0 ns
core_to_reg     +9.270           +9.670    ``held_rdata[17]`` to ``cfg_rdata[17]``, under 12.5 ns
reset_ports     +4.180           +4.950    ``core_rst_n`` to the reset select, under 12.5 ns
==============  ===============  ========  ==============================================================

In shift, the reset ports keep +1.170 ns under their 12.5 ns bound
(``core_rst_n`` to the result output's gate), the worst shift path.

By macro size, the header macros (256x32) give +1.821 ns on reads and
+1.397 ns on writes, and the snapshot macros (512x32) +1.765 and
+2.296 ns, against +1.566, +0.908, +1.267 and +2.147 ns for the release 1.1
layout at 10.0 ns. The macro paths rest on the SRAMs' typical view and are
estimates.

The register file's 287 flip-flops, the 64 of the counters among them, hang
on the grade's tree with the rest. Their late clock arrival at ss, with the
late derate, lies between 4.255 and 4.284 ns, inside the 4.039 to 4.460 ns of
the 5,916 register clock pins of core_clk. On the release 1.1 layout the same flops spread
from 4.344 to 4.600 ns, the ECO's leaves being the late ones.

3. Goal on a 12.5 ns SDC
========================

The period goal was seen to fail once on a bad input: a copy of the
configuration whose func mode reads ``constraints/func.sdc`` (12.5 ns),
placed under ``build/`` and run with ``--only slack,goals``, gave

::

  FAIL  goals        0 of 3 items passed, 0 s
          fail period_core_clk_ns: 12.5 (at most 10)

The same copy run with ``--only sdc,goals`` failed the target of sdc
(``target/core_clk: 12.5 ns (at most 10)``) and gave no period figure to the
goal, so the figure comes from the slack check.

4. Hand-off
===========

``make handoff`` built the grade's views in ``build/handoff_100mhz/`` and
checked them: abstract (outline, keep-out, pins, supply straps), port slack
of the hand-off netlist, SPEF and SDC in both modes at ss and ff, every
timing view against the netlist within 0.1 ns and its port arcs against
the mode's, and the abstract against release 1.1's (outline, 204 pin
shapes and the keep-out equal). The port slacks agree with the sign-off
timing of this run within 0.098 ns in both modes (``017_handoff_ports.txt``).
``make handoff-selftest`` caught the grade's abstract with one pin moved by
10 um.

5. Not checked
==============

The typical corner of the views is not compared with sign-off. The grade's
RTL check, like release 1.1's, rests 505 compare points on random cycles.
