.. ==========================================================================
.. 015_grade_plan.rst: release layouts timed at the 100 MHz grade
.. ==========================================================================

==========================================
Run 15: Release Layouts Timed at 10.0 ns
==========================================

Run 15 times the routed layouts of release 1.0 (run 9's flow) and release
1.1 (run 12) with ``scripts/report_paths.tcl`` at ss_100C_1v60, once with
the release constraints (``constraints/func.sdc``, 12.5 ns) and once with
the grade's (``constraints/func_100mhz.sdc``, 10.0 ns), before any layout of
the grade. The script reports the worst setup path of each closure group.
Release 1.1 was timed with the sign-off command's extraction of run 12
(``build/signoff/fold_resolver_eco1/parasitics``) and with the flow's own,
release 1.0 with the flow's own. Its figures are the budgets and the closure
plan of the Fold Resolver Specification, section 11.

1. Release 1.1 with sign-off parasitics
=======================================

The worst path of each group is given below, in ns.

==============  ========  ========  ===================================================================
Group           12.5 ns   10.0 ns   Worst path
==============  ========  ========  ===================================================================
stream_in       +2.250    -0.250    ``s_det_tvalid`` to ``u_list_writer.word_user``
stream_out      +3.470    +0.970    ``u_list_writer.ready_q`` to ``s_det_tready``
gate_enable     +1.780    -0.720    ``u_core_reset_sync.stage2`` to the association engine's gate
macro_read      +2.520    +1.270    ``u_snapshot2.u_macro`` to ``u_phase_compensator.samples[162]``
macro_write     +3.410    +0.910    ``u_association_engine.entry1[8]`` to ``u_header_b.u_macro``
association     +3.030    +0.530    ``prep_low[4]`` to ``prep_start[2]``
reg_to_core     +4.230    +1.730    ``held_address[2]`` to ``held_rdata[13]`` (bound 12.5, then 10.0)
core_to_reg     +9.270    +9.270    ``held_rdata[5]`` to ``cfg_rdata[5]`` (bound 12.5)
reset_ports     +4.180    +4.180    ``core_rst_n`` to a clear pin (bound 12.5)
==============  ========  ========  ===================================================================

The core_to_core group of this script counts the gating checks too, so its
worst path is the gate enable above. The lane path (``sine`` to
``real_high``, +2.08 at 12.5 ns) and the ECO counter (``results_left`` to
``edge_count``, +2.12) were read from run 12's own setup report and give
-0.42 and -0.38 ns at 10.0 ns. The result output's gate enable gives
-0.55 ns at 10.0 ns.

2. Flow extraction
==================

The flow's own extraction reads the same paths within 0.1 ns. Release 1.1
gives -0.30 on the stream input, -0.63 on the association gate, -0.67 on
the ECO counter, +0.04 from ``m_res_tready`` to ``u_result_output.entry_last``
and 0.00 on the list writer's gate. Release 1.0 gives -0.27, -0.57 and -0.64
(lane 3 ``sine`` to ``real_high``), and its request crossing keeps +3.18 ns
under 10.0 ns.

3. Reading
==========

The gate enables are the tightest paths. The synchronized core reset feeds
every gate's enable so that the gates stay open in reset, and it reaches
them through the buffer tree of its 5,900-load net (about 6.4 ns), launched
on the ungated branch at 4.56 ns and captured at the hub at 1.67 ns. The
stream input carries a 1.17 ns hold delay cell on the segment it shares with
other fan-in of ``word_user``, and its capture register is clocked 0.39 ns
ahead of the mean with its OCV. None of these paths was worked on at
12.5 ns, where all had more than 1.7 ns to spare, so the first layout of the
grade runs the release flow with the grade's constraints before any change.

4. Not checked
==============

Hold was not timed at 10.0 ns here, since it does not depend on the
period. The shift mode was not timed again, as the grade leaves it as
released.
