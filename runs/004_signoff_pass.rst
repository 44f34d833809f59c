.. ==========================================================================
.. 004_signoff_pass.rst: whole sign-off run and RTL freeze
.. ==========================================================================

=========================================
Run 4: Whole Sign-off Pass and RTL Freeze
=========================================

Commit 0032d13 was built from the previous build folder by ``make`` (every
layout stage reran, because the floorplan settings had changed) and the
whole sign-off was run on it in both modes with ``--record``. It gave
``SIGNOFF PASS`` with 29 checks passed and four not applicable (frozen,
rebuilt, levels and faults have nothing listed, and record wrote
runs/signoff.csv). The report's lines are in ``004_signoff.txt`` and the
project's own checks of the same layout in ``004_own_checks.txt``.

This run carried the fixes of runs 2 and 3 and three more changes.

- The port 1 edges of the SRAMs face the die edge. They had 50.8 to 56.4 um
  of channel, below the 60 um that every pin edge needs, which the
  floorplan check now holds them to and failed on. The north row moved
  13.8 um south and the south row 6.9 um north.
- The antenna ECO stage found five sinks over the ratio as sign-off judges
  it, put a diode beside each, and checked the result clean.
- The testbench catches the mutants that had survived (27 of 30 over all
  modules, 20 of 20 in control logic).

=====================================  ============  ============
Figure                                 Run 2         Run 4
=====================================  ============  ============
Setup slack, worst mode and corner     +1.105        +1.073
Setup slack, func at ss (ns)           +2.093        +1.681
Hold slack, ff (ns)                    +0.126        +0.126
IR drop, worst rail (%)                0.06 (a)      0.35
Power, workload (mW)                   86.4          86.4
Cell area (um2)                        470,746       476,615
DRC markers (kit deck)                 3             0
Antenna nets                           6             0
Mutants caught, all / control          23/30, 19/20  27/30, 20/20
=====================================  ============  ============

(a) Fed on every met5 strap shape, which the plan does not intend. Run 4 is
fed at the strap ends on the west and east edges.

Power and IR drop rest on the SRAMs' typical view and on 4 mW for each
macro, so they are estimates, and so is the macro timing, which carries a
10% derate on that view.

RTL freeze
==========

The RTL is frozen at commit 0032d13. The synthesized netlist holds 42,203
standard cells (41,611 in the unit pass), and 46% starting utilization at
1.4:1 gives the outline below, which flow/settings.tcl now fixes.

=======================  =====================
Item                     Value
=======================  =====================
Die                      2,465.645 x 1,761.175 um
Die area                 4,342,432 um2
Core                     (10.120, 10.880) to (2,455.480, 1,748.960) um
Keep-out                 308.205 um square at the north-east corner
Starting utilization     46.08% (tools' measure 45.12%)
=======================  =====================

From here on every RTL change needs a reason from a report, a review or a
failing test.

Unchecked
=========

The check of clock skew over all registers (check_clocks, on placement
parasitics) reads 0.50 ns at the slow corner, while sign-off's skew at the
port registers, on extracted parasitics, is 0.166 ns. The plan's rule that
every adder of 16 bits or more is a prefix adder holds only where timing
asked for it, as the specification says (section 7). Density rules were not
checked, since the plan asks for no fill.
