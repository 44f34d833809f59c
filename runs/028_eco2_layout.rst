.. ==========================================================================
.. 028_eco2_layout.rst: STOP_ON_ERROR wired onto release 1.4's spares
.. ==========================================================================

=======================================================
Run 28: Mapping Attempts of the STOP_ON_ERROR Fix
=======================================================

Run 28 is the ECO stage of release 1.5 (``make eco2-pnr``) on release 1.4's
routed database, with the attempts that led to the final mapping. Each
attempt ran the whole stage: netlist edits by ``flow/eco2_connect.tcl``
from the table in ``flow/eco2_map.tcl``, stub removal, the scratch route with
every other net held as special wiring, the splice, the antenna check and
the finish stage without fill. Slacks are the flow's at ss_100C_1v60 on its
own extraction, where release 1.4 reads +0.023 ns (setup) and +0.142 ns
(hold).

1. Attempts
===========

The attempts are listed below, each with what it showed.

=======  ==================================================  ==================================================
Attempt  Mapping                                             Result
=======  ==================================================  ==================================================
a        stop from ``net3246`` through one ``buf_4`` to a    antenna: ``pair_stop`` into the far ``mux2_1``
         ``mux2_1`` at the ready register; framing OR and    select 4,111 against 2,956 (side area), and the
         ENABLE's own next state tapped; 11 cells            ready register's D 401 against 400 on ``met2``
b        stop repeated by the ``buf_4`` of 07_03 and 05_03;  antenna clean; setup -0.383 ns: ``pair_done``
         router cures antennas with bridges                  arrives at 9.146 ns, the ``a21oi_1`` with 46 fF
                                                             takes 1.280 ns, three ``buf_4`` 1.65 ns and the
                                                             ``mux2_1`` 1.096 ns
c        ``pair_done`` tapped two stages earlier             bridging moved a base wire of ``net8088``, which
         (``net8088``); the ``a21oi_1`` drives one buffer    the splice refused; without bridging the tap
                                                             broke the ratio at the ``nand2_1`` input, 989
                                                             against 400 on ``met3``, since the branch joins a
                                                             ``met3`` island that reaches its driver on ``met4``
d        ``pair_done`` from ``net3246`` again; new nets       antenna clean; setup -0.078 ns, from
         whose pins lie over 80 um apart on ``met3``          ``s_det_tvalid`` into the ready register through
                                                             the ``mux2_1`` (1.193 ns)
e        the ready register's stop as ``nand2_1`` and        +0.022 / +0.142 ns, 15 cells, 34 nets; sign-off's
         ``inv_2``                                           groups pass but slew: 1.169 ns at the framing
                                                             ``or4_1``'s loads and 1.132 ns at ENABLE's
                                                             ``o21ai_0`` into a spare 80 um away (limit 1 ns)
f        OR of flags 1, 4, 5, 6 and ENABLE's next state       antenna: ``net272`` into the ``mux2_1`` input,
         built from the flag nets, the inverted write data   1,489 against 400 on ``met3``
         (``net272``) and the inverted ENABLE
g        write data bit 0 inverted by a spare from its        antenna clean, +0.020 / +0.141 ns, 20 cells from
         positive net ``_03753_``                            five groups, 44 nets; sign-off's slack,
                                                             electrical, frozen and antenna groups pass
=======  ==================================================  ==================================================

2. Final mapping
================

Attempt g is the release. The stage's records in
``build/fold_resolver_100mhz_eco2/pnr`` list the spares used
(``eco2_spares.txt``), the changed nets with their kind (``eco2_nets.txt``:
19 new, 15 tapped, 3 cut and 7 tie nets), the stubs removed
(``eco2_pruned.rpt``: the three cut nets whole, and 2 to 27 statements of
each tie net) and the splice (``eco2_splice.rpt``). Every tapped net keeps
each of its base wires, and no statement from ``via3`` up was added or
removed. The scratch route ended with 0 violations, ``check_wiring`` found
0 faults and the antenna check 0 violating pins.

Lines of the splice record are given below.

::

  # net  kinds  base  routed  kept  removed  added  changed_layers
  eco2_pair_stop_1                         new,gained          0   46    0    0   46  li1 mcon met1 met2 met3 via1 via2
  net3246                                  gained             81   95   81    0   14  li1 mcon met1 met2 met3 via1 via2
  net6054                                  gained            154  171  154    0   17  li1 mcon met1 met2 met3 via1 via2
  spare_10_03_zero                         lost               31   40   13   18   27  li1 mcon met1 met2 met3 via1 via2

The ``li1`` there is the lower side of the ``mcon`` via, which the splice
counts under its first layer. Whether ``li1`` itself changed is decided by
the per-layer comparison of the GDS (run 29).
