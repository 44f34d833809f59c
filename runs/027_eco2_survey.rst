.. ==========================================================================
.. 027_eco2_survey.rst: release 1.4 read for the STOP_ON_ERROR fix
.. ==========================================================================

=========================================================
Run 27: Release 1.4's Netlist Read for a Metal-Only Fix
=========================================================

Run 27 is the reading of release 1.4's routed database that came before
any mapping, as the first run of release 1.5. The nets were first traced by
hand in the layout tool, and ``scripts/eco2_survey.tcl`` then recorded the
reading: ``make eco2-survey`` runs it on
``build/fold_resolver_100mhz_spare/pnr/final.odb``, which make rebuilds
unchanged from release 1.4's scripts, and writes ``027_eco2_survey.txt``.
Its list of base layers takes the tapped nets from the final mapping table,
and the rest reads the base alone. The mapping of section 14.3 of the Fold
Resolver Specification follows from it.

1. Gates
========

Both registers that the fix changes load in the trailer cycle, so no gate
enable changes. The enable cone of the writer's unit gate holds three nets of
the ``pair_done`` tree, and that of the register file's gate holds its root
net and the write strobe.

::

  u_list_writer.ready_q$_DFF_PP0_ at (550.2, 639.2): clock gate u_list_writer.u_clock_gate.u_cell; pair_done nets in its enable cone (8 levels): net8088 net3243 net3246
  u_register_file.control_enable$_DFFE_PP1P_ at (1716.3, 554.9): clock gate u_register_file.u_clock_gate.u_cell; pair_done nets in its enable cone (8 levels): _02341_ net3251 _03828_
  register file gate: write strobe _02347_ in its enable cone: yes

2. Signals and nets
===================

``pair_done`` is a tree of 17 nets rooted at (1853, 609) um. Each error flag
is carried from the writer to the register file and the result output over
two to four inverters. No net holds the OR of flags 0 to 6: the framing bit
is split between an ``or4_1`` of flags 1, 4, 5 and 6 and an ``or4_4`` of
flags 0, 2 and 3 with result quality bit 4. CONTROL's write decode is the
active-low ``_37420_``, its read decode ``_03518_`` (address zero, shared
with bit 0 of the read multiplexer), and read data bit 1 ``net3822`` into
the register port's capture gate. The register file's reset is 39 buffered
nets over 287 flip-flops.

Seven of the nets that the fix taps carry ``via3`` and ``met4``: the
``pair_done`` branch ``net3246``, the flag branches ``net6054``, ``net6056``,
``net6448``, ``net7353`` and ``net6450``, and the inverted ENABLE ``net7161``.
ENABLE reaches the writer over 1,166 um by 84 um (1,250 um Manhattan from
``control_enable`` to the ready register), through two ``inv_4`` with
``met4`` in both nets.

3. Spare groups
===============

Groups 09_03 and 10_03 have their flip-flops on the register file's gate,
79 and 174 um from ``control_enable``. Group 03_03 is 140 um from the ready
register. Every group still holds its full mix of 14 cells. The survey file
lists the groups within 400 um of each place that needs logic.
