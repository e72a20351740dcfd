Interface of ilkn_bridge
========================

The bridge carries Ethernet frames from four MAC receive buses to one Interlaken transmit bus, and
from one Interlaken receive bus to four MAC transmit buses. Everything that can be seen at the pins
and registers is given here: signal timing, frame handling, flow control, the register map, and
what each reset does. Where two requests can meet on one address or resource, the outcome is
stated, or the order is stated to be free.

Frames on the MAC buses carry no preamble and no FCS. A frame is a sequence of bytes numbered from
0. Byte 0 is the first byte of the destination address, and bytes 12 and 13 hold the EtherType or
the VLAN TPID in network order (byte 12 is the high byte).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - description
   * - ``clk_core``
     - in
     - 1.0625 GHz core clock (period 941.176 ps)
   * - ``clk_half_out``
     - out
     - ``clk_core`` divided by 2 (531.25 MHz). The AXI master is clocked by it.
   * - ``clk_port_out``
     - out
     - ``clk_core`` divided by 4 (265.625 MHz). The four MACs are clocked by it.
   * - ``scan_clk``
     - in
     - scan shift clock, 200 MHz at most, used only while ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - core domain reset, active low, asynchronous assertion
   * - ``rst_half_n``
     - in
     - register (clk_half) domain reset, active low, asynchronous assertion
   * - ``rst_port_n``
     - in
     - MAC (clk_port) domain reset of all four ports, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 0 in operation. 1 selects ``scan_clk`` for every domain. Static.
   * - ``scan_en``
     - in
     - 0 in operation, 1 during scan shift
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 scan chains

A rising edge of ``clk_port_out`` always coincides with a rising edge of ``clk_half_out``, and both
with a rising edge of ``clk_core``. The dividers are cleared only while all three reset pins are
low together, so the forwarded clocks keep running through a reset of any one domain. After
power-on all three reset pins must be low together for at least 32 cycles of ``clk_core`` while
``clk_core`` runs. The divided clocks stand still during that time, and the pins may then be
released in any order.

Each reset pin is synchronized in its own domain. A low pulse of any width on a reset pin is a
reset of its domain, with every effect listed under "Resets" below. The domain enters reset at the
third rising edge of its own clock after the pin falls, 2 to 3 cycles later, and takes transfers as
usual at the two edges before it. A word taken then is lost if the reset clears the frame or buffer
that it went into, and an AXI write whose handshake has completed is applied, even where the reset
cuts off its response. From the edge at which the domain enters reset it accepts no transfer until
it leaves reset, at the fourth edge of its own clock after the pin rises. The core domain stays in
reset for at least 4 cycles of ``clk_core``, so after a short pulse on ``rst_core_n`` it leaves
reset at the sixth ``clk_core`` edge after the pin fell if that is later.

MAC receive buses
-----------------

There are four ports, N = 0 to 3, each sampled on the rising edge of ``clk_port_out``.

.. list-table::
   :header-rows: 1

   * - pin
     - width
     - description
   * - ``macN_rx_data``
     - 256
     - 32 bytes, byte k of the word in bits 8k+7 to 8k
   * - ``macN_rx_valid``
     - 1
     - the word is valid in this cycle
   * - ``macN_rx_sop``
     - 1
     - first word of a frame
   * - ``macN_rx_eop``
     - 1
     - last word of a frame
   * - ``macN_rx_empty``
     - 5
     - number of unused bytes at the top of an eop word (0 to 31); ignored on other words
   * - ``macN_rx_error``
     - 1
     - the frame is bad; valid on the eop word

The receive bus cannot be stalled. Words of one frame need not be in consecutive cycles. A frame
may be a single word with both sop and eop.

Receive handling of one frame, decided on its first word:

* EtherType 0x8808 with opcode 0x0001 (bytes 14 and 15) is a pause frame. It is dropped and
  counted in ``RX_PAUSE``. It has no other effect.
* EtherType 0x8808 with opcode 0x0101 is a PFC frame. It is dropped and counted in ``RX_PFC``. If
  it ends without error, it pauses the classes of this port's transmit bus that its class-enable
  vector (byte 17, bit k for class k) names, for the time in its field for that class (bytes
  18+2k and 19+2k, high byte first), in quanta. A quantum is 3 cycles of ``clk_port_out`` (512 bit
  times at 50 Gb/s is 2.72 cycles, rounded up). A time of 0 ends the pause of that class.
* A frame with TPID 0x8100 in bytes 12 and 13 has the priority in bits 7 to 5 of byte 14 (PCP).
  Any other frame has the port's default priority (``PORT_CTRL``).
* The frame goes to Interlaken channel 8N + priority. If that channel is disabled
  (``CHAN_CTRL.enable`` = 0) the frame is dropped and counted in ``RX_DROPS``. Otherwise it is
  passed to the ingress buffer and counted in ``RX_FRAMES``. A frame that the ingress buffer then
  drops or aborts is counted in ``RX_DROPS`` as well.

A frame shorter than 16 bytes is treated as untagged and not a control frame. A word with
``rx_valid`` but without sop, outside a frame, is discarded. A sop inside a frame ends the open
frame as an errored frame (see "Aborted frames") and starts a new one.

Interlaken transmit bus
-----------------------

All signals are on the rising edge of ``clk_core``. The bus has two segments of 16 bytes. Segment
0 is ``ilkn_tx_data[127:0]`` and comes first, segment 1 is ``ilkn_tx_data[255:128]``. Within a
segment byte k is in bits 8k+7 to 8k.

.. list-table::
   :header-rows: 1

   * - pin
     - width
     - description, segment s in the bits given
   * - ``ilkn_tx_data``
     - 256
     - segment s in bits 128s+127 to 128s
   * - ``ilkn_tx_valid``
     - 2
     - bit s: segment s carries data
   * - ``ilkn_tx_sop``
     - 2
     - bit s: segment s is the first of a frame
   * - ``ilkn_tx_eop``
     - 2
     - bit s: segment s is the last of a frame
   * - ``ilkn_tx_mty``
     - 8
     - bits 4s+3 to 4s: unused bytes at the top of an eop segment (0 to 15), else 0
   * - ``ilkn_tx_err``
     - 2
     - bit s: the frame ending in segment s is bad (only with eop)
   * - ``ilkn_tx_chan``
     - 10
     - bits 5s+4 to 5s: channel of segment s
   * - ``ilkn_tx_ready``
     - 1
     - the core takes the segments in this cycle
   * - ``ilkn_tx_cal``, ``ilkn_tx_cal_page``
     - 16, 1
     - XOFF calendar towards the link partner (see "Flow control")

Segments transfer in a cycle in which ``ilkn_tx_ready`` is 1. While it is 0, every transmit output
but the calendar holds its value. ``ilkn_tx_valid`` is 00, 01 or 11, never 10.

A frame from MAC port N with priority p leaves on channel 8N + p, with the same bytes in the same
order, in segments of 16 bytes except for its last, which carries the eop and its mty. A frame
received with ``rx_error`` leaves with ``err`` = 1 on its eop segment. The frames of one channel
leave in the order in which they were received. Frames of different channels interleave in
bursts, and a burst holds one channel's segments for at most 8 words (256 bytes). A burst ends at
a frame's eop, after 8 words, or when the channel's queue has no further word stored. Every burst
but one that ends at an eop holds a whole number of words (an even number of segments), and a
new frame always starts with a whole word. When a burst ends in segment 0, the next burst may
start in segment 1 of the same cycle. The order in which channels are served is free, except as
"Flow control" states.

An uncontended frame's first word, with its channel enabled and ``ilkn_tx_ready`` high, appears
on the bus at most 14 cycles of ``clk_core`` after the ``clk_core`` edge that coincides with the
``clk_port_out`` edge at which the word was sampled, however long the MAC waits before its second
word. For a first word that starts in segment 1, the count ends at the cycle that carries its
second half.

Interlaken receive bus
----------------------

Sampled on the rising edge of ``clk_core``, with the same segment layout as the transmit bus:
``ilkn_rx_data``, ``ilkn_rx_valid``, ``ilkn_rx_sop``, ``ilkn_rx_eop``, ``ilkn_rx_mty``,
``ilkn_rx_err`` and ``ilkn_rx_chan``, plus the calendar inputs ``ilkn_rx_cal``,
``ilkn_rx_cal_page`` and ``ilkn_rx_cal_valid``. The receive bus cannot be stalled.

The link partner keeps these rules, which are the transmit bus's rules above:

* ``ilkn_rx_valid`` is never 10.
* A frame starts in a segment with sop and ends in one with eop; every segment before its eop
  is full (mty counts only on eop).
* A channel's segments are sent in pairs that form whole words, from each sop on, so a burst of a
  channel holds an even number of segments unless it ends with an eop.
* Each port (channels 8N to 8N + 7) is shaped to its MAC's line rate, as "Egress rate" below
  states.

A segment on channel c goes to port c / 8 with priority c mod 8. If channel c is disabled the
frame is dropped and counted in ``EG_DROPS`` of that port. A segment that breaks the rules is
handled as follows: a segment without sop on a channel with no open frame is discarded; a sop on a
channel with an open frame drops the open frame (counted in ``EG_DROPS``) and starts the new one;
a segment of another channel of the same port while a channel holds half a word drops the frame of
the half word (counted in ``EG_DROPS``).

Egress rate
-----------

A frame is sent to its MAC only when it is stored whole, so the MAC never waits in the middle of
a frame. A port drains one word every 4 cycles of ``clk_core`` while it sends. The egress buffer
absorbs, per port, at most 3 stored words per 4 core cycles on average, plus a burst allowance B of
words beyond that average over any window, with B given in the specification for the
``STAGE_DEPTH`` that is built. Traffic beyond that is an overload: the frame whose word does not
fit is dropped and counted in ``EG_DROPS``. A frame of k bytes occupies ceil(k / 32) words.

MAC transmit buses
------------------

On the rising edge of ``clk_port_out``, with the same meaning as the receive buses:
``macN_tx_data``, ``macN_tx_valid``, ``macN_tx_sop``, ``macN_tx_eop``, ``macN_tx_empty`` and
``macN_tx_error``, with ``macN_tx_ready`` from the MAC. A word transfers in a cycle where both
valid and ready are 1. While ready is 0 the outputs hold their value.

A frame received on channel 8N + p is sent on port N with the same bytes, and with
``tx_error`` = 1 on its eop word if it was received with ``err`` = 1. The frames of one channel
keep their order. Between channels of a port the order is free, except that a paused class does
not start a frame. Once started, a frame is sent without a gap on the block's side (valid stays 1
until eop).

A PFC frame that the bridge sends is 60 bytes, two words, and goes out between data frames:
destination 01-80-C2-00-00-01, source from ``MAC_ADDR_HI`` and ``MAC_ADDR_LO``, EtherType 0x8808,
opcode 0x0101, class-enable vector in byte 17 (byte 16 is 0), eight times in bytes 18 to 33, and
zeros to byte 59. The second word has empty = 4. It is counted in ``TX_PFC``, and data frames in
``TX_FRAMES``.

Flow control
------------

The fill of a region is the number of words stored in it and not yet read out. On the way out,
the words of a frame stay in the fill until its first word is presented on ``macN_tx``. Port
transmit holds up to 4 words of a port outside the fill (the offer register, the two-word prefetch
and the MAC register).

**Calendar to the link partner.** For each channel c, the egress fill of its region sets XOFF when
it reaches ``EG_LEVELS.xoff`` and clears it when it falls below ``EG_LEVELS.xon``, whatever the
cause. XOFF is also cleared while the region holds no whole frame, because a frame that is not
complete can never be sent, and holding the partner off would then hold the channel for good. The
region may then overflow, and the frame is dropped as below. ``ilkn_tx_cal_page`` alternates every
``clk_core`` cycle. With page 0, ``ilkn_tx_cal[k]`` is the XOFF bit of channel k; with page 1, of
channel 16 + k. 1 means stop.

**Calendar from the link partner.** In a cycle with ``ilkn_rx_cal_valid`` = 1, ``ilkn_rx_cal``
gives the XOFF bits of channels 0 to 15 (page 0) or 16 to 31 (page 1). They hold until the next
valid update of that page, and are 0 after a core reset. While a channel's bit is 1, no new burst
of that channel starts on the transmit bus, and a burst already started is completed. The merge
grants bursts early and holds the grants, so a burst of the channel can still appear on the bus up
to 24, 21 and 19 cycles of ``clk_core`` after the edge that samples the bit at ``STAGE_DEPTH`` 1, 2
and 3. It can appear one cycle later where its first word is the end of its frame and holds at most
16 bytes. At ``STAGE_DEPTH`` 1 and 2, up to 3 cycles more apply where a sop inside an open frame, or
the first sop after a port reset, aborts a frame whose stored words have all been sent (the one-byte
end word of "Aborted frames"). Each cycle with ``ilkn_tx_ready`` low in that time adds up to 3
cycles, at every depth.

**PFC to the MACs.** For each channel with ``CHAN_CTRL.lossless`` = 1, the ingress fill of its
region sets XOFF when it reaches ``IN_LEVELS.high`` and clears it when it falls below
``IN_LEVELS.low``. When a class enters XOFF, the port sends a PFC frame with that class enabled and
its time ``PAUSE_TIME``. Port transmit registers the request first, so a data frame can still start
before the PFC frame, but none from the third ``clk_port_out`` edge after the ``clk_core`` edge at
which the fill reaches ``IN_LEVELS.high``. A PFC frame carries the classes as they stand when its
first word is presented on ``macN_tx``, even if the MAC then holds ready low. While a class stays in
XOFF the frame is sent again every ``REFRESH_TIME`` quanta. When it leaves XOFF, a PFC frame with
that class enabled and time 0 follows. Every PFC frame names each class in XOFF with ``PAUSE_TIME``
and each class that has left XOFF since the last frame with time 0, and restarts the refresh
interval of all of them. Clearing ``CHAN_CTRL.lossless`` while its class is in XOFF releases the
class at once, with a PFC frame with time 0.

**Pause from the MACs.** See "MAC receive buses". A class of port N is paused from the
``clk_port_out`` edge after the one that samples the PFC frame's last word, for its time x 3 cycles
of ``clk_port_out``. At most one frame of the class that the block had already chosen to send starts
after that, and no other frame of channel 8N + class starts on ``macN_tx`` while the class is
paused.

**Region full.** On the way out, a frame that does not fit into its region is dropped whole and
counted in ``EG_DROPS``. On the way in, a word that finds its region full ends its frame. A first
word is dropped with the rest of its frame, a later word aborts the frame (see "Aborted frames"),
and either is counted in ``RX_DROPS``. A frame longer than its region therefore passes only if the
merge reads it out in time.

Aborted frames
--------------

A frame that was partly written into the ingress buffer and cannot be completed is aborted: on a
region overflow, a reset of the clk_port domain, a sop inside an open frame, or its channel being
disabled. It then leaves on the Interlaken bus with ``err`` = 1 on its eop segment. If the frame's
last stored word has not yet been sent, that word becomes the eop word (a full word, mty 0 on
segment 1). If it has already been sent, a one-byte word follows as the eop (segment 0, mty 15, the
byte's value is free). The rest of the frame is discarded up to the next sop, and the abort is
counted in ``RX_DROPS``.

An aborted frame in the egress buffer is never sent: it is discarded whole.

Register interface
------------------

The register interface is an AXI4-Lite slave with a 12-bit address and 32-bit data, on
``clk_half_out``. ``s_axi_awprot`` and ``s_axi_arprot`` are ignored, and address bits 1 and 0 are
ignored.

The slave serves one transaction at a time. It takes a write when both ``s_axi_awvalid`` and
``s_axi_wvalid`` are 1, and asserts ``s_axi_awready`` and ``s_axi_wready`` together. It picks its
next transaction at the ``clk_half_out`` edge before it raises its readies. When a write and a read
are both waiting at that edge, the write is served first, so a read of the same register returns the
value written. A write that first appears while ``s_axi_arready`` is already 1 is served after that
read. Bytes whose ``s_axi_wstrb`` bit is 0 keep their value. The response is OKAY for every address
in the map; a write to a read-only register is ignored. Any other address answers SLVERR, reads
returning 0. While the core domain is in reset, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` stay 0. Counters are 32 bits, wrap, and are cleared by the core reset only.

Global registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x494C4B4E
     - identification
   * - 0x004
     - ``STAGE_DEPTH``
     - RO
     - as built
     - [1:0] write staging entries per port and direction

Port registers, at 0x100 + 0x40 N for port N:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``PORT_CTRL``
     - RW
     - 0
     - [2:0] default priority
   * - 0x04
     - ``PAUSE_TIME``
     - RW
     - 0xFFFF
     - [15:0] time sent in an XOFF PFC frame, in quanta
   * - 0x08
     - ``REFRESH_TIME``
     - RW
     - 0x7FFF
     - [15:0] interval between repeated XOFF PFC frames, in quanta. A write applies from the next
       interval.
   * - 0x0C
     - ``MAC_ADDR_LO``
     - RW
     - 0
     - [31:0] source address bytes 8 to 11 of a PFC frame (bits 31 to 24 are byte 8)
   * - 0x10
     - ``MAC_ADDR_HI``
     - RW
     - 0
     - [15:0] source address bytes 6 and 7 (bits 15 to 8 are byte 6)
   * - 0x20
     - ``RX_FRAMES``
     - RO
     - 0
     - frames passed to the ingress buffer
   * - 0x24
     - ``RX_PAUSE``
     - RO
     - 0
     - pause frames dropped
   * - 0x28
     - ``RX_PFC``
     - RO
     - 0
     - PFC frames received
   * - 0x2C
     - ``RX_DROPS``
     - RO
     - 0
     - frames dropped or aborted on the way in
   * - 0x30
     - ``TX_FRAMES``
     - RO
     - 0
     - data frames whose first word the MAC took
   * - 0x34
     - ``TX_PFC``
     - RO
     - 0
     - PFC frames sent to the MAC
   * - 0x38
     - ``EG_DROPS``
     - RO
     - 0
     - frames dropped on the way out

Channel registers, at 0x400 + 0x20 c for channel c (port c / 8, priority p = c mod 8):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``CHAN_CTRL``
     - RW
     - 1
     - [0] enable, [1] lossless
   * - 0x04
     - ``IN_REGION``
     - RW
     - base 32p, size 32
     - [7:0] base word, [16:8] size in words (1 to 256)
   * - 0x08
     - ``IN_LEVELS``
     - RW
     - high 24, low 16
     - [8:0] high, [24:16] low, in words. Low must not exceed high.
   * - 0x0C
     - ``EG_REGION``
     - RW
     - base 32p, size 32
     - [7:0] base word, [16:8] size in words (1 to 256)
   * - 0x10
     - ``EG_LEVELS``
     - RW
     - xoff 16, xon 8
     - [8:0] xoff, [24:16] xon, in words

Other bits read 0. A region wraps from base + size - 1 to base, and must lie inside the memory
(base + size at most 256). Regions of one port and direction must not overlap. A region's base and
size may be changed only while its channel is disabled and both its regions are empty (for
example, after the channel has been disabled and the traffic on it has drained). The levels and
``CHAN_CTRL`` may be changed at any time, and take effect within 8 ``clk_core`` cycles after the
write response. A frame open on the way in when its channel is disabled is aborted (see "Aborted
frames") and counted in ``RX_DROPS``. On the way out the channel is checked at each sop, so a frame
that started before the change is stored and sent, and later frames of the channel are dropped and
counted in ``EG_DROPS``.

Resets
------

**Core reset alone** (``rst_core_n``). Every frame held in the ingress and egress buffers is
lost, and the registers and counters return to their reset values. The Interlaken transmit bus
drives no valid segment and the receive bus is ignored. A frame that a MAC is sending is dropped
from that word on, and the port accepts again from the next sop after the core domain leaves
reset: a sop sampled at a ``clk_port_out`` edge from the fourth ``clk_core`` edge after the pin rises
on, and after a short pulse also no earlier than the sixth after it fell, is taken, and one sampled
earlier is dropped. A frame that a port was sending to its MAC is ended at once by one word with
eop, empty 31 and ``tx_error`` = 1, or, where the MAC holds ready low, by that word right after the
held word is taken. The port then sends nothing more until the core domain leaves reset. The AXI
slave accepts no transaction until then. The forwarded clocks keep running.

**Port reset alone** (``rst_port_n``). Every port's receive and transmit logic is reset, and the PFC
pause state of every class ends. A frame being received is aborted (see "Aborted frames"). A frame
being sent to a MAC stops without eop; the MAC must take the next sop as the end of it. The
remaining words of that frame are discarded from the egress buffer. A frame counts as started from
the cycle in which its first word is presented on ``macN_tx`` with valid, even while the MAC holds
ready low, so a port reset in that window drops it whole, and ``TX_FRAMES`` does not count it. All
other stored frames stay, and are sent after the reset. During the reset ``macN_tx_valid`` is 0 and
the receive buses are ignored.

**Register domain reset alone** (``rst_half_n``). The AXI slave returns to idle, and a
transaction in progress gets no response. The configuration, the counters and the traffic are not
affected.
