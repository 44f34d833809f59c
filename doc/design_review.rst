.. ==========================================================================
.. design_review.rst: review findings of the plan and their tests
.. ==========================================================================

=========================
Fold Resolver Plan Review
=========================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding that held is listed below with its fix and the test
or run that covers it. Runs are the testbench's ``+test=`` runs, and cases are
the generated inputs of the same name.

=====  ========  ==================================================  ==================================================  ====================================
ID     Severity  Failing case                                        Fix                                                 Test or run
=====  ========  ==================================================  ==================================================  ====================================
R1     serious   Fine bins at b/8 + (f - 8) S/16 with S = 1/8 turn   Bins at b/8 + (f - 7.5) S/16, default S = 3/16      ``sweep``: one noiseless target
                 are off centre and too narrow, so about one         turn, so every target in the coarse bin peaks in    across a coarse bin in 1/4096 steps,
                 target in eight peaks at an edge bin                bins 1 to 14                                        no edge flag, error within bound
R2     serious   I = Q = 32,767 rotated by 1/8 turn gives 46,303,    Rotation keeps 17 bits, lanes multiply 17 x 12      ``fullscale``: +32,767 and -32,768
                 which wraps in 16 bits                                                                                  on every channel at 1/8 and 3/8 turn
R3     serious   Registered ready inputs send results twice or lose  Valid, last and ready reach the handshake flops     ``back_to_back``, ``backpressure``
                 them, and a registered s_det_tready takes the next  through a few gates; s_det_tready falls in the      with AXI4-Stream assertions on
                 descriptor with nowhere to store it                 cycle after the last B word                         every run
R4     serious   A lane count picked by cell count gives 3 lanes     LANES = 4, the RTL takes only 2, 4 and 8            ``workload``: pair_cycles at most
                 (about 14,950 cycles a pair) or idle extra lanes                                                        11,000; elaboration with LANES = 3
                                                                                                                         stops
R5     serious   Unresolved detections reported v = d_A, so a        Centred fold: d_A when 2 d_A < M_A, else d_A - M_A  ``fullscale``: no candidate,
                 target at v = -5 is compensated half a turn wrong                                                       d_A = M_A - 5, TX_SLOTS = 2
R6     serious   An empty A list gave no packet, so the tracker      Every pair ends with a trailer with tlast           ``back_to_back``: N_A = 0, 1, 256,
                 loses a radar cycle                                                                                     0, 0; one tlast per pair
R7     serious   The forward-only sweep pays for B entries below     Range-block table, carried base, G up to 63,        ``dense``: gates of 0, 1, 56, 57
                 the gate, and a gate of 256 entries stalls          64-candidate cap with an overflow bit, run-ahead    and 256 entries, 200 entries ahead
                                                                     queue                                               of the first gate
R8     serious   A core reset in a register handshake acknowledges   Toggles both ways, core reset synchronized into     ``core_reset``, ``reg_reset``:  
                 a wiped write, and later accesses get the previous  ``reg_clk``, read data registered with the          resets of 1, 2, 4 and 100 cycles at
                 read's data                                         acknowledge, a cut access reissued                  handshake offsets, read-back checks
R9     serious   A core reset in mid-list lets a header pass as a    Drop input after a core reset up to the next A      ``core_reset``: reset at every word
                 descriptor, and invented results follow             descriptor marked by s_det_tuser                    offset of a record and at both list
                                                                                                                         boundaries
R10    minor     A phase step without a fraction biases the          P has 8 fractional bits                             ``fullscale``: M_A = 252,
                 azimuth by about a fine step at v = 1000                                                                TX_SLOTS = 8, P = 32.508
R11    minor     Hypothesis ties were open, so model and RTL could   Order by distance, then abs(k), then positive k,    ``fullscale``: M_A = 10, M_B = 20,
                 differ                                              with an ambiguity bit                               v = 13 and -7
R12    minor     Decreasing ranges and wrong frame bits passed       Order and frame checks with trailer flags           ``framing``
                 silently
R13    minor     Budgets overstated, a ripple 32-bit accumulate      Budgets corrected, prefix adders of 16 bits and     placed timing at ss with scan flops
                 takes about 28 ns                                   more                                                and derates (runs record)
R14    minor     A header macro flush with the west core edge        Every macro pin edge faces a channel of 60 um       floorplan check, global route with
                 leaves its port 0 pins unroutable                   or more                                             no overflow at macro edges
R15    minor     The compensator was underestimated                  Estimate corrected, cells reported by unit          first synthesis report by unit
=====  ========  ==================================================  ==================================================  ====================================

2. Second review
================

A second reading of the plan gave the cases below, which were settled in the
specification before the RTL was written.

=====  ========  ==================================================  ==================================================  ====================================
ID     Severity  Failing case                                        Fix                                                 Test or run
=====  ========  ==================================================  ==================================================  ====================================
N1     serious   With G = 2, A detections in bins 40 to 47 and 200   The sweep start carries the previous gate's base    ``dense``: the case itself, with
                 B entries in bin 32, every sweep re-reads the 200   forward, so each B entry is passed below a gate     ``FIGURE dense_pair_cycles``
                 entries, over 25,600 cycles a pair                  at most once a pair
N2     serious   With the output stalled, input reopened once the    s_det_tready rises only after the pair's trailer    ``back_to_back``: one detection,
                 macros were free, so five empty pairs overran the   has entered the result FIFO                         five empty pairs, stalled tready
                 4-entry FIFO and lost trailers
N3     serious   A register-domain reset alone cleared the held      Request toggle, held request and answer             ``reg_reset``: reset at handshake
                 request while the core captured it, and its toggle  synchronizer are reset by the core reset only; an   offsets with read-back of every
                 reset looked like a new access                      access starts only when the toggles match           register
N4     serious   Dropping through the next tlast after a core reset  ``s_det_tuser`` marks descriptors, and the writer    ``core_reset``: reset between pairs,
                 discarded the first whole pair after power-up       drops words only until an A descriptor              then a whole pair that must match
=====  ========  ==================================================  ==================================================  ====================================

3. Change after RTL freeze
==========================

The case N5 changed the result interface after the RTL freeze. The change (a
first bit in every result word and the tracker's rule for an open packet) was
read against the requirements before the RTL was changed, and that reading
gave N6 to N8. Each is settled in the Fold Resolver Interface, sections 4
and 7.

=====  ========  ==================================================  ==================================================  ====================================
ID     Severity  Failing case                                        Fix                                                 Test or run
=====  ========  ==================================================  ==================================================  ====================================
N5     serious   The tracker has taken 100 of 256 result words when  Bit 0 of every result and trailer word marks the    ``cut_packet`` case, played after
                 core_rst_n falls alone. No trailer follows, and     first word of a packet, and the tracker drops an    ``core_reset`` in one run: core
                 the next pair's 257 words join them into one        open packet on a word with the bit set              reset at word offsets of a packet
                 packet of 357 words                                                                                     under back-pressure, then a whole
                                                                                                                         pair, with a tracker model
N6     serious   core_rst_n falls just before a core_clk edge while  The tracker takes no word on the edge at which      ``core_reset``, ``cut_packet``: the
                 the trailer is taken. The outputs clear             core_rst_n is low or has fallen since the edge      testbench takes no word while
                 asynchronously, so the tracker can capture tlast    before, and the SoC gives it core_rst_n for this    core_rst_n is low
                 with the flag bits already zero
N7     minor     A core reset while a finished pair's last words     Every word in the result FIFO is lost at a core     ``cut_packet``: reset with the
                 wait in the FIFO loses them, though the text lost   reset, including the end of a pair already counted  trailer offered and not taken
                 only the pair being loaded or processed
N8     minor     The tracker rule did not order "first bit starts"   The rule is given per word in order: a first bit    ``cut_packet``: tracker model
                 against "tlast ends", so a trailer-only packet      discards held words, a word with the bit clear and  applies the three rules in order
                 after a cut could close the cut packet              no open packet is dropped, tlast ends the packet
=====  ========  ==================================================  ==================================================  ====================================

4. Counters of release 1.1
==========================

Release 1.1 adds AMBIGUOUS_COUNT and EDGE_COUNT as an ECO on the release 1.0
layout. Their interface text was read against the requirements before the
RTL patch, and that reading gave N9 to N11, settled in the Fold Resolver
Interface, sections 6 and 7.

=====  ========  ==================================================  ==================================================  ====================================
ID     Severity  Failing case                                        Fix                                                 Test or run
=====  ========  ==================================================  ==================================================  ====================================
N9     serious   With m_res_tready low, four ambiguous results wait  A read's outcome is stated at the ports: between     ``counters``: reads of the result
                 in the FIFO, counted and not taken. A read returns  the count over words taken before cfg_req rose and  counters at random offsets, with
                 4, which the text ("before or after that count")    the count over words taken before cfg_ack rose      the output stalled and free
                 gave no way to judge from the ports                 plus the FIFO depth of four
N10    serious   Two empty pairs offered right after a core reset    The zero rule is limited to the result counters,    ``counters``: reads in the first
                 pass at once, so PAIR_COUNT read in the first       whose first count needs 43 cycles (540 ns) against  reg_clk cycle after a core reset,
                 reg_clk cycle after the reset can read 1 or 2,      a read carried out within 240 ns; PAIR_COUNT falls  with empty pairs offered at once
                 while the text said every counter reads zero        in the N9 range
N11    minor     No port test reaches the wrap at 2^32 results       Every counter wraps from 0xFFFFFFFF to zero, and    ``counter_wrap_tb``: counters preset
                 (about 10^11 simulated cycles)                      the trailer carries PAIR_COUNT[15:0]. A separate    1 to 5 short of 2^32, two pairs of
                                                                     bench presets the counters close to the wrap        ``counters``, reads at the port
=====  ========  ==================================================  ==================================================  ====================================

The N11 bench presets the counters inside the design. The sign-off testbench
may not reach into the design, and the bench therefore runs as an own check
on the release 1.1 RTL, in both the simulator and Verilator. A copy whose new
counters stop at 0xFFFFFFFF fails it on AMBIGUOUS_COUNT and EDGE_COUNT alone.


5. The 100 MHz grade of release 1.2
===================================

The grade's section of the Fold Resolver Specification (section 11) was
reviewed twice before its first layout. The plan's own review gave G1 to
G5, and a reading against the requirements and the release 1.1 records, by
a reader with no part in the section, gave G6 to G9.

=====  ========  ==================================================  ==================================================  ====================================
ID     Severity  Failing case                                        Fix                                                 Test or run
=====  ========  ==================================================  ==================================================  ====================================
G1     serious   A 10.0 ns bound on core_rst_n: in shift, test_mode  Both reset ports keep 12.5 ns in both modes, and    Grade sign-off timing in both modes
                 takes the port straight to about 5,900 flops, and   only the reg_clk to core_clk crossings take 10.0    at ss (run 17): reset and crossing
                 release 1.1's worst slack under 12.5 ns is +1.35    ns (func_100mhz.sdc, each bound with its reason)    paths positive
                 ns, so about -1.15 ns with no design reason
G2     serious   s_det_tvalid to u_list_writer.word_user misses      Both paths named in the closure plan with their     Input port slacks of s_det_* and
                 10.0 ns by about 0.25 ns as placed in release 1.1,  figures, and the list writer's handshake flops and  m_res_tready at ss in runs 16 and
                 and m_res_tready to the FIFO keeps +0.04 ns         enable fan-out are closed by placement and repair   17 (+0.502 and +0.849 ns); CI's
                                                                     at 10.0 ns; a registered input stage is the third   early run holds their budgets, not
                                                                     attempt                                             their slack
G3     serious   Starting utilization above 46% in the fixed         Synthesis keeps the release settings, and the       Floorplan check of the grade's
                 outline relaxes a target (at 46.5% about 415,700    speed comes from the stages after the starting      layout: CI (grade-floorplan) and
                 um2 of cells)                                       measure                                             make signoff (grade-checks)
G4     serious   OCV on the uncommon tree is about 0.27 ns, not      OCV corrected, and a row for the gate enables       Gate enable slacks at ss named in
                 0.15, and the hub gates see the clock about 2.7 ns  added to the budgets (about 5.7 ns)                 the run records (runs 16, 17);
                 early, so their enables have far less than                                                              clock check at three corners
                 register to register
G5     minor     Only the header macro's SRAM figures were quoted;   Both macros quoted, and snapshot reads budgeted     Macro read slacks of the grade's
                 the 512x32 snapshot macros give 1.96 ns minimum     with 0.58 ns derated data                           sign-off (run 17), marked as
                 period and data 0.38 to 0.53 ns after the falling                                                       estimates in the README
                 edge
G6     serious   The bench runs core_clk at 12.5 ns unless           Every bench run of the grade passes                 Grade sign-off bench and power
                 +period_ns is given, so the grade's workload and    +period_ns=10 (design_100mhz.json), and the         checks (run 17); the interface's
                 crossing cases ran at 12.5 ns and sign-off's power  interface gives the grade's 430 ns                  counter note
                 check fails on the workload's clock
G7     minor     The budget table quoted the flow's extraction as    The table takes both periods from the sign-off      Run 15
                 sign-off figures; the answer crossing row was a     extraction, lists the real answer crossing and the
                 reset path, and the ECO counter path was missing    ECO counter, and the insertion range is corrected
G8     minor     The input budget left out the capture clock's OCV   Inputs budgeted as 10.0 less 5.0, 0.35, setup and   Port skew and input slacks of the
                 (about 0.42 ns) and any port skew, and the output   0.42 ns OCV with the capture register at the mean,  grade's sign-off (run 17)
                 budget took 0.62 ns clock-to-output for 0.79 ns     and outputs with 0.79 ns
G9     minor     Power was put at 105 mW, but nearly all of          About 109 mW, an estimate                           Power figure of the grade's
                 release 1.1's 87.3 mW, the macros' clock pin                                                            sign-off (run 17)
                 energy included, scales with the clock
=====  ========  ==================================================  ==================================================  ====================================

6. Power recovery of release 1.3
================================

The power recovery's plan was reviewed before the section of the Fold
Resolver Specification that carries it (section 12) was written, which gave
P1 to P7. The section was then read against the requirements and the
release 1.2 records by a reader with no part in it, which gave Q1.

=====  ========  ==================================================  ==================================================  ====================================
ID     Severity  Failing case                                        Fix                                                 Test or run
=====  ========  ==================================================  ==================================================  ====================================
P1     serious   The power split used one clock pin energy for both  Split redone with 9.59 and 13.81 pJ an edge and     Power check of the release 1.3
                 macro sizes and a header B duty of about 78%, so    the measured port duties: about 28 mW saved on the  sign-off with its split by group
                 its 25 mW saving and 77.8 mW were wrong             macro ports, which leaves too little margin alone,  beside release 1.2's (run 21); gate
                                                                     so the bank gates are part of the release           open cycles (lp-activity, run 19)
P2     serious   A registered sweep flag as header B's enable is 0   header_b_enable = sweep_active | (ready_state ==    Gate assertion in every RTL bench
                 in the cycle in which a sweep starts, so the first  READY_FULL & ~queue_full), from flip-flops; an      run (sign-off bench, run 21);
                 read of nearly every sweep is stale; a flag for     assertion stops any run in which a port is          lp-gate-selftest: the sweep flag
                 the whole association phase costs 2.5 mW            selected behind a closed gate                       alone stops the workload at 27,505
                                                                                                                         ns
P3     minor     The bank rule would gate the result FIFO, whose     Banks whose enable follows a block input are left   Bank list of run 19; input port
                 load enable holds m_res_tready (5.0 ns outside),    out, and each bank must save 0.1 mW                 slacks of the release 1.3 sign-off
                 for about 0.05 mW and +0.15 ns                                                                          (run 21)
P4     minor     The gate enable was put at 0.5 ns before the        Figure corrected to 0.75 to 0.88 ns; release 1.2's  Gate enable slacks at ss in the
                 select; it is 0.75 to 0.88 ns with the gate's       write slacks leave the selects usable as enables    release 1.3 sign-off (run 21)
                 setup and delay
P5     minor     The anchors and the clock plan moved every gate to  Only the eleven unit and lane gates anchor at the   Own clock check at three corners
                 the hub and balanced branches only at the gates,    hub; macro gates stand at their clock pins, bank    with bank flip-flops and macro pins,
                 so bank flip-flops would land about 1 ns late       gates among their banks, each bank a branch of its  skew at most 0.34 ns at ss
                                                                     own with its own hub buffer                         (lp-checks)
P6     minor     The floorplan check is two-sided, and removing      The floor stated (45.5% at about 27,800 um2 less);  Floorplan check of the release 1.3
                 enable multiplexers lowers the cell area            the bank rule keeps above it and no cell is added   layout (CI lp-floorplan, lp-checks)
P7     minor     The example banks did not match the RTL, and a      Banks chosen by the rule from run 19; macro gate    Mutant check of the release 1.3
                 gate-activity check was said to kill gate mutants;  mutants that survive are listed with that reason;   sign-off (run 21), survivors listed
                 a macro gate held open is not seen at the ports     the activity figure is a power record
Q1     minor     The compensator's product bank held open loads      The section no longer claims that every bank gate   lp-activity: bank open cycles equal
                 velocity times step at the take edge and the right  held open is seen at the ports, and the gate        to loads, port gates within their
                 value from step 1 on, before velocity_step reads    activity record has limits (a bank gate open        selects, header B's up to one cycle
                 it, so no port shows it; a port gate held open      exactly on its loads, a port gate no more than its  a sweep; lp-activity-selftest: the
                 costs up to 2.70 mW and passes every other check    selects)                                            product gate and a snapshot port 1
                                                                                                                         gate held open must fail it
=====  ========  ==================================================  ==================================================  ====================================

7. Tape-out base of release 1.4
===============================

The tape-out base's plan was reviewed before the section of the Fold
Resolver Specification that carries it (section 13) was written, which gave
S1 to S7. The section was then read against the requirements, the release
1.3 records and the first layout of the base by a reader with no part in it,
which gave T1 to T15. T1 stays open, and T12 was left as it is.

=====  ========  ==================================================  ==================================================  ====================================
ID     Severity  Failing case                                        Fix                                                 Test or run
=====  ========  ==================================================  ==================================================  ====================================
S1     serious   Spare flip-flops on the ungated clock cannot take   Each spare flip-flop takes the gated clock of the   Spare check: flop clocks and leaf
                 a unit's register bit (5,835 of 5,839 core          unit whose registers lie nearest, before the tree;  nets by gate; clock check with the
                 registers stand behind a unit gate), and no spare   two groups take reg_clk; the check lists each       spare flip-flops among the sinks;
                 served a reg_clk fix                                group's clock leaf nets within 150 um               scan shift through every spare
S2     minor     A square grid with halo nodes dropped leaves the    Lattice at 45 degrees with nodes on the core        Spare check's reach over every
                 strips beside the macros up to 635 um from a group  edges and groups added in the strips and channels   logic cell, and its self-test with a
                                                                                                                         group removed
S3     minor     The spare clock was budgeted at 0.5 mW, against     Spare clock budgeted at about 1.5 mW; clock         Power split of the release 1.4
                 about 0.6 mW of clock pins and 0.6 to 0.9 mW of     network power reported beside release 1.3's; the    sign-off beside release 1.3's;
                 wire                                                tree's targets are pads and insertion               clock check's insertion and pads
S4     minor     A met4 fix net of about 200 um into a mux2_1 input  The later fix routes long runs on met1 and met2     Antenna check of release 1.5's fix
                 reaches the antenna limit, and a metal-only fix     and checks antennas on the changed nets             (runs 28 and 29)
                 can add no diode
S5     minor     "Nothing else may be listed" would drop release     Spares listed only under the kind that the          Structure check of the release 1.4
                 1.3's unread_input entry                            structure check reports; 1.3's entries stay         sign-off: it reports no spare, so
                                                                                                                         no entry is added
S6     minor     Spares on the ungated branch would share a net      Resolved by S1: the ungated branch keeps its four   Clock check and reset paths in the
                 with the synchronizers and the core reset stage     synchronizer stages                                 release 1.4 sign-off
S7     minor     The floorplan check read the synthesized netlist    Starting utilization taken from the netlist with    Floorplan check of the release 1.4
                 alone; spares need scan enable and clock buffers;   the spares; tie cell kept clear inside the group    layout (46.10%); placement check
                 fixed instances get no tie padding                                                                      of its sign-off
T1     serious   51 of 90 groups have no register within 200 um,     Open. The lattice, its strip groups and the         Spare check's clock leaf listing by
                 and 44 are the nearest group only to buffers and    group count are those of the plan, and the strip    group; listed in the README as open
                 clock cells; in the register band one group is      groups serve the macro port gates and port buffers
                 the nearest to up to 817 logic cells                that stand there; a denser register band needs a
                                                                     change of plan
T2     serious   A bank bit needs its bank's clock, yet the leaf     Leaf nets listed by clock gate, unit and bank       Spare check's clock listing on the
                 list merged a unit's leaves with its banks'         gates apart; section 13.4 says a bank bit takes a   final layout
                                                                     leaf of its bank's gate
T3     minor     The register map is in register_file behind its    Register map fixes use the groups on that gate;     Spare check: three groups on the
                 core_clk unit gate, not on reg_clk                  the reg_clk groups serve the front end              register file's gate
T4     serious   Twelve plain-wire bank feeds run 564 to 888 um and  Measured: up to 0.24 ns at the gates, as at         Sign-off clock slew on register
                 may give their gates 180 to 240 ps of clock slew    release 1.3's port gates; registers stay under the  pins; run 24, attempt e (repeaters,
                 at tt                                               150 ps limit; repeaters cost 43 pads and 0.10 ns,   288 pads)
                                                                     so the feeds stay wires
T5     minor     The spare branches hold 95 buffers and 29.8 mm of   One figure given, about 1.4 mW on the workload and  Power split of the release 1.4
                 wire; the section gave 1.7 and 1.5 mW               up to 3 mW with every unit active (estimate)        sign-off
T6     minor     Spare chain hops run up to 2.2 mm, and a fix that   Section 13.4 makes the fix re-time shift hold at    Hold check of the metal-only fix
                 moves a spare's CLK changes shift hold of its       ff on the changed chain, with the group's buf_4 as  release (not yet built)
                 neighbours, which no metal fix can buffer           a delay
T7     minor     The join rule (within 50 um of the unit's sinks)    Wording follows the code: inside the box of the     Clock check of the release 1.4
                 was coded as the sinks' box grown by 50 um          unit's other sinks grown by 50 um                   layout
T8     minor     The tree figures used the clock check's basis       Basis stated, the bank sentence corrected, runs 23  runs/023_spare_plan.rst,
                 without saying so, the bank sentence was wrong,     and 24 recorded                                     runs/024_spare_layout.rst
                 and runs 23 and 24 had no records
T9     minor     The self-test removes only the group whose loss     The check compares the groups one for one with the  spare-check-selftest: the removed
                 breaks reach, so most missing groups would pass     spare stage's record                                group fails reach and record
T10    note      Section 13 did not say how a metal-only fix is      The fix's [frozen] table keeps the base layers      Sign-off of the metal-only fix
                 checked                                                                                                 release (not yet built)
T11    note      Wrong cross-reference for the tie cell's padding    Reference removed; the reason is stated             Section 13.2
T12    note      The count suffix (nand2_1) reads like a drive       Left; section 13.2 states the naming                Spare list of the hand-off
                 strength
T13    note      How equivalence treats 180 extra registers was      Read from the sign-off run: equivalence and the     Equivalence and RTL check of the
                 unproven                                            RTL check pass with the spares in the netlist       release 1.4 sign-off (run 25)
T14    note      Nodes are dropped whenever no room lies within 60   Wording corrected                                   Section 13.3
                 um, and the cover is a sampled bound
T15    note      The tree arrives about 0.36 ns earlier than         Integration notes section 12 says that the SoC      Hand-off views of release 1.4
                 release 1.3's, so the SoC must use 1.4's views      must balance with release 1.4's views
=====  ========  ==================================================  ==================================================  ====================================

8. Metal-only fix of release 1.5
================================

The plan of the metal-only fix was reviewed before its section of the Fold
Resolver Specification (section 14) was written, which gave M1 to M7. The
section was written after the ECO stage's mapping attempts (run 28), and was
then worked against the requirements, the release 1.4 records and the ECO
stage's records by a reader with no part in it, while the run 29 sign-off
ran and before the release run, which gave R1 to R7. The reader found no
fault in the mapped logic, and its findings changed documents and one
record only.

=====  ========  ==================================================  ==================================================  ====================================
ID     Severity  Failing case                                        Fix                                                 Test or run
=====  ========  ==================================================  ==================================================  ====================================
M1     serious   With back-to-back pairs the next A descriptor is    The stop term reaches the ready register in the     stop_flags and stop_back_to_back
                 valid in the trailer cycle, and a clear of ENABLE   trailer cycle as well as ENABLE; the writer's gate  cases on RTL, resynthesized and ECO
                 alone at the end of that cycle lets the ready       opens on pair_done there, as run 27 read            netlists (bench and gatesim, run 29)
                 register open at T+1, so one more pair is taken
M2     serious   Routing a tapped net whole replaces its base        Base wiring of every tapped net kept and spliced    [frozen] layers and base layers (run
                 wiring, so its via3 and met4 shapes would move and  back; only branches routed, on met1 to met3; a cut  29); per-layer GDS comparison and
                 the respin need eight masks                         removes only the stub; the splice stops on a moved  its met4 self-test; antenna check of
                                                                     base wire or any change from via3 up                the whole nets
M3     serious   No net holds the OR of flags 0 to 6, and 5 to 12    20 spares from five groups, 44 nets, mapped in      Goals on cells added, removed,
                 cells from three groups could not build the fix     section 14.3                                        moved, resized and nets rerouted
                                                                                                                         (run 29); spare check from the fix's
                                                                                                                         record
M4     minor     Software that writes all ones to CONTROL now sets   Interface section 6 and integration notes section   stop_register case (write of all
                 STOP_ON_ERROR                                       13.1 state it                                       ones, read-back 0x3)
M5     minor     Two syntheses share no names below the registers    Mapping by hand onto the base netlist's nets; the   Equivalence of the ECO netlist with
                                                                     resynthesized netlist serves equivalence only       the resynthesized one (run 29)
M6     minor     The [frozen] table did not keep the clock tree      clock_tree kept                                     [frozen] check of run 29
M7     minor     Release 1.4 ties NAND and inverter inputs and       The mapping starts from the ties as built; a pin    Spare check on the ECO layout with
                 RESET_B high                                        the table leaves out keeps its tie                  the used spares from the fix's
                                                                                                                         record, and its self-test
R1     serious   Section 14's timing table and several figures       Runs 27 to 29 recorded, the table filled from run   Runs 27, 28 and 29
                 cited runs that had no record yet                   29's sign-off timing
R2     minor     The splice report lists li1 as changed on 38 nets,  The per-layer comparison of the GDS decides which   Per-layer comparison on run 29's GDS
                 from the li1 side of the mcon via, and nothing      masks changed
                 showed that li1 stays
R3     minor     Net breakdown of section 14.4 summed to 48, not 44  19 new, 15 tapped, 3 cut and 7 tie nets, groups     Stage record eco2_nets.txt (run 28)
                                                                     named
R4     minor     Section 14.2 named three tapped nets with via3 and  All seven listed                                    Run 27 survey
                 met4; the survey shows seven
R5     minor     Reset nets counted as 38 and the flags' places      39 reset nets over 287 flip-flops; flags' spread    Run 27 survey
                 given as one point                                  given
R6     minor     The free spares' reach by cell type, a target of    scripts/spare_free_reach.py in the own checks,      eco2-checks (run 29)
                 the plan, was not reported                          reported in section 14.3 and the integration notes
R7     minor     The review rows of release 1.5 were missing from    This section                                        This section
                 this document
=====  ========  ==================================================  ==================================================  ====================================

9. Compact derivative of release 1.6
====================================

The plan of the compact derivative was reviewed before its section of the
Fold Resolver Specification (section 15) was written, which gave C1 to C11.
The section was written after the floorplan study (run 32) and the first
layouts of the chosen arrangement, and was then worked against the
requirements and the study's records by a reader with no part in it, before
the layout that was signed off (run 34), which gave D1 to D10. C2, C3, C10
and D3, D5 stay open with their figures in the pending list, and D2 is left
as it is.

=====  ========  ==================================================  ==================================================  ====================================
ID     Severity  Failing case                                        Fix                                                 Test or run
=====  ========  ==================================================  ==================================================  ====================================
C1     serious   No arrangement was shown to fit: a north row        Three arrangements worked from the data flow,       Run 32 with congestion maps, band
                 beside the keep-out leaves four 9 um gaps, three    placed and routed globally at 60% (A rows, B        densities, channel tracks and worst
                 snapshots south leave 23 um gaps, a turned macro    staggered, C corridor), C chosen from its           paths; floorplan check on the final
                 misses the strap pitch, and a lowered north row     overflow, wire length and worst path (section       layout (run 34)
                 leaves a 301 um band at about 70%                   15.2); no macro turned
C2     serious   A cap of 1.5 times the mean cells per group moves   Fixed cap of 650 logic cells nearest any group,     Spare check's density item on the
                 with the group count                                groups set from a trial placement, groups with no   final layout and its dense-group
                                                                     register within 200 um reported; the cap is missed  self-test (run 34)
                                                                     (section 15.5) and stays pending
C3     serious   The zero-overflow gate had release 1.4 at 0, yet    Gate on the router's final overflow with the        Runs 32, 33, 36 and 39; release
                 its run table records 33                            flow's adjustments; first-iteration figure          1.4's routing log
                                                                     reported beside it; release 1.4 measured on the
                                                                     same basis (16,629 first, 33 final, 26 after
                                                                     repair); the derivative misses the gate (section
                                                                     15.2) and it stays pending
C4     serious   The outline goal sat unlocked with a 0.1% window    Die frozen by its height from the solve with        Sign-off goal on die_area_um2 (run
                 while the script solved without the spares          release 1.4's spare area; the locked limits hold    34); floorplan check at 60.13%
                                                                     die_area_um2 from 3,335,000 to 3,343,000 um2; the
                                                                     script's own solve is recorded (make compact-
                                                                     solve)
C5     serious   The derivative adds a synthesis, floorplan, grid,   CI timed alone first (36 min 22 s); the derivative  Runs 31, 35 and 38
                 spare stage, placement, early run and floorplan     takes release 1.5's synthesis; shared netlists
                 check to a CI near 22 minutes                       first, then four lanes side by side at four layout
                                                                     threads; 18 min 12 s alone (run 38)
C6     minor     Edge pin counts were wrong                          Counts taken from the LEF (72 to 74, 34 to 35, 9    Run 32
                                                                     to 10, 4 to 6) and channel widths derived from
                                                                     them (section 15.3)
C7     minor     Release 1.4's pin places scaled by 0.877 put most   Pin places designed with the floorplan, keeping     [frozen] ports and pin_order,
                 south pins behind a macro                           shape, edge and order: west pins between the        floorplan check's pins, port paths
                                                                     headers, east pins in the band between snapshots 3  in sign-off (run 34)
                                                                     and 1, south pins in the corridor
C8     minor     The tree stage estimates clock wires with met4's    Branches measured again on a global route and       Own clock check on extracted wires
                 resistance, so it cannot balance on extracted       padded on it (balance_on_routes); upper tree        and sign-off skew (run 34)
                 parasitics                                          levels on met3 and met4 tried and dropped (section
                                                                     15.6)
C9     minor     Spares are fixed before global placement, but       A trial placement without spares sets the density   Spare stage records (run 33)
                 density is known only after it                      groups (make compact-trial)
C10    minor     Insertion and pad limits copied from a 30% larger   Mean insertion at most 4.40 ns and at most 200      Own clock check on extracted wires
                 die would hardly catch a late or padded tree        pads in the own clock check; both are missed        (run 34)
                                                                     (section 15.6) and stay pending
C11    minor     Seven levels in one sequence take about 217         make layouts builds the layouts of independent      Run 40: make signoff whole from one
                 minutes, and runs at another thread count break     levels in five lanes at their released thread       clean checkout in 3 h 37 min
                 the rebuilds                                        counts; make signoff runs the whole sign-offs in    (layouts 651 s, lanes 12,347 s),
                                                                     two lanes, since three side by side ran out of the  peak 43.5 GB
                                                                     machine's 47 GB and two fit (runs 37 and 40)
=====  ========  ==================================================  ==================================================  ====================================

=====  ========  ==================================================  ==================================================  ====================================
ID     Severity  Failing case                                        Fix                                                 Test or run
=====  ========  ==================================================  ==================================================  ====================================
D1     serious   The section gave 60 um gaps and a 175 um corridor   Section 15.2 describes the floorplan as built and   Floorplan record and run 32
                 where the layout builds 80 um gaps and a 155 um     studied (80 um, 155 um); the 80 um gaps are stated
                 corridor, and 80 um gaps are wider than the         as open to placement
                 channels kept free of placement
D2     serious   The result output stands about 1,430 um west of     Stated in sections 15.2 and 15.6; regions that      Run 33; port paths in sign-off (run
                 the east pins and the register port about 485 um    held the interpolator and result output by the      34)
                 from the south pins; C's result path is the         east pins made timing at placement 1.6 ns worse
                 longest                                             and the tree later, and were dropped; left open
D3     serious   The spare stage cannot meet the cap of 650: 868 on  The cap stays open in the pending list with its     Spare check's density item (run 34)
                 the trial and 1,030 on the final layout at 107      figure (section 15.5)
                 groups
D4     serious   Repair put buffers in the 30 um macro-side          Those channels hold no rows (row_min_width 31 um),  Spare check's reach item on the
                 channels, where no group fits, up to 226 um from a  so no cell stands there                             final layout (run 34)
                 group
D5     serious   The tree misses its targets: mean 6.065 ns, 430     Attempts recorded (run 33); the targets stay open   Own clock check on extracted wires
                 pads, skew 0.720 ns; the compensator's unit gate    in the pending list; gate enable paths are met by   (run 34)
                 keeps an early clock, since its own bank is the     repair
                 latest branch and gets no pad
D6     serious   The zero-overflow gate was not enforced: the        The split routing stage reads the final overflow    Routing stage log (run 33)
                 router reports overflow as information only         and stops above FLOW_OVERFLOW_ALLOWED; the compact
                                                                     level goes on past it with the miss listed
D7     minor     First-routes and final figures came from different  The study table gives both from the same route      Run 32
                 route attempts
D8     minor     The paper claim of about 70% in A's middle band     Measured band densities given                       Run 32
                 contradicts the measured 32.9%
D9     minor     Track supply overstated (2.4 w, straps not          2.39 w less the straps, nets crossing per channel,  Section 15.3
                 subtracted), no demand per channel, and ten tracks  ten pin pitches
                 called for a gap of 20 met2 tracks
D10    minor     No run times given for CI or make signoff           CI times alone before and after, and the layout     Runs 31, 38 and 37
                                                                     and sign-off schedule, in the README and runs 31,
                                                                     37 and 38
=====  ========  ==================================================  ==================================================  ====================================

10. Port mends of release 1.7
=============================

The mends of section 16 of the Fold Resolver Specification, their RTL patch
and the documents' reset rules were worked cycle by cycle by a reader with
no part in them, before the layout that was signed off, which gave E1 to
E6. The reader's cases were simulated on the register port alone, with one
branch of the issue logic delayed by 0.3 ns for E1. The cases that passed
cover a register port reset at every point of an access, a core reset at
every point, overlapping resets in both orders, the combined reset in test
mode, the read data's hold, and the list writer's ready around an A
descriptor taken as ENABLE falls.

=====  ========  ==================================================  ==================================================  ====================================
ID     Severity  Failing case                                        Fix                                                 Test or run
=====  ========  ==================================================  ==================================================  ====================================
E1     serious   reg_rst_n falling within the setup window of an     The register port reset reaches the issue through   Reasoned and simulated by the
                 issue edge reached the toggle and the armed flag,   a flip-flop of the request state (port_open), so    reader with a delay; no zero-delay
                 both now cleared by the core reset alone, by        both flip-flops take one issue; the acknowledge no  bench can show it (run 41)
                 different paths; the armed flag set without the     longer enters the issue
                 toggle acknowledged a write that never ran, and
                 the toggle without the flag ran it twice
E2     minor     A read held through a register port reset and       cfg_ack rises only while cfg_req is high            Bench monitor and the sweep case of
                 dropped in the first cycle after the internal                                                           run 41, seen failing on the first
                 release raised cfg_ack with cfg_req low, and the                                                        form of the patch
                 next write was acknowledged with the old data and
                 never ran
E3     doc       Specification section 6 did not name the armed      Section 6 names both and section 16.1 gives the     Section 6
                 flag among the request state, nor the acknowledge   acknowledge rule
                 state's reset
E4     doc       Section 16.1 gave the acknowledge rule without      Corrected with E2                                   Section 16.1
                 cfg_req
E5     doc       "If the master drops cfg_req during the reset"      Interface section 7 says that cfg_ack never rises   Interface section 7
                 cannot be judged by a master, which does not see    while cfg_req is low
                 the internal release
E6     doc       Integration notes said that the one synchronizer    The acknowledge state waits for both resets         Integration notes section 7
                 releases the acknowledge state, which also waits
                 for the register port reset
=====  ========  ==================================================  ==================================================  ====================================
