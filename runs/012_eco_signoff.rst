.. ==========================================================================
.. 012_eco_signoff.rst: whole sign-off of the release 1.1 ECO layout
.. ==========================================================================

==================================
Run 12: Sign-off of the ECO Layout
==================================

Run 12 is ``signoff run signoff/fold_resolver_eco1.toml --record`` on the
ECO layout of run 11's last attempt (commit a86cadd), with the testbench
patch and the ``counters`` case in place. It gave SIGNOFF PASS with 30
checks passed, the frozen table and every goal among them, and wrote the
ECO's first rows into ``runs/signoff.csv``. Its lines are in
``012_signoff.txt``.

1. Figures
==========

The table below sets the ECO layout beside release 1.0 (runs 8 and 9).

===============================  ==============  ==============
Figure                           Release 1.0     Release 1.1
===============================  ==============  ==============
Synthesized cells                42,125          43,048
Placed cells                     48,655          49,169
Cell area (um2)                  477,103         481,773
Setup slack, ss (ns)             +1.435          +1.352
Hold slack, ff (ns)              +0.126          +0.117
Clock skew, ss (ns)              0.212           0.340
Port skew, ss (ns)               0.100           0.134
Power, workload (mW)             87.4            87.3
IR drop                          0.35%           0.35%
rtl points on random cycles      500 of 18,171   497 of 18,363
Cells added, removed, moved      n/a             514, 0, 0
Nets rerouted                    n/a             1,004
===============================  ==============  ==============

The goals held: no cell moved or removed, 514 cells added against the plan's
750 and 1,004 nets rerouted against 1,650 (Fold Resolver Specification,
section 10.3). The mutant draw of the patched copy is that of release 1.0,
with the same four survivors (16, 21, 22 and 102), and no mutant fell in the
counter logic.

2. Hand-off
===========

``make handoff`` built the views of this layout and passed its checks. The
worst port slack of every interface from the hand-off netlist, SPEF and SDC
agrees with this run's timing within 0.054 ns at ss and 0.036 ns at ff in
both modes (``012_handoff_ports.txt``, from ``scripts/handoff_port_table.py``).

3. Not checked
==============

DRC density was not checked (the check's own note). The SRAM macros are
black boxes in DRC and LVS. The wrap of the new counters has no port test.
