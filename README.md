# Merida-VFR fold resolver

The fold resolver is the velocity fold resolver with angle refinement of a
long-range corner-radar SoC. It takes the two CFAR detection lists of a radar
cycle, whose chirp repetition periods fold velocity on different intervals,
pairs each frame A detection with the frame B detection whose folded Doppler
agrees under one of eight fold hypotheses, removes the TDM-MIMO motion phase
for the unfolded velocity and refines the azimuth with a four-lane zoom DFT.
It is one flat block, `fold_resolver`, on sky130hd with the yield-approved
cell list: 80 MHz, six SRAM macros, full scan and clock gating.

As released in 1.1, the block is the signed-off release 1.0 layout with an
ECO that adds two read-only counters, AMBIGUOUS_COUNT and EDGE_COUNT, to the
register port. The ECO is a script on the routed release database, with the
RTL and testbench changes as patches in `eco/` (Fold Resolver Specification,
section 10). The picture shows the ECO layout.

![Layout of the release 1.1 block](runs/layout.png)

## Targets and results

The table gives the measured figures of the ECO layout from its whole
sign-off, run 12 (commit a86cadd's layout, see the
[run 11](runs/011_eco_counters.rst) and [run 12](runs/012_eco_signoff.rst)
records), unless the row names another source. Release 1.0 figures are in
parentheses where they differ. The release run (run 14, commit 369b5cb) built both
layouts from a clean checkout with every figure the same.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 80 MHz, 0.35 ns uncertainty | +1.352 ns slack (release 1.0: +1.435) | sign-off slack |
| Hold at ss and ff | 0.05 ns uncertainty | +0.117 ns at ff_n40C_1v95 (+0.126) | sign-off slack |
| Register clock | 25 MHz, asynchronous, 1 ns uncertainty | met in both modes | sign-off slack |
| Port budgets | 5.0 ns in, 6.25 ns out, 18 ns register and scan ports | held, port skew 0.134 ns (0.100) | sign-off sdc, clocks |
| Modes | func and scan shift at 25 MHz | both timed at three corners | sign-off slack, corners |
| Full scan and clock gating | every flop a scan flop | 5,971 scan flops in 9 chains (8 x 738 + 67), 11 clock gates | floorplan check, scan shift simulation |
| Approved cell list | 0 excluded instances | 0 in every netlist of both releases | `make check-cells`, `make eco1-checks` |
| Outline | 1.4:1 at 46% starting utilization, fixed at RTL freeze | 2,465.645 x 1,761.175 um (goal met), 46.08% (45.12% by the tools' measure) | sign-off goals, floorplan check |
| North-east keep-out | W/8 square, free of cells and metal | 308.2 um, empty, and free in the abstract | floorplan check, hand-off check |
| Pin sides | input west, results east, register port south | 202 pins, 0 on a wrong edge, unchanged by the ECO | floorplan check, sign-off frozen |
| Layers | signals met1 to met4, power met4 and met5 | as required | sign-off routing, floorplan check |
| Static IR drop (estimate, 4 mW per SRAM) | 3% per rail | 0.35% (6.3 mV), the block's share | sign-off ir |
| Throughput | a 256/256 pair in about 11,000 cycles | 10,843 cycles (dense gates 10,941) | testbench workload run |
| Size | about 38,000 cells (estimate) | 43,048 synthesized (42,125), 49,169 placed with taps and buffers | sign-off size, placement |
| Power (estimate, typical SRAM view) | none stated | 87.3 mW on the workload (87.4) | sign-off power |
| DRC, LVS, antennas | clean | 0, clean, 0 | sign-off drc, lvs, antenna |
| Testbench | coverage 90%, mutants 85% and 70% | 99.9% lines, 99.6% branches, 27/30 and 19/20 mutants | sign-off coverage, mutants |
| ECO: cells moved, removed, resized | 0, 0 (ECO goals) | 0, 0, 0 | sign-off frozen, goals |
| ECO: cells added | at most 750 (plan, section 10.3) | 514: 64 flops, 207 cone cells, 39 read-path cells, 26 clock, reset and scan-enable buffers, 178 repair cells | sign-off goals, run 11 |
| ECO: nets rerouted | at most 1,650 (plan, section 10.3) | 1,004 | sign-off goals |
| ECO: clock tree | new flops on the register file's branch | 10 new leaf buffers; core_clk skew 0.340 ns at ss (0.212) | sign-off clocks, run 11 |

Figures that rest on the SRAMs' typical-only Liberty (macro timing with its
10% derate, power and IR drop) are estimates. The IR figure is the block's
own share, and the SoC's grid adds its drop.

## Release 1.1

Release 1.1 is commit 369b5cb (run 14, see the
[run 14 record](runs/014_release.rst)). From a clean checkout with an empty
build folder, `make signoff` rebuilt the release 1.0 layout (its DEF byte for
byte as in run 9) and the ECO on it (its DEF and netlists byte for byte as in
run 12), and gave `SIGNOFF PASS` at both levels, release 1.0 with its record
(29 checks passed) and the ECO with its frozen table and goals (30 passed),
and every own check passed on both layouts. `make handoff` then built and
checked the views of the ECO layout, and `signoff run --release` gave
`SIGNOFF PASS` with nothing open on both configurations (30 checks
passed at the release 1.0 level and 31 at the ECO level, the lock and the
record among them). The block is signed off at its targets in both releases.
Commits after 369b5cb change documents and records, and the mutant proofs,
which run outside the build.

Release 1.0 is commit a01d541 (run 9, see the
[run 9 record](runs/009_release.rst)). The frozen RTL, testbench and layout
scripts of that release are unchanged, and `make` still rebuilds its
database; in run 11 its stages were rebuilt and gave the release DEF and
netlist byte for byte.

## Closed and open

Closed in release 1.1:

- AMBIGUOUS_COUNT and EDGE_COUNT (Fold Resolver Interface, sections 6 and 7),
  with plan review cases N9 and N10 settled before the RTL patch. The
  testbench patch adds the `counters` case, played after `registers`: it
  failed on the release 1.0 RTL (10 of 12 runs) and passes on the patched
  copy.
- The ECO on the routed database: no released cell moved, removed or
  resized, scan chains balanced at 738, the new flops on ten new leaves of
  the register file's clock branch (runs 11 and 12).
- Timing views of both modes at every corner: the shift views time the scan
  ports, and a view check compares every view with the routed netlist
  (run 10). The hand-off port slacks of the ECO layout agree with its
  sign-off within 0.054 ns at ss and 0.036 ns at ff in both modes.

Open:

- Sign-off's RTL check rests some compare points on 20,000 random cycles:
  the high bits of the product registers in the zoom lanes, compensator and
  interpolator, because synthesis builds each sum of products as one radix-4
  tree (run 7). The count is a figure of each run, not of the design. It was
  500 of 18,171 in runs 8 and 9 on the build machine, 835 on another machine
  for commit 620977e with every other figure equal, and 497 of 18,363 for the
  ECO layout in run 12 (the same in the release run 14, where the release 1.0
  layout again gave 500). How many points the check's solver
  settles within its bounds moves with the host and its load. The equivalence
  job after synthesis proves each netlist equal to its RTL, and sign-off's
  equiv check proves each layout equal to its netlist.
- Four mutants survive sign-off within the bars, the same in both releases.
  Mutants 21, 22 and 102 are proved equivalent by `make prove-mutants`, and
  16 is proved under the start protocol of the association engine (runs 7
  and 13). Sign-off's own check gives up on them, so they stay survivors
  there.
- No port test reaches the counters' wrap at 2^32 (plan review N11); it rests
  on the 32-bit sum of the RTL.
- The new leaves arrive up to 0.09 ns after the released leaves, which raised
  the register skew from 0.212 to 0.340 ns and cost 9 ps of hold margin.
  Balancing them with pad buffers was not tried.
- The plan's rule that every adder of 16 bits or more is a prefix adder
  holds only where timing asks for it, because synthesis sizes each carry
  network to its path's slack (Fold Resolver Specification, section 7).
- The cell count is 43,048 against the estimate of 38,000. A functional view
  given in place of a shift view passes the view check, because their scan
  arcs are the same (run 10).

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
counts as signed off. Each level has its configuration:
`signoff/fold_resolver.toml` for the release 1.0 layout and
`signoff/fold_resolver_eco1.toml` for the ECO layout, with the same locked
limits, a frozen table against the release 1.0 database and the ECO's goals.
The patches of the ECO need `patch`, and the pictures ImageMagick's
`convert`.

| Command | Result |
|---|---|
| `make` | approved cell view, synthesis, equivalence, release 1.0 layout to GDS and the excluded-cell count |
| `make ci` | the test command: function sign-off group with mutants, flow through placement, equivalence of the placed netlist, the project's own checks and the early constraint run; for the ECO level the patched copy, its lock, design, bench and mutant checks, its netlist with the equivalence proof and the early run on that netlist |
| `make eco1-pnr` | the patched copy, its synthesis with the release build's choices, and the ECO on the routed release database to GDS in `build/eco1/pnr/` |
| `make eco1-checks` | scan shift, clock, floorplan, four-state and excluded-cell checks of the ECO layout |
| `make signoff` | both levels from their sources, both whole sign-offs and the project's checks of each layout |
| `make prove-mutants` | the formal proofs of the surviving mutants, outside CI |
| `make handoff` | the views of the block as released in 1.1: GDS, abstract, Liberty of both modes per corner, SPEF per corner, netlists, SDC per mode and the approved-list script in `build/handoff/`, then the checks of the abstract, the port slack and the views (`make handoff-1.0` for release 1.0) |

`build/` holds every result and is never committed. Stages rerun when the
content of their inputs changes.
