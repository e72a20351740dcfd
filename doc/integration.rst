Integration of ilkn_bridge
==========================

The block is one hardened level, ``ilkn_bridge``, placed twice on the chip. The Interlaken
protocol core abuts it on the south and the four MACs of each copy on the north. Signal meaning
and timing at the pins are given in "Interface of ilkn_bridge". The derivations behind the
figures below are in "Specification of ilkn_bridge".

Pins and sides
--------------

=========== ======================================================= ======= ==================
edge        pins                                                    count   layers
=========== ======================================================= ======= ==================
north       ``mac0_*`` to ``mac3_*``, each port across its quarter   2,125   M5, M7
            of the width in port order from west to east, and
            ``clk_port_out`` at the centre
south       ``ilkn_tx_*`` and ``ilkn_rx_*`` across the centre third   600    M5, M7
west        ``s_axi_*``, ``clk_core``, ``scan_clk``,                  152    M4, M6
            ``clk_half_out``, ``rst_core_n``, ``rst_half_n``,
            ``rst_port_n``, ``test_mode``, ``scan_en``,
            ``scan_in[15:0]``, ``scan_out[15:0]``
=========== ======================================================= ======= ==================

The supply pins are the M7 straps (see "Power").

Clocks and resets
-----------------

``clk_core`` is the only functional clock input. The block forwards ``clk_port_out`` to the four
MACs and ``clk_half_out`` to the AXI master, and the MAC and AXI budgets are met against those
pins. The forwarded clocks run through a reset of any single domain.

The latency report gives, at SS and FF, the delay from the ``clk_core`` pin to each forwarded
clock pin and to the sinks of each domain. It is produced by the clock scripts on the routed
design. The figures below are from run8 (runs/run8.rst), the layout of the hand-off views.

========================================== ============ ============ ============
figure (ps), run8                          SS           FF           limit
========================================== ============ ============ ============
``clk_core`` pin to ``clk_port_out`` pin   366.1        217.2        420
``clk_core`` pin to ``clk_half_out`` pin   370.4        241.9        420
clk_core skew / insertion                  64.9 / 346.3 47.2 / 237.4 80 / 350
clk_half skew / insertion                  5.0 / 363.7  5.3 / 241.6  80 / 420
clk_port skew / insertion                  27.8 / 406.4 21.4 / 266.1 80 / 420
clk_half / clk_port sinks after the core   +35.6 /      +19.7 /      80
sinks they exchange data with              +76.2        +45.2
========================================== ============ ============ ============

Every clock target is met at both corners. The ``clk_port_out`` pin is held back by buffers to
about 26 ps before the clk_port sinks, so that the MAC inputs, timed from that pin, meet hold
with little padding.

**Power-on.** Hold all three reset pins low together for at least 32 ``clk_core`` cycles with
``clk_core`` running. The forwarded clocks stand still during that time. The pins may then be
released in any order. The AXI master must be reset together with ``rst_half_n``, since a
transaction in progress during that reset gets no response.

Obligations of the Interlaken side
----------------------------------

* **Segments.** The receive bus follows the rules in "Interface of ilkn_bridge" (Interlaken
  receive bus): no ``valid`` of 10, segments of a channel sent as whole words from each sop, mty
  only on eop.
* **Per-port shaping.** Besides shaping each port to its MAC's line rate, the words stored to
  one port (channels 8N to 8N + 7 together) must not exceed 3T/4 + B in any window of T
  ``clk_core`` cycles, with B = ``STAGE_DEPTH`` words (read from the ``STAGE_DEPTH`` register).
  A frame of k bytes stores ceil(k / 32) words. At depth 1 this means at most 4 words to one port
  at full bus rate, so an 8-word burst to a port must be spread over at least 10 cycles. At depth
  2 an 8-word burst at full rate fits. Traffic beyond the limit is dropped and counted in
  ``EG_DROPS``.
* **Calendar reaction.** After a channel's XOFF bit appears on ``ilkn_tx_cal`` the partner must
  start no new burst of that channel, and its last segment must arrive within R ``clk_core``
  cycles. R sets the egress headroom and the largest frame carried (32 cycles: 7,136 bytes,
  64 cycles: 6,368 bytes, 128 cycles: 4,832 bytes). Chip integration must state R.
* **Core reset.** A core reset cuts a burst on ``ilkn_tx`` without eop. The receiver must drop
  a channel's open frame when a sop arrives on that channel.

Obligations of the MACs
-----------------------

* A frame cut by a port reset stops without eop. The MAC must take the next sop as its end.
* A frame cut by a core reset ends with an extra one-byte word with ``tx_error``. The MAC must
  send it as a bad frame.
* The PFC headroom assumes that a MAC sends our PFC frame right after the frame in progress, with
  no further data frame queued ahead of it. Every port cycle in which the MAC holds
  ``macN_tx_ready`` low while our PFC frame waits adds one word to the headroom, so such stalls
  must be bounded and the lossless region enlarged to match.
* A frame whose first word waits at the MAC with ``macN_tx_ready`` held low until a port reset
  takes effect is lost.
* The lossless configuration below covers a link round trip (cable and both PHYs) of up to
  218 ns.

Lossless configuration
----------------------

One lossless priority (3) and one lossy priority (0) per port, with 1,518-byte frames, the other
six channels disabled. Channel c has its registers at 0x400 + 0x20 c. Disable every channel
first, write the regions and levels, then enable.

============= ============= =========== =========== =========== =========== ===========
channel       CHAN_CTRL     IN_REGION   IN_LEVELS   EG_REGION   EG_LEVELS   covers
============= ============= =========== =========== =========== =========== ===========
8N + 3        0x3           0x0000C000  0x00100020  0x00008000  0x00200040  R up to 77
8N + 0        0x1           0x00003AC0  reset       0x00007A80  0x00200038  R up to 80
8N + 1, 2,    0x0           0x000001FA  reset       0x000001FA  reset       disabled
4 to 7                      to 0x1FF                to 0x1FF
============= ============= =========== =========== =========== =========== ===========

The lossless ingress region is 192 words with its high watermark at 32, the lossy one 58 words.
Each egress region holds a 1,518-byte frame (48 words) below its XOFF level and the calendar
headroom above it. The disabled channels keep one-word regions at words 250 to 255 in order,
because regions of one port must not overlap.

M7 reservation
--------------

One third of the M7 tracks is left free for SerDes lanes crossing the block from north to south,
as routing blockages in evenly spaced vertical stripes over the whole width. Every stripe is free
of pins, straps and signal wires. The positions below are those of the floorplan report
(reports/m7_reservation.rpt) for the current outline of 401.76 x 200.88 um.

============================= ==================
figure                        value
============================= ==================
stripe width (um)             4.448 (70 tracks)
stripe pitch (um)             13.376 (209 tracks)
first stripe, x from west     4.672 to 9.120
number of stripes             30 (2,100 of 6,278 tracks)
============================= ==================

Power
-----

VDD and VSS enter on the M7 straps between the reserved stripes, over the whole block. The
macros are counted at 4 mW for each of the eight 256x128 and 6 mW for each of the four 256x256
(56 mW), on top of the logic power from the workload's activity, which is not yet measured.

The static IR-drop limit of 3% per rail is the block's own limit for this hand-over, measured
from the block's M7 supply pins to each cell; the drop of the chip's grid and package above those
pins is the chip's to budget. run8 measured 1.11% on VDD and 1.26% on VSS, fed at the M7 pins.

Hand-off views
--------------

All views are built by ``make views`` into build/views/ from the final layout, one corner a
session, and ``make check-views`` holds them to the checks below.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - ``ilkn_bridge.gds``
     - merged layout
   * - ``ilkn_bridge.lef``
     - abstract with pins, VDD and VSS as M7 pins, and the reserved M7 bands as obstructions
   * - ``ilkn_bridge_{ss,tt,ff}.lib``
     - timing models, functional mode, written from constraints without the input driving cell
   * - ``ilkn_bridge.v``
     - routed netlist with scan chains
   * - ``ilkn_bridge_{ss,tt,ff}.spef``
     - parasitics from the platform's extraction rules, which have one RC model, so the three files carry the same RC
   * - ``ilkn_bridge.{func,shift}.sdc``
     - constraints of both modes as the views were written
   * - latency reports
     - forwarded and divided clock latencies at SS and FF

The timing models carry no arc from ``clk_core`` to ``clk_port_out`` or ``clk_half_out``, so the
top takes those latencies from the latency report. The reserved bands are obstructions in the
abstract, so a top router that routes the SerDes lanes over the block must replace them with its
own wires. The netlist's clock nets inside the block that drive the forwarded pins are renamed
``*_inner0``, so they differ from those of the final database there.
