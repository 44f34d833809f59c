# Merida-VFR fold resolver

The fold resolver is the velocity fold resolver with angle refinement of a
long-range corner-radar SoC. It takes the two CFAR detection lists of a radar
cycle, whose chirp repetition periods fold velocity on different intervals,
pairs each frame A detection with the frame B detection whose folded Doppler
agrees under one of eight fold hypotheses, removes the TDM-MIMO motion phase
for the unfolded velocity and refines the azimuth with a four-lane zoom DFT.
It is one flat block, `fold_resolver`, on sky130hd with the yield-approved
cell list: six SRAM macros, full scan and clock gating.

The block comes in two speed grades for the same SoC slot, and one
derivative for a smaller slot. Release 1.1 runs
the core at 80 MHz: it is the signed-off release 1.0 layout with an ECO that
adds the read-only counters AMBIGUOUS_COUNT and EDGE_COUNT (Fold Resolver
Specification, section 10). Release 1.2 adds the 100 MHz grade: the release
1.1 function built afresh from the same patched RTL and laid out whole at a
10.0 ns core period, with release 1.1's outline, keep-out, pins, ports and
macros (section 11). Release 1.3 is the 100 MHz grade with clock gates on
the SRAM ports and on 18 register banks, laid out whole in the same slot.
It draws 69.3 mW on the workload against release 1.2's 102.5 mW (estimates,
section 12). Release 1.4 is the base-layer tape-out of release 1.3: the same
netlist laid out afresh in the same slot with 90 groups of spare cells for
metal-only fixes, and with release 1.3's late, padded clock tree fixed at its
cause (section 13). Release 1.5 adds CONTROL bit 1, STOP_ON_ERROR, which
stops the input after a pair with a list error, as a metal-only fix on
release 1.4's base layers: 20 spare cells wired in `mcon`, `met1` to `met3`
and their vias, with every cell, place, fill, the clock tree and the layers
from `via3` up as release 1.4 built them (section 14). Release 1.6 is the compact
derivative for a cost-reduced SoC: release 1.5's function and netlist laid
out afresh on an outline 23% smaller, sized for 60% starting utilization,
with a new floorplan, pin places, grid, spares and tree (section 15).
Release 1.7 mends three faults at the ports of release 1.6, in the register
port's resets and in the input ready, and is laid out afresh on the compact
outline with release 1.6's scripts (section 16). The picture shows release
1.7.

![Layout of release 1.7](runs/layout.png)

## Targets and results

The table gives the measured figures of each release from its whole
sign-off: release 1.1 from run 12 (the ECO layout of commit a86cadd, released
at commit 369b5cb in run 14), the 100 MHz grade from run 17 (its layout of
commit 3a62821, signed off at commit 98fbc2e), release 1.3 from run 21
(its layout of commit 8aad67b), release 1.4 from run 25 (its layout of
commit 67cb2e9, signed off at commit d7c2ce7) and release 1.5 from run 29
(its fix of commit 600d709 on release 1.4's layout) and release 1.7 from
run 42 (its layout of commit dd411e1); release 1.6's figures (run 34) are
compared with release 1.7's in the release 1.7 section. The release run of 1.2 (run 18, commit
25e87fc) rebuilt the first three layouts from a clean checkout with every
figure the same, and the release run of 1.6 (run 37, commit 5350d44) all
seven. A row that names another source takes its figures from
there. Figures marked (estimate) rest on the SRAMs' typical-only Liberty.

| Target | Specification | 80 MHz, release 1.1 (run 12) | 100 MHz, release 1.2 (run 17) | 100 MHz low power, release 1.3 (run 21) | 100 MHz tape-out base, release 1.4 (run 25) | 100 MHz metal fix, release 1.5 (run 29) | Compact, release 1.7 (run 42) | Source |
|---|---|---|---|---|---|---|---|---|
| Core clock | 80 MHz; the grade's own goal 10.0 ns | 12.5 ns | 10.0 ns (goal met) | the same | 10.0 ns (goal met) | 10.0 ns (goal met) | 10.0 ns (goal met) | sign-off sdc, goals |
| Setup at ss_100C_1v60 with 5% OCV | 0.35 ns uncertainty | +1.352 ns (shift), +1.778 ns (func) | +0.502 ns (func), +1.169 ns (shift) | +0.184 ns (func), +1.253 ns (shift) | +0.152 ns (func), +1.627 ns (shift) | +0.152 ns (func), +1.626 ns (shift); fix paths +0.554 ns at least | +0.056 ns (func), +0.673 ns (shift) | sign-off slack |
| Hold at ss and ff | 0.05 ns uncertainty | +0.117 ns at ff | +0.131 ns at ff | +0.121 ns at ff | +0.111 ns at ff | +0.110 ns at ff; fix paths +0.473 ns at least | +0.109 ns at ff | sign-off slack |
| Register clock | 25 MHz, asynchronous, 1 ns uncertainty | met in both modes | met in both modes | the same | the same | the same | met in both modes | sign-off slack |
| Port budgets | 5.0 ns in, 6.25 ns out, 18 ns register and scan ports | held, port skew 0.134 ns | held, port skew 0.118 ns | held, port skew 0.135 ns | held, port skew 0.182 ns | held, port skew 0.186 ns | held, port skew 0.138 ns | sign-off sdc, clocks |
| Crossing and reset bounds | at most 12.5 ns | 12.5 ns | 10.0 ns on requests, 12.5 ns on answers and resets | the same | the same | the same | the same | sign-off sdc, constrained |
| Modes | func and scan shift at 25 MHz | both timed at three corners | both timed at three corners | the same | the same | the same | both timed at three corners | sign-off slack, corners |
| Full scan and clock gating | every flop a scan flop | 5,971 scan flops in 9 chains (8 x 738 + 67), 11 clock gates | the same | the same chains, 41 clock gates | 6,151 scan flops with 180 spares in 9 chains (8 x 760 + 71), 41 clock gates | release 1.4's chains with one spare flop in use, 41 clock gates | 6,184 scan flops with 212 spares in 9 chains (8 x 764 or 765 + 71), 41 clock gates | scan shift simulation, floorplan check |
| Approved cell list | 0 excluded instances | 0 in every netlist | 0 in every netlist | the same | 0 in every netlist (`make spare-checks`) | 0 in every netlist (`make eco2-checks`) | 0 in every netlist (`make compact-checks`) | `make eco1-checks`, `make grade-checks`, `make lp-checks` |
| Outline | 1.4:1 at 46% starting utilization, fixed at RTL freeze | 2,465.645 x 1,761.175 um, 46.19% | the same outline, 46.17% | the same outline, 45.82% | the same outline, 46.10% with the spares | release 1.4's layout | compact slot: 2,162.09 x 1,544.35 um, 60.13% with the spares (compact limits) | sign-off goals, floorplan check |
| North-east keep-out | W/8 square, free of cells and metal | 308.2 um, empty | the same, equal in the abstract | 308.2 um, empty | 308.2 um, empty, no spare | 308.2 um, empty | 270.26 um, empty | floorplan check, hand-off checks |
| Pin sides and slot | input west, results east, register port south | 202 pins, 0 on a wrong edge | release 1.1's pins, shapes and order | release 1.2's pins, shapes and order | release 1.3's pins, shapes and order | release 1.4's pins, shapes and order | release 1.4's ports, edges and order at the compact slot's places | floorplan check, sign-off frozen |
| Layers | signals met1 to met4, power met4 and met5 | as required | as required | the same | the same; a metal-only fix changes mcon, met1 to met4 and their vias | changed mcon, met1, via, met2, via2, met3 only | as required | sign-off routing, floorplan check |
| Static IR drop (estimate, 4 mW per SRAM) | 3% per rail | 0.35% (6.3 mV) | 0.40% (7.2 mV) | 0.30% (5.4 mV) | 0.32% (5.8 mV) | 0.32% (5.8 mV) | 0.31% (5.5 mV) | sign-off ir |
| Throughput | a 256/256 pair in about 11,000 cycles | 10,843 cycles, 136 us | 10,843 cycles, 108 us | the same | the same | the same | the same | testbench workload run |
| Size | about 38,000 cells (estimate) | 43,048 synthesized, 49,169 placed | 42,832 synthesized, 49,481 placed | 40,744 synthesized, 48,393 placed | release 1.3's netlist, 49,354 placed with 1,260 spares | release 1.4's cells; 40,838 in the reference netlist | 40,888 synthesized, 51,259 placed with 1,484 spares | sign-off size, placement |
| Power (estimate) | none stated for releases 1.1 and 1.2 | 87.3 mW on the workload | 102.5 mW on the workload | 69.3 mW on the workload | 70.4 mW on the workload | 70.4 mW on the workload | 73.8 mW on the workload | sign-off power |
| Workload power target (release 1.3) | 75.0 mW (estimate) | not a target | not a target | 69.3 mW (goal met) | 70.4 mW (goal met) | 70.4 mW (goal met) | 73.8 mW (goal met) | sign-off power, goals |
| Clock tree, core_clk at ss | none stated | mean 4.206 ns, skew 0.340 ns | mean 3.961 ns, skew 0.252 ns | mean 4.892 ns, skew 0.281 ns | mean 4.497 ns, skew 0.364 ns | mean 4.497 ns, skew 0.364 ns (release 1.4's tree) | mean 5.451 ns, skew 0.320 ns | sign-off clocks |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | the same | the same | the same | 0, clean, 0 | sign-off drc, lvs, antenna |
| Testbench | coverage 90%, mutants 85% and 70% | 99.9% lines, 99.6% branches, 90% and 95% | the same, with the bench at 10.0 ns | 99.9% lines, 99.6% branches, 86.7% and 100% | 99.9% lines, 99.6% branches, 86.7% and 100% | 99.9% lines, 99.6% branches, 86.7% and 100%, with six stop cases | 99.9% lines, 99.6% branches, 86.7% and 100%, release 1.7's bench with six port cases and a ready monitor | sign-off coverage, mutants |
| Release 1.1 ECO | no released cell moved or removed; at most 750 added, 1,650 nets rerouted | 0 moved, 0 removed, 514 added, 1,004 rerouted | not an ECO | not an ECO | not an ECO | not a target | not an ECO | sign-off frozen, goals |
| Spare cells (release 1.4) | a group within 200 um of every logic cell, 1.5% to 3.5% of the synthesized cell area | none | none | none | 90 groups, 1,260 cells, 2.93%, worst reach 185.1 um | 20 used from 5 groups; free reach by type 185.1 to 278.2 um | 106 groups, 1,484 cells, 3.45%, worst reach 192.4 um | `make spare-check` |
| Clock tree (release 1.4 targets, own check on placement parasitics) | at most 246 pads, mean at ss no later than 4.831 ns, skew at most 0.34 ns | not a target | not a target | 246 pads, mean 4.831 ns, skew 0.289 ns | 245 pads, mean 4.469 ns, skew 0.296 ns | the same tree | see the release 1.6 row | `make spare-checks` |
| Release 1.5 metal-only fix | 0 cells added, removed, moved or resized; at most 60 nets rerouted; only mcon, met1 to met3 and their vias changed | not a target | not a target | not a target | not a target | 0, 0, 0 and 0; 44 nets; 6 masks changed (mcon, met1, via, met2, via2, met3) | not a target | sign-off frozen, goals; `make layer-compare` |
| Spares of the fix (release 1.5) | at most 25 cells from at most five groups | not a target | not a target | not a target | not a target | 20 cells from 5 groups (09_03, 10_03, 07_03, 05_03, 03_03) | not a target | `make eco2-checks` |
| Fix paths (release 1.5) | setup and hold met at ss and ff on extracted wires, the new register's recovery and removal included | not a target | not a target | not a target | not a target | at least +0.554 ns setup and +0.473 ns hold | not a target | `make eco2-paths` (sign-off parasitics) |
| Outline of the compact slot (release 1.6) | die area 3,335,000 to 3,343,000 um2 (locked), 60% starting utilization within half a point | not a target | not a target | not a target | not a target | not a target | 3,339,024 um2, 60.13% | sign-off goals, floorplan check |
| Global-route overflow before detailed routing (release 1.6) | 0 at the end of the router's own iterations | not recorded | 19 | not recorded | 33 (16,629 at the first routes), 26 after repair | release 1.4's layout | 226 (15,495 at the first routes): missed | routing stage log |
| Clock tree (release 1.6 targets, own check on extracted wires at ss) | skew at most 0.34 ns, mean insertion at most 4.40 ns, at most 200 pads | not a target | not a target | not a target | 0.369 ns, 4.497 ns, 245 pads | the same tree | 0.325 ns met; 5.457 ns and 387 pads: missed | `make compact-checks` |
| Spare density (release 1.6) | no group the nearest of more than 650 logic cells | none | none | none | 3,028 by the same count | the same groups | 1,081: missed | `make compact-checks` |

Every path into or out of an SRAM macro, the power and the IR drop rest on
the typical-only SRAM view and are estimates in every release. The IR figure
is the block's own share, and the SoC's grid adds its drop.

## Release 1.7

Release 1.7 is release 1.6's function with three faults at its ports
mended, laid out afresh on the compact outline with release 1.6's scripts
and settings (Fold Resolver Specification, section 16). The level is still
`fold_resolver_compact`. Its patched copy adds `eco/eco3/rtl.patch` and
`eco/eco3/tb.patch` to release 1.5's, and its netlist is synthesized from
that copy. No register, field or result changes. The faults are present in
releases 1.0 to 1.6, and the table below gives each with its mend and the
test that fails without it.

| Fault of releases 1.0 to 1.6 | Mend | Test |
|---|---|---|
| When the two `reg_clk` synchronizers of `core_rst_n` released on different edges, a request held or raised in the cycle between them set the issued flag without a toggle, and the port gave no `cfg_ack` until the master dropped `cfg_req` | `core_rst_n` reaches `reg_clk` through one synchronizer, and the acknowledge state's reset joins after it | `make compact-reset-order` holds the core reset's `reg_clk` release one edge late; its self-test sees release 1.5 hang |
| A request held through a register port reset was carried out twice, so a CONTROL write could reopen an input that a flagged pair had stopped | The issued flag is request state, kept through a register port reset, and the access is acknowledged from its one execution | Bench case `port_reg_reset_once`, failing on release 1.5 |
| `s_det_tready` fell for one cycle inside the A list when ENABLE fell as the A descriptor was taken | The descriptor taken in that cycle keeps the input open for its pair | A monitor in every bench run and the case `enable_at_descriptor`, failing on release 1.5 |

Working the first form of the mends cycle by cycle found two more faults,
which the signed-off form mends (plan review, section 10). The register
port reset, which falls without a clock, could reach the toggle and the
issued flag with different values of one issue, and now passes a
flip-flop of the request state first. `cfg_ack` could rise on an answer
after the master had dropped `cfg_req`, and now waits for `cfg_req`; the
bench case `port_reg_reset_drop` failed on the first form and fails on
release 1.5. `make compact-port-selftest` runs the three bench cases on
release 1.5's RTL and requires each to fail.

The first layout with the new netlist missed the skew target that release
1.6 had met (0.349 ns against 0.34 on extracted wires), set by one spare
branch that came out half a pad early. The compact level's eco stage now
measures the spare branches on extracted wires after routing and pads one
that lies more than 0.30 ns ahead of the latest sink (run 41,
[record](runs/041_compact17_layout.rst)). On the signed-off layout no
branch needed a pad, and the logic's own sinks set the skew.

The figures against release 1.6 are given below.

| Figure | Release 1.6 (run 34) | Release 1.7 (run 42) |
|---|---|---|
| Synthesized cells | 40,844 (release 1.5's netlist) | 40,888 |
| Setup at ss, func and shift | +0.268, +0.605 ns | +0.056, +0.673 ns |
| Hold at ff | +0.136 ns | +0.109 ns |
| Power on the workload (estimate) | 73.22 mW | 73.79 mW (goal 75.0) |
| Static IR drop, worst rail (estimate) | 0.29% | 0.31% |
| core_clk skew at ss, extracted (own check, sign-off) | 0.309, 0.308 ns | 0.325, 0.320 ns (at most 0.34) |
| core_clk mean insertion at ss, extracted | 5.522 ns | 5.457 ns (at most 4.40, missed) |
| Tree pad buffers | 390 | 387 (at most 200, missed) |
| Logic cells nearest the densest spare group | 966 | 1,081 (at most 650, missed) |
| Global-route overflow, first routes and final | 16,071 and 380 | 15,495 and 226 (gate 0, missed) |
| Mutants, coverage | 26 of 30, 20 of 20; 99.9% lines, 99.6% branches | 26 of 30, 20 of 20; 99.9% lines, 99.6% branches |

The layout gave `SIGNOFF PASS` with 30 checks (run 42,
[record](runs/042_compact17_signoff.rst)), on the layout of the RTL of
commit dd411e1 with the bench of commit 1b32ad5, and every own check passes but
those of the three pending targets. The first whole sign-off of this
layout failed only on the mutants (24 of 30), since the new RTL moved the
draw: one survivor let a request issue inside a register port reset, and
one could be seen only in test mode, where a core reset pulse between two
`reg_clk` edges bypasses the synchronizer. The cases `port_reg_reset_raised`
and `port_bypass_reset` catch them. The worst setup path is `s_det_tvalid`
into the list writer's clock gate enable, as in every release since 1.2,
at +0.056 ns. The hand-off views (`make handoff-compact`) agree with
sign-off within 0.087 ns on every port group in both modes
(runs/042_handoff_ports.txt).

CI now runs the shipped RTL's function checks with coverage and mutants
(`make compact-function`), the port cases' self-test and the reset order
bench with its self-test, in a fifth lane, and release 1.0's function run
moved from the shared steps into release 1.0's lane. CI passed its 56
steps in 17 min 2 s on a clean clone of commit a23b245 with an empty HOME,
beside the last 30 minutes of run 42's sign-off, and in 16 min 46 s alone
on a clean clone of commit 60b9877; the shipped lane was the longest at
954 s (run 43, [record](runs/043_ci_shipped.rst)).

## Release 1.6

Release 1.6 is the compact derivative for a cost-reduced SoC: release 1.5's
function (the counters of release 1.1, the gates of release 1.3 and
`STOP_ON_ERROR`) and netlist laid out afresh on an outline of 2,162.09 x
1,544.35 um, 23% smaller than release 1.4's, sized for 60% starting
utilization, as a new tape-out base with spare cells (Fold Resolver
Specification, section 15). Its level is `fold_resolver_compact`, with
`signoff/fold_resolver_compact.toml`, which includes the locked limits of
the compact outline. The ports, their edges and their order along each edge
are release 1.4's; pin places, floorplan, grid, spares and tree are new.

Three macro arrangements were placed and routed globally at 60% (run 32,
[record](runs/032_floorplan_study.rst)). The chosen one, C, keeps both
headers at the west end, snapshots 0 and 2 on the north and south edges, and
snapshots 1 and 3 at the east edge with snapshot 1 below the keep-out, which
opens a 155 um corridor from the south edge to the north edge for the lanes
and the south pins. Spare groups (105, 3.42% of the synthesized area) are set
by a trial placement without spares, and the tree is balanced again on
global-route parasitics, with pads that a unit gate's branches share ahead
of the gate (run 33, [record](runs/033_compact_layout.rst)). The layout gave
`SIGNOFF PASS` with 30 checks (run 34,
[record](runs/034_compact_signoff.rst)).

The figures against release 1.4 are given below.

| Figure | Release 1.4 (run 25) | Release 1.6 (run 34) |
|---|---|---|
| Die area | 4,342,407 um2 | 3,339,024 um2 (window 3,335,000 to 3,343,000) |
| Starting utilization | 46.10% with the spares | 60.13% with the spares |
| Setup at ss, func and shift | +0.152, +1.627 ns | +0.268, +0.605 ns |
| Hold at ff | +0.111 ns | +0.136 ns |
| Power on the workload (estimate) | 70.39 mW | 73.22 mW (goal 75.0) |
| Static IR drop, worst rail (estimate) | 0.32% | 0.29% |
| core_clk skew at ss, extracted (own check, sign-off) | 0.369, 0.364 ns | 0.309, 0.308 ns (at most 0.34) |
| core_clk mean insertion at ss, extracted | 4.497 ns | 5.522 ns (at most 4.40, missed) |
| Tree pad buffers | 245 | 390 (at most 200, missed) |
| Spares | 90 groups, 2.93%, reach 185.1 um | 105 groups, 3.42%, reach 188.2 um |
| Logic cells nearest the densest group | 3,028 by the same count | 966 (at most 650, missed) |
| Global-route overflow, first routes and final | 16,629 and 33 | 16,071 and 380 (gate 0, missed) |
| Placed cells | 49,354 | 50,942 |

Three targets of the release are missed and stand in `signoff/pending`:
the zero-overflow gate before detailed routing, the tree's mean insertion
and pad count, and the density cap of the spares. The router's overflow is
against its adjusted capacity, every such edge has free tracks, and
detailed routing ends with no violation. The outline is the specification's
limit, so the layout was not moved to a larger one.

Releases 1.0 to 1.5 still rebuild byte for byte: each level was built with
the scripts of this release (commits f4cdd25 and d1e0311) and with those of
commit 0c377e8 on this machine, and every DEF and routed netlist came out
the same, every GDS equal apart from its time stamps (`scripts/gds_equal.py`).
The hand-off views of release 1.6 agree with sign-off within 0.112 ns on
every port group in both modes (runs/034_handoff_ports.txt). CI, with the
levels in four lanes side by side, passed its 50 steps in 18m12s on a clean
clone with an empty HOME and nothing else running (run 38), in 18m46s on
commit 89456b6 (run 40), and in 19m13s
beside part of a sign-off (run 35); before the change its 43 steps took
36m22s alone (run 31).

Release 1.6 is commit 5350d44 (run 37, see the
[run 37 record](runs/037_release.rst)). From two clean checkouts of that
commit with empty build folders and an empty HOME, all seven layouts were
built again, each DEF and routed netlist byte for byte as in runs 26, 30
and 34 and each GDS equal apart from time stamps, and all seven levels
gave `SIGNOFF PASS` with `--release` (30 checks at release 1.0, 31 at the
others, the lock and the record among them). The first checkout ran `make
signoff SIGNOFF_FLAGS=--release` through release 1.4; since each sign-off
took 42 to 57 minutes, about six and a half hours for seven one after
another, the second ran the steps that `make signoff` gives releases 1.6
and 1.5 (their own checks and sign-offs) side by side with it, and `make
handoff-selftest`. Every own check and self-test passed, except release
1.6's own checks on its three pending targets. Two sign-offs side by side
peaked at 40.9 GB of the machine's 47 GB, so two fit; three, run side by
side earlier, ran out of memory and the kernel stopped two of them. `make
signoff` then ran the sign-offs one after another.

Since commit 21626ef, `make signoff` runs the seven whole sign-offs in two
lanes side by side, and the hand-off takes each final database as it is.
Run 40 ran it whole with `--release` from one clean checkout of that
commit: all seven levels gave `SIGNOFF PASS`, every DEF and routed netlist
came out byte for byte as before and every GDS equal apart from time
stamps, in 3 h 37 min (layouts 651 s, lanes 12,347 s), at a memory peak of
43.5 GB of 47; it ended with exit code 2 only because release 1.6's own
checks fail on its three pending targets. `make handoff-selftest` then
passed in 1,076 s without running a layout stage (see the
[run 40 record](runs/040_release.rst)). Release 1.6's layout is that of
commit 5350d44, and commit 4be3d19 still builds it with the later sign-off
schedule. From commit db5e704 the level `fold_resolver_compact` builds
release 1.7, so release 1.6 is rebuilt from one of those two commits.

## Release 1.5

Release 1.5 adds CONTROL bit 1, `STOP_ON_ERROR` (read and write, reset 0).
While it is 1, a trailer with any of error flags 0 to 6 keeps
`s_det_tready` low from the cycle in which it enters the result FIFO and
clears ENABLE at the end of that cycle, so no later pair is taken until
software has cleared STATUS and set ENABLE again; a CONTROL write in that
cycle leaves ENABLE at 0, and a write of all ones to CONTROL now sets the
bit (interface document, sections 6 and 7). The RTL and bench changes are
patches in `eco/eco2`, applied to release 1.3's patched copy. The fix is
made in metal alone on release 1.4's routed database by a flow stage
(`make eco2-pnr`): netlist edits on 20 spare cells of five groups found by
query from a hand mapping, stubs removed at the three cut pins, new wiring
routed in a scratch session with every other net held as special wiring,
and a splice that stops on any moved base wire or any change from `via3`
up. Its layout gave `SIGNOFF PASS` with 30 checks, the [frozen] table
holding release 1.4's base layers, clock tree and `via3` to `met5`, and every
own check passes, the per-layer comparison of the GDS among them (see the
[run 29 record](runs/029_eco2_signoff.rst)). The survey of the base and the
mapping attempts are in the [run 27](runs/027_eco2_survey.rst) and
[run 28](runs/028_eco2_layout.rst) records.

The ECO's figures are given below.

| Figure | Release 1.5 (run 29) |
|---|---|
| Spares used | 20: 9 in 09_03, 7 in 10_03, 3 in 03_03, one `buf_4` each in 07_03 and 05_03 |
| Nets rerouted | 44: 19 new, 15 tapped (base wiring kept), 3 cut, 7 tie nets |
| Masks changed | mcon, met1, via, met2, via2, met3 (GDS comparison; `li1` and every base layer equal) |
| Fix path slack, ss setup / ff hold | +0.554 / +0.578 ns into the ready register, +1.494 / +1.022 ns for the stop, +3.543 / +0.693 ns into ENABLE, +3.914 / +0.485 ns into the new register, +5.959 / +0.816 ns on its reset |
| Setup, hold, power | +0.152 ns, +0.110 ns, 70.40 mW (release 1.4: +0.152 ns, +0.111 ns, 70.39 mW) |
| Hand-off ports against sign-off | within 0.137 ns in both modes |

Release 1.5 is commit 8e07d17 (run 30, see the
[run 30 record](runs/030_release.rst)). From a clean checkout,
`make signoff SIGNOFF_FLAGS=--release` rebuilt all six levels, releases 1.0
to 1.4 with each DEF and routed netlist byte for byte as in run 26 and
release 1.5 as in run 29, and gave `SIGNOFF PASS` with nothing open at each
level (30, 31, 31, 31, 31 and 31 checks passed, the lock and the record
among them), with every own check and self-test passing (186 minutes).
`make handoff-selftest` then built and checked the views of releases 1.1 to
1.5, release 1.5's with the used spares marked and its mask list, and caught
every bad input. CI passed its 43 steps in 21m37s on a clean clone of the
same commit beside that release run, over the 20 minutes that it aims at;
release 1.5 adds about four minutes of steps, and CI was not timed alone.
Commits after 8e07d17 change documents and run records only. Release 1.5
is pictured in [runs/029_layout.png](runs/029_layout.png), and the five
spare groups and nets of its fix in
[runs/029_eco2_map.png](runs/029_eco2_map.png).

## Release 1.4

Release 1.4 is the tape-out base of release 1.3: its netlist, function,
clocks, timing, power target and slot, laid out afresh with spare cells so
that a fault found after the base-layer tape-out can be fixed in metal alone
(`mcon`, `met1` to `met4` and their vias). A layout stage adds 90 groups of
14 cells before global placement (two scan flip-flops, two each of NAND,
NOR and inverter, an AOI, an OAI, a multiplexer, an XOR, a buffer and the
group's tie cell), on a lattice at 45 degrees with groups added in the
strips and channels beside the macros. Every logic cell lies within 185.1 um
of a group, and the spares take 11,373 um2, 2.93% of the synthesized cell
area. Their flip-flops take the gated clock of the nearest unit (two groups
take `reg_clk`) and sit in the scan chains. Its layout gave `SIGNOFF PASS`
with 31 checks passed, the frozen table against release 1.3 and the period
and power goals among them, and every own check passes, the spare check
among them (see the [run 25 record](runs/025_spare_signoff.rst)). The
structure check reports nothing for the spares, so no [[allow]] entry was
added. Spare and layout figures are in the
[run 24 record](runs/024_spare_layout.rst).

Release 1.3's tree was late because every bank gate, standing among its
bank, took its clock through a one-sink tree that the tree builder grew from
the bank's hub buffer, and the latest bank set the pads of every other
branch ([run 23 record](runs/023_spare_plan.rst)). Release 1.4 feeds the
bank gates over plain wires, and gives spare flip-flops far from their unit
branches of their own north and south of the hub. The tree before and after
is given below, from the block's own clock check at ss_100C_1v60 with
placement parasitics and no derates, the basis of the release's targets,
and from sign-off.

| Figure | Release 1.3 (run 21) | Release 1.4 (run 25) |
|---|---|---|
| Pad buffers | 246 | 245 |
| core_clk mean insertion, own check | 4.831 ns | 4.469 ns |
| core_clk skew with spares and macro pins, own check | 0.289 ns | 0.296 ns |
| core_clk skew, own check on extracted wires | 0.324 ns | 0.369 ns |
| core_clk mean insertion and skew, sign-off | 4.892 ns, 0.281 ns | 4.497 ns, 0.364 ns |
| Clock network power (estimate) | 9.88 mW | 10.32 mW |

The spare branches' long wires come out up to 0.23 ns later once routed
than the estimates with which the tree was balanced, which is why the skew
on extracted wires rose while the targets' basis held. The power split on
the workload is given below (estimate).

| Group (mW) | Release 1.3 (run 21) | Release 1.4 (run 25) |
|---|---|---|
| Clock network | 9.88 | 10.32 |
| Sequential | 15.46 | 16.03 |
| Combinational | 18.38 | 18.44 |
| Macro | 25.61 | 25.61 |
| Total | 69.33 | 70.39 |

The spares take about 1.0 mW of the 70.39 mW (estimate). The worst path is
still `s_det_tvalid` to the list writer's clock gate enable, now at
+0.152 ns.

Release 1.4 is commit 919dec1 (run 26, see the
[run 26 record](runs/026_release.rst)). From a clean checkout,
`make signoff SIGNOFF_FLAGS=--release` rebuilt all five levels, each DEF and
routed netlist byte for byte as before, and gave `SIGNOFF PASS` with nothing
open at each level (30, 31, 31, 31 and 31 checks passed, the lock and the
record among them), with every own check and self-test passing.
`make handoff-selftest` then built and checked the views of releases 1.1 to
1.4, release 1.4's with its spare list, and caught every bad input. The
hand-off port slacks of release 1.4 agree with sign-off within 0.144 ns in
both modes (runs/025_handoff_ports.txt). Commits after 919dec1 change
documents and run records only.

## Release 1.3

Release 1.3 adds clock gates to the 100 MHz grade: one on each of the twelve
SRAM ports, open only while its port is selected, and one on each of the 18
register banks that specification section 12.3 selects, open only while its
bank loads. Function, period, slot, pins and ports are those of release 1.2.
Its layout gave `SIGNOFF PASS` with 30 checks passed, the frozen table
against release 1.2 and the period and power goals among them, and every own
check passes, the gate activity limits included (see the
[run 21 record](runs/021_lp_signoff.rst)). The power split on the workload
is given below (estimate).

| Group (mW) | Release 1.2 (run 17) | Release 1.3 (run 21) |
|---|---|---|---|
| Clock network | 9.96 | 9.88 |
| Sequential | 19.28 | 15.46 |
| Combinational | 19.41 | 18.38 |
| Macro | 53.86 | 25.61 |
| Total | 102.51 | 69.33 |

The port gates took the SRAMs' Liberty share from 29.86 to 1.61 mW, and the
bank gates most of the rest. The worst path is still `s_det_tvalid` to the
list writer's clock gate enable, now at +0.184 ns (run 21).

Release 1.3 is commit 4133ec4 (run 22, see the
[run 22 record](runs/022_release.rst)), pictured in
[runs/021_layout.png](runs/021_layout.png). From a clean checkout,
`make signoff SIGNOFF_FLAGS=--release` rebuilt all four levels, each DEF
and routed netlist byte for byte as before, and gave `SIGNOFF PASS` with
nothing open at each level (30, 31, 31 and 31 checks passed, the lock and
the record among them), with every own check and self-test passing.
`make handoff-selftest` then built and checked the views of releases 1.1,
1.2 and 1.3, and caught every bad input.

## Release 1.2

Release 1.2 is commit 25e87fc (run 18, see the
[run 18 record](runs/018_release.rst)). From a clean checkout,
`make signoff SIGNOFF_FLAGS=--release` rebuilt the release 1.0 layout, the
release 1.1 ECO and the 100 MHz grade, each DEF and routed netlist byte for
byte as in runs 9, 12 and 16, and gave `SIGNOFF PASS` with nothing open at
all three levels, with every own check passing. The grade closed at its
first layout (run 16) and was first signed off in run 17, its worst path
`s_det_tvalid` to the list writer's clock gate enable at +0.502 ns and its
hand-off views within 0.098 ns of sign-off. Its layout is pictured in
[runs/017_layout.png](runs/017_layout.png).

Release 1.1 is commit 369b5cb (run 14) and release 1.0 commit a01d541
(run 9). Their DEF files and netlists came out byte for byte, and their GDS
files equal apart from time stamps, after every change to a shared script
(runs 16, 18, 21, 24 and 26).

## Closed and open

Closed in release 1.7:

- The register port's hang when the two `reg_clk` releases of the core
  reset fall on different edges, the second execution of a request held
  through a register port reset, and the stall of `s_det_tready` inside a
  pair when ENABLE falls at its A descriptor, each with a test that fails on
  release 1.5's RTL; and two faults of the first form of the mends, found
  by working it before the signed-off layout (plan review, section 10).
- CI judges the shipped RTL with coverage and mutants.
- The compact level's skew target on extracted wires, which the first
  layout of the new netlist missed by one spare branch, held by the clock
  trim of the eco stage.

Closed in release 1.6:

- The release run: all seven levels rebuilt from clean checkouts of
  commit 5350d44 and signed off with `--release`, and `make
  handoff-selftest` passing (run 37).
- The compact derivative on the locked outline of 3,339,024 um2 at 60.13%
  starting utilization, signed off at 10.0 ns and 73.22 mW (estimate), with
  a floorplan chosen from three arrangements placed and routed globally,
  new pin places in release 1.4's order, spares set by a trial placement's
  density within the reach and area rules, the core_clk skew within
  0.34 ns on extracted wires in the own check and in sign-off, and CI within
  20 minutes; specification section 15 was worked by a reader before the
  signed-off layout, and rows C1 to C11 and D1 to D10 stand in the plan
  review (section 9).

Closed in release 1.5:

- STOP_ON_ERROR as a metal-only fix on release 1.4's base layers, signed off
  with 0 cells added, removed, moved or resized, 44 nets rerouted and six
  masks changed, with specification section 14 worked by a reader before
  the release run and each row M1 to M7 and R1 to R7 entered in the plan
  review (section 8).

Closed in release 1.4:

- The tape-out base with 90 spare groups that meets the reach, area share,
  tie and clock rules of specification section 13, checked by
  `make spare-check` and its self-test, with the specification section
  reviewed before the release layout and each row S1 to S7 and T1 to T15
  entered in the plan review (section 7).
- Release 1.3's late branch, fixed at its cause: the tree's targets are met
  on their basis (245 pads, mean 4.469 ns, skew 0.296 ns, run 25), after
  eight attempts at the tree stage (run 24).

Closed in release 1.3:

- The workload power target of 75.0 mW, met at 69.3 mW (estimate, run 21),
  with specification section 12 reviewed before the release layout and each
  review row P1 to P7 and Q1 covered by a test or run (plan review,
  section 6).
- Mutant 11 of release 1.3, the register file's unit gate held open, is
  proved equivalent by `make prove-mutants-lp`, with a control that must fail.

Closed in release 1.2:

- The 100 MHz grade, signed off at 10.0 ns against the release 1.1 slot,
  with review rows G1 to G9 covered.
- The counters' wrap at 2^32 (review N11), with `make eco1-wrap-selftest`.
- The view check tells a functional view from a shift view both ways.

Open:

- Release 1.7, like release 1.6, misses three targets, which stand in
  `signoff/pending`: the global router's final overflow is 226 tracks
  (release 1.6: 380) where the gate before detailed routing is 0 (every
  such edge has free tracks, and detailed routing ends with no violation);
  the tree's mean insertion at ss is 5.457 ns with 387 pads (release 1.6:
  5.522 ns, 390), against 4.40 ns and 200, because the compensator's output
  bank spreads over 800 um and sets the latest branch; and the densest
  spare group is the nearest of 1,081 logic cells (release 1.6: 966),
  against 650, with the 105 groups that the area limit and the reach
  leave. Each
  had three or more attempts (runs 32 and 33), and the overflow five more
  (run 36: at best 316 tracks, with snapshot 0 moved 13.8 um west, not
  adopted, as the mouth of the band between snapshots 3 and 1 then crowded)
  and six more (run 39: the router's round limit given, 380; placement
  density 0.65 and 0.40, 406 to 937). A larger outline, which the
  plan names as the way on after three missed arrangements, would break the
  specification's locked die area, so the layout stays on it.
- Release 1.7's worst setup path, `s_det_tvalid` into the list writer's
  clock gate enable, has +0.056 ns at ss, against +0.268 ns in release 1.6;
  it is the same path as in every release since 1.2, and the new logic is
  not on it (run 41).
- The register port reset's path into the issue (E1 of the plan review)
  was shown by a delay put into a simulation of the register port alone;
  no zero-delay bench can show it, so the project has no test that fails
  without that mend.
- `+test=backpressure +seed=2 +then=stop_collision` fails at the 80 MHz
  period (12.5 ns) on releases 1.5 and 1.7, because its sweep of the write
  finds more than one clearing trial; the bench runs it at 10 ns, as the
  levels that have STOP_ON_ERROR are 100 MHz levels.
- Release 1.6's result output stands about 1,430 um west of the east pins
  and its register port about 485 um from the south pins, where the placer
  puts them; regions that held them by their pins made timing and the tree
  worse (run 33). Their port paths meet the budgets.
- In run 37, `make handoff-selftest` ran release 1.6's layout stages from
  the grid to global routing again, although their inputs' content had not
  changed; the final DEF stayed the same and the views passed their
  checks. The hand-off's view rule walked the stages behind the final
  database; it no longer does, and run 40's hand-off ran no stage. The walk
  was made to rerun the stages only in a copy with time stamps cut to whole
  seconds, so what set it off in run 37 is read, not shown (run 40).
- Two sign-off lanes peaked at 43.5 GB of the machine's 47 (run 40,
  sampled every 20 s), so a machine with less memory needs
  `SIGNOFF_LANES=a` and `SIGNOFF_LANE_a` holding all seven levels.
- Sign-off's RTL check rests 837 of 18,378 compare points of release 1.6 on
  random cycles (run 34), and 830 of 18,378 of release 1.7 (run 42).
- No release run of all seven levels was made for release 1.7. The other
  six levels were built at the start of the work with the scripts of
  commit 4be3d19, and the later commits leave their stage inputs as they
  were (the clock trim is the compact level's alone), but they were not
  built and signed off again from a clean checkout of release 1.7.
- Survivor 13 of release 1.7's mutants shows only with `test_mode` at 1,
  so the case that catches it runs the register port in test mode, a use
  that the SoC does not make in function.

- After the fix, groups 09_03, 10_03 and 03_03 have no free NOR, inverter,
  AOI or multiplexer left, so the register band reaches such a cell only
  within 278 um (185.1 um before), and a buffer within 275 um (run 29).
- On placement parasitics the clock check reads release 1.5's tree at a mean
  of 4.293 ns and a skew of 0.316 ns, against release 1.4's 4.469 and 0.296
  ns, although the tree is the same; on extracted wires both read 0.369 ns.
  The difference comes from the database read back from DEF and was not
  looked into (run 29).
- 51 of release 1.4's 90 spare groups have no register within 200 um,
  mostly in the strips beside the macros, so a fix there that needs a state
  bit takes a long wire, and in the register band one group is the nearest
  to up to 817 logic cells (plan review T1). The lattice, its strip groups
  and the group count are those of the plan; a denser register band needs a
  change of plan.
- Release 1.4's core_clk skew is 0.296 ns on placement parasitics, the basis
  of its target, but 0.369 ns by the same check on the flow's extracted
  wires and 0.364 ns in sign-off (release 1.3: 0.324 and 0.281 ns), because
  the spare branches extract up to 0.23 ns later than the estimates that
  balanced them (runs 24 and 25). Trimming their pads after routing would
  bring the extracted skew down and push the estimate's over 0.34 ns.
- Scan hops to release 1.4's spare flip-flops in the strips run up to about
  2.2 mm, and a metal fix that moves a spare's clock must re-time shift hold
  on its chain. Groups 00_04 and 11_10 have no clock leaf of another gate
  within 150 um.
- Release 1.4's worst setup slack fell from +0.184 to +0.152 ns and its port
  skew rose from 0.135 to 0.182 ns (run 25).
- Header B's gates are open one cycle a sweep more than their port selects,
  exactly the limit of the gate activity check, with no margin (run 21).
- Release 1.3's clock network keeps 9.88 mW (run 21) because 246 pad buffers
  even out its 36 branches. Release 1.4 removes the cause, but its 11 spare
  branches take the pads back (245) and the network draws 10.32 mW.
- The macros' clock pin energy, on which the gating saving rests, comes from
  the SRAMs' typical Liberty, and the 4 mW of each macro is assumed, so the
  power target is met on an estimate.
- Sign-off's RTL check rests some compare points on 20,000 random cycles, the
  high bits of the product registers, because synthesis builds each sum of
  products as one radix-4 tree (run 7). The count moves with the host and its
  load: 500 of 18,171 for release 1.0, 497 of 18,363 for release 1.1, 505
  of 18,363 for the grade (run 17), 505 of 18,375 for release 1.3
  (run 21), 504 of 18,375 for release 1.4 (run 25) and 504 of 18,378 for
  release 1.5 (run 29). The equivalence job after synthesis proves each netlist equal to
  its RTL.
- Four mutants survive sign-off in every release, and releases 1.3, 1.4 and
  1.5 kill 26 of 30 (runs 21, 25 and 29), just above the bar of 85%. No
  drawn mutant of release 1.5 touches the stop logic, and its mutant 11
  (the register file's gate held open) was not proved again on the patched
  copy. Mutants 21, 22 and 102 are
  proved equivalent by `make prove-mutants`, and 16 under the start protocol
  of the association engine (runs 7 and 13).
- The N11 bench reaches into the design to preset the counters, so it runs as
  an own check on the release 1.1 RTL and not in sign-off's bench, and it is
  not run on netlists.
- Release 1.1's ECO leaves arrive up to 0.09 ns after the released leaves
  (core_clk skew 0.340 ns against 0.212 ns in release 1.0). Release 1.1 stays
  as released; the grade's tree is built whole (skew 0.252 ns).
- The view check compares which arcs a view has, not the values of the reset
  arcs, so two modes with the same arcs would pass for each other.
- The plan's rule that every adder of 16 bits or more is a prefix adder holds
  only where timing asks for it (Fold Resolver Specification, section 7).
- The cell count is 43,048 (release 1.1), 42,832 (release 1.2) and 40,744
  (releases 1.3 and 1.4) against the estimate of 38,000.

## Documents

| Document | Content |
|---|---|---|
| [Fold Resolver Specification](doc/specification.rst) | the plan and specification: units, pipeline, arithmetic, clocks, budgets, floorplan |
| [Fold Resolver Interface](doc/interface.rst) | ports, word formats, registers, collisions and resets |
| [Fold Resolver Plan Review](doc/design_review.rst) | review findings of the plan and the tests that cover them |
| [Fold Resolver Integration Notes](doc/integration.rst) | hand-off views and notes for chip integration |
| [Fold Resolver Runs](runs/runs.rst) | the table of layout and sign-off runs, with a record of each |
| [Tools of the build](tools/README.rst) | the tools of each step, their versions and settings |

## Building

The flow needs the sky130A PDK in `$PDK_ROOT` (`/opt/pdk` by default), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the GDS merge, Verilator, Python 3 and Tcl. Sign-off needs the installed
`signoff` command, which is the project's sign-off: only its `SIGNOFF PASS`
counts as signed off. Each level has its configuration, all with the same
locked limits: `signoff/fold_resolver.toml` for the release 1.0 layout,
`signoff/fold_resolver_eco1.toml` for the release 1.1 ECO layout (a frozen
table against the release 1.0 database and the ECO's goals),
`signoff/fold_resolver_100mhz.toml` for the 100 MHz grade (a frozen table
against the release 1.1 slot and the 10.0 ns period goal) and
`signoff/fold_resolver_100mhz_lp.toml` for release 1.3 (a frozen table
against the release 1.2 slot, the period goal and the 75.0 mW power goal)
`signoff/fold_resolver_100mhz_spare.toml` for release 1.4 (a frozen table
against the release 1.3 slot and the same goals),
`signoff/fold_resolver_100mhz_eco2.toml` for release 1.5 (a frozen table
holding release 1.4's base layers and the ECO's goals) and
`signoff/fold_resolver_compact.toml` for release 1.7, which includes the
locked limits of the compact outline (`signoff/fold_resolver_compact.limits.toml`)
and keeps release 1.4's ports and pin order. Targets that are missed stand
in `signoff/pending` with their figures.
The patches of the ECO need `patch`, and the pictures ImageMagick's
`convert`.

| Command | Result |
|---|---|---|
| `make` | approved cell view, synthesis, equivalence, release 1.0 layout to GDS and the excluded-cell count |
| `make ci` | the test command: the netlists and the release floorplan that the levels share, one after another (model check, kit, syntheses of releases 1.0, 1.2, 1.3 and 1.5, patched copies), then five lanes side by side at four layout threads: release 1.0's function sign-off group with coverage and mutants, its flow through placement with the placed netlist's equivalence, own checks and early run; release 1.1's counter wrap bench, function checks, netlist and early run, and the 100 MHz grade's; release 1.3's and release 1.4's flows through placement with their checks and early runs; release 1.5's collision self-test, function checks and early run, and release 1.7's synthesis, trial placement, spares, placement, early run, floorplan check and placed spare check; and release 1.7's function checks with coverage and mutants, the port cases' self-test and the reset order bench with its self-test (see the README section on release 1.7 for its steps and time) |
| `make eco1-pnr` | the patched copy, its synthesis with the release build's choices, and the ECO on the routed release database to GDS in `build/eco1/pnr/` |
| `make grade-pnr` | the 100 MHz grade's synthesis and layout to GDS in `build/fold_resolver_100mhz/pnr/` |
| `make lp-pnr` | release 1.3's patched copy, its synthesis with the grade's operator choices and its layout to GDS in `build/fold_resolver_100mhz_lp/pnr/` |
| `make eco1-checks`, `make grade-checks` | scan shift, clock, floorplan, four-state and excluded-cell checks of the ECO layout and of the grade |
| `make lp-checks` | release 1.3's scan shift, clocks at three corners with the macro pins and a 0.34 ns skew limit, floorplan, four-state, excluded cells, counter wrap at 10 ns and gate activity limits |
| `make spare-pnr` | release 1.4's layout to GDS in `build/fold_resolver_100mhz_spare/pnr/`, from release 1.3's netlist with the spare stage before placement |
| `make spare-checks` | release 1.4's scan shift, clocks at three corners with the tree targets (and on extracted wires as a record), floorplan, four-state, excluded cells, counter wrap, gate activity limits and the spare check |
| `make spare-check`, `make spare-check-selftest` | the spare check of a layout database (`SPARE_DB`), and a copy with one group removed and one with a spare output connected, which must both fail |
| `make eco2-pnr` | release 1.5's patched copy and the fix wired onto release 1.4's routed database to GDS in `build/fold_resolver_100mhz_eco2/pnr/` (release 1.4 rebuilt or found unchanged first) |
| `make eco2-checks` | release 1.5's scan shift, clocks, floorplan, four-state, excluded cells, counter wrap, gate activity, spare check from the fix's record with its self-test, free spare reach by type, per-layer GDS comparison with its self-test and the collision case self-test |
| `make eco2-survey`, `make eco2-paths` | release 1.4's nets and spares read for the fix (run 27), and the fix paths' slacks on the last sign-off's parasitics |
| `make layer-compare`, `make layer-compare-selftest` | the per-layer comparison of release 1.5's GDS with release 1.4's, and a copy with one met4 shape moved, which must fail |
| `make spare-plan` | release 1.3's tree read from its layout and rebuilt unpadded and with plain-wire bank feeds, and the spare reach over its placement (run 23) |
| `make lp-gate-selftest` | a copy whose header B gates open on the sweep flag alone, which the gate assertion must stop |
| `make lp-activity`, `make lp-activity-selftest` | each new gate's open cycles on the workload against its bank's loads or its port's selects; a copy with two gates held open must fail |
| `make activity-survey` | the clock activity survey of the workload (run 19) |
| `make compact-pnr` | release 1.7's patched copy and synthesis, its trial placement without spares and its layout to GDS in `build/fold_resolver_compact/pnr/`, with the clock trim in the eco stage |
| `make compact-checks` | release 1.7's scan shift, clocks at three corners on extracted wires with the tree targets, floorplan, four-state, excluded cells, counter wrap, gate activity, the spare check with the density limit and its self-test, the reset order bench and the self-tests of the port cases |
| `make compact-function` | the function checks of the shipped RTL with coverage and mutants |
| `make compact-port-selftest` | the bench's held-write and ENABLE cases on release 1.5's RTL, which must fail |
| `make compact-reset-order`, `make compact-reset-order-selftest` | the register port with the core reset's `reg_clk` release one edge late, on release 1.7's RTL and on release 1.5's, which must hang |
| `make compact-study`, `make compact-solve` | the floorplan study's three arrangements placed and routed globally (run 32), and the outline solve at 60% unfrozen |
| `make compact-image` | the compact level's picture, its spares highlighted and the map of its groups |
| `make layouts` | the layouts of all seven levels, those of independent levels side by side in five lanes at their released thread counts |
| `make signoff` | all seven levels from their sources (`make layouts`), then the seven whole sign-offs in two lanes side by side (releases 1.0, 1.1, the 100 MHz grade and 1.3 in one; 1.7, 1.5 and 1.4 in the other), each level's own checks ahead of its sign-off, lane logs in `build/signoff_lanes/` (`SIGNOFF_FLAGS=--release` for a release run) |
| `make prove-mutants`, `make prove-mutants-lp` | the formal proofs of the surviving mutants, and of release 1.3's mutant 11 with a control that must fail, outside CI |
| `make handoff` | the views of release 1.1 in `build/handoff/` and of the 100 MHz grade in `build/handoff_100mhz/`: GDS, abstract, Liberty of both modes per corner, SPEF per corner, netlists, SDC per mode and the approved-list script, then the checks of the abstract, the port slack and the views, and the grade's abstract against release 1.1's; the same for release 1.3 in `build/handoff_100mhz_lp/`, with its abstract against release 1.2's, and for release 1.4 in `build/handoff_100mhz_spare/`, with its abstract against release 1.3's and the generated spare list `spare_cells.txt`, for release 1.5 in `build/handoff_100mhz_eco2/`, with its abstract against release 1.4's, the spare list with the used spares marked and the mask list `masks.txt`, and for release 1.7 in `build/handoff_compact/`, with the compact outline and its spare list (`make handoff-1.0` for release 1.0) |

`build/` holds every result and is never committed. Stages rerun when the
content of their inputs changes. A CI checkout with its build folder takes
about 3.3 GB of disk (run 40's CI check); with the disk full, the
simulator's build of the bench stops and CI fails in its function step.
