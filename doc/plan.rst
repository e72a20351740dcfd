Specification of ilkn_bridge
============================

The bridge joins four 50GbE MACs on its north edge to a channelized Interlaken protocol core on
its south edge. A frame received from MAC port N is classified by its VLAN priority p onto
Interlaken channel 8N + p, held in the port's ingress memory and merged onto the Interlaken
transmit bus in bursts of at most 8 words. In the other direction the split sorts each channel's
segments into its port's egress memory, and port transmit sends each frame to its MAC once it is
stored whole. Flow control links the two directions, with PFC frames on the Ethernet side and
calendar XOFF bits on the Interlaken side. The chip carries two copies of the block.

Everything visible at the pins and registers is defined in "Interface of ilkn_bridge" and is not
repeated here. This document describes how the block is built, and derives the sizes and margins
that verification and integration need. A word is 256 bits (32 bytes) and a segment 128 bits.

Clocking
--------

All clocks of the block come from ``clk_core`` or ``scan_clk``.

========== ============================ ============= ===========================================
clock      source                       period (ps)   runs
========== ============================ ============= ===========================================
clk_core   pin, west edge               941.176       Interlaken side, all 12 macros, buffers,
                                                      merge, split, configuration registers
clk_half   divide by 2 in clock_reset   1,882.353     AXI4-Lite slave
clk_port   divide by 4 in clock_reset   3,764.706     MAC buses, port_rx, port_tx
scan_clk   pin, west edge               5,000         every flop during scan shift
========== ============================ ============= ===========================================

**Dividers.** Two flops on the ``clk_core`` root, ``half_q`` and ``port_q``, form a 2-bit counter.
``half_q`` toggles every core cycle and ``port_q`` toggles when ``half_q`` is 0, so the pair steps
through (1,1), (0,1), (1,0), (0,0). The divided clocks are the flop outputs themselves, which makes
every rising edge of clk_port coincide with a rising edge of clk_half and of clk_core. The flops
have an asynchronous clear that is active while all three reset pins are low together, as at
power-on, and it stops both divided clocks at once ("Integration of ilkn_bridge", Power-on). After
the clear the first core edge gives (1,1), a rising edge of both divided clocks. A reset of one
domain alone never stops a divided clock.

**Phase decode.** Core logic that exchanges data with a divided domain uses
``core_phase = {~port_q, ~half_q}``, the number of core cycles since the last clk_port edge.

=========== ====================== =============================================
core_phase  (half_q, port_q)       event at the start of the core cycle
=========== ====================== =============================================
0           (1,1)                  clk_port and clk_half rise
1           (0,1)                  none
2           (1,0)                  clk_half rises
3           (0,0)                  none, the next core edge is a clk_port edge
=========== ====================== =============================================

**Forwarded clocks.** ``clk_port_out`` (north edge, centre) and ``clk_half_out`` (west edge) are
driven from the divided roots after the scan muxes. The MACs are clocked by ``clk_port_out`` and
the AXI master by ``clk_half_out``, so each port on a divided clock gets that clock at the
boundary.

**Scan mode.** ``test_mode`` is static. When it is 1, three ``clock_mux`` instances give
``scan_clk`` to the core, half and port roots, so the dividers are bypassed and every flop shifts
on one clock. Clock gates take ``scan_en`` as test enable. The divider flops and the reset
synchronizers stay out of the 16 scan chains.

Crossings between ratio domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing is synchronous and is timed by static timing as a single-cycle path of clk_core.
Because a clk_port or clk_half edge is always also a clk_core edge, the tightest relation that
timing analysis can find between a launch and a capture edge is one core period, so the default
check is already the worst case and nothing is relaxed. The phase rules below make the logic
correct under that check. A path would need a multicycle exception only if it could not close in
one core period, and every crossing is a register with at most a lookup behind it (see "Timing
budgets at SS"). We therefore use no multicycle path.

=============================== ============ ============ ========================================
signal                          from         to           rule
=============================== ============ ============ ========================================
``word_*`` (port_rx)            clk_port     clk_core     control captured when core_phase is 0,
                                                          data written in phases 1 to 3
``pfc_valid``, ``ev_*``         clk_port     clk_core     captured when core_phase is 0
``out_ready``, ``paused``,      clk_port     clk_core     captured when core_phase is 0
``prefetch_level``
offer ``out_*`` (egress)        clk_core     clk_port     updated only at the edge ending phase 3
``pfc_request``                 clk_core     clk_port     level, sampled at every port edge
register strobe (csr)           clk_half     clk_core     one core cycle, qualified by core_phase
register read-back (csr)        clk_core     clk_half     steady while the read is pending
``core_reset_port``,            clk_core     clk_port,    first core release register, set for 4
``core_reset_half``                          clk_half     core cycles or more
``port_reset_core``             clk_port     clk_core     captured when core_phase is 0
=============================== ============ ============ ========================================

A core value that a clk_port register samples must be steady at the port edge, so a core unit
that answers a port handshake updates in the cycle with core_phase 3. Its register changes at the
same edge at which the port register takes the old value, which is a hold check against the
divided clock's later landing (see "Clock tree").

Units and pipeline
------------------

The port lists of the units are in the top level. The cell counts are the planning estimates,
which the synthesized block exceeds by about 1.7 times (see "Size").

================== ====== ========== ======================================================= ======
unit               copies clock      function                                                cells
================== ====== ========== ======================================================= ======
``clock_reset``    1      all        scan muxes, dividers, reset synchronizers and copies    100
``port_rx``        4      clk_port   input register, pause and PFC filtering, priority,      1,200
                                     channel enable, PFC parsing, counter events
``ingress_buffer`` 4      clk_core   spare FIFO, two 256x128 macros, tags, eight queues,     3,700
                                     watermarks, read port for the merge
``merge``          1      clk_core   32-queue pick with holdoff mask, 4:1 read select,       3,300
                                     segment packer, skid buffer, Interlaken TX register
``split``          1      clk_core   Interlaken RX register, channel decode, broadcast,      1,200
                                     calendar in and out
``egress_buffer``  4      clk_core   word assembly, write staging, one 256x256 macro, tags,  4,400
                                     eight queues, XOFF, offer register to port_tx
``port_tx``        4      clk_port   two-word prefetch, pause timers, PFC insertion and      1,800
                                     refresh, MAC TX register
``csr``            1      clk_half,  AXI4-Lite slave (clk_half), configuration and counters  6,200
                          clk_core   (clk_core)
================== ====== ========== ======================================================= ======

SRAMs, clock gates, clock muxes and reset synchronizers are only used through the wrappers
``sram_256x128``, ``sram_256x256``, ``clock_gate``, ``clock_mux`` and ``reset_sync``.

**Merge.** The pick is a round robin over 32 queues, masked by the calendar holdoff bits from the
split. It is a two-cycle loop (registered requests, then the grant), so there is at most one pick
every second cycle, and a burst of two words or more keeps the bus at one word a cycle. A port
stays out of the pick until its eligibility bits show the end of its last burst, so a queue is
never picked again before the last read of its burst has updated them. The ingress buffer spends
the cycle after its grant setting up the burst, reads one word a cycle from the second cycle, and
stops after an end tag, after 8 words, or when the queue has no further word.

Grants are given early and held. A port granted while another port's burst runs waits with
``hold`` set until that burst's last read (``ending``), and then reads without a gap. Two ports
therefore never return a word in the same cycle.

The read path runs the memory, the 4:1 select, the packer and the TX register at the pins in one
cycle, with no read register, which the layout has to confirm (see "Timing budgets at SS"). When
a burst ends in segment 0 the packer holds the other half word and starts the next burst in
segment 1 of the same cycle. ``hold`` takes effect one cycle after ``ilkn_tx_ready`` falls, and at
most two words are then in the read pipeline, so the skid queue holds two words plus the held
half word. The reads resume only when the skid queue is empty, so a cycle with
``ilkn_tx_ready`` low leaves a gap of about 2 cycles on the bus.

First-word latency
~~~~~~~~~~~~~~~~~~

The target is 14 core cycles from the core edge that coincides with the port edge at which
``port_rx`` captured the word, to the edge that loads it into the Interlaken TX register. The
implementation takes 9 uncontended, and the testbench saw at most 10.

=========== ===============================================================================
core edge   step
=========== ===============================================================================
0           ``port_rx`` input register captures the MAC word (port edge)
1           control bits of the word registered (core_phase 0)
2           SRAM write from the ``port_rx`` output register, queue count updated
3           ``queue_first`` registered
4           merge request vector registered
5           grant registered
6           burst set-up in the ingress buffer
7           read enabled
8           SRAM read of the head word
9           4:1 select and packer into the Interlaken TX register, word on the pins
=========== ===============================================================================

The eligibility rule is what makes this possible. A queue is eligible when it holds a stored
frame end or at least 8 words. When no queue of any port is eligible and unmasked, the merge may
pick a queue that holds a single word (``queue_first``), so an uncontended first word leaves at
once, however long the MAC waits before the frame's second word. The burst then ends when the
queue runs dry, and later words follow in further bursts. Under load some queue is always
eligible by the first rule, so single-word picks do not occur and every pick covers a whole small
frame or 8 words, which the pick rate of one per two cycles sustains.

Memories
--------

**Ingress.** Each port has two ``sram_256x128`` macros at one address, the first holding bits
127 to 0 of a word and the second bits 255 to 128, so the pair is one single-port memory of 256
words (8 KB). **Egress.** Each port has one ``sram_256x256`` of 256 words. All 12 macros are
clocked by clk_core and do one access a cycle.

**Tags.** The macros have no spare bits and no write mask, so each word has a 2-bit tag in a
flop array beside its macro.

=================== ===== =====================================================================
tag                 code  word
=================== ===== =====================================================================
``TAG_BODY``        0     full word inside a frame
``TAG_END``         1     full last word of a good frame (empty 0)
``TAG_END_ERROR``   2     full last word of a bad frame
``TAG_END_PARTIAL`` 3     last word with 1 to 31 empty bytes, byte 31 holds its status
=================== ===== =====================================================================

A partial end word always has byte 31 unused, so that byte carries the word's status.

========= =====================================================
bits      byte 31 of a ``TAG_END_PARTIAL`` word
========= =====================================================
7         error
6 to 5    0
4 to 0    empty (1 to 31)
========= =====================================================

Frames of one queue are contiguous and start on a word, so the word after an end tag is the next
frame's first word and needs no tag of its own.

**Regions.** Each memory holds up to eight circular regions, one for each priority, with base
and size from ``IN_REGION`` and ``EG_REGION``. Each region is a queue with a head and a tail
pointer. Its fill is the number of stored words not yet read.

**Ingress writes and the yield rule.** Writes arrive at most once every 4 core cycles (one word per
port cycle), and the merge reads at up to one word a cycle. Only the control bits of an arriving
word are staged. The data is written straight from the ``port_rx`` output register, which holds it
for the whole port cycle, in core phase 1, 2 or 3, whenever the merge is not reading that memory. A
word still unwritten at the end of phase 3 moves to a clock-gated spare FIFO of ``STAGE_DEPTH`` - 1
entries. The ingress buffer yields memory cycles to the oldest waiting word (bubbles in the burst,
which the merge tolerates) only in the last two cycles before the next arrival would find the spare
FIFO full. Two are needed because a sop inside an open frame first writes the aborted frame's
one-byte end word, which never takes a staging entry (at depth 1 it would overflow the staging).
Since writes come at most every fourth core cycle, the staging cannot overflow, and ingress has no
staging-overflow abort. The bus load stays within budget with these bubbles. At 50 Gb/s on all four
ports, 64-byte frames use 56% of the transmit bus cycles and 65-byte frames 69%, and a bubble in
every fourth cycle of a burst would raise these to 75% and 92%.

There is one tag lookup per memory, and each queue keeps the tags of its two oldest words, so a
burst never waits for a lookup.

**Egress writes.** The word assembly pairs consecutive segments of one channel into words. A
segment k of a frame is the low half of a word when k is even, and one pending half-word register
per port is enough because the partner sends whole words except at an eop. Inside a frame, writes
win the memory while the offer register and port transmit's prefetch hold 2 words between them.
With fewer a read goes ahead, and the arriving word waits in the staging. If the staging would
overflow, the frame is dropped whole and counted.

**Store-and-forward on egress.** A queue is readable only when it holds a stored end. Port
transmit then sends the frame without a gap at the MAC. With cut-through, a port whose regions
are smaller than a frame would start a 1,518-byte frame on its first 8-word burst and then wait
for each later burst of that channel. With eight channels interleaved on the bus that stretches
the frame to about 1.7 us instead of 0.24 us, starves the MAC in mid-frame, and holds back any PFC
frame that port transmit must send, far beyond the PFC headroom below. Store-and-forward removes
all three, at the cost of one region per channel at least as large as its largest frame (see
"Calendar levels and egress region size").

Full-rate runs on the egress memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We size the egress staging as a rate converter in the sense of Androutsopoulos, Brookes and
Clarke, "Protocol converter synthesis", IEE Proceedings - Computers and Digital Techniques, 2004,
Section 4: the buffering is the least storage that keeps producer and consumer at full rate
without overflow or underflow. Here the producer is the split at up to one word a cycle, the
consumer is the port at one word per 4 core cycles (a MAC that takes a word in every port cycle),
and both share one memory access a cycle. The storage is the write staging (``STAGE_DEPTH``
words) and the read side (offer register and prefetch), which can give the port 2 words without a
memory read.

Over any window of T core cycles the port needs T/4 reads, so at most 3T/4 writes fit, and the
words beyond that must sit in the staging or be covered by words already on the read side. The
read side is refilled only in a port cycle in which the MAC takes no word, because the offer and
the prefetch each move one word per port edge. The staging, by contrast, empties in any cycle
without a write pending. The allowance that is available again after every run is therefore the
staging alone. We state the limit per port over all its channels.

**Per-port limit on the partner.** In every window of T core cycles, at most 3T/4 + B words are
stored to one port, with B = ``STAGE_DEPTH``. A frame of k bytes stores ceil(k / 32) words.

The read-side words extend a run when the read side is full at its start. A 50 Gb/s MAC takes a
word in at most about three port cycles of four, because its bus carries 68 Gb/s. The table gives
the longest run at full bus rate that the implementation absorbs, the worst of the four start
phases, in three states of the port.

=========== ===== ============ ========= ============ ========= ============ =========
STAGE_DEPTH B     read side depleted     long frame being sent  port idle
----------- ----- ---------------------- ---------------------- ----------------------
(entries)   words word-aligned 65-byte   word-aligned 65-byte   word-aligned 65-byte
=========== ===== ============ ========= ============ ========= ============ =========
1           1     4 words      1 frame   8 words      1 frame   36 words     2 frames
2           2     8 words      1 frame   12 words     3 frames  44 words     4 frames
3           3     12 words     3 frames  16 words     3 frames  48 words     6 frames
=========== ===== ============ ========= ============ ========= ============ =========

Into an idle port the reader sets the limit, as long as the regions hold the run. We count cycles
from the one in which the run's first word is on the receive pins. The first frame to arrive can
be picked 5 cycles after its end word, which is cycle 6 for the shortest frame (2 words, since an
Ethernet frame has at least 60 bytes). A frame start waits while writes are pending and is forced
after 8 port cycles, so the first read comes in cycle 34 in the worst phase. The reader takes the
channels in turn, so the frame it starts can be a longer one of another channel. Its second word
is read one port cycle later. The offer and the prefetch then hold two words until the MAC starts
the frame, and from cycle 46 the reader takes a word in every port cycle if the MAC is always
ready. A word reaches the staging 2 cycles after the pins, and each read made while the run still
arrives leaves one word there until the run ends. The run is absorbed if its last word reaches the
staging before the reader's (B + 1)th read.

At depth 1 that is the second read, in cycle 38, which allows 36 words. From depth 2 the (B + 1)th
read comes in cycle 4B + 38 if the frame read first has at least B + 1 words, which allows
4B + 36 words (44 at depth 2 and 48 at depth 3). A shorter frame read first is no worse, as the
reader waits another 8 port cycles after it. Runs of a single frame size go further, because a
frame of B + 1 words or more then also delays the first read. At depth 2, for example, 3-word
frames fit up to 45 words and 2-word frames up to 68.

A run of back-to-back 65-byte frames stores 3 words every 2.5 cycles (1.2 words a cycle), since
each frame starts on a word. Every second frame then starts in segment 1 and completes two words in
its last cycle, and each such cycle leaves one more word in the staging. Into an idle port the
first read comes only after 13 frames, so the staging alone takes B such frames. That is 2B frames
for a run that starts in segment 1, and 2B + 1 for one that starts in segment 0.

Simulation sweeps confirmed the idle-port figures at each depth, in each start phase and start
segment, with runs of every frame length from 2 to 16 words and of 20, 24, 32, 48 and 64 words,
up to 120 words, runs whose first frame (2 to 8 words) differs from the rest (2 to 5 words), and
runs of 1 to 12 65-byte frames.

Two results follow. A BurstMax burst of 8 words at full bus rate meets the limit only from depth 2
(8 words in 8 cycles needs B of 2 or more). At depth 1 the partner must spread a burst to one port
over at least 10 cycles. The sequence of two 16-word runs separated by one word to another port
breaks the limit at every depth (32 words in 33 cycles against 24.75 + B), so the abort that it
causes is a partner fault and is counted, and a test sends it.

Flow control
------------

**Calendar XOFF from egress fill.** Each egress region sets its channel's XOFF bit when its fill
reaches ``EG_LEVELS.xoff`` and clears it below ``EG_LEVELS.xon``, whatever the cause (a received
pause, a slow MAC, or a partner faster than the port). XOFF is released while the region holds no
complete frame (no stored end word still unread). Such a region has nothing to send, and holding
the partner off would block the channel for good, so the partner goes on and the region may
overflow and drop the frame instead. The split sends the 32 bits in two pages on alternate
cycles.

**PFC from ingress fill.** For a lossless channel the ingress region raises ``pfc_request`` when
its fill reaches ``IN_LEVELS.high`` and drops it below ``IN_LEVELS.low``. Port transmit sends a
PFC frame with time ``PAUSE_TIME`` ahead of its next data frame when a class rises, repeats it
every ``REFRESH_TIME`` quanta while the class stays up, and sends one with time 0 when it falls.
One PFC frame carries every class that is due. Our quantum is 3 port cycles (11.29 ns), while the
partner counts 512 bit times (10.24 ns). A refresh that falls due during a data frame waits for its
end, so it is in time when ``REFRESH_TIME`` x 11.29 ns + 247 ns (one 1,518-byte frame ahead of
it) + 13 ns (the PFC frame) + the MAC's reaction + the link round trip is less than
``PAUSE_TIME`` x 10.24 ns. The reset values (0x7FFF and 0xFFFF, 370 us against 671 us) meet this
with room.

**Pause reaction.** A PFC frame received without error loads each enabled class's pause timer
with its time x 3 port cycles. ``paused`` rises at the clk_port edge after the one that samples the
PFC frame's last word and falls time x 3 port cycles later. While it is set, the egress buffer
starts no frame of that class. A frame that was already chosen (first word in the offer or the
prefetch) is sent whole, so at most one frame of a paused class starts after ``paused`` rises.

PFC headroom
~~~~~~~~~~~~

Once the fill of a lossless region reaches its high watermark, everything the link partner sends
on that priority until it stops must still fit. In line-rate byte times (0.16 ns at 50 Gb/s) the
interval is the sum of:

* our own reaction, ``pfc_request`` to the PFC frame's first word at the MAC, 3 port cycles
  (71 byte times),
* the data frame that port transmit or the MAC is sending, which the PFC frame must wait for,
  1,518 bytes plus FCS, preamble and gap (1,542),
* the PFC frame itself, 60 bytes plus FCS, preamble and gap (84),
* the link round trip, 6.25 bytes per ns.

The partner then completes the frame it has started, which stores up to 48 words for a 1,518-byte
frame. Memory is counted in words, and the densest traffic is a stream of 65-byte frames, which
store 3 words (96 bytes) for 85 byte times on the wire. A 1,518-byte frame stores 48 words for
1,538 byte times. To these we add the words already received but not yet counted in the fill
(the port_rx register and the staging, ``STAGE_DEPTH`` + 1). The table assumes that the MAC keeps
``macN_tx_ready`` high while our PFC frame waits. Every port cycle in which it is low then adds one
word, so a MAC that stalls must have a bound on it, added to the headroom.

======================= ============== ================ ============= ========== =============
largest frame           interval       stream before    frame in      not yet    headroom
                        (byte times)   the last frame   flight        counted    (words)
======================= ============== ================ ============= ========== =============
1,518 bytes, no link    1,697          60 (20 frames    48            3          111 (3.5 KB)
delay                                  of 65 bytes)
1,518 bytes, 100 ns     2,322          84               48            3          135 (4.2 KB)
round trip
9,018 bytes (jumbo)     9,197          327              282           3          612
======================= ============== ================ ============= ========== =============

Each 100 ns of round trip adds about 22 words. The figures are at depth 2 and change by one word
per depth step. A lossless region must hold its high watermark plus this headroom, and a region
of 4 KB (128 words) covers 1,518-byte frames only with no link delay at all. Jumbo frames need
more than the whole 256-word memory, so no priority carrying them can be lossless, and the egress
memory cannot store them either (see below).

Calendar levels and egress region size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The calendar round trip R is the number of core cycles from the first cycle a channel's XOFF bit
is driven at ``ilkn_tx_cal`` to the last segment of that channel that may still arrive at
``ilkn_rx``. Our own part adds 5 cycles (fill register to the calendar pin, page wait, and the
receive register and assembly). Under the per-port limit the channel can still store
ceil(3 (R + 5) / 4) + B words in that time, which is the headroom ``H`` above the XOFF level.

Store-and-forward needs room for the largest frame of the channel, F words. A frame longer than
the XOFF level cannot block the channel, because XOFF is released while the region holds no
complete frame. The partner then completes the frame, and XOFF sets again once it is counted as
a whole frame. The egress buffer counts a frame up to four core cycles after its end word is
stored, and under the per-port limit the partner may store up to three more words in that time,
so the fill stays below the larger of the XOFF level and F + 3, plus H. A smaller region may
overflow and drop the frame. The three words rest on the per-port limit; the flow-control model
checks the same term at one word a port cycle of delay ("Model checking of flow control and the
merge pipeline", finding 11).

* ``EG_REGION`` size >= max(``EG_LEVELS.xoff``, F + 3) + H, so no frame is dropped
* ``EG_LEVELS.xon`` >= ceil((R + 5) / 4), so the port does not run dry during the round trip
  after XON, and below ``EG_LEVELS.xoff`` by 8 words or more to limit calendar traffic

=========== ============ ========================= ============================================
R (cycles)  H at depth 2 region for 1,518-byte     largest frame carried (one region of 256
                         frames (F = 48)           words on the port)
=========== ============ ========================= ============================================
32          30           81                        223 words (7,136 bytes)
64          54           105                       199 words (6,368 bytes)
128         102          153                       151 words (4,832 bytes)
=========== ============ ========================= ============================================

H changes by one word per depth step. The round trip is to be stated by chip integration. The
reset configuration (eight regions of 32 words, XOFF at 16) is meant for short frames. A longer
frame on such a channel can overflow its region and is then dropped and counted, so software
programs the regions before traffic with longer frames starts.

Lossless configuration
~~~~~~~~~~~~~~~~~~~~~~

The following configuration fits one port with 1,518-byte frames, priority 3 lossless and
priority 0 lossy, the other six channels disabled. Regions of a port must not overlap even when
their channels are disabled, so the six disabled channels keep one-word regions at words 250 to
255 in both memories. It is repeated for every port.

========= ========== ============= =============== ========== ============= ===============
channel   lossless   IN_REGION     IN_LEVELS       EG_REGION  EG_LEVELS     covers
                     base, size    high, low       base, size xoff, xon
========= ========== ============= =============== ========== ============= ===============
8N + 3    1          0, 192        32, 16          0, 128     64, 32        round trip up to
                                                                            218 ns, R up to 77
8N + 0    0          192, 58       (not used)      128, 122   56, 32        R up to 80
========= ========== ============= =============== ========== ============= ===============

The lossless region has 160 words above its watermark, against 111 + 22 per 100 ns of round trip.
More lossy priorities can share the space of priority 0, each with its own egress region of F + 3
+ H words. Lossy ingress regions drop by aborting the frame when they fill.

Aborted frames
--------------

**Ingress.** A frame is aborted on a region overflow, a reset of the port domain (``writer_reset``),
or a sop while the frame is open. Port receive passes on the sop of a frame that it drops as well,
marked as a cut, so that it ends the open frame in the same way, and the ingress buffer then
discards it without a count. The last stored word that is still unread is retagged
``TAG_END_ERROR``. If that word was already read in cut-through, a one-byte end word is written
instead (``TAG_END_PARTIAL``, error 1, empty 31). A slot for it always exists, because the frame's
newest word can only have been read when the queue is empty, and it is written ahead of the waiting
word (see "Memories"). One discard bit per port then drops input up to the next sop. ``ev_drop``
counts the abort in ``RX_DROPS``.

**Egress.** A frame is dropped on a full region, a staging overflow, a sop on a channel whose
frame is open, or a segment of another channel while a half word is pending. Nothing of it has
been read (store-and-forward), so the tail moves back to the frame's first word and the frame
disappears whole. One discard bit per channel (8 per port) drops that channel's segments up to its
next sop, which also covers a disabled channel. ``EG_DROPS`` counts each dropped frame.

Resets
------

Each domain has a reset pin, synchronized by a ``reset_sync`` in its own domain (two flops with
asynchronous assertion), and ``clock_reset`` registers the synchronizer output twice more in that
domain before any logic uses it. Every other flop resets synchronously, so that it can be a scan
flop. The two registers make assertion synchronous as well. Without them an asynchronous
assertion reaches different flops of a running domain on different sides of a clock edge, and a
register strobe could load 1 while its data loads 0, writing a wrong value into a live region or
channel entry. Zero-delay simulation and static timing both miss this. With the registers the
reset reaches every flop of the domain on the same edge, as a timed path, 2 to 3 cycles after the
pin falls, and the domain leaves reset 4 of its own cycles after the pin rises.

The core reset is copied into clk_port (``core_reset_port``, to port_rx and port_tx) and into
clk_half (``core_reset_half``, to the csr), and the port reset into clk_core
(``port_reset_core``, to both buffers). The core copies are the first of the two core release
registers, one core cycle ahead of ``core_reset``, and the core domain stays in reset for at least
4 core cycles, so that every clk_port and clk_half register sees even the shortest pulse on
``rst_core_n`` at an edge. ``port_reset_core`` is a core register loaded when core_phase is 0.

=============== ========================================= =============================================
reset alone     frames in flight                          other domains
=============== ========================================= =============================================
core            Every stored frame is lost, and           Port receive drops the frame in progress and
                configuration and counters return to      resumes at the first sop after release. Port
                reset values. A burst on ``ilkn_tx``      transmit ends a frame in progress with one
                stops without eop, and ``ilkn_rx`` is     word (eop, empty 31, error) and sends nothing
                ignored. The calendar shows XON.          more until release. The csr holds
                                                          ``s_axi_awready``, ``s_axi_wready`` and
                                                          ``s_axi_arready`` low.
port            The open ingress frame of each port is    Stored frames stay and are sent after
                aborted. The frame that has started on    release. Pause timers end. A class whose
                the MAC bus stops without eop, and the    ``pfc_request`` is still up counts as newly
                egress buffer drops its remaining words.  raised, so a PFC frame goes out before the
                A frame handed to port transmit but not   first data frame.
                yet started keeps its room and is read
                again from its start after release.
half            None.                                     The AXI slave returns to idle. A write whose
                                                          handshake completed before the reset
                                                          reached the domain is applied, and gets no
                                                          response.
=============== ========================================= =============================================

**A waiting frame at a port reset.** One case is still lost. If the MAC holds ``macN_tx_ready`` low
from the cycle the frame's first word is loaded into the MAC TX register until the port reset takes
effect, that frame is dropped.

**The csr during a core reset.** The configuration registers live in the core domain and ignore
strobes while it is in reset. If the AXI slave accepted a write then, it would answer OKAY and
the write would be lost. So ``core_reset_half`` holds the three ready outputs low for the whole
core reset. It is released at the first clk_half edge after the core domain leaves reset, so
the first accepted write after a core reset lands on registers that are already running.

**Power-on.** All three pins must be low together for at least 32 core cycles. The dividers are
cleared then, so the divided clocks stand still. The divider clear is released through a
``reset_sync`` on clk_core, and it presets the release registers of the half and port domains,
so those domains stay in reset until their clocks have run and reset their flops. The pins may
therefore be released in any order.

Floorplan
---------

The outline is a 2:1 rectangle with the long edges north and south, holding the synthesized cell
area and the 22,408 um2 of macros at 48% utilization, and is fixed at RTL freeze.

RTL freeze. The RTL is frozen at commit 1769c6e (``STAGE_DEPTH`` 2). Its scan netlist, as the
floorplan stage measures it after the scan flops are swapped in, holds 16,265.2 um2 of cells.
With the 22,407.8 um2 of macros at 48% utilization that gives an outline of 401.760 x 200.880 um
(80,705.5 um2), which the floorplan now uses as a fixed die size. Later RTL changes need a reason
from a report, a review finding or a failing test. The macro positions below scale with the
outline; the figures in the text that follows were first laid out for the planned 375 x 187 um.

================== ============== =========== ===================================================
macro              size (um)      count       placement
================== ============== =========== ===================================================
fakeram_256x128    16.72 x 84.0   8           ingress pairs flush with the south edge, two pairs
                                              at each end (ports 0 and 1 west, 2 and 3 east)
fakeram7_256x256   33.25 x 84.0   4           flush with the north edge, at the east side of each
                                              port's quarter of the width
================== ============== =========== ===================================================

All macro pins lie on M4 along one long side (west in R0). In each ingress pair the first macro is
mirrored (MY, pins east) and the second is not (R0, pins west), so both face a shared channel of
at least 15 um, and a pair is 48.4 um wide. Each group of two pairs spans about 100 um, leaving
the centre 175 um of the south edge to the merge, the split and the Interlaken registers. The
egress macros are in R0 with pins west, facing their port's port_rx, port_tx and egress logic.
The read path runs about 170 um from the farthest pair to the 4:1 select, and the long
north-south hauls are write paths (port_rx to ingress staging, split broadcast to egress), which
take a register more easily. Where an egress macro stands above an ingress pair (E0, E3 and part
of E2) the gap between them (the height less 2 x 84 um) is kept as a routing channel.

====== ============================================================== ==========================
edge   pins                                                           layers and pitch
====== ============================================================== ==========================
north  4 x 531 MAC pins, each port in the west 65 um of its quarter   M5 and M7 interleaved,
       of the width, up to the keep-out of its egress macro, receive  0.123 um apart on average
       pins west of transmit pins; ``clk_port_out`` among MAC2's
       receive pins
south  600 Interlaken pins across the centre third (134 to 268 um),   M5 and M7 interleaved,
       transmit west of receive                                       0.22 um apart
west   112 AXI pins with ``clk_core`` among them at the middle of the M4, 0.672 or 0.768 um
       edge, then 39 scan clock, reset, test, scan and                apart
       ``clk_half_out`` pins above them, over the west ingress pairs
====== ============================================================== ==========================

The pins are on every second track of their layer, clear of the supply straps and the M7 bands.
The MAC ports use less than their quarter because the egress macros' keep-outs take the rest of
the north edge. The position of each group is listed in "Integration of ilkn_bridge" (Pins and
sides).

**M7 reservation.** One third of the M7 tracks is left to the top level for SerDes lanes
crossing the block north to south. It is reserved as routing blockages in evenly spaced vertical
stripes over the whole width, one third of each period, with no pin, strap or signal in them.
Their positions are written to the floorplan report.

**Power grid.** Follow-pins on M1 and M2, straps on M5 and M6, and M7 straps between the
reserved stripes, which are also the block's supply pins. M5 straps cross the macros and connect
to their M4 supply pins. Static IR drop is checked with the workload's activity plus 4 mW for
each 256x128 macro and 6 mW for each 256x256 macro (56 mW of macro power in all), against the
block's share of the limit (see "Integration of ilkn_bridge").

**Clock tree.** ``clk_core`` enters at the middle of the west edge and runs on an M6 trunk with a
non-default rule to the clock hub at the die centre, which holds the scan muxes, the dividers and
the roots of the three domain trees. The macro clock pins join the core tree. A full delay matched
to the divider on the core branch would break the core insertion limit, so the divided trees,
which have far fewer sinks, were planned shallower, landing 0 to 40 ps after the core sinks.

================================================ ========= ===================================
target (SS and FF)                               limit     plan
================================================ ========= ===================================
clk_core insertion                               350 ps    trunk, hub, balanced tree
clk_half, clk_port insertion, and to the         420 ps    divider plus a shallower tree
``clk_port_out`` pin
skew per clock                                   80 ps     tree builder bound
divided sinks against the core sinks they        80 ps     0 to 40 ps later
exchange data with
================================================ ========= ===================================

The library has no mux cell, and synthesis forms each clock mux as a hazard-free OA222, in which
the clock passes two series stacks (60 ps on the core mux and 42 ps on the port mux at SS in
run19). The select is static, so the clock tree stage puts an AO22 of the same function in each
one's place (44 and 33 ps in run20). Even so, the divider flop, its inverter and the port mux
cost about 100 ps at SS before the first buffer of the clk_port tree, and that tree spans the
whole width of the die, so it cannot be made shallow enough. The flow therefore adds a small
delay at the core root and one stage on the leaf nets of the core registers that exchange data
with the divided domains, within the insertion limit.
The leaf stages are added net by net, so that leaves that start early climb furthest. This
departs from the plan of no matched delay. A leaf net can hold an early crossing register beside
a later one, so the stage alone leaves some registers early. The first ECO round therefore
takes a stage off each leaf net that passed the core insertion limit, and then gives every core
register or SRAM that still lands more than 76 ps before its divided partner a stage on its own
clock pin, shared only with the other early registers of its leaf net. A register's partners are
every register that it exchanges data with across the boundary, each capturing register with its
whole fan-in cone, not the other end of its worst path alone, since a register that fans out to a
whole bus (an egress valid bit into 256 MAC data bits) is then paired with every bit. A stage moves a net by 15 to 20 ps, more than the window
between the two targets on many leaf nets, so the round then resizes the driver of each leaf net
of crossing registers that lies outside its window, kept 12 ps inside both targets, and takes a
stage off one that stays late with the fastest driver. In run21 the core insertion is 340.4 ps
and the clk_port landing +69.2 ps at SS over every pair. With the OA222 muxes, run19 landed
clk_port sinks up to +90.3 ps after their core partners, past the 80 ps target ("Integration of
ilkn_bridge", "Clocks").

Two more delays keep hold repair small. Buffers at the ``clk_port_out`` pin hold it back towards
the mean clk_port sink, since the MAC inputs are timed from that pin and would otherwise each need
a chain of hold buffers. Hold is timed at FF, where the pin's buffers are faster against the tree
than at SS, so the clock tree stage and the first ECO round aim the pin 20 ps after the mean sink
at SS, within the divided insertion limit less 10 ps, which binds. The clock tree stage sets the
pin on placement parasitics, which read the clk_port sinks later than the routed extraction, so
in run21 the pin arrives 31.5 ps after the mean sink at SS and 6.6 ps before it at FF. In shift, the half and port muxes pass scan_clk
straight on, without the core mux, divider and inverter ahead of them in functional mode. Buffers
on their scan_clk inputs make up that delay, so that the clk_port sinks land against the core
sinks in shift as they do in functional mode (+83 ps against +82 ps at the clock tree stage of
run4), and a crossing is padded for the same direction in both modes.

Spare cells
-----------

A logic fix found after the base layers are made should need new metal masks only, so the
placement stage puts groups of unused cells across the core. Each group holds the cells that the
fixes we expect in this logic would take: a term added to a valid or enable, a mux leg, a counter
or register bit, a compare.

=============== ======= ===============================================================
cell            count   use
=============== ======= ===============================================================
NAND2x1         2       a gate in a valid or enable term
NOR2x1          2       a gate in a valid or enable term
AOI22x1         1       a two-term enable, or a mux leg with an inverted output
AO22x1          1       the 2:1 mux leg (the library has no mux cell), select from an
                        inverter
INVx1           2       polarity, and the mux select
XOR2x1          1       a counter bit or a compare
BUFx2           1       a new wire that is long
DFFASRHQNx1     2       a counter or register bit
TIEHIx1         1       ties of the group
TIELOx1         1       ties of the group
=============== ======= ===============================================================

All are LVT cells that the flow may use. The flops are the library's only flops with an
asynchronous reset, so a fix can take either kind of reset. Every input is tied to the group's
TIEHI or TIELO cell, so that no input floats and a fix cuts only one short tie wire. The inputs
are split over both tie cells (NAND2, AOI22 and XOR2 high, the rest low) so that neither drives
all 29 pins. The spare flops have clock, data and RESETN tied low and SETN high, so each one is
held in reset with a known state and shows no X in four-state simulation. A fix that uses a spare
flop must move its RESETN to the high tie or to a reset net. Outputs are open. Spare flops are
outside the scan chains, so logic fixed with them is not covered by scan.

Every core point should lie within about 30 um of a group, so that a fix's new wires stay short
against the core period. A grid of 11 x 5 points over the core, each moved to the nearest row
position, gives at most 27.1 um. That leaves about 3 um for the legalizer, which moves a group's
cells a little. Where a point falls on a macro or its halo, the nearest row point outside serves.
The merge, the register block, egress and port transmit get 18 more groups where their registers
are densest (6 for egress, 5 for the register block, 4 for port transmit and 3 for the merge),
since most fixes will land there. That makes 73 groups of 14 cells, 1,022 cells in all, about 1%
of the placed cells.

Spare instances and their tie nets are named ``spare_NN_*``, with NN the group. The gates, the tie
cells and the tie nets are held against repair, so that no repair step resizes or buffers them.
The flops are left free, since the tree builder stops on a held flop, but nothing reaches them:
their pins hang on held tie nets and their outputs are open.

Timing budgets at SS
--------------------

The core period is 941 ps, with 28 ps of setup uncertainty and 5% OCV. The SRAM figures rest on a
typical-only view with a 10% derate and are estimates. The merge read now also runs through the
packer into the TX register at the pins (see "Units and pipeline"), which its slack must cover.

=================== ===========================================================  ========  =======
path                contributions (ps)                                           total     slack
=================== ===========================================================  ========  =======
merge read          SRAM clock to output 240, wire 170 um 90, 4:1 select 45,      538       403
                    setup 20, uncertainty 28, clock OCV 35, skew 80
ingress write       port_rx clock to output 50, classification 250, wire 120 um   458       483
                    70, setup 20, uncertainty 28, divided landing 40
egress broadcast    split clock to output 50, fan-out over 300 um 180, setup     358       583
                    20, uncertainty 28, skew 80
Interlaken output   941 - 380 (budget) - 28 = 533 for clock insertion, clock to   533       n/a
                    output and wire to the pin
=================== ===========================================================  ========  =======

With up to 350 ps of insertion and about 18 ps of OCV on it, an Interlaken output keeps about
165 ps for the register and its wire, so the TX and RX registers are placed at their pins. If the
Interlaken input budget is counted from the clock at its pin, each of the 301 inputs sees a hold
requirement about as large as the clock insertion at its register, which delay cells fix. The
cost (possibly over 1,000 cells) is to be confirmed after the first clock tree. The MAC ports
(1,880 ps of 3,765 ps against ``clk_port_out`` at the pin) and the AXI port (1,030 ps of 1,882 ps)
have ample room.

Size
----

``STAGE_DEPTH`` is the number of write staging entries per port and direction, a top-level
parameter from 1 to 3. It stays at 2. Depth 1 comes nearest to the size of about 50,000 cells in
the requirements, but gives B = 1, so a single BurstMax burst (8 words) at full bus rate to a port
whose read side is depleted overflows. Depth 2 is the smallest depth that absorbs one BurstMax
burst from any state (see "Full-rate runs on the egress memory"). The depth does not cost line
rate. Both directions carry the line rate of all four ports at every depth. With all four MACs
presenting a word in every port cycle of long frames, which is more than line rate, the Interlaken
transmit bus still carries one word a core cycle at depth 3, but about 0.95 at depth 2 and about 0.8
at depth 1. There the writes of arriving words leave bubbles in the bursts, and lossy regions may
then abort frames.
Idle cycles between frames on a MAC transmit bus are free.

============= ======================= =============================== ==================
STAGE_DEPTH   synthesized cells       placed cells                    workload line rate
============= ======================= =============================== ==================
1             91,683                  not measured                    99.96 to 100.00%
2             97,832, area cut 92,752 about 100,800 after placement   99.96 to 100.00%
3             102,410                 not measured                    99.96 to 100.00%
============= ======================= =============================== ==================

The synthesized counts are of commit 928ab34, and the area cut was measured at depth 2 only
(see the run records "Synthesis at each staging depth" and "First full synthesis and the area
cut"). The netlist of the area cut with the RTL mends (93,245 cells) was placed at 104,475 cells
with scan, port buffers, spare cells and tie cells (104,317 without the 146 tie cells), and routed
at 113,125 cells in run21, 8,549 of them hold cells and 1,022 spare cells (runs/run21.rst gives
what each step adds). The first route, on the older 122,264-cell netlist, grew to 152,600 cells.

The planned size is corrected. The block is about 93,000 synthesized cells, against the 55,000
planned, and the requirements' figure of about 50,000 is not met. The library has only
inverted-output flip-flops and none with an enable, so every register bit with an enable costs a
flop, an inverter and either a mux or a share of a clock gate. The block holds about 24,500
register bits: 2,636 of configuration, 4,096 of tags, and the staging, prefetch, skid and pin
registers.

Verification
------------

The testbench is self-checking against a reference model written from this document and from
"Interface of ilkn_bridge". Its runs are selected by plusargs.

============== ====================================================================================
run            checks
============== ====================================================================================
workload       all four ports at 50 Gb/s with 64-byte frames both ways, line rate over 1,000 frames
               of each output, activity for power, at each ``STAGE_DEPTH``
mixed          mixed sizes including 60, 64, 65 and 1,518 bytes, errored frames ending on full and
               partial words, both ways, 1,518-byte frames interleaved on eight channels of one
               port, and a gap inside a frame on a MAC transmit bus is an error
egress_run     full-rate runs to one port, MAC always ready: at the read-side-depleted limit of
               the table above and one 64-byte frame beyond (counted drop), shorter runs into an idle port
               (16 words at depth 2, not the idle-port limit), runs separated by single words,
               65-byte frames
pfc            lossless configuration above, worst frame alignment (1,518-byte frame leaving as the
               watermark is crossed, partner frame just started), 65-byte streams, refresh and XON,
               no loss, and counted drops with an undersized region
calendar       received calendar XOFF held past the pause time, oversubscribed unpaused channel,
               ``macN_tx_ready`` held low, XOFF and XON levels with the partner model's round trip,
               XOFF released while a frame longer than the XOFF level is incomplete, partner XOFF
               of a channel whose bursts are granted behind other ports' bursts at every release
               phase, with and without ``ilkn_tx_ready`` low, every burst start held to the
               interface's hold-off bound
overflow       region overflow both ways, egress staging overflow, sop inside a frame, one-byte end
               word after a cut-through read, a frame cut by the sop of a frame to a disabled
               channel, a pause frame or a PFC frame
config         register access, strobes, SLVERR, region changes on a disabled empty channel
reset_core     core reset alone in mid-traffic, forwarded clocks keep running, AXI ready low,
               access in the first cycle after release, core resets of 3 to 40 cycles while every
               MAC holds ready low, pulses of up to two core cycles from every core_phase with the
               end words, the first sop and a waiting write checked
reset_half     half reset alone in mid-traffic and mid-write, access in the first cycle after
               release, a write or read whose valid falls with the reset before its handshake
reset_port     port reset alone in mid-frame both ways, a frame handed to port transmit but not
               started, PFC state after release, access in the first cycle after release
latency        uncontended first word within 14 cycles, with and without MAC idle cycles
============== ====================================================================================

Two Murphi models, ``flow_control`` and ``merge_pipeline``, check the flow-control protocol and
the merge pipeline at small sizes (see "Model checking of flow control and the merge pipeline").
