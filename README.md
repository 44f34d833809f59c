# Merida-VFR fold resolver

The fold resolver is the velocity fold resolver with angle refinement of a
long-range corner-radar SoC. It takes the two CFAR detection lists of a radar
cycle, whose chirp repetition periods fold velocity on different intervals,
pairs each frame A detection with the frame B detection whose folded Doppler
agrees under one of eight fold hypotheses, removes the TDM-MIMO motion phase
for the unfolded velocity and refines the azimuth with a four-lane zoom DFT.
It is one flat block, `fold_resolver`, on sky130hd with the yield-approved
cell list: 80 MHz, about 42,700 cells, six SRAM macros, full scan and clock
gating.

![Layout of the routed block](runs/layout.png)

## Targets and results

The block is signed off: the whole run of the `signoff` command on the
layout of commit 0032d13 (run 4, [runs/004_signoff_pass.rst](runs/004_signoff_pass.rst))
gave `SIGNOFF PASS` in both modes, and the project's own checks passed on
the same layout. The RTL is frozen at that commit. The figures below come
from that run unless the row names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 80 MHz, 0.35 ns uncertainty | +1.681 ns slack in func, +1.073 ns in shift | sign-off slack |
| Hold at ss and ff | 0.05 ns uncertainty | +0.126 ns at ff_n40C_1v95 | sign-off slack |
| Register clock | 25 MHz, asynchronous, 1 ns uncertainty | met in both modes | sign-off slack |
| Port budgets | 5.0 ns in, 6.25 ns out, 18 ns register and scan ports | held, port skew 0.097 ns | sign-off sdc, clocks |
| Modes | func and scan shift at 25 MHz | both timed at three corners | sign-off slack, corners |
| Full scan and clock gating | every flop a scan flop | 5,906 scan flops in 9 chains, 11 clock gates | floorplan check, scan shift simulation |
| Approved cell list | 0 excluded instances | 0 in every netlist | `make check-cells` |
| Outline | 1.4:1 at 46% starting utilization | 2,465.645 x 1,761.175 um, 46.08% (45.12% by the tools' measure) | floorplan check |
| North-east keep-out | W/8 square, free of cells and metal | 308.2 um, empty | floorplan check |
| Pin sides | input west, results east, register port south | 202 pins, 0 on a wrong edge | floorplan check |
| Layers | signals met1 to met4, power met4 and met5 | as required | sign-off routing, floorplan check |
| Static IR drop (estimate, 4 mW per SRAM) | 3% per rail | 0.35% (6.3 mV) | sign-off ir |
| Throughput | a 256/256 pair within 11,000 cycles | 10,843 cycles (dense gates 10,941) | testbench workload run |
| Size | about 38,000 cells | 42,203 synthesized, 49,184 placed with taps and buffers | sign-off size, placement |
| Power (estimate, typical SRAM view) | none stated | 86.4 mW on the workload | sign-off power |
| DRC, LVS, antennas | clean | 0, clean, 0 | sign-off drc, lvs, antenna |
| Testbench | coverage 90%, mutants 85% and 70% | 99.9% lines, 99.6% branches, 27/30 and 20/20 mutants | sign-off coverage, mutants |

Figures that rest on the SRAMs' typical-only Liberty (macro timing with its
10% derate, power and IR drop) are estimates. The plan's rule that every
adder of 16 bits or more is a prefix adder holds only where timing asked for
it, because synthesis sizes each carry network to its path's slack
(Fold Resolver Specification, section 7). The IR figure is the block's own
share; the SoC's grid adds its drop.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan and specification: units, pipeline, arithmetic, clocks, budgets, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, word formats, registers, collisions and resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings of the plan and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views and notes for chip integration |
| [runs/runs.rst](runs/runs.rst) | the table of layout and sign-off runs, with a record of each |
| [tools/README.rst](tools/README.rst) | the tools of each step, their versions and settings |

## Building

The flow needs the sky130A PDK in `$PDK_ROOT` (`/opt/pdk` by default), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the GDS merge, Verilator, Python 3 and Tcl. Sign-off needs the installed
`signoff` command, which is the project's sign-off: only its `SIGNOFF PASS`
counts as signed off.

| Command | Result |
|---|---|
| `make` | approved cell view, synthesis, equivalence, layout to GDS and the excluded-cell count |
| `make ci` | the test command: function sign-off group with mutants, flow through placement, equivalence of the placed netlist, the project's own checks and the early constraint run |
| `make signoff` | everything above, then the whole sign-off and the project's checks on the routed layout |
| `make handoff` | GDS, abstract, Liberty and SPEF per corner, netlists, SDC per mode and the approved-list script in `build/handoff/`, then the checks of the abstract and the port slack |

`build/` holds every result and is never committed. Stages rerun when the
content of their inputs changes.
