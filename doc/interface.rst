.. ==========================================================================
.. interface.rst: ports, registers and word formats
.. ==========================================================================

=============================
Fold Resolver Interface
=============================

1. Overview
===========

The fold resolver has a 32-bit AXI4-Stream detection input, a 64-bit
AXI4-Stream result output, a request and acknowledge register port on its own
clock, and scan test pins. Everything on this page is what can be seen at the
ports. Arithmetic is given in the Fold Resolver Specification (section 4).

2. Ports
========

The ports are listed below by edge of the die. Every output is driven
straight from a flip-flop.

================  ===  =====  =====  ==========  ===================================================
Port              Dir  Width  Edge   Clock       Function
================  ===  =====  =====  ==========  ===================================================
core_clk          in   1      west   -           core clock, 80 MHz
core_rst_n        in   1      west   async       core reset, active low
s_det_tdata       in   32     west   core_clk    detection words
s_det_tvalid      in   1      west   core_clk    word valid
s_det_tlast       in   1      west   core_clk    last word of a list
s_det_tuser       in   1      west   core_clk    high on a list descriptor word
s_det_tready      out  1      west   core_clk    word accepted when high with tvalid
m_res_tdata       out  64     east   core_clk    result and trailer words
m_res_tvalid      out  1      east   core_clk    word valid
m_res_tlast       out  1      east   core_clk    high on the trailer of a pair
m_res_tready      in   1      east   core_clk    tracker ready
reg_clk           in   1      south  -           register clock, 25 MHz
reg_rst_n         in   1      south  async       register port reset, active low
cfg_req           in   1      south  reg_clk     access request, held until cfg_ack
cfg_write         in   1      south  reg_clk     1 for a write
cfg_addr          in   8      south  reg_clk     byte address (a multiple of 4)
cfg_wdata         in   32     south  reg_clk     write data
cfg_ack           out  1      south  reg_clk     access done, held until cfg_req falls
cfg_rdata         out  32     south  reg_clk     read data, valid while cfg_ack is high
test_mode         in   1      south  static      1 in scan test, bypasses reset synchronizers
scan_en           in   1      south  static      1 to shift the scan chains
scan_in           in   9      south  see below   chain inputs, 7:0 on core_clk, 8 on reg_clk
scan_out          out  9      south  see below   chain outputs, 7:0 on core_clk, 8 on reg_clk
================  ===  =====  =====  ==========  ===================================================

Both streams follow AXI4-Stream. A word moves in a cycle where valid and
ready are both high. The block holds ``m_res_tvalid`` and ``m_res_tdata``
until the word is taken, and never drops ``m_res_tvalid`` before that except
in a core reset.

3. Detection input words
========================

Each list is one packet, the A list first. The word formats are given below.

=============  ========================  ===================================================================
Word           Position                  Fields
=============  ========================  ===================================================================
Descriptor     first word, tuser high    [31] frame (0 = A, 1 = B), [30:9] zero, [8:0] count N (0 to 256)
Header         first word of a record    [31:22] range bin, [21:14] folded Doppler bin, [13:0] magnitude
Sample         8 after each A header     [31:16] I, [15:0] Q, signed, channel 0 first
=============  ========================  ===================================================================

A frame A list is 1 + 9 N words and a frame B list 1 + N words. Both lists
are in range order (range bins never decrease). An empty list is its
descriptor alone, with tlast.

4. Result output words
======================

Each pair gives one packet, a result word for each stored A detection in A
order and then a trailer word with tlast. The first word of every packet has
bit 0 (first) set, and every other word has it clear. This is the first result
word, or the trailer of a pair without stored A detections. The result word is
given below.

=========  ===================  ===============================================================
Bits       Field                Content
=========  ===================  ===============================================================
63         kind                 0
62:53      range                range bin of the A detection
52:41      velocity             unfolded velocity, signed, in Doppler bins
40:29      azimuth              refined spatial frequency, signed, 1/4096 turn
28:13      magnitude            fine peak power PF_f* >> 15
12:5       quality              quality bits (Fold Resolver Specification, section 4.7)
4:1        reserved             0
0          first                1 on the first word of a packet
=========  ===================  ===============================================================

The trailer word is given below.

=========  ===================  ===============================================================
Bits       Field                Content
=========  ===================  ===============================================================
63         kind                 1
62:47      sequence             pair sequence number, 0 for the first pair after a core reset
46:38      count A              stored count of the A list
37:29      count B              stored count of the B list
28:21      flags                error flags of the pair, below
20:1       reserved             0
0          first                1 when the pair has no result words
=========  ===================  ===============================================================

The error flags are listed below. The same bits are sticky in the STATUS
register.

=====  ==================  =====================================================================
Bit    Name                Set when
=====  ==================  =====================================================================
0      length A            the A list's words after the descriptor are not 9 N
1      length B            the B list's words after the descriptor are not N
2      count               a descriptor count is above 256
3      frame               the B descriptor has frame bit 0
4      order               a range bin is below the one before it in the same list
5      Doppler             an A bin is not below M_A, or a B bin not below M_B
6      descriptor          a descriptor has a non-zero bit in 30:9
7      dropped             a word was dropped while a descriptor of this pair was awaited
=====  ==================  =====================================================================

The length flags compare with the descriptor's full 9-bit count, also when it
is above 256. The order and Doppler checks apply to every header whose record
index is below min(N, 256), the header of an incomplete last record included.

Every result of a pair with any of flags 0 to 6 carries the framing quality
bit. Flag 7 alone leaves the results unflagged, because the pair itself was
received whole.

A core reset can cut a packet after the tracker has taken some of its words
(section 7). No trailer follows them, and the next word sent after the reset
has the first bit set. The tracker must apply the rules below to each word it
takes, in this order.

1. A word with the first bit set discards every word held since the last
   trailer and starts a new packet.
2. A word with the first bit clear while no packet is open is discarded.
3. A word with ``m_res_tlast`` ends the packet. The trailer of a pair without
   results both starts and ends its packet.

No result may be used before the trailer of its packet has arrived. A complete
packet therefore holds at most 257 words, and words of two pairs are never
joined.

5. Register port
================

The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable, and holds them until ``cfg_ack`` rises. It then drops
``cfg_req``, and ``cfg_ack`` falls in a later cycle. ``cfg_ack`` rises only at
a ``reg_clk`` edge at which ``cfg_req`` is high, and only for the access
carried out for that request, so an access whose ``cfg_req`` falls before
``cfg_ack`` rises is never acknowledged. ``cfg_rdata`` holds the read data
while ``cfg_ack`` is high. A write returns ``cfg_rdata`` of zero.
A new access can start once ``cfg_ack`` is low. Where no reset intervenes,
``cfg_ack`` rises at most six ``reg_clk`` cycles after ``cfg_req`` rises, because the request and the
answer each pass a two-flop synchronizer.

6. Registers
============

The registers are on ``core_clk``, reset by the core reset. Unlisted
addresses, and addresses that are not a multiple of 4, read zero and ignore
writes. The register map is given below.

=======  ==================  ======  =======  ==================================================================
Address  Name                Access  Reset    Fields
=======  ==================  ======  =======  ==================================================================
0x00     CONTROL             RW      0x1      [0] ENABLE: 0 holds the input closed at the next pair boundary;
                                              [1] STOP_ON_ERROR: 1 clears ENABLE on a trailer with any of flags 0 to 6
0x04     MODULI              RW      0x3840   [7:0] M_A, [15:8] M_B; a value below 2 is stored as 2
0x08     GATE                RW      0x0104   [5:0] G, gate half-width in range bins; [15:8] T, tolerance
0x0C     PHASE_STEP          RW      0x0100   [15:0] P, motion phase per slot and velocity bin, 8 fractional bits
0x10     TX_SLOTS            RW      0x1      [1:0] t, TX_SLOTS = 2^t
0x14     ZOOM_SPAN           RW      0x300    [11:1] S / 2; bit 0 reads 0, so S is even;
                                              a write with bits 11:1 at 0 stores S = 2 (reads 0x2)
0x18     STATUS              W1C     0x0      [7:0] sticky error flags, the trailer's flag bits
0x1C     PAIR_COUNT          RO      0x0      [31:0] trailers queued since the core reset
0x20     RESOLVED_COUNT      RO      0x0      [31:0] resolved results queued
0x24     UNRESOLVED_COUNT    RO      0x0      [31:0] unresolved results queued
0x28     AMBIGUOUS_COUNT     RO      0x0      [31:0] results queued with quality bit 1 (ambiguous) set
0x2C     EDGE_COUNT          RO      0x0      [31:0] results queued with quality bit 3 (edge) set
=======  ==================  ======  =======  ==================================================================

The fields of MODULI, GATE, PHASE_STEP, TX_SLOTS and ZOOM_SPAN are copied to
working registers when the A descriptor of a pair is accepted. The pair uses
these copies from its descriptor to its trailer, so a write during a pair
takes effect at the next pair. ENABLE is read when the writer waits for an A
descriptor. With ENABLE at 0 ``s_det_tready`` stays low there. Once an A
descriptor is accepted, ``s_det_tready`` stays high up to the last word of
the pair's B list, even when ENABLE falls in the cycle in which the
descriptor is accepted (from release 1.7; in releases 1.0 to 1.6 it is low
for one cycle after that descriptor).

STOP_ON_ERROR (from release 1.5) stops the input after a pair with a list
error. While it is 1, a trailer that carries any of flags 0 to 6 clears
ENABLE at the end of the cycle in which it enters the result FIFO, and
``s_det_tready`` stays low from that cycle on, even when the next A
descriptor is already offered. The flagged pair's results and trailer come
out as usual. Flag 7 alone does not stop the input. To restart, software
reads STATUS, clears it and writes ENABLE to 1. Writing ENABLE to 1 reopens
the input whatever STATUS holds. In releases 1.0 to 1.4 bit 1
read 0 and ignored writes, so software that writes all ones to CONTROL now
also sets STOP_ON_ERROR.

STATUS bits are set from the trailer's flags when the trailer enters the
result FIFO, and PAIR_COUNT counts at the same point. RESOLVED_COUNT,
UNRESOLVED_COUNT, AMBIGUOUS_COUNT and EDGE_COUNT count as each result enters
the FIFO, in the same cycle. A result with both quality bits 1 and 3 set
counts in both AMBIGUOUS_COUNT and EDGE_COUNT. Every counter wraps from
0xFFFFFFFF to zero. The sequence number of a trailer is PAIR_COUNT[15:0]
before its count. A core reset clears a dropped flag that is still waiting
for its pair.

A read is carried out in one ``core_clk`` cycle between ``cfg_req`` rising
and ``cfg_ack`` rising, and returns the counts of the results that entered
the FIFO before that cycle. The result FIFO holds four words, its head
driving ``m_res_*``, so at most four counted words wait behind the port. The
range of a read seen at the ports is given in section 7. PAIR_COUNT read
just after a core reset can already count trailers of empty pairs, which
pass at once, and falls in the same range.

AMBIGUOUS_COUNT and EDGE_COUNT were added in release 1.1. In release 1.0
both addresses read zero.

Unused bits of the RW registers read zero.

7. Collisions, resets and ordering
==================================

Requests that can meet on one register or resource have the outcomes below.

=======================================================  =================================================================
Case                                                     Outcome
=======================================================  =================================================================
STATUS bit set by a trailer in the cycle that a write    the bit stays set, because hardware setting wins
of 1 clears it
Register written while a pair is processed               the pair keeps its working copies, and the value applies from
                                                         the next A descriptor
Register written close to an A descriptor                the write crosses from ``reg_clk``, so the master cannot tell
                                                         which pair it reaches first; that order is free
Counter read in the cycle it counts                      the read returns the value before that count, and a later read
                                                         includes it
Counter read while results flow                          the value lies between the count over the words taken before
                                                         ``cfg_req`` rose and the count over the words taken before
                                                         ``cfg_ack`` rose plus four; any value in that range is
                                                         allowed
Result counter read in the first cycle after a core      the read returns zero, because the first result after a reset
reset ends                                               needs at least 43 ``core_clk`` cycles of loading and processing
                                                         (540 ns, or 430 ns at the 100 MHz grade), and the read is
                                                         carried out within 240 ns
Core reset while a result enters the FIFO                the result is lost and every counter is zero when the reset ends,
                                                         so no count of a lost result survives
CONTROL written in the cycle in which a trailer with       ENABLE stays 0, because hardware clearing wins; STOP_ON_ERROR
any of flags 0 to 6 clears ENABLE (STOP_ON_ERROR at 1)   takes the written value
A descriptor offered in the cycle in which a trailer     the descriptor is not accepted; it waits until software sets
with any of flags 0 to 6 enters the FIFO (bit 1 at 1)    ENABLE again
ENABLE cleared in the cycle in which an A descriptor is  the pair is taken whole at one word a cycle, and the input
accepted                                                 closes after its trailer
Word offered while a descriptor is due without the       accepted and dropped, with flag 7 in the next trailer
descriptor marker, or a B descriptor where A is due      (and its list dropped up to the next A descriptor)
A descriptor marker inside a list                        ignored; the word is read as data of the list
=======================================================  =================================================================

A core reset (``core_rst_n`` low) alone has the effects below.

- ``s_det_tready``, ``m_res_tvalid``, ``m_res_tlast`` and ``cfg_ack`` are low
  while it lasts, and ``m_res_tdata`` is zero. ``s_det_tready`` rises one
  ``core_clk`` cycle after the release.
- The pair being loaded or processed is lost. It gives no further result
  word and no trailer. Every word still in the result FIFO is lost too, which
  can include the last words and the trailer of a pair that PAIR_COUNT and
  STATUS had already counted. Words already taken by the tracker stand, and
  the tracker drops their packet by the rules of section 4.
- The result outputs are cleared asynchronously, so a word offered when the
  reset falls can change in the same cycle. The tracker must take no word on
  the ``core_clk`` edge at which ``core_rst_n`` is low or has fallen since the
  edge before. The SoC gives the tracker ``core_rst_n`` for this, which need
  not reset the tracker's own state.
- The registers return to their reset values, the counters and the sequence
  number to zero. STOP_ON_ERROR returns to 0 and ENABLE to 1, so an input
  stopped on an error is open again after the reset.
- After it, the writer drops every word until an A descriptor, so a list cut
  by the reset never gives results. The first complete pair after the reset
  is processed normally.
- An access in flight in the register port is never acknowledged. Whether a
  write in flight reached its register before the reset is free, and the
  reset then clears it anyway. If the master still holds ``cfg_req`` when the
  reset has ended, the access is carried out again and acknowledged.

A register port reset (``reg_rst_n`` low) alone has the effects below.

- ``cfg_ack`` is low while it lasts, and ``cfg_rdata`` is zero.
- The core keeps processing with its registers unchanged. No register is
  written by the reset, and no access is started by it. STOP_ON_ERROR keeps
  its value, and an input stopped on an error stays stopped.
- An access issued before the reset is completed in the core exactly once.
  If the master still holds ``cfg_req`` when the reset has ended, the access
  is acknowledged, with its read data, once it has completed, and it is not
  carried out again. ``cfg_ack`` never rises while ``cfg_req`` is low, so an
  access that the master drops during or after the reset is not
  acknowledged. A request raised during the reset is issued after it. In releases 1.0 to 1.6 an access held through the reset is
  carried out a second time once the first has completed, and then
  acknowledged.

With ``test_mode`` at 1 the reset synchronizers are bypassed, so
``core_rst_n`` clears every flip-flop of both clock domains directly. A
``core_rst_n`` pulse of any length, even one that lies between two
``reg_clk`` rising edges, then leaves the block in the same state as a long
core reset, and an access raised at the same phase of both clocks after
either is acknowledged the same number of ``reg_clk`` cycles after
``cfg_req`` rises.

After either reset ends, the two-flop synchronizer releases the domain two
cycles of its clock later. A word offered on ``s_det_*`` in the first cycle
with ``s_det_tready`` high is accepted, and a request raised in the first
``reg_clk`` cycle after the release is carried out.
