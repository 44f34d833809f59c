.. ==========================================================================
.. specification.rst: fold resolver specification and plan
.. ==========================================================================

===========================
Fold Resolver Specification
===========================

1. Design
=========

The fold resolver takes the two CFAR detection lists of one radar cycle and
returns one result for every frame A detection. Frame A and frame B use
different chirp repetition periods, so each folds velocity on its own
interval. For every frame A detection the block searches the frame B
detections inside its range gate for the fold hypothesis under which the two
folded Doppler bins agree, removes the TDM-MIMO motion phase for the unfolded
velocity, and refines the azimuth with a zoom DFT around the coarse beam peak.

The block is one level, ``fold_resolver``, laid out flat on sky130hd with the
approved cell list, six SRAM macros and about 38,000 cells. The core clock
``core_clk`` runs at 80 MHz and the register clock ``reg_clk`` at 25 MHz,
asynchronous to it. Ports, registers and word formats are given in the
interface specification (Fold Resolver Interface, sections 2 to 5).

2. Units and pipeline
=====================

The RTL has one module per file. The units and their planned sizes are given
below.

=====================  ======================  ============================================================  ============
Unit                   Module                  Work                                                          Cells (est.)
=====================  ======================  ============================================================  ============
List writer            ``list_writer``         parses descriptors and records, writes the macros, builds     1,000
                                               the range-block table, flags framing errors
Association engine     ``association_engine``  range-gate sweep of frame B, two candidates a cycle,           6,000
                                               8 fold hypotheses, best pair, 4-entry run-ahead queue
Phase compensator      ``phase_compensator``   motion phase per TX slot, rotation to 17 bits, coarse         7,000
                                               8-point DFT and peak
Zoom lanes             ``zoom_lane`` x LANES   16 fine bins over the lanes, 12-bit twiddles, one complex     4 x 5,000
                                               multiply-accumulate a cycle per lane
Interpolator           ``peak_interpolator``   fine powers, maximum, parabolic offset with a sequential      2,000
                                               divide, zoom sequencing
Result output          ``result_output``       result and trailer words, 4-entry FIFO, 64-bit AXI4-Stream    800
Register port          ``register_port``,      request and acknowledge front end on ``reg_clk``, registers   2,000
                       ``register_file``       and counters on ``core_clk``
Generators and         ``sine_cosine``,        quarter-wave sine and cosine, macro wrappers, clock gates,    200
wrappers               ``sram_256x32``,        synchronizers                                                 (wrappers)
                       ``sram_512x32``,
                       ``clock_gate``,
                       ``reset_sync``,
                       ``bit_sync``
=====================  ======================  ============================================================  ============

The synthesis of the RTL at commit b108332 (unit pass, which keeps every
module) gives the cell counts below against the estimates. That RTL is the
frozen RTL with the first bit of the result words added (plan review, case
N5). The compensator's rotation product trees and buffers, the interpolator's
36-bit powers and the writer's 64-entry range-block table account for the
growth. The flat netlist holds 42,125 standard cells, within the
specification's limit of 76,000 and 1.5 times it for synthesis.

=======================================  =========  ==========  =====
Unit                                     Estimate   Synthesis   Ratio
=======================================  =========  ==========  =====
``list_writer``                          1,000      1,780       1.78
``association_engine``                   6,000      5,252       0.88
``phase_compensator``                    7,000      10,459      1.49
``zoom_lane`` x 4                        20,000     18,437      0.92
``peak_interpolator``                    2,000      3,913       1.96
``result_output``                        800        1,084       1.35
``register_port``, ``register_file``     2,000      1,044       0.52
Wrappers and top level                   200        148         0.74
Total                                    38,000     42,117      1.11
=======================================  =========  ==========  =====

``LANES`` is the sizing parameter and is 4. The RTL accepts 2, 4 and 8 and
stops elaboration on any other value. Lane l evaluates fine bins l, l + LANES
and so on, so one detection takes 128 / LANES cycles in the lanes. Four is the
fewest lanes that meet the pair limit of 11,000 cycles. With 8 lanes the
other stages set the rate, at most 32 cycles a detection.

Stages work on successive frame A detections at once and hand over through
valid and ready handshakes, so a slow stage stalls the stages before it and
nothing is lost. The association engine runs ahead of the compensator through
a 4-entry queue, so only its average must fit 32 cycles. The compensator holds
a working buffer and an output buffer of compensated samples, so that the
lanes run back to back while the next detection is compensated.

The cycle counts for one detection are given below.

================  ====================================================  ============================
Stage             Work for one detection                                Cycles
================  ====================================================  ============================
Association       residues, sweep of B entries from the start index,    32 on average while gates
                  two entries a cycle                                   hold at most 56 entries
                                                                        (section 4.2); 34 when every
                                                                        gate reaches the 64-candidate
                                                                        cap (about 11,400 cycles for
                                                                        a 256/256 pair)
Compensation      read 8 channels in one cycle, 8 rotations,            at most 32
                  coarse DFT and peak
Zoom              16 bins x 8 channels = 128 complex MACs               32 with 4 lanes
Interpolation     16 powers, maximum, divide                            at most 32, pipelined
Output            format and queue                                      1
================  ====================================================  ============================

A pair is loaded first and then processed. The list writer stores
1 + 9 N_A + 1 + N_B words at one word a cycle. For N_A = N_B = 256 the load is
2,562 cycles, processing is 8,192 cycles in the lanes, and the pipeline adds
its fill and drain, about 150 cycles, for about 10,900 cycles against the
limit of 11,000.

3. Memories
===========

Each macro sits in a wrapper that keeps the kit's port names. Their use is
given below.

================  ====================================  ============  ======================================  ======================
Instance          Macro                                 Content       Port 0 (read and write)                 Port 1 (read)
================  ====================================  ============  ======================================  ======================
``u_header_a``    sky130_sram_1kbyte_1rw1r_32x256_8     A headers     write at load, address j                one read per detection
``u_header_b``    sky130_sram_1kbyte_1rw1r_32x256_8     B headers     write at load, read candidate 2i        read candidate 2i + 1
``u_snapshot0``   sky130_sram_2kbyte_1rw1r_32x512_8     channels 0,1  write at load, read the even channel    read the odd channel
to                                                      to 6,7
``u_snapshot3``
================  ====================================  ============  ======================================  ======================

Channel c of A record j is stored in ``u_snapshot{c/2}`` at address
{j[7:0], c[0]}. The macros capture address and controls on the rising edge,
and read data leaves after the falling edge. It is registered on the next
rising edge, so a read has one cycle of latency. Loading and processing never
use one macro together, and a macro is deselected (csb high) while idle.

The macros have a typical Liberty view only. Their timing carries a 10%
derate, and every figure that rests on it is an estimate.

4. Algorithms
=============

All arithmetic below is exact integer arithmetic. ``x >> n`` is an arithmetic
shift (floor division by 2^n) and ``x mod m`` is the non-negative remainder.
The reference model and the RTL agree bit for bit.

4.1 Fold hypotheses and agreement
---------------------------------

Velocities are in the Doppler bin unit of the CFAR stage. M_A and M_B (2 to
255) are the fold moduli and T the tolerance (0 to 255). For an A detection
with folded bin d_A the hypotheses are

    v_k = d_A + k M_A, for k = -4 to 3,

and their residues are r_k = v_k mod M_B. A B candidate with bin d_B < M_B
agrees under hypothesis k when

    e_k = | r_k - d_B |,   dist_k = min(e_k, M_B - e_k),   dist_k <= T.

A candidate with d_B >= M_B never agrees, but it counts as a tested candidate.

Within one candidate the agreeing hypothesis with the smallest distance wins.
Ties go to the smaller |k|, and then to the positive k, so the order of
preference is k = 0, 1, -1, 2, -2, 3, -3, -4.

Across the candidates of one detection the best pair has the smallest
distance, then the smallest range difference | range_A - range_B |, then the
lowest B index. The result is resolved with v = v_k of the best pair.

The detection is ambiguous when the agreeing (candidate, hypothesis) pairs at
the best distance contain two different k, which are two different velocities.
Two hypotheses of one candidate at the best distance count as well.

With no agreeing candidate the detection is unresolved. Its velocity is the
centred fold, v = d_A when 2 d_A < M_A, and v = d_A - M_A otherwise.

4.2 Range gate and sweep
------------------------

G is the gate half-width (0 to 63 bins). For an A detection of range bin r
the gate is [lo, hi] with lo = max(r - G, 0) and hi = r + G.

While the B list is loaded, the list writer builds a table of 64 entries, one
for each block of 16 range bins (block = range >> 4). It keeps last_block,
which is empty at the start of the list. For B header i with block b, when b
is above last_block (or last_block is empty), every entry from
last_block + 1 (or 0) to b is set to i, and last_block becomes b. The lookup
of block k gives table[k] when k <= last_block and N_B otherwise. For an
ordered list, table[k] is the first B index whose block is k or higher.

The sweep of A detection j starts at

    start_j = max(base_(j-1), lookup(lo >> 4)),   base_(-1) = 0.

From start_j the sweep passes entries with range below lo. The first index
reached whose range is lo or more, or N_B, is base_j. From base_j it goes on
while the index is below N_B, the entry's range is at most hi and fewer than
64 candidates have been tested. Each entry on the way whose range is lo or
more is a candidate. An entry below lo on the way (only in a disordered list)
is passed without test. If the sweep stops after 64 candidates while the next
index is below N_B and its range is at most hi, the detection carries the
gate-overflow quality bit. That next entry is looked at as it is, even when it
lies below lo.

Carrying base forward works because lo never decreases along an ordered A
list, so every B entry is passed below a gate at most once in a pair. The
table bounds the first sweep and any jump across empty range blocks. A
disordered A list is flagged, and its later gates may miss B entries that lie
below the carried base.

The engine tests two entries a cycle. The range compare on registered read
data selects the next B read address in the same cycle, so the loop from read
address to next read address takes two cycles. Entries read speculatively
beyond the stop point are discarded. The passes below the gates cost at most
N_B / 2 cycles in a whole pair, and a gate of 56 entries costs 28 cycles plus
the sweep's start and stop, which the 4-entry queue absorbs.

4.3 Sine and cosine
-------------------

Phases are 16-bit, in units of 1/65536 turn. The generator rounds a phase phi
to 1,024 points a turn and reads a quarter-wave table of 257 entries:

    p = ((phi + 32) >> 6) mod 1024,   q = p >> 8,   i = p mod 256
    Q[n] = floor(2047 sin(pi n / 512) + 0.5), for n = 0 to 256

================  ============  ============
q                 sine          cosine
================  ============  ============
0                 Q[i]          Q[256 - i]
1                 Q[256 - i]    -Q[i]
2                 -Q[i]         -Q[256 - i]
3                 -Q[256 - i]   Q[i]
================  ============  ============

Sine and cosine are 12-bit signed values from -2047 to 2047. The table is
held as a constant in the RTL, generated from this formula. Q[128] is 1447.
The twiddle of phase phi is W(phi) = C(phi) - j S(phi), and the product of a
sample x = a + j b with it is

    x W = (a C + b S) + j (b C - a S).

4.4 Motion phase compensation
-----------------------------

P is the phase step register (16 bits unsigned, 8 fractional bits) and
TX_SLOTS = 2^t with t from 0 to 3. Channel c (0 to 7) belongs to TX slot
s(c) = c >> (3 - t). Its motion phase is

    theta_c = ((s(c) v P) >> 8) mod 65536,

with v the signed unfolded velocity. Each sample x_c = I + j Q (16 + 16 bits
signed) is multiplied by W(theta_c), and both parts are rounded to 17 bits:

    y_c = ((I C + Q S + 1024) >> 11) + j ((Q C - I S + 1024) >> 11).

A full-scale sample grows by up to the square root of two under rotation, so
17 bits are kept. The largest magnitude is 46,320 (|C| + |S| peaks at 2,895),
inside the 17-bit range.

4.5 Coarse beam peak
--------------------

The coarse spectrum is an 8-point DFT of the compensated channels with the
generator's twiddles, all sums in full precision:

    Y_b = sum over c of y_c W(8192 ((b c) mod 8)),   for b = 0 to 7
    PC_b = (Re(Y_b) >> 15)^2 + (Im(Y_b) >> 15)^2

The coarse peak b* is the b with the largest PC_b, the lowest b on a tie. The
twiddles take only the values 0, 1447 and 2047 in magnitude.

4.6 Zoom DFT and interpolation
------------------------------

S is the zoom span register in units of 1/4096 turn (even, 2 to 4094, default
768 = 3/16 turn) and h = S / 2. Fine bin f (0 to 15) lies at

    u_f = (8192 b* + (2 f - 15) h) mod 65536,

so the bins are centred on the coarse bin with a fine step of S/65536 turn
(48/4096 turn by default). A target anywhere in the coarse bin then peaks in
bins 1 to 14. The fine spectrum and powers are

    F_f = sum over c of y_c W((c u_f) mod 65536)
    PF_f = (Re(F_f) >> 15)^2 + (Im(F_f) >> 15)^2

The fine maximum f* is the f with the largest PF_f, the lowest f on a tie.
When f* is 0 or 15 the result is not interpolated, carries the edge quality
bit, and u = u_f*. Otherwise, with Pm, P0 and Pp the powers of f* - 1, f* and
f* + 1:

    A = Pm - Pp,   B = 2 P0 - Pm - Pp
    frac = floor(|A| 2048 / B)                      (0 when B = 0)
    mag = min(floor(frac S / 4096), h)
    offset = -mag when A > 0, +mag when A < 0, 0 when A = 0
    u = (u_f* + offset) mod 65536

Because P0 is the largest power, |A| <= B, so frac is at most 2048 and the
offset at most half a fine step. The clip to h only guards that bound. The
divide is done sequentially, one quotient bit a cycle.

The azimuth is the spatial frequency u rounded to 1/4096 turn and read as a
signed 12-bit value (from -1/2 to 1/2 turn):

    azimuth = ((u + 8) >> 4) mod 4096.

The magnitude of the result is PF_f* >> 15, which fits 16 bits.

For a single noiseless target on the 1/4096-turn grid and S = 768, the
azimuth is within 1/4096 turn of the target's spatial frequency at amplitude
4,000 or more, and no result carries the edge bit. Weaker targets lose
accuracy to the truncation of the powers, up to 2/4096 turn at 2,000, 4/4096
at 1,200 and 9/4096 at 500. A target between grid points adds up to half a
step of rounding. The ``sweep`` case checks 512 grid steps across one coarse
bin at amplitude 16,000. A span S below about 600 lets targets near the
coarse bin's edge peak at an edge bin.

4.7 Quality bits
----------------

The quality field of each result holds the bits below.

=======  ===============  ========================================================
Bit      Name             Set when
=======  ===============  ========================================================
0        unresolved       no candidate agreed, and v is the centred fold
1        ambiguous        two velocities agree at the best distance
2        gate overflow    the sweep stopped at 64 candidates with more in the gate
3        edge             the fine maximum is bin 0 or 15
4        framing          the pair has any of trailer flags 0 to 6
7:5      distance         min(best distance, 7), 0 when unresolved
=======  ===============  ========================================================

5. List loading and pairs
=========================

Each list is one AXI4-Stream packet on ``s_det_*``, the A list first.
``s_det_tuser`` is high on the descriptor word, the first word of each list,
and ``s_det_tlast`` marks the last word. The writer reads ``s_det_tuser`` only
where a descriptor is due and ignores it inside a list.

The writer waits for an A descriptor (``s_det_tuser`` high, bit 31 low).
Every other word offered while it waits is accepted and dropped, so a list cut
by a core reset, a B list where an A list is due, or stray words never yield
results. The next word with the marker after the A list's last word is taken
as the B descriptor, whatever its frame bit, and words without the marker
before it are dropped.

Records are stored while their index is below min(N, 256), with N the
descriptor's count. The stored count of a list is the number of complete
records stored. A record is complete when its header and, for frame A, all
eight samples were received before ``s_det_tlast``. The working copies of the
registers (section 6 of the interface specification) are captured when the A
descriptor is accepted, and the Doppler checks of both lists use them.

The writer drops ``s_det_tready`` in the cycle after it accepts the last word
of the B list, and raises it again in the cycle after the pair's trailer has
entered the result FIFO. A pair whose A list is empty is therefore processed at once and
gives a packet of the trailer alone.

The result output marks the first word of each packet with bit 0, so that the
tracker can find the start of the next packet after a core reset has cut one
(Fold Resolver Interface, section 4). One register holds the mark. It is set
when processing of a pair starts and cleared by the first word that enters
the FIFO, whether a result or the trailer of an empty pair.

6. Clocks, resets and modes
===========================

The block has two clocks, asynchronous to each other. Their periods are given
below.

===========  ============  ================  =================  ============================  =============================
Clock        Port          Period, func      Period, shift      Uncertainty (setup, hold)     Domain
===========  ============  ================  =================  ============================  =============================
Core         ``core_clk``  12.5 ns           40 ns              0.35 ns, 0.05 ns              every unit but the front end
Register     ``reg_clk``   40 ns             40 ns              1.0 ns, 1.0 ns                register port front end
===========  ============  ================  =================  ============================  =============================

Each reset port, ``core_rst_n`` and ``reg_rst_n``, is asserted
asynchronously and released through a two-flop ``reset_sync`` on its own
clock, which ``test_mode`` bypasses. ``core_rst_n`` also has a ``reset_sync``
on ``reg_clk``, which clears the front end's request state. What each reset
alone does is given in the interface specification (section 7).

The only crossings are in the register port. Each access is a toggle on
``reg_clk`` passed to the core through a ``bit_sync``, with address, write
flag and write data held in registers while the toggle is in flight. The core
answers with a toggle of its own through another ``bit_sync``, with the read
data held in a core register, and the front end registers the read data on
``reg_clk`` with ``cfg_ack``. The request toggle, the held request and the
answer synchronizer are cleared by the core reset alone, so a register-domain
reset can neither tear a captured request nor start an access. From release
1.7 the issued flag is request state too, and the acknowledge state
(``cfg_ack``, ``cfg_rdata``) is cleared by either reset (section 16.1).

The two modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift``
(``test_mode`` 1, ``scan_en`` 1, both clocks at 40 ns). Capture uses the
functional timing. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind
``clock_gate``, one for each unit and one for each lane, with the test enable
driven by ``scan_en``. Every flip-flop is a scan flip-flop. Eight chains run
on ``core_clk`` and one on ``reg_clk``, on ``scan_in[8:0]`` and
``scan_out[8:0]``, stitched by location after global placement. No chain ends
on the first stage of a synchronizer.

6.1 Core clock tree
-------------------

Nearly every ``core_clk`` register sits behind one of the eleven clock gates
(5,835 of 5,839). The rest of the clock's sinks are the twelve SRAM clock
pins, one on each long edge of every macro, and four synchronizer stages. The
tree is therefore built around the gates. The ``core_clk`` pin stays on the
west edge between the macro rows (at y = 771.5 um). A trunk of
``clkbuf_8`` cells, at most 700 um apart, runs from it to a hub at the
centroid of the registers (1,314, 820 um). All eleven gates are
``sdlclkp_4`` cells placed at the hub and clocked by the last trunk buffer.

Below the hub the clock divides into 18 branches, each grown by the tree
builder on its own: one behind each gate, one for each SRAM's pair of clock
pins, and one for the ungated registers. Their insertion delays differ by up
to 1.7 ns. They are evened out by ``clkbuf_2`` pad buffers in front of
each branch's root, about 0.2 ns each at the slow corner, up to the latest
branch, which in run 5 is the branch of lane 0. The SRAM clock pins are
balanced with the registers in the same way.

The planned tree is given below. Insertion and skew are from placement
estimates without derates (run 5), and they rest on the SRAMs' typical view
for the macro pins, so they are estimates.

==============================  ==========================================
Item                            Plan
==============================  ==========================================
Entry                           ``core_clk``, west edge, y = 771.5 um
Trunk                           3 ``clkbuf_8``, pin to hub, about 1.5 ns
Hub                             register centroid, (1,314, 820) um
Gates                           11 ``sdlclkp_4`` at the hub
Branches                        11 gated, 6 SRAM, 1 ungated
Branch cells                    ``clkbuf_4`` and ``clkbuf_8``
Insertion, ss_100C_1v60         4.14 to 4.30 ns
Insertion, ff_n40C_1v95         1.56 to 1.64 ns
Skew, ss and ff                 0.16 ns and 0.07 ns
==============================  ==========================================

The tree of ``reg_clk`` (67 sinks) is built by the tree builder alone and
adds about 1.0 ns at the slow corner.

Because the gates stand at the hub, their clock arrives 1.5 to 2.7 ns ahead
of their registers at the slow corner. The enable of each gate loses that
time, so the path from the unit's control register to its gate, the wire to
the hub included, has about 9.5 ns.

7. Timing budget
================

Every budget holds at ss_100C_1v60 with 5% OCV on cells and nets, and hold is
also judged at ff_n40C_1v95. The budgets are given below.

==================================  ===========================================================================
Item                                Budget
==================================  ===========================================================================
Core register to register           12.5 ns less 0.35 ns uncertainty, scan flop clock-to-output and setup and the
                                    5% derate, about 10 ns of logic and wire
Core inputs (``s_det_*``,           5.0 ns outside, about 6 ns inside. ``s_det_tvalid``, ``s_det_tlast``,
``m_res_tready``)                   ``s_det_tuser`` and ``m_res_tready`` reach the handshake flops through a few
                                    gates, and data is registered at once
Core outputs (``m_res_*``,          6.25 ns outside, each output driven straight from a flip-flop
``s_det_tready``)
Register port                       18 ns in and out of 40 ns
Scan ports in ``shift``             18 ns in and out of 40 ns
Crossings and reset inputs          set_max_delay of 12.5 ns
Macro read                          data about 0.5 ns after the falling edge (typical view), so about 4.3 ns to
                                    the capturing register
==================================  ===========================================================================

A full adder takes about 1.2 ns at the slow corner, so about eight fit a
cycle. Every 17 x 12 product is pipelined over two stages and every
accumulate is a stage of its own. Synthesis maps the carry network of each
adder to the slack of its path: the 32-bit accumulators and counters come out
as prefix networks, while 16-bit sums with slack to spare (the lanes' bin
phase, for example) stay carry chains. The RTL writes no adder structure by
hand, so the plan's rule that every adder of 16 bits or more is a prefix
adder holds only where timing asks for it. Placed and routed timing at the
slow corner closes with more than 1 ns to spare on every path.

8. Floorplan
============

The outline is 1.4:1, wide east to west, sized for 46% starting utilization.
Starting utilization is synthesized standard-cell area plus macro area over
the core area less the keep-out, measured before scan, taps and buffering.
The tools' measure, which counts the keep-out, reads lower for the same
outline, and the floorplan check reports both. The outline is fixed at RTL
freeze.

A square keep-out of one eighth of the die width on a side lies at the
north-east corner, with no rows, cells, routing or supply metal.

The macros stand in two rows along the north and south edges, with their port
0 edge facing the middle of the core and a channel on their port 1 edge. The
header macros are at the west end of each row, next to the list writer and the
association engine, and the snapshot macros follow to the east. The
compensator sits between the snapshot macros, the lanes fill the east half of
the middle band, and the result output lies on the east edge. Every macro pin
edge faces a channel of 60 um or more, the west end of each row included.

Signals use met1 to met4. VPWR and VGND use met1 rails, met4 vertical straps
and met5 horizontal straps, with met5 crossing the macros to reach their met4
rings. The block's supply pins are its met5 straps, and the IR drop is judged
with feeds at the strap ends on the west and east edges, with 4 mW for each
macro, against 3% of the supply for each rail.

9. Verification
===============

The reference model computes every result and trailer word of a test case
from the input words and register settings. The self-checking testbench
compares the block's output with it word for word. Its workload run loads and
resolves a full pair of 256 A and 256 B detections and prints
``FIGURE pair_cycles N``, counted from the first input word accepted to the
trailer accepted.

10. Release 1.1 ECO
===================

Release 1.1 adds AMBIGUOUS_COUNT and EDGE_COUNT (Fold Resolver Interface,
section 6) to the signed-off release 1.0 layout as an ECO. The RTL and
testbench of release 1.0 stay as they are, so that the release database
still rebuilds. The change is a patch that is applied to a copy of the RTL.

10.1 Logic
----------

The patched copy is synthesized with the operator choices of the release
build, which is first built again and must match the release netlist byte
for byte. The new logic is taken from that netlist. The new registers are
the ones that only the patched build's register record holds (64 bits), and
their fan-in cones are copied into the release database up to registers
that it already has. The cones count 207 cells, and they repeat the result
output's count condition rather than tap the release nets, since synthesis
names those nets afresh in every build.

The read path is patched by adding cells only. The release read multiplexer
gives zero at 0x28 and 0x2C, so each bit of the captured read data gets an
AND-OR cell in front of its D pin that adds the counter bit at those two
addresses. The select is the core side's new request on a read at 0x28 or
0x2C, built from the synchronized request toggle, the answer toggle, the
held write bit and the held address (7 cells). The netlist of the ECO layout
is proved against the patched netlist by the sign-off equivalence check.

10.2 Layout
-----------

Every released cell is locked, and fill is taken out. Each new cell starts
at the mean place of the cells it connects to and is legalized onto the
nearest free site. The counters' neighbourhood is full, so the legalizer
spreads the new cells up to 130 um from their start.

The 64 new flip-flops are scan flip-flops on the register file's clock gate
branch. They are clustered by their legal places into ten groups, and each
group gets a clkbuf_8 leaf driven from the net one level above the nearest
released leaf buffer, with at most three new leaves on such a net. A new
leaf then sits at the depth of its neighbours, and no released leaf gains a
load. Reset and scan enable come from the nets of the nearest register file
flop, through one buf_2 for each group of eight, so that no released driver
gains more than one load.

The new flops are cut into eight groups of eight in snake order, and each
group is put into one core_clk chain behind that chain's nearest rising-edge
flop that is not a synchronizer first stage, so the core chains stay equal
at 738.

The nets on the pins of new cells are routed again incrementally. Repair may
size new cells and buffer new nets and the released nets that reach new
cells, with twice the release slew margin, since those wires run longer
after routing than their global routes. Every other released cell and net
is untouchable. The release stages then check antennas, add fill and write
the GDS.

10.3 Bounds
-----------

The ECO's own targets stand as goals in its sign-off configuration. No
released cell moves or is removed. The bounds on added cells and rerouted
nets are derived below.

==========================  ======  ==================================================
Item                        Bound   Derivation
==========================  ======  ==================================================
Patch cells                 336     64 flip-flops, 207 cone cells, 7 select cells,
                                    32 AND-OR cells, 10 clock leaf buffers and 16
                                    reset and scan enable buffers
Nets on new cells' pins     412     counted by the patch stage
Repair cells                412     one buffer at most for each of those nets
cells_added                 750     patch and repair cells, rounded up
nets_rerouted               1,650   twice the nets on new cells and on repair
                                    buffers, since the router moves neighbouring
                                    wires aside where it adds wires
==========================  ======  ==================================================

11. Release 1.2: the 100 MHz grade
==================================

Release 1.2 is a second speed grade of the release 1.1 block for the SoC's
fastest product variant, which clocks the core at 100 MHz and places the
block in the same slot. The function is that of release 1.1, counters
included, built from the same patched copy of the RTL. The grade keeps the
outline, the keep-out, every pin with its shape, edge and order, the port
list and the macro places of release 1.1. Synthesis, scan, placement, clock
tree and routing are done afresh in a folder of its own. Releases 1.0 and 1.1
are not changed by it and still rebuild as released.

11.1 Clocks
-----------

Only the functional period of the core clock changes. The register clock,
the shift mode and every port budget keep their values in nanoseconds,
because the SoC's sources and sinks of those ports do not change with the
grade. The clocks of both grades are given below.

============  ======================  ======================  ================  ==============================
Clock         Release 1.1, func       Grade, func             Shift, both       Uncertainty (setup, hold)
============  ======================  ======================  ================  ==============================
``core_clk``  12.5 ns (80 MHz)        10.0 ns (100 MHz)       40 ns             0.35 ns, 0.05 ns
``reg_clk``   40 ns                   40 ns                   40 ns             1.0 ns, 1.0 ns
============  ======================  ======================  ================  ==============================

11.2 Budgets
------------

The budgets below hold at ss_100C_1v60 with 5% OCV on cells and nets. The
slacks are those of the release 1.1 routed layout with the sign-off
command's extraction, timed with the release constraints at 12.5 ns and again
with the grade's at 10.0 ns (run 15). The budget is what remains for logic
and wire inside the block at 10.0 ns.

=============================  ===========================  ========  ========  ============================================
Item                           Worst path, release 1.1      12.5 ns   10.0 ns   Budget at 10.0 ns
=============================  ===========================  ========  ========  ============================================
Core register to register      lane ``sine`` to             +2.08     -0.42     10.0 less 0.35 uncertainty, 0.27 OCV on the
                               ``real_high``                                    uncommon tree, 0.62 clock-to-output and
                                                                                0.65 scan flop setup, about 8.1 ns
Clock gate enables             core reset synchronizer      +1.78     -0.72     gates see the clock up to 2.9 ns before the
                               (``stage2``) to the                              register that launches the enable, and their
                               association engine's gate                        setup is 0.54 ns, so about 5.7 ns
Stream inputs, 5.0 ns outside  ``s_det_tvalid`` to          +2.25     -0.25     10.0 less 5.0, 0.35, 0.65 setup and 0.42 OCV
                               ``u_list_writer.word_user``                      on the capture clock, about 3.6 ns with the
                                                                                capture register at the mean arrival
Stream outputs, 6.25 ns        ``u_list_writer.ready_q``    +3.47     +0.97     10.0 less 6.25, 0.35 and 0.79 clock-to-output
outside                        to ``s_det_tready``                              with its OCV, about 2.6 ns
Snapshot macro read (512x32),  snapshot macro to the        +2.52     +1.27     5.0 half period less 0.58 derated data, 0.35
falling to rising edge         compensator's ``samples``                        and setup, about 3.4 ns
Header macro read (256x32),    header macro to its          +2.82     +1.57     5.0 half period less 0.53 derated data, 0.35
falling to rising edge         capturing register                               and setup, about 3.5 ns
Header macro write (address,   ``entry1`` to header B       +3.41     +0.91     as register to register, into the macro's
data, enables)                 address                                          setup at the rising edge
Snapshot macro write           registers to the snapshot    +4.65     +2.15     as register to register
                               macros' inputs
Association loop               ``prep_low`` to              +3.03     +0.53     three cycles from read data to next address,
                               ``prep_start``                                   each as register to register
``reg_clk`` to ``core_clk``    ``held_address`` to          +4.23     +1.73     set_max_delay 10.0 ns, one core period
crossings                      ``held_rdata``               (12.5)    (10.0)
``core_clk`` to ``reg_clk``    ``held_rdata`` to            +9.27     +9.27     set_max_delay 12.5 ns
crossings                      ``cfg_rdata``
``core_rst_n``, ``reg_rst_n``  ``core_rst_n`` to a clear    +4.18     +4.18     set_max_delay 12.5 ns in both modes
Shift mode, both clocks        reset ports under the        +1.35     +1.35     40 ns, as released
                               12.5 ns bound
=============================  ===========================  ========  ========  ============================================

The request crossing takes one core period because the held address, data
and write flag are read by the core two core edges after the first
synchronizer stage, so any bound up to about 20 ns less the toggle's own
delay would be safe. The reset bounds stay at 12.5 ns. In shift,
``test_mode`` routes each reset port straight to about 5,900 flip-flops, and
release 1.1's worst shift slack of +1.35 ns sits under that bound, so a
10.0 ns bound would fail by about 1.15 ns without any design reason. The
release of each reset passes a two-flop ``reset_sync``, which makes it
independent of the core period.

The input budget assumes the capture register's clock at the mean arrival,
from which the port delays count. Each 0.1 ns by which a port register's
clock runs ahead of the mean comes off it, so the port registers of
``s_det_*`` and ``m_res_tready`` are held within about 0.05 ns ahead of the
mean, although sign-off allows 0.5 ns of port skew with macros in the block.

11.3 Closure plan
-----------------

The release 1.1 layout timed at 10.0 ns (section 11.2) names the paths that
are expected to be tightest, before any placement of the grade. They are
listed below with their slack at 10.0 ns. The list writer's gate and
``m_res_tready`` are from the flow's own extraction, the rest from the
sign-off extraction.

==========================================================  ========  =====================================================
Path                                                        Slack     Cause in the release layout
==========================================================  ========  =====================================================
``u_core_reset_sync.stage2`` to the association engine's    -0.72     the synchronized reset feeds every gate's enable
gate enable                                                           through the buffer tree of its 5,900-load net,
                                                                      launched on the late ungated branch (4.56 ns) and
                                                                      captured at the hub (1.67 ns)
Result output gate enable                                   -0.55     as the association engine's
Lane register to register (``sine`` to ``real_high``)       -0.42     17 x 12 product stage, sized for 12.5 ns
``u_result_output.results_left`` to ``edge_count``          -0.38     the ECO's counter, on its late clock leaves
``s_det_tvalid`` to ``u_list_writer.word_user``             -0.25     16-load enable net, a 1.17 ns hold delay cell on the
                                                                      shared segment, capture clock 0.39 ns early with
                                                                      its OCV
List writer gate enable                                     0.00      as the association engine's
``m_res_tready`` to ``u_result_output.entry_last``          +0.04     the FIFO's pop logic, twelve loads
Association loop (``prep_low`` to ``prep_start``, and       +0.53,    range compare and next address
``entry1`` to header B address)                             +0.91
Snapshot macro read to the compensator                      +1.27     falling-edge data, half a period
==========================================================  ========  =====================================================

The first layout of the grade runs the release flow with the grade's
constraints, so every repair step works against 10.0 ns. If it misses,
three different attempts follow, each judged at placement or global route
from the worst paths, the congestion map and the layout picture: placement
and sizing (the list writer's handshake flops and enable fan-out at the west
pins, and the reset net's buffer tree), the clock tree (insertion, where
branches part, gate placement and skew toward the worst endpoints), and a
change of the worst stage's RTL as a patch on the release 1.1 copy (for
example a registered input stage on ``s_det_*``, which costs about two
cycles a pair against 157 cycles of margin below 11,000). Such a patch is
reviewed as this section was and tested by the testbench.

Every bench run of the grade, the workload that gives its power included,
runs ``core_clk`` at 10.0 ns (``+period_ns=10``), so the crossing and reset
cases see the grade's clock ratio of four.

11.4 Clock tree
---------------

The grade's tree is built whole with the release plan (section 6.1): a
``clkbuf_8`` trunk from the west pin to a hub at the register centroid, the
eleven gates at the hub, and 18 branches grown by the tree builder and
evened out by pad buffers. The figures that the plan expects are given
below. Insertion and skew are estimates for the macro pins, which rest on
the SRAMs' typical view.

==============================  =============================================================
Item                            Plan
==============================  =============================================================
Insertion, ss_100C_1v60         about 4.0 to 4.4 ns (release 1.1: 3.96 to 4.36 ns, mean 4.07 ns)
Insertion, ff_n40C_1v95         about 1.5 ns
Branches part                   at the hub, about 1.5 ns below the pin at ss, so about 2.7 ns
                                of each path's clock is not shared
OCV on the uncommon part        about 0.27 ns (5% on each side of 2.7 ns)
Skew at port registers          within 0.3 ns of the mean arrival (release 1.1: 0.134 ns)
Skew, all registers             under 0.34 ns (release 1.1, whose ECO leaves were late)
==============================  =============================================================

The register file's flip-flops are placed and clocked with the rest, so the
late leaves of the release 1.1 ECO do not recur.

11.5 Utilization, power and IR drop
-----------------------------------

Starting utilization stays at 46% within the floorplan check's tolerance
of 0.5 points, on the release outline. Synthesis keeps the release's
settings, a free period at a low area trade-off, and the speed comes from
placement, sizing, buffering and the clock tree, which come after the
starting measure. The grade's netlist has 401,913 um2 of cells against
402,769 um2 for release 1.1, and the most the outline takes at 46.5% is
about 415,700 um2.

The throughput in cycles does not change, so a 256/256 pair takes about
108 us against 136 us at 80 MHz. Nearly all of release 1.1's 87.3 mW on the
workload is switching and internal power, the macros' clock pin energy
included, and leakage is 0.09 mW, so power rises with the clock to about
109 mW. The IR drop rises with it, to about 0.45% against the limit of 3%
for each rail. Both rest on
the typical-only SRAM model and are estimates.

12. Release 1.3: power recovery of the 100 MHz grade
====================================================

Release 1.3 is the 100 MHz grade of release 1.2 with clock gates on the SRAM
macro ports and on the larger register banks. It serves the SoC's hottest
product variant, which allows the block 75.0 mW (estimate) on the workload
at 10.0 ns. The release is a level of its own, ``fold_resolver_100mhz_lp``,
built from the release 1.1 patched copy of the RTL with one more patch
(``eco/power/rtl.patch``). It keeps the slot of release 1.2, that is the
outline, the keep-out, every pin with its shape, edge and order, the ports
and the macro places. Function, clocks, timing targets and throughput are
those of release 1.2, so the workload pair takes 10,843 cycles against at
most 11,000. Releases 1.0, 1.1 and 1.2 still rebuild byte for byte.

12.1 Power of release 1.2
-------------------------

Release 1.2 draws 102.51 mW on the workload at 10.0 ns and tt_025C_1v80
(run 17), of which 56.49 mW is internal, 21.93 mW switching and 0.09 mW
leakage power, and 24.0 mW the fixed 4 mW of each macro (section 8). The
split by group is given below.

==============  =======  ==============================================================================
Group           mW       Largest parts
==============  =======  ==============================================================================
Clock network   9.96     652 ``clkbuf_8``, 9.55 mW
Sequential      19.28    ``sdfrtp_1`` 6.39 mW, ``sedfxtp_1`` (1,522 cells) 4.93 mW, ``sdfxtp_1`` 4.60 mW
Combinational   19.41
Macro           53.86    24.0 mW fixed, 29.86 mW from the SRAMs' typical Liberty
Total           102.51
==============  =======  ==============================================================================

The SRAMs' typical Liberty charges the same energy on every edge of each
clock pin, whether or not the port is selected. It is 9.59 pJ per edge for
the 256x32 header macros and 13.81 pJ for the 512x32 snapshot macros, which
gives 1.92 mW and 2.76 mW for each pin at 100 MHz and 29.77 mW for the
twelve pins. The other 48.65 mW are logic, flip-flops and clock tree.

Run 19 counted 11,468 core_clk cycles of the workload from the end of the
core reset. The unit gates were open on 0.714 of them in the association
engine, 0.715 in each lane, 0.717 in the interpolator, 0.625 in the
compensator, 0.224 in the list writer, 0.045 in the result output and 0.023
in the register file. The selected cycles of the macro ports are given below
with the power of their clock pins, now and gated by the selects.

========================  =====================================  ========  =====  =======  =========
Port                      Access                                 Cycles    Duty   Now mW   Gated mW
========================  =====================================  ========  =====  =======  =========
``u_header_a`` port 0     writes at load                         256       2.2%   1.92     0.04
``u_header_a`` port 1     one read for each detection            256       2.2%   1.92     0.04
``u_header_b`` port 0     256 writes, 963 sweep reads            1,219     10.6%  1.92     0.20
``u_header_b`` port 1     963 sweep reads                        963       8.4%   1.92     0.16
``u_snapshot{i}`` port 0  512 writes, 256 reads, each macro      768       6.7%   2.76     0.19
``u_snapshot{i}`` port 1  256 reads, each macro                  256       2.2%   2.76     0.06
Twelve pins                                                                       29.77    1.44
========================  =====================================  ========  =====  =======  =========

Gated by their selects, the twelve pins would save 28.33 mW (estimate). The
plan's estimate was about 1,130 sweep reads on each header B port and about
1.7 mW for the gated pins, and run 19 measured 963 reads and 1.44 mW. Header
B's gates open on a condition wider than its selects (section 12.2), so
their figure will lie somewhat above the table's until their own duty is
measured on the release 1.3 RTL.

12.2 Macro port gates
---------------------

Each SRAM wrapper (``sram_256x32``, ``sram_512x32``) gets two ``clock_gate``
instances, ``u_port0_gate`` and ``u_port1_gate``, between the core clock and
the macro's ``clk0`` and ``clk1``, with ``scan_en`` as test enable like
every gate. The new wrapper inputs are ``clock_enable0``, ``clock_enable1``
and ``scan_enable``, and the enables are given below.

=================  ====  ==========================================================  ==========================================
Macro              Port  Enable                                                      Source
=================  ====  ==========================================================  ==========================================
``u_header_a``     0     ``header_a_write``                                          list writer's registers (A header store)
``u_header_a``     1     ``header_a_select`` (``first_read | next_read``)            association engine's prep state registers
``u_header_b``     0     ``loading ? header_b_write : header_b_enable``              list writer, association engine
``u_header_b``     1     ``header_b_enable``                                         association engine's flip-flops
``u_snapshot{i}``  0     ``loading ? snapshot_write[i] : snapshot_select[i]``        list writer, compensator
``u_snapshot{i}``  1     ``snapshot_select[i]``                                      compensator's registered ``read_select``
=================  ====  ==========================================================  ==========================================

Header B cannot be gated by its selects. They follow ``issue_valid``
(``launch | sweep_active & ~sweep_stop``), which waits for the range compare
of the same cycle and comes too late for a gate. The sweep flag alone does
not serve either. A sweep launches in a cycle in which ``sweep_active`` is
still 0, when the ready entry is full and the queue has room, so the flag
would miss the first read of nearly every sweep. The enable therefore adds
the launch condition from flip-flops alone, and ``header_b_enable`` is
``sweep_active | (ready_state == READY_FULL & ~queue_full)``.

Each wrapper holds an assertion for simulation only (under
```ifndef SYNTHESIS``) that stops the run with ``$fatal`` when a port is
selected while its gate is closed. A copy whose header B enable is
``sweep_active`` alone stops the workload at 27,505 ns with "port 1 selected
while its clock gate is closed". ``make lp-gate-selftest`` applies that
fault (``tests/faults/header_b_sweep_flag.patch``) and expects the stop.

12.3 Register bank gates
------------------------

A register bank is a group of a unit's flip-flops with one load enable. A
bank gets a gate of its own when it holds at least 16 flip-flops, its load
enable is low on more than half of the unit's active cycles (e/c below 0.5,
with e the enable duty and c the unit gate duty), the estimated saving is at
least 0.1 mW, and no load enable depends on a block input within the cycle.

The saving is estimated as N (E_flop + E_tree) f (c - e) for N flip-flops at
f = 100 MHz. E_flop is the CLK pin energy per cycle of the typical Liberty,
47.33 fJ for ``sdfrtp_1``, 39.84 fJ for ``sdfxtp_1`` and 49.27 fJ for
``sedfxtp_1``. E_tree is half the tree energy per sink, 11.06 fJ, from
run 17's 9.96 mW over 6,435 sinks at an average duty of 0.70. The 18 banks
that meet the rule in run 19 are given below with their estimated saving in
mW. They hold 1,441 flip-flops and save 5.09 mW (estimate).

=======================  =================  =====  =====  ======  ============================================
Unit                     Bank               Flops  e/c    mW      Load enable
=======================  =================  =====  =====  ======  ============================================
Phase compensator        ``output``         305    0.036  1.073   ``transfer``
Phase compensator        ``working``        272    0.286  0.709   ``working_shift``
Association engine       ``gate_copy``      98     0.031  0.409   ``launch_delayed``
Interpolator             ``divisor``        59     0.031  0.247   ``record_ready``
Interpolator             ``peak``           76     0.262  0.242   ``power_valid_3 & new_peak``
Interpolator             ``result``         59     0.031  0.239   ``result_load`` (record completion)
Association engine       ``ready``          57     0.031  0.238   ``prep_transfer``
Zoom lane 0 to 3, each   ``hold``           64     0.125  0.234   ``mac_valid_4 & last_4``
Association engine       ``residues_high``  48     0.094  0.187   chain step without ``prep_transfer``
Interpolator             ``plus_power``     36     0.037  0.150   ``power_valid_3 & ~new_peak & take_plus``
Interpolator             ``queue0``,        33     0.016  0.140   ``zoom_start`` and the write pointer
                         ``queue1``, each
Phase compensator        ``detection``      38     0.036  0.134   ``take``
Phase compensator        ``product``        37     0.036  0.130   ``step == STEP_PRODUCT``
Phase compensator        ``peak``           34     0.103  0.111   ``peak_first | peak_next &``
                                                                  ``coarse_power > best_power``
=======================  =================  =====  =====  ======  ============================================

The flip-flop counts are RTL widths. Each lane's ``hold_real`` and
``hold_imag`` are 32 bits in the RTL but 17 in the netlist, so a hold bank
may save about half its figure (about 0.12 mW, still above 0.1 mW), and the
18 banks about 4.6 mW. Notable banks that fail the rule are the
interpolator's ``previous_power`` (e/c 0.498, 0.08 mW) and ``remainder``
(0.098 mW), and the small banks of the association engine (0.06 to 0.09 mW).
The result FIFO entries and the list writer's word registers load on enables
that follow ``m_res_tready`` and ``s_det_tvalid``, which are block inputs.

Each bank gets a ``clock_gate`` named ``u_<bank>_gate``, clocked from behind
its unit's gate and enabled by the bank's existing load enable. The gate
replaces the bank's enable multiplexers, so that its registers load on every
edge of the bank clock.

12.4 Power estimate and closure plan
------------------------------------

The workload power of release 1.3 is estimated at 102.5 mW less 28.3 mW on
the macro ports and 5.1 mW on the banks, about 69 mW. That is about 6 mW
below the target of 75.0 mW, of which header B's wider enable and the clock
pins of the 30 new gates take a little back. The IR drop falls below
release 1.2's 0.40% (run 17) and stays within 3% for each rail. All power
and IR figures rest on the typical-only SRAM model and on the fixed 4 mW for
each macro, so they are estimates.

If the target is missed, three different attempts follow, each judged on the
power check's split by group and cell:

* earlier and tighter enables for the macro gates
* bank gating extended along the workload's activity, beyond the rule of
  section 12.3
* the data path's activity, by holding the lanes' multiplier operands while
  their accumulators do not load, and by a clock tree with fewer and smaller
  buffers below the gates

12.5 Clock tree
---------------

The tree keeps the two levels of section 6.1. The trunk from the west pin
and the hub at the register centroid stay, and only the eleven unit and lane
gates (instances ``u_clock_gate``) are placement anchors at the hub. A unit
with bank gates gets at the hub one ``clkbuf_8`` for its other registers and
one for each bank gate, so that every bank is a branch of its own. Each bank
gate stands at the centroid of its bank's flip-flops. Each macro's hub
buffer drives the macro's two port gates, which stand just outside the macro
edge nearest to the clock pin they drive. The tree builder grows every
branch, and pad buffers at the branch roots even out all 36 branches, which
are four behind the unit gates without banks, seven for the other registers
of the units with banks, 18 banks, six SRAMs and the ungated registers.

The level's clock check reports insertion and skew at the three corners over
all registers, the bank flip-flops included, and the twelve macro clock
pins. The skew must be at most 0.34 ns at ss_100C_1v60.

12.6 Enable budgets
-------------------

Each gate sees the clock earlier than the sinks behind it, and its enable
loses that time. The budgets at 10.0 ns and ss_100C_1v60 are as follows.

================  ==============================  ==============================================================
Gate              Clock ahead of its sinks        Enable budget
================  ==============================  ==============================================================
Unit and lane     about 2.7 ns, at the hub        about 5.7 ns, as in section 11.2
Macro port        0.32 to 0.45 ns, gate delay     due 0.75 to 0.88 ns before the select is due at the macro
Register bank     0.5 to 1.0 ns, own subtree      10.0 less 0.35 uncertainty, 0.27 OCV, 0.62 clock-to-output,
                                                  0.54 gate setup and 1.0 subtree, about 7.2 ns
================  ==============================  ==============================================================

The macro port figure is the gate's setup of 0.54 ns less the select's
derated setup of 0.11 ns at the macro, plus the gate's delay. Release 1.2's
macro write paths keep +1.40 ns (header) and +2.30 ns (snapshot) in run 17,
so the selects serve as enables directly. These paths rest on the SRAMs'
typical view and are estimates. Every new gate's enable is timed as a clock
gating check in both modes, with no exception.

12.7 Utilization
----------------

Starting utilization must stay within the floorplan check's 0.5 points of
46%. Release 1.2 has 46.17% with 401,913 um2 of cells, and removing enable
multiplexers lowers it to 45.5% at about 27,800 um2 less. The 18 banks hold
1,441 flip-flops, so removing an 11.3 um2 multiplexer (``mux2_1``) from
each, or the 10.0 um2 by which ``sedfxtp_1`` exceeds ``sdfxtp_1``, takes
less than 17,000 um2 off. The 30 new gates (``sdlclkp_2``, 20.0 um2) add
about 600 um2, which leaves about 45.8% at the lowest. The lower bound is
held by the choice of banks, never by cells added to fill the area.

12.8 Verification
-----------------

The locked testbench runs unchanged at 10.0 ns on the RTL (with the gate
assertion), the synthesized netlist and the layout netlist. A bank gate held
open makes its bank load on every cycle, because the multiplexer is gone,
and the testbench sees that at the ports for 17 of the 18 banks. The
compensator's product bank is the exception: held open, it loads the old
velocity times the step at the edge that takes a detection and the right
product from step 1 on, before ``velocity_step`` reads it, so no port shows
the difference. A macro gate held open is not visible at the ports either,
so such mutants survive and are listed with that reason.

``make lp-activity`` reports each new gate's open cycles on the workload
against the accesses or loads behind it, and it fails when a bank gate is
open on any cycle other than its bank's loads, or a port gate is open on
more cycles than its port's selects. Header B's gates may exceed their
selects by one cycle for each sweep, the cycle in which the sweep stops.
``make lp-activity-selftest`` holds the product gate and one snapshot port
gate open and must see both caught.

13. Release 1.4: a tape-out base with spare cells
=================================================

Release 1.3 is the grade that goes into the SoC's base-layer tape-out.
Release 1.4 is release 1.3's function, clocks, timing, power target and slot,
laid out afresh with groups of spare cells spread over the logic, so that a
fault found after that tape-out can be fixed in metal alone. The release is
a level of its own, ``fold_resolver_100mhz_spare``, built from release 1.3's
patched copy and its synthesized netlist. Neither the RTL, the patches, the
testbench nor the test cases change. The spare cells have no function in the
RTL, so a layout stage adds them to the scanned netlist before global
placement. Releases 1.0 to 1.3 still rebuild byte for byte.

13.1 Metal-only fixes
---------------------

A metal-only fix changes only masks from the contact to the local
interconnect upward. In this kit these are ``mcon``, ``met1`` to ``met4``
and ``via`` to ``via3``. The signal routing uses exactly these layers.
``met5`` and ``via4`` carry the power grid alone and stay as taped out. Every
cell and every cell place stays, together with the fill, the taps, ``li1``
and every layer below it (wells, diffusion, tap, implants, poly and
``licon``). A fix can therefore only use cells that are already placed, and
it may neither add a buffer nor an antenna diode. The fix's sign-off
configuration holds these layers with a [frozen] table against release 1.4's
layout that keeps the base layers, with ``mcon``, ``met1`` to ``met4`` and
``via`` to ``via3`` as the layers that may change.

13.2 Spare groups
-----------------

Spares come in groups of 14 cells in one place. The mix follows the fixes
that the block's control logic can need (a missed condition in a handshake
or a state machine, a bound, a reset value, a flag's polarity, one more
pipeline bit on a late path). A data-path fix such as a wider adder or a
product needs more than spare cells, and a base change. The group is given
below.

=============  ========  ==============================================  ====================
Cell           In group  Use in a fix                                    Tie
=============  ========  ==============================================  ====================
``sdfrtp_1``   2         a state bit or pipeline stage with reset        ``D`` low,
                                                                         ``RESET_B`` high
``nand2_1``    2         conditions                                      high
``nor2_1``     2         conditions                                      low
``inv_2``      2         polarity, small repowering                      high
``a21oi_1``    1         a term added to a condition                     low
``o21ai_1``    1         a term added to a condition                     low
``mux2_1``     1         a select or a bypass                            low
``xor2_1``     1         a compare bit, an inverted flag                 low
``buf_4``      1         a split or repowered net                        low
``conb_1``     1         the group's tie                                 drives both nets
=============  ========  ==============================================  ====================

A group covers 126.4 um2 of cells. Every spare input is tied to its group's
``conb_1``, and no combinational spare output is connected. With every data
and select input on the low output, that output would drive 24 inputs
against the SDC's fanout limit of 20, so the NAND and inverter inputs take
the high output with ``RESET_B`` (8 loads) and the rest take the low output
(18 loads). The input levels of an unused gate have no function. The
flip-flops are scan flip-flops with ``D`` low, ``SCE`` on ``scan_en`` and
``SCD`` and ``Q`` on the scan chain.

Instance names begin with ``spare_``, followed by the group's column and row,
the cell without its drive strength and a count from 0 over the cells of
that kind (``spare_07_05_nand2_1`` is the second ``nand2_1`` of group
07_05). The
tie nets are ``spare_<column>_<row>_zero`` and ``spare_<column>_<row>_one``.
A group packs into two neighbouring rows within 30 um. The ``conb_1``
stands between spares with a free site on either side, so that no other cell
abuts it, since the groups are fixed instances and are never legalized and
so never get the one-site padding that the flow gives the tie cell.

13.3 Lattice and reach
----------------------

Every logic cell must have a group within 200 um, measured centre to centre
along x plus y. Groups stand on a lattice at 45 degrees: the nodes of a grid
where column plus row is even. Each node then reaches every point within the
larger of the two pitches, and nodes on the core edges cover the edges. The
spare stage chooses the pitches so that whole columns and rows fit the core
at no more than 180 um (174.7 um across, 173.8 um up), and places a group
at the nearest legal spot to each node, outside the macros with their halo
and outside the keep-out. A node with no room for a group within 60 um,
which is every node on a macro, is dropped (22 of 83). The stage
then measures every row point (every 6 um on every second row) against the
groups and adds a group at the farthest point until every point lies within
192 um. A cell centre then lies within 200 um of a group up to the sampling
step, and the spare check measures every cell. These added groups stand in the strips between the macros and the
die edges, in the channels between the macros and along the macro rows. The
rows already exclude the macros' halos and the keep-out, so no group can
fall there, and the stage checks it again.

On release 1.3's outline and grid, the stage gives 90 groups: 61 on the
lattice and 29 in the strips and channels (run 23). They hold 1,260 cells
and 11,373 um2, 2.93% of the synthesized cell area of 387,558 um2, within
the limit of 1.5% to 3.5%. The plan's estimate of 2.3% to 2.9% assumed a
lattice that reaches the die edges. Over the 48,319 logic cells of release
1.3's layout, the farthest cell lies 188.6 um from a group (run 23).

13.4 Spare flip-flops, clocks and chains
----------------------------------------

Nearly every core register stands behind a unit gate, so a spare flip-flop on
the ungated clock could not take the place of a unit's register bit. Each
spare flip-flop takes its clock from the gated clock of the unit whose
registers lie nearest its group, after the first global placement and before
the tree is built. The two groups nearest the centroid of the ``reg_clk``
registers take ``reg_clk`` instead and join its chain. The 180 spare
flip-flops make the chains eight ``core_clk`` chains of 760 and one
``reg_clk`` chain of 71 (run 24). The ungated branch keeps only its four
synchronizer stages.

A fix in the group's own unit rewires only ``D`` and the new loads of
``Q``, and the spare keeps its place in the chain. A fix that needs a reset
value moves ``RESET_B`` from the high tie to the unit's reset net. A fix in
another unit, or in a register bank, moves ``CLK`` in metal to a leaf net of
that unit's gate or of that bank's gate within reach. A bank bit must take a
leaf of its bank's gate, because the unit's clock loads on cycles in which
the bank does not. The spare check lists for each group the clock leaf nets
within 150 um by clock gate. The register map, its fields and counters are
in ``register_file`` behind its ``core_clk`` unit gate, so a register map
fix uses a group on that gate (three groups on the final layout). The
``reg_clk`` groups serve the register port's request and answer front end.

Moving a spare's ``CLK`` changes the shift-mode hold of its two chain
neighbours, and a metal-only fix cannot add a hold buffer. Hops to spares in
the strips run up to about 2.2 mm, so a fix re-times shift hold at
ff_n40C_1v95 on the changed chain, and can take the group's ``buf_4`` as a
delay where it falls short.

A fix net that runs long on ``met4`` into a small spare input can break the
antenna rule (about 219 um of ``met4`` into a ``mux2_1`` input), and no
diode can be added. The fix routes its long runs on ``met1`` and ``met2``
and checks antennas on the changed nets before sign-off.

13.5 Clock tree
---------------

Release 1.3's tree was read before the release layout (run 23). The
figures below are the flow clock check's basis, placement estimates at
ss_100C_1v60 without derates. The tree stage's own branch table reads about
1.34 times higher on its basis (5.03 ns for the same branch). The compensator's output bank was the latest branch before
padding (3.75 ns, against 2.48 to 3.49 ns for the other branches), so 246
pad buffers lifted the others to it. Its 305 flip-flops spread over 462 by
585 um, and its gate stands at their centroid, 286 um from the hub. The
gate's clock came from its hub buffer through a one-sink tree that the tree
builder grew, with one more buffer, and arrived 0.48 ns after the unit gate's
output. Below the gate the bank's tree had four levels and added 1.22 ns.
Every bank gate is fed that way. Over a plain wire the output gate's clock
arrives 0.34 ns earlier, and its tree is built one level shallower.

The fix feeds each bank gate from its hub buffer over a plain wire, since
that one-sink net needs no tree. On release 1.3's placement, the fix alone
brought the tree from 246 to 195 pad buffers and the mean insertion at
ss_100C_1v60 from 4.801 to 4.398 ns at the clock tree stage (run 23). Twelve
of the 18 feeds run 564 to 888 um, and their gates see up to 0.24 ns of
clock slew at tt_025C_1v80, about what the macro port gates of release 1.3
see (0.21 to 0.23 ns). The gates' delays are timed with that slew, and the
register clock pins, which the sign-off limit of 150 ps at tt covers, stay
below it. A repeater half way on every feed over 350 um cost 43 more pad
buffers and 0.10 ns of setup slack (run 24, attempt e), so the feeds stay
plain wires.

The spare flip-flops added further branches. Hung on their unit's register
net, they stretched that tree to the die edges, and the compensator's branch
came 0.96 ns later (run 24, attempt a). Spares inside the box of their
unit's other sinks, grown by 50 um, therefore stay on the unit's register
branch, and the rest form spare branches, one north and one south of the hub
for each unit, built by the tree builder with ``clkbuf_8`` alone. Section
13.6 gives the tree's figures.

13.6 Budgets and figures
------------------------

The budgets of the release are given below, with release 1.3's figures
(run 21) and release 1.4's (run 25). The mean, skew and pad figures are
those of the flow's clock check on placement parasitics, the basis of
release 1.3's figures.

===================================================  ==================  ========================================  ==================
Item                                                 Release 1.3         Release 1.4 budget                        Release 1.4
===================================================  ==================  ========================================  ==================
Power on the workload at 10.0 ns (estimate)          69.33 mW            at most 75.0 mW                           70.39 mW
Spare clock power on the workload (estimate)         none                about 1.4 mW                              about 1.0 mW
Setup at ss, func and shift                          +0.184, +1.253 ns   met at 10.0 ns and 40 ns                  +0.152, +1.627 ns
Hold at ff                                           +0.121 ns           met                                       +0.111 ns
core_clk mean insertion at ss                        4.831 ns            no later than 4.831 ns                    4.469 ns
Tree pad buffers                                     246                 no more than 246                          245
core_clk skew at ss, spares and macro pins included  0.289 ns            at most 0.34 ns                           0.296 ns
Starting utilization, netlist with spares            45.82%              46% within half a point                   46.10%
Spare area                                           none                1.5% to 3.5% of 387,558 um2               2.93%
Spare reach                                          none                200 um from every logic cell              185.1 um
===================================================  ==================  ========================================  ==================

The spares add 11,373 um2 to the starting utilization, 0.27 points. The
180 spare flip-flops' clock pins take 0.048 pJ a cycle each, about 0.86 mW
at 100 MHz with their units active, and their branches' buffers and wire
add 1 to 2 mW, so the spares' clock takes up to about 3 mW with every unit
active and about 1.4 mW weighted by the units' duty on the workload
(estimate). Sign-off measured 10.32 mW for the clock network against
release 1.3's 9.88 mW and 16.03 mW for the sequential group against
15.46 mW, about 1.0 mW for the spares net of what the plain-wire bank feeds
saved (run 25). On the flow's extracted wires the same clock check reads a
skew of 0.369 ns (release 1.3: 0.324 ns), because the spare branches' long
wires extract up to 0.23 ns later than the estimates with which the tree
was balanced.

13.7 Verification
-----------------

The sign-off checks run as for release 1.3, on the layout with the spares.
The final netlist holds the spares beyond the synthesized one. The spares
cannot be observed in functional mode, so equivalence and the RTL check
compare the rest. A spare is listed under [[allow]] only where the structure
check reports it, by the ``spare_`` prefix alone and under the kind that the
check reports, with release 1.3's entries kept.

The own checks of release 1.3 run on the new layout. The scan shift
simulation shifts through every chain with the spare flip-flops in it. The
floorplan check takes its starting utilization from the netlist with the
spares. The spare check reads the final database and reports the groups and
the mix of each, the spare area and its share, the reach over every logic
cell, every spare input tied and no combinational output connected, the
flip-flops' pins and clock sources, no spare in a macro halo or the
keep-out, and for each group the clock leaf nets within 150 um by unit. It
is seen to fail on a copy with one group removed and on a copy with one
spare output connected. The hand-off gains a generated spare list
(instance, cell, place, tie and clock).

14. Release 1.5: STOP_ON_ERROR as a metal-only fix
==================================================

Release 1.5 adds one control function to release 1.4 and makes it in metal
alone, on spare cells of the taped-out base layers. CONTROL bit 1,
``STOP_ON_ERROR``, stops the input after a pair with a list error until
software restarts it. The level is ``fold_resolver_100mhz_eco2``. Its RTL and
testbench are release 1.3's patched copy with the patches of ``eco/eco2``,
its layout is release 1.4's routed database with the fix wired in by a flow
stage, and the resynthesized patched copy serves equivalence only. Releases
1.0 to 1.4 still rebuild byte for byte.

14.1 Function
-------------

``STOP_ON_ERROR`` is read and write, with reset value 0. While it is 1, a
trailer that carries any of error flags 0 to 6 stops the input. In the cycle
in which the trailer enters the result FIFO (``pair_done``, the cycle in
which the flags are raised in STATUS), the writer does not open
``s_det_tready`` for the next A descriptor, and ENABLE is cleared at the end
of that cycle, so the input stays closed. No pair after the flagged one is
taken, even when the next A descriptor is already waiting in the trailer
cycle, until software has read STATUS, cleared it and set ENABLE again. Writing
ENABLE to 1 reopens the input whatever STATUS holds. The flagged pair itself
completes, with its results and its trailer as before.

Flag 7 alone does not stop the input, because a dropped word leaves the
pair's results unflagged. A CONTROL write in the cycle in which a flagged
trailer clears ENABLE leaves ENABLE at 0, since hardware wins there as it
does for STATUS, while ``STOP_ON_ERROR`` takes the written value. With the
bit at 0 the block behaves exactly as release 1.4. A core reset returns the
bit to 0 with the other registers, and a register port reset leaves it.
Bit 1 read 0 and ignored writes in every earlier release, so software that
writes all ones to CONTROL now also sets ``STOP_ON_ERROR``.

The stop term is ``pair_stop = pair_done & STOP_ON_ERROR & (flags[6:0] !=
0)``. It reaches two registers. ``control_enable`` takes 0 on it, ahead of a
CONTROL write. The writer's ready register takes ``ready_next & ~pair_stop``
in every state, which differs from holding only its descriptor wait in no
reachable state, because ``pair_done`` comes only while the writer is busy
and the writer's next state is then the descriptor wait. Neither clock gate
changes (section 14.2).

14.2 The base as built
----------------------

Release 1.4's netlist and routed database were read before any mapping.
``scripts/eco2_survey.tcl`` records that reading (run 27), and its listing
of base layers takes the tapped nets from the final mapping table. The
figures below are that run's.

- The writer's ready register (``u_list_writer.ready_q``, at 550, 639 um)
  is behind the writer's unit gate, whose enable cone holds three nets of
  the ``pair_done`` tree, so it loads in the trailer cycle. ``control_enable``
  (1716, 555 um) is behind the register file's unit gate, whose enable cone
  holds the ``pair_done`` tree and the write strobe. No gate enable changes.
- ``pair_done`` is a buffer tree of 17 nets rooted at the result output
  (1853, 609 um). Error flags 0 to 7 are the writer's registers between
  451 and 955 um in x and 601 and 639 um in y, each carried east by two to
  four inverters to the register file's status logic and the result output,
  500 to 1,300 um away. The framing bit has no net of its own. Flags 1, 4, 5 and 6 meet in one
  ``or4_1`` (1779, 596 um) and flags 0, 2 and 3 in an ``or4_4`` with result
  quality bit 4.
- CONTROL's write decode is the active-low net of a ``nand2_1`` beside
  ``control_enable``, its read decode a ``nor2_2`` output shared with bit 0
  of the read multiplexer, and read data bit 1 a buffered net into the
  register port's capture ``a22o`` (1954, 525 um). The register file's reset
  is 39 buffered nets over 287 flip-flops.
- Of the nets that the fix taps, seven carry ``via3`` and ``met4``: the
  ``pair_done`` branch, the branches of flags 2, 3, 4, 5 and 6, and the
  inverted ENABLE. The net that carries ENABLE to the writer runs 1.1 mm
  over two inverters, with ``met4`` in both.
- Three groups have flip-flops on the register file's gate: 09_03 and 10_03
  within 180 um of ``control_enable``, and 10_00 in the south row. Group
  03_03 is 140 um from the ready register.

14.3 Mapping
------------

The fix is mapped by hand from the RTL change onto the base netlist's own
nets, since the resynthesized netlist shares no names below the registers
with the base. ``flow/eco2_map.tcl`` holds the mapping as two tables: the
base signals, each found by query (a register with the polarity of the
buffer tree branch to tap, a cell pin, or the unit's reset net nearest the
spare), and the spare pins with their nets. The stage starts from the ties
as built, with NAND and inverter inputs and ``RESET_B`` on each group's high
net and the rest on its low net. A pin that the table leaves out keeps its
tie. The table below lists the 20 spares of five groups.

=========  ===========  =================================================  ============================================
Group      Cells        Function                                           Inputs
=========  ===========  =================================================  ============================================
09_03      sdfrtp_1     ``STOP_ON_ERROR``, on the register file's gate      next state below, reset from the unit's net
09_03      mux2_1       next state of ``STOP_ON_ERROR``                    write data bit 1, Q, CONTROL write decode
09_03      2 nor2_1     no flag among 0 and 2, none among 1, 3, 4, 5, 6    flags 0, 2, 3 and the term of 10_03
09_03      nand2_1      stop disabled                                      ``pair_done``, ``STOP_ON_ERROR``
09_03      a21oi_1      ``pair_stop``                                      the two NOR terms and the NAND
09_03      buf_4        ``pair_stop`` to the register file and westward     ``pair_stop``
09_03      inv_2        write data bit 0 inverted                          write data bit 0
10_03      2 nor2_1     no flag among 1 and 4, none among 5 and 6          flags 1, 4, 5, 6
10_03      nand2_1      any of flags 1, 4, 5, 6                            the two NOR terms
10_03      mux2_1       ENABLE's next state without the stop, inverted     inverted write data bit 0 and ENABLE
10_03      o21ai_1      ENABLE's next state into ``control_enable``        the above, ``pair_stop``, high tie
10_03      a21oi_1      read data bit 1, inverted                          read decode, ``STOP_ON_ERROR``, bit 1
10_03      inv_2        read data bit 1 into the capture ``a22o``           the above
07_03      buf_4        ``pair_stop`` repeater                             ``pair_stop``
05_03      buf_4        ``pair_stop`` repeater                             ``pair_stop``
03_03      inv_2        ``pair_stop`` inverted                             ``pair_stop``
03_03      nand2_1      ready register's next state, inverted               base next state, inverted stop
03_03      inv_2        ready register's next state                        the above
=========  ===========  =================================================  ============================================

The OR of flags 0 to 6 is built once, beside the register file, from the
flag nets that pass there. Three base pins are cut and moved to a new net
(``control_enable``'s D, the ready register's D and the capture ``a22o``'s
input for bit 1). The old next state of ``control_enable`` is left without
a load, since ENABLE's next state is built anew from stronger nets. The
first attempts tapped the framing bit's ``or4_1`` and ENABLE's own
``o21ai_0``, whose branches to the groups broke the 1 ns slew limit at 1.17
and 1.13 ns (run 28). The plan's count of 15 to 25 cells from up to five
groups holds.

The free spares' reach after the fix is given below by cell type, as the
distance from any logic cell to the nearest group with a free cell of that
type (``scripts/spare_free_reach.py``, run 29). Groups 09_03, 10_03 and
03_03 have lost their only or last cells of several types, so the register
band now reaches up to 278 um for a NOR, an inverter, an AOI or a
multiplexer.

=========  =====  =============  =============  ===================================
Type       Free   Worst (um)     Release 1.4    Logic cells farther than before
=========  =====  =============  =============  ===================================
sdfrtp_1   179    185.1          185.1          0
nand2_1    177    185.1          185.1          0
nor2_1     176    277.8          185.1          1,446
inv_2      176    278.2          185.1          1,257
a21oi_1    88     277.8          185.1          1,446
o21ai_1    89     193.5          185.1          565
mux2_1     88     277.8          185.1          1,446
xor2_1     90     185.1          185.1          0
buf_4      87     275.4          185.1          2,865
=========  =====  =============  =============  ===================================

14.4 Wiring and masks
---------------------

Only new wiring is routed. Every net outside the fix keeps its wires, and
the stage proves it. In a scratch session from the DEF, every other net is
made special with its shapes as special wires, which the router never
moves, and the nets of the fix are routed with their base wiring in place,
so that a new load joins its net as a branch. The splice then takes only the
nets of the fix back into the base DEF, and stops on any base wire of a
tapped net that moved and on any change from ``via3`` up. A cut removes
only the stub to the cut pin, found by removing every wire that reaches no
remaining pin, and stops when a stub would take ``via3`` or ``met4``.

The 44 nets of the fix are 19 new nets, 15 tapped base nets, three cut nets
(two of them rerouted from their driver to their new load, one left without
a load) and seven tie nets, which lose the stubs to the wired pins. Groups
09_03 and 10_03 change both ties, 03_03 its high tie, and 05_03 and 07_03
their low ties. New nets run on ``met1`` to ``met3``. A new net whose pins lie
over 80 um apart runs on ``met3``, so that no long ``met1`` or ``met2`` run
reaches a gate before the net joins its driver. ``pair_stop`` reaches the
writer over 1.1 mm, which broke the antenna side-area ratio at the far gate
in one run (4,111 against 2,956), so two ``buf_4`` of groups 07_03 and
05_03 repeat it. Write data bit 0 is inverted by a spare, since a branch on
its inverted base net joined a ``met3`` island that reaches its driver only
on ``met4`` (side-area ratio 1,489 against 400). No diode is added, and the
antenna check of the flow and of the sign-off pass on the whole nets.

The fix changes the masks ``mcon``, ``met1``, ``via1``, ``met2``, ``via2``
and ``met3`` at most. Cells, places, fill, ``li1`` and every layer below it,
and ``via3``, ``met4``, ``via4`` and ``met5`` stay as release 1.4 built
them, so a respin needs six masks. The sign-off's [frozen] table holds the
base layers, the clock tree and ``via3`` upward against release 1.4's
routed DEF, and the per-layer comparison of the GDS lists the layers that
changed. In run 29 it found ``mcon``, ``met1``, ``via``, ``met2``, ``via2``
and ``met3`` changed (XOR areas of 1.3, 64.9, 2.3, 220.9, 4.8 and 750.8
um2) and every other layer, ``li1`` among them, equal. The kit names the
``met1`` to ``met2`` cut ``via``.

14.5 Timing of the fix
----------------------

The fix paths are ordinary ``core_clk`` paths with no exception. The
tightest is ``pair_done`` into the writer's ready register, 1.1 mm away.
``pair_done`` arrives at 9.15 ns at ss_100C_1v60 at the register file's
branch, and the first mapping, with the AOI gate driving the whole stop net,
missed by 0.38 ns (run 28). With the AOI gate driving one buffer alone and
the stop entering the ready register through a NAND gate and an inverter,
every fix path has margin. The new register's clock is the register file's
gate, whose leaves release 1.4 balanced, and its ``CLK``, ``SCE`` and chain
place stay, so its chain neighbours' shift hold is unchanged.

The table below gives the fix paths' worst slacks in ns, on the parasitics
of the run 29 sign-off with the SDC's derates and uncertainty, from
``make eco2-paths`` (``scripts/eco2_paths.tcl``). Sign-off's own slack
check passed in both modes at every corner in the same run.

==========================================================  ==============  ==============
Path                                                        Setup, ss       Hold, ff
==========================================================  ==============  ==============
``pair_done`` to the ready register (stop)                  +1.494          +1.022
Every path into the ready register                          +0.554          +0.578
``pair_done`` to ``control_enable``                         +2.849          +0.793
Every path into ``control_enable``                          +3.543          +0.693
Into ``STOP_ON_ERROR`` (D)                                  +3.914          +0.485
``STOP_ON_ERROR`` read-back to the port's capture register  +2.649          +0.577
From ``STOP_ON_ERROR``                                      +4.383          +0.473
Reset of ``STOP_ON_ERROR`` (recovery, removal)              +5.959          +0.816
==========================================================  ==============  ==============

14.6 Verification
-----------------

The testbench patch adds six directed cases, each run after one of the
existing runs so that the bench keeps its twelve runs. They cover the reset
value, a stop on each of flags 0 to 6 alone and none on flag 7 alone, a stop
with the next A descriptor valid in the trailer cycle, no stop with the bit
at 0, a write of all ones and its read-back, the restart after STATUS is
cleared, the CONTROL write in the clearing cycle (found by sweeping the
write against the trailer over 16 trials and required to be hit once), each
reset alone in mid-traffic with the bit set, and an access in the first
cycles after each reset. Every case checks that it reached its condition. A
copy in which the CONTROL write beats the clear passes every case but the
collision case, which must catch it (``make eco2-stop-selftest``). The
bench passes on the patched RTL, the resynthesized netlist and the ECO's
routed netlist at 10.0 ns.

Equivalence proves the ECO netlist equal to the resynthesized patched
netlist, and the RTL check compares it with the patched RTL. The own checks
of release 1.4 run on the ECO layout, and the spare check accepts the used
spares only from the stage's record (``eco2_spares.txt``). It is seen to
fail with one used spare left out of the record. A per-layer comparison of
the GDS with release 1.4's lists the changed layers and fails on a copy with
one ``met4`` shape moved.

15. Release 1.6: the compact derivative
=======================================

Release 1.6 lays out release 1.5's function (the counters of release 1.1,
the gates of release 1.3 and ``STOP_ON_ERROR``) afresh on a smaller outline
for a cost-reduced SoC, as a new tape-out base with spare cells. The level
is ``fold_resolver_compact``. Its design file, patched copy, bench and
synthesized netlist were release 1.5's (release 1.7's are given in section
16), and its layout is built whole by ``make compact-pnr`` with the settings
of ``flow/compact.tcl``. Releases 1.0
to 1.5 still rebuild byte for byte.

15.1 Outline
------------

The outline is sized for 60% starting utilization by the measure of
section 8, with release 1.4's 11,373 um2 of spare cells added to the
synthesized cell area of 388,038 um2 and the 1,519,579 um2 of the six
macros. The die is frozen by its height at 1,544.35 um, which gives
2,162.09 x 1,544.35 um (3,339,024 um2, 23% below release 1.4's
4,342,407 um2) and a keep-out of 270.26 um on a side. The floorplan
script's own solve on the same areas (``make compact-solve``) gives
1,544.55 um, 0.2 um higher, and the frozen height is kept, so that the
spare count chosen later moves the starting utilization and not the
outline. The specification's limits for the level hold ``die_area_um2``
between 3,335,000 and 3,343,000 um2.

The table below gives the outline's areas from the floorplan record.

==============================================  =========================================
Figure                                          Value
==============================================  =========================================
Die                                             2,162.09 x 1,544.35 um
Core                                            (10.12, 10.88) to (2,151.88, 1,534.08) um
Core area                                       3,262,329 um2
Keep-out in the core                            67,610 um2
Free core outside the macros and the keep-out   1,675,139 um2
Starting utilization, netlist alone             59.71%
Starting utilization with 13,269 um2 of spares  60.13%
==============================================  =========================================

15.2 Floorplan
--------------

Release 1.0's arrangement does not fit as it stands, and the macros block
met1 to met4, so every gap between them is a routing channel. Three
arrangements were worked from the data flow, and each was placed without
spares and routed globally at 60% (run 32, ``make compact-study``) with the
flow's layer adjustments and the router's own iterations.

- A, rows: release 1.0's two rows of three, the north row lowered below the
  keep-out so that snapshot 1 keeps a port 1 channel under it, and the band
  behind the north row open to placement. The middle band is 301 um high.
- B, staggered: headers at the west end on the north and south edges,
  snapshots 0, 2 and 3 on the edges and snapshot 1 below the keep-out, all
  gaps 50 um, and a strip of 165 um east of the rows for the result output
  and the south pins.
- C, corridor: as B, with header-to-snapshot gaps of 80 um and snapshots 1
  and 3 at the east edge behind a 30 um channel, so that a corridor of
  155 um runs between the west and east snapshots from the south edge to the
  north edge. It takes the lanes, the south pins and the port 1 nets of the
  edge rows.

B and C keep the west band between the headers (603 um high) for the list
writer and the association engine, so the header B loop stays within it,
and both face the snapshots' port 0 edges to the middle. A's lanes must sit
behind the north row, whose only openings are its gaps.

The table below gives each arrangement's figures at global route. Overflow
is in tracks against the adjusted capacity, and the first and final
figures come from the same route.

======================================  ============  ============  ============
Figure                                  A, rows       B, staggered  C, corridor
======================================  ============  ============  ============
Overflow, first routes                  21,461        23,840        17,333
Overflow, final                         2,370         2,164         126
Wire length                             3,551,347 um  3,668,600 um  3,378,101 um
Worst setup slack, before repair        -1.116 ns     -3.648 ns     -0.163 ns
Density, band from 490.7 to 791.8 um    32.9%         39.0%         34.1%
Header B loop                           1,401 um      811 um        846 um
Snapshot port to compensator, farthest  1,633 um      1,575 um      1,370 um
Compensator to lane, farthest           1,437 um      906 um        716 um
Result path                             2,485 um      2,701 um      2,950 um
======================================  ============  ============  ============

A's overflow lies in the north row's gaps and under the keep-out corner,
where the lanes placed behind the north row reach the compensator. B's lies
in the gaps beside snapshot 0 and along snapshot 1's west edge, and its
worst path is a snapshot read into the compensator over 1.6 mm. C's
overflow lies in the corridor's neck between snapshots 0 and 1 (125 gcell
edges). C was chosen. Its result path is the longest, because the placer
puts the interpolator and the result output beside the list writer, about
1,430 um west of the east pins (section 15.6).

No arrangement reaches the gate of zero final overflow at 60%. On the full
layout, with spares, tree and repair, C's final overflow is 380 tracks
(16,071 at its first routes), and
every gcell edge over the adjusted capacity still has free tracks; detailed
routing ends with no violation. Release 1.4's routing stage, measured on the
same basis, read 16,629 tracks at its first routes, 33 at the end and 26
after repair. The gate stays open in the pending list. The outline is the
specification's limit, so the layout was not moved to a larger one.

15.3 Channels and pins
----------------------

Channel widths follow from the pins on each macro edge (the LEF's south
edges carry 72 to 74 pins of port 0 and some port 1 address bits, north
edges 34 to 35, west edges 9 to 10 and east edges 4 to 6) and the nets that
cross. A vertical channel of width w offers 2.39 w tracks on met2 and met4
after the flow's adjustments, less about 1.6 tracks for each met4 strap.

The table below gives the channels of the chosen arrangement, with the
tracks that each offers and the nets that cross it.

==============================  ======  ======  ====================================================
Channel                         Width   Tracks  Nets crossing
==============================  ======  ======  ====================================================
Header west edges               30 um   69      9 edge pins; no rows, so no cells
Header to snapshot gaps         80 um   186     14 edge pins and a header's 34 port 1 nets
Corridor                        155 um  365     lanes' nets to the compensator, 97 south pins, the
                                                port 1 nets of snapshots 0, 2 and 3
Snapshot 1 and 3 east edges     30 um   69      6 edge pins; no rows, so no cells
Port 1 channels at die edges    60 um   n/a     34 to 35 pins along each macro, run along the edge
Snapshot 1 under the keep-out   66 um   n/a     snapshot 1's port 1 pins below the keep-out
==============================  ======  ======  ====================================================

Gaps of up to 70 um are kept free of placement by soft blockages, as is a
band of 10 um in front of every macro edge with pins. The 80 um gaps are
open to placement.

Pins keep release 1.4's ports, edges, order and shapes, and are placed
anew. West pins (38) face the list writer between the headers, from 641.58
to 901.34 um. East pins (67) stand in the band between snapshots 3 and 1,
from 576.30 to 706.86 um, the only part of the east edge that no macro
covers. South pins (97) stand in the corridor's south mouth, from 1,305.25
to 1,410.13 um, with the gaps between their groups cut to ten pin pitches.

15.4 Power grid and feed points
-------------------------------

The grid keeps release 1.4's layers, widths and pitch: met1 rails, met4
straps of 1.6 um at 55.2 um and met5 straps of 3.2 um at 55.2 um, with met5
crossing the macros to reach their met4 rings. No macro is turned, so no
macro grid of its own is needed. The IR drop is judged with feeds at the
strap ends on the west and east edges; straps under the keep-out end at its
west side and are fed from the west alone. The grid stage lists the feed
points (28 VPWR and 27 VGND on the west edge, 23 of each on the east edge)
in ``ir_sources.txt``, and the sign-off configuration takes them.

15.5 Spare cells
----------------

Groups keep release 1.4's mix, ties, names, flip-flop clocks and chains
(section 13), and their places follow the logic. A trial placement of the
chosen floorplan without spares (``make compact-trial``) gives the logic
cells' places. ``flow/spare_density.py`` cuts those cells into 75 parts of
equal count, moves the part centres by rounds of Lloyd's method in which
each cell weighs as much as the cells around it, and each centre takes the
nearest legal spot. Strip groups then bring every row point within
194 um, and row points lie within 5.7 um of every cell centre. The port 1
channels along the die edges need strip groups, since repair buffers the
port 1 nets there. One lattice node is left, at the south-west corner. The
3.5% area limit allows 107 groups, 31 of which are left to the strips, and
the strips took 29.

The rule is a group within 200 um of every logic cell and no group the
nearest of more than 650 logic cells. The cap is missed. The table below
gives the spare figures of the final layout.

======================================  ========================================================
Figure                                  Final layout (run 34)
======================================  ========================================================
Groups                                  105: 75 for density, 29 strips, 1 lattice node
Spare cells and area                    1,470 cells, 13,269 um2, 3.42% of the synthesized area
Worst reach of a logic cell             188.2 um (at most 200)
Logic cells nearest the densest group   966, mean 470.6 (at most 650, missed)
Groups with no register within 200 um   19 of 105
Groups with reg_clk flip-flops          2 (07_08, 10_00)
======================================  ========================================================

Balancing on the trial placement did not reach the cap with the groups that
the area allows: splitting the most loaded group again and again left
675 cells on the trial at 107 groups, equal-count cuts 769, and the Lloyd
rounds 733 at 95 groups. The real placement, with the groups fixed, then
moves cells toward them. The cap stays in the pending list. Release 1.4's
own final layout counts 3,028 cells nearest its densest group on this
measure, where the plan quoted 817.

15.6 Clock tree
---------------

The tree keeps release 1.4's plan: a trunk from the west pin to a hub at
the register centroid, unit gates at the hub, bank gates among their banks
fed over plain wires, macro gates at their clock pins, spare branches, and
pads in front of each branch root up to the latest branch. Two changes were
made:

- Branches are measured again on a global route of the whole design, and
  the early ones padded on it (``balance_on_routes``), since placement
  estimates take clock wires at met4's resistance.
- Pads that every branch behind one unit gate would get go ahead of the gate
  (``pads_ahead_of_gates``). Padded behind it, the list writer's gate saw
  its clock up to 5 ns before its registers, and its enable missed by
  1.35 ns.

The latest branch is the compensator's output bank (305 registers), which
the placer spreads over 800 um between the compensator and the result
output, and which reaches 5.1 ns at placement before any pad. Every other
branch is padded up to it, so the tree misses its targets. Upper tree
levels held to met3 and met4, and regions that held the interpolator and
the result output beside the east pins, were tried and made the tree later
(run 33). The figures below are the own clock check's at ss on extracted
wires, against the targets.

==============================  ================  ====================
Figure                          Target            Run 34
==============================  ================  ====================
Pad buffers                     at most 200       390
Mean insertion at ss            at most 4.40 ns   5.522 ns
Skew at ss with macro pins      at most 0.34 ns   0.309 ns
Skew at ss, sign-off            at most 0.34 ns   0.308 ns
Mean insertion and skew at tt   none              2.960 ns, 0.201 ns
==============================  ================  ====================

15.7 Budgets and figures
------------------------

The table below gives the targets of the derivative against release 1.4's
and 1.5's figures and its own.

========================================  ====================================  ==================================================
Figure                                    Release 1.4 and 1.5 (runs 25, 29)     Release 1.6 (run 34)
========================================  ====================================  ==================================================
Die area                                  4,342,407 um2                         3,339,024 um2 (window 3,335,000 to 3,343,000)
Starting utilization                      46.10% with the spares                60.13% with the spares (60% within half a point)
Core period                               10.0 ns                               10.0 ns (goal met)
Power on the workload (estimate)          70.40 mW                              73.22 mW (at most 75.0)
Setup at ss, func and shift               +0.152, +1.626 ns                     +0.268, +0.605 ns
Hold at ff                                +0.110 ns                             +0.136 ns
Global-route overflow, final              33 (16,629 at the first routes)       380 (16,071), gate 0 missed
Static IR drop, worst rail (estimate)     0.32%                                 0.29% (at most 3%)
core_clk skew at ss, extracted            0.364 ns sign-off, 0.369 ns own       0.308 ns sign-off, 0.309 ns own check (at most
                                          check                                 0.34)
core_clk mean insertion at ss, extracted  4.497 ns                              5.510 ns sign-off, 5.522 ns own check (at most
                                                                                4.40, missed)
Tree pad buffers                          245                                   390 (at most 200, missed)
Spares                                    90 groups, 2.93%, reach 185.1 um      105 groups, 3.42%, reach 188.2 um
Logic cells nearest the densest group     3,028 by the same count               966 (at most 650, missed)
Pins and ports                            202: 38 west, 67 east, 97 south       the same ports, edges and order
Placed cells                              49,354                                50,942
Throughput                                10,843 cycles                         10,843 cycles
========================================  ====================================  ==================================================

15.8 Verification
-----------------

Sign-off runs as for release 1.4 on the derivative's layout, with release
1.5's bench on its netlist. The own checks run on it (``make
compact-checks``): scan shift through every chain with the spares,
four-state outputs after reset on the netlists, the floorplan check with
the derivative's outline and 60% target (utilization within half a point,
keep-out, pin edges, macro orientations, channels, chains, layers), clocks
at three corners on extracted wires with the limits of section 15.6,
excluded cells, counter wrap, gate activity, and the spare check with the
density limit. The spare check's self-test judges density at the layout's
own largest count and fails a copy with a dense group removed.

16. Release 1.7: port mends
===========================

Release 1.7 is release 1.6's function with three mends at the ports, laid
out afresh on the compact outline with the floorplan, grid, spare and tree
settings of section 15. The level stays ``fold_resolver_compact``. Its
patched copy is release 1.5's with ``eco/eco3/rtl.patch`` and
``eco/eco3/tb.patch``, and its netlist is synthesized from that copy with
release 1.3's operator choices. No register, field or result changes.

16.1 Resets of the register port
--------------------------------

``core_rst_n`` reaches ``reg_clk`` through one ``reset_sync``. The register
port reset's ``reset_sync`` takes ``reg_rst_n`` alone, and the acknowledge
state (``cfg_ack``, ``cfg_rdata``) is cleared by the AND of the two
synchronized resets, so it never leaves reset ahead of the request state.
Releases 1.0 to 1.6 joined ``core_rst_n`` to ``reg_rst_n`` ahead of a second
synchronizer, and when the two released on different edges, a request held
or raised in the cycle between them set the issued flag without a toggle,
and the port gave no ``cfg_ack`` until the master dropped ``cfg_req``.

The flag that marks a held ``cfg_req`` as issued is request state, cleared
by the core reset alone. It survives a register port reset with the toggle
that it issued, and ``cfg_ack`` rises when the flag is set, ``cfg_req`` is
high and no toggle is pending. The register port reset falls without a
clock, so it reaches the issue through a flip-flop of the request state
(``port_open``), and the toggle and the flag always take the same issue. The
first request after either reset is therefore issued one ``reg_clk`` cycle
after the release. An access held through a register port reset is therefore carried
out once and acknowledged after the reset (Fold Resolver Interface,
section 7), where releases 1.0 to 1.6 issued it a second time. A core reset
clears the flag with the toggle, so an access held through a core reset is
still carried out again.

16.2 Input ready at an A descriptor
-----------------------------------

While the writer waits for an A descriptor, ``s_det_tready`` follows ENABLE.
An A descriptor accepted in the cycle in which ENABLE is 0 (a CONTROL write
that landed at the edge that starts the cycle) now keeps ``s_det_tready``
high, so the pair loads at one word a cycle and the input closes after its
trailer. The other states already count the word accepted in the same
cycle: the last word of the B list closes the input, and every other word
of a list keeps it open.

16.3 Verification
-----------------

The bench of release 1.5 takes two cases and one monitor. The monitor
follows the writer from the ports in every run and fails any cycle, outside
a core reset, in which ``s_det_tready`` is low while a pair's lists are
open. ``enable_at_descriptor`` sweeps a CONTROL write of 0 over 16 offers
of an A descriptor, requires one trial in which the write lands at the
descriptor's edge, and checks that each pair loads at one word a cycle.
``port_reg_reset_once`` holds a CONTROL write through a register port reset
behind a pair that stops the input, so that a second execution would reopen
it, and holds a PAIR_COUNT read through one while pairs flow, so that a
read carried out again after the reset would return a later count.
``port_reg_reset_drop`` holds a read through a register port reset, drops
``cfg_req`` at each of the first six ``reg_clk`` cycles after the reset port
rises and then raises a write, which must be carried out and acknowledged
with zero, with no ``cfg_ack`` while ``cfg_req`` is low.
``port_reg_reset_raised`` raises a write inside a register port reset and
requires that it does not land when dropped there, and that when held it is
acknowledged no earlier than the release allows. ``port_bypass_reset``
runs the port with ``test_mode`` at 1 and requires that a core reset pulse
between two ``reg_clk`` edges leaves it as a long reset does, with the same
acknowledge latency after an odd or an even number of accesses. The
``+then`` option of the bench takes a list, so the cases ride on existing
runs.

A net inside the design must be held to order the two releases in a
zero-delay simulation, which the sign-off bench may not do, so
``tests/reset_order_tb.sv`` holds ``core_reset_in_reg_n`` low one
``reg_clk`` edge past its synchronizer's release, and requires ``cfg_ack``
for a held read and for a read raised at the release, with and without the
skew (``make compact-reset-order``). Each new check is seen to fail on
release 1.5's RTL: ``make compact-port-selftest`` runs the three bench
cases there, and ``make compact-reset-order-selftest`` requires the hang.
The dropped-request case also failed on the first form of the mends, whose
``cfg_ack`` did not wait for ``cfg_req`` (run 41).
