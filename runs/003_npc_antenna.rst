.. ==========================================================================
.. 003_npc_antenna.rst: npc.2 padding and the antenna cause
.. ==========================================================================

=========================================
Run 3: npc.2 Padding and Antenna Diodes
=========================================

Run 3 (commit 37452d6) padded and2_0 against npc.2 and raised the antenna
margin of the repair on global routes from 30 to 50. A partial sign-off
(antenna, structure, IR drop, DRC) was run on it.

::

   PASS  structure    7 of 7 items passed (unread inputs that are listed: 16)
   FAIL  antenna      4 nets break an antenna rule: net2099 on met4 at rebuffer2096/A
                      (ratio 3139.30, at most 3130.28), net468 on met4 at _70070_/B1
                      (ratio 3345.39, at most 3308.48), ...
   PASS  ir           (feeds at the 58 VPWR and 57 VGND strap ends)

The wider margin changed nothing, which pointed away from the estimate. The
cause is one line of the kit's cell LEF. It gives the DIODE pin of
sky130_fd_sc_hd__diode_2 a gate area (ANTENNAGATEAREA 0.4347) as well as its
diffusion area, while the cell view that sign-off reads has only the
diffusion area. All four nets already carried a diode from the repair, and
counted as a gate it lowered the met4 ratio from 587.91 to 213.29, so the
flow's own check after routing saw nothing. Given the same cell view, the
router's check and OpenROAD's agree net for net.

The margin went back to 30, and an ECO stage was added on the routed
database. A check stage judges the routed DEF with a copy of the cell LEF
without the diode's gate area, and the ECO puts one diode_2 beside each
listed sink, legalizes only the new cells and reroutes the touched nets.

=========================================  ==========  ==========
Check on the same layout                   Route       After ECO
=========================================  ==========  ==========
Antenna nets (sign-off's cell view)        4           0
Router markers                             0           0
Setup slack, extracted (ns)                +1.186      +1.186
Hold slack, extracted (ns)                 +0.126      +0.126
=========================================  ==========  ==========

One diode a pin was enough here, but the ECO stage checks its own result
again and fails when a net is left.
