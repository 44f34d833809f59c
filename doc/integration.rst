.. ==========================================================================
.. integration.rst: notes for chip integration
.. ==========================================================================

==================================
Fold Resolver Integration Notes
==================================

1. Hand-off views
=================

The block is delivered as one hardened macro. The views below are built by
``make handoff`` from the repository and land in ``build/handoff/``.

==================================  ==========================================================
View                                File
==================================  ==========================================================
Layout                              ``fold_resolver.gds``
Abstract                            ``fold_resolver.lef``
Timing, one file a corner           ``fold_resolver_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
                                    ``_ff_n40C_1v95.lib``
Netlist                             ``fold_resolver.v``
Parasitics, one file a corner       ``fold_resolver_CORNER.spef``
Constraints by mode                 ``fold_resolver_func.sdc``, ``fold_resolver_shift.sdc``
Approved cell list script           ``scripts/approved_cells.tcl`` in the repository
==================================  ==========================================================

Each timing view is written in a session with that corner alone, so the fast
view carries fast clock-to-output delays.

2. Clocks and resets
====================

``core_clk`` (80 MHz) and ``reg_clk`` (25 MHz) are asynchronous and may come
from unrelated sources. Both resets may be asserted at any time and are
released inside the block through two-flop synchronizers. Either domain can be
reset alone (Fold Resolver Interface, section 7). In scan test
``test_mode`` is held at 1 for the whole test, which routes the reset ports
straight to the flip-flops.

3. Port timing
==============

The port budgets count from the mean clock arrival at the block's registers.
The SoC must meet the budgets below at its side of the ports.

===============================  ===========================  =================
Ports                            Budget outside the block      Clock
===============================  ===========================  =================
``s_det_*`` inputs               5.0 ns of 12.5 ns            ``core_clk``
``m_res_tready``                 5.0 ns of 12.5 ns            ``core_clk``
``m_res_*`` outputs,             6.25 ns of 12.5 ns           ``core_clk``
``s_det_tready``
``cfg_*``                        18 ns of 40 ns, both ways    ``reg_clk``
``scan_*`` in ``shift``          18 ns of 40 ns, both ways    chain's clock
===============================  ===========================  =================

4. Power
========

The block's supply pins are its met5 straps, VPWR and VGND, reached at their
west and east ends. The static IR drop inside the block is held to 3% of the
supply with feeds at those ends. The SoC's grid adds its own drop, so the
SoC's budget for the feed points must leave the block's share.

5. Keep-out
===========

The north-east corner holds a square of one eighth of the die width that is
free of cells, routing and supply metal, for the SoC's process and
temperature monitor. The SoC may route over it on layers above met5 only.
