# Merida-VFR fold resolver

The fold resolver is the velocity fold resolver with angle refinement of a
long-range corner-radar SoC. It takes the two CFAR detection lists of a radar
cycle, whose chirp repetition periods fold velocity on different intervals,
pairs each frame A detection with the frame B detection whose folded Doppler
agrees under one of eight fold hypotheses, removes the TDM-MIMO motion phase
for the unfolded velocity and refines the azimuth with a four-lane zoom DFT.
It is one flat block, `fold_resolver`, on sky130hd with the yield-approved
cell list: 80 MHz, 42,125 synthesized cells, six SRAM macros, full scan and
clock gating.

![Layout of the routed block](runs/layout.png)

## Targets and results

The table gives the measured figures of run 8 (commit 1a67dca, see the
[run 8 record](runs/008_closure_signoff.rst)), the whole sign-off of the
present layout, unless the row names another source. The
release run builds the same layout from a clean checkout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 80 MHz, 0.35 ns uncertainty | +1.831 ns slack in func, +1.435 ns in shift | sign-off slack |
| Hold at ss and ff | 0.05 ns uncertainty | +0.126 ns at ff_n40C_1v95 | sign-off slack |
| Register clock | 25 MHz, asynchronous, 1 ns uncertainty | met in both modes | sign-off slack |
| Port budgets | 5.0 ns in, 6.25 ns out, 18 ns register and scan ports | held, port skew 0.100 ns | sign-off sdc, clocks |
| Modes | func and scan shift at 25 MHz | both timed at three corners | sign-off slack, corners |
| Full scan and clock gating | every flop a scan flop | 5,907 scan flops in 9 chains, 11 clock gates | floorplan check, scan shift simulation |
| Approved cell list | 0 excluded instances | 0 in every netlist | `make check-cells` |
| Outline | 1.4:1 at 46% starting utilization, fixed at RTL freeze | 2,465.645 x 1,761.175 um (goal met), 46.08% (45.12% by the tools' measure) | sign-off goals, floorplan check |
| North-east keep-out | W/8 square, free of cells and metal | 308.2 um, empty, and free in the abstract | floorplan check, hand-off check |
| Pin sides | input west, results east, register port south | 202 pins, 0 on a wrong edge | floorplan check |
| Layers | signals met1 to met4, power met4 and met5 | as required | sign-off routing, floorplan check |
| Static IR drop (estimate, 4 mW per SRAM) | 3% per rail | 0.35% (6.3 mV), the block's share | sign-off ir |
| Throughput | a 256/256 pair in about 11,000 cycles | 10,843 cycles (dense gates 10,941) | testbench workload run |
| Size | about 38,000 cells (estimate) | 42,125 synthesized, 48,655 placed with taps and buffers | sign-off size, placement |
| Clock tree (core_clk, ss, placement) | none stated | 4.15 ns insertion, 0.18 ns skew, 742 buffers | clock check, run 5 plan |
| Power (estimate, typical SRAM view) | none stated | 87.4 mW on the workload | sign-off power |
| DRC, LVS, antennas | clean | 0, clean, 0 | sign-off drc, lvs, antenna |
| Testbench | coverage 90%, mutants 85% and 70% | 99.9% lines, 99.6% branches, 27/30 and 19/20 mutants | sign-off coverage, mutants |

Figures that rest on the SRAMs' typical-only Liberty (macro timing with its
10% derate, power and IR drop) are estimates. The IR figure is the block's
own share, and the SoC's grid adds its drop.

## Release 1.0

Release 1.0 is commit a01d541 (run 9, see the
[run 9 record](runs/009_release.rst)). From a clean checkout with an empty
build folder, `make signoff` rebuilt every result from committed files and
gave `SIGNOFF PASS` in both modes with 30 checks passed, and the project's
own checks passed on the same layout. `make handoff` then built and checked
the hand-off views, and `signoff run signoff/fold_resolver.toml --release`
gave `SIGNOFF PASS` with nothing open. The block is signed off at its
targets. Commits after a01d541 leave the layout as it is, and those of run 10
add timing views of the shift mode.

## Closed and open

Closed since the first sign-off (run 4):

- A result packet cut by a core reset is marked: bit 0 of every result and
  trailer word flags the first word of a packet, and the tracker drops an
  open packet on it (plan review N5 to N8, Fold Resolver Interface,
  sections 4 and 7). This is the only RTL change after the freeze.
- The core clock is built from a trunk, a gate hub at the register centroid
  and balanced branches (Fold Resolver Specification, section 6.1): insertion
  at ss from 5.67 to 4.15 ns and skew from 0.50 to 0.18 ns (runs 5 and 8).
- The hand-off SDC carries the sign-off port reference, the abstract leaves
  the keep-out free on every layer, and the timing views are written one
  corner a session (runs 6 and 8, Fold Resolver Integration Notes).
- The timing views cover the shift mode as well as the functional one, and
  each agrees with the routed netlist within 0.050 ns with the block as one
  cell (run 10).

Open:

- Sign-off's RTL check leaves 500 of 18,171 compare points, the high bits of
  the product registers in the zoom lanes, compensator and interpolator, on
  20,000 random cycles, because synthesis builds each sum of products as one
  radix-4 tree. No synthesis setting that keeps the period closes it (run 7).
  The equivalence job after synthesis proves the netlist equal to the RTL,
  and sign-off's equiv check proves the layout equal to the netlist.
- Four mutants survive sign-off within the bars. Mutants 21, 22 and 102
  are proved equivalent, and 16 is proved under the start protocol of the
  association engine (runs 7 and 13). Sign-off's own check gives up on
  them, so they stay survivors there.
- The plan's rule that every adder of 16 bits or more is a prefix adder
  holds only where timing asks for it, because synthesis sizes each carry
  network to its path's slack (Fold Resolver Specification, section 7).
- The cell count is 42,125 against the estimate of 38,000.

## Documents

| Document | Content |
|---|---|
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
counts as signed off.

| Command | Result |
|---|---|
| `make` | approved cell view, synthesis, equivalence, layout to GDS and the excluded-cell count |
| `make ci` | the test command: function sign-off group with mutants, flow through placement, equivalence of the placed netlist, the project's own checks and the early constraint run |
| `make signoff` | everything above, then the whole sign-off and the project's checks on the routed layout |
| `make prove-mutants` | the formal proofs of the surviving mutants, outside CI |
| `make handoff` | GDS, abstract, Liberty per mode and corner, SPEF per corner, netlists, SDC per mode and the approved-list script in `build/handoff/`, then the checks of the abstract, the port slack and the timing views |
| `make handoff-only PNR_DIR=DIR HANDOFF_DIR=DIR` | the same for a layout folder built elsewhere, such as an ECO layout, without rebuilding its stages |

`build/` holds every result and is never committed. Stages rerun when the
content of their inputs changes.
