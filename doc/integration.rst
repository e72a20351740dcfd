Integration of ilkn_bridge
==========================

The block is one hardened level, ``ilkn_bridge``, placed twice on the chip. The Interlaken
protocol core abuts it on the south and the four MACs of each copy on the north. Signal meaning
and timing at the pins are given in "Interface of ilkn_bridge". The derivations behind the
figures below are in "Specification of ilkn_bridge". Figures are from the final layout of
run21 (runs/run21.rst), release 1.4, unless a row names another run. run21 keeps the outline,
pins, M7 bands and supply straps of run8 to run20.

Pins and sides
--------------

The outline is 401.760 x 200.880 um, with x measured from the west edge and y from the south
edge. Each signal pin is a stub 0.3 um deep at the edge, on every second track of its layer and
clear of the supply straps and the M7 bands. A group is spread evenly over its span in name order,
and bus bits rise from west to east on the north and south edges and from south to north on the
west edge. The positions below are those of run21, and the abstract gives the
layer and shape of each pin.

====== ============================================ ====== =============== ====================
edge   group, in order along the edge               count  layers          span (um)
====== ============================================ ====== =============== ====================
north  ``mac0_rx_*``, then ``mac0_tx_*``            531    M5 368, M7 163  x 0.156 to 65.104
north  ``mac1_rx_*``, then ``mac1_tx_*``            531    M5 375, M7 156  x 100.620 to 165.612
north  ``mac2_rx_*``, then ``mac2_tx_*``            531    M5 364, M7 167  x 201.036 to 266.028
north  ``clk_port_out``, among ``mac2_rx_data``     1      M5              x 204.972
north  ``mac3_rx_*``, then ``mac3_tx_*``            531    M5 368, M7 163  x 301.500 to 366.492
south  ``ilkn_tx_*``                                300    M5 208, M7 92   x 134.076 to 200.988
south  ``ilkn_rx_*``                                300    M5 211, M7 89   x 201.372 to 267.708
west   ``s_axi_araddr`` to ``s_axi_wvalid``         112    M4              y 88.380 to 170.076
west   ``clk_core``, among the AXI pins             1      M4              y 100.476
west   ``scan_clk``, ``rst_core_n``,                6      M4              y 170.748 to 174.396
       ``rst_half_n``, ``rst_port_n``,
       ``test_mode``, ``scan_en``
west   ``scan_in[0]`` to ``scan_in[15]``            16     M4              y 175.164 to 186.108
west   ``scan_out[0]`` to ``scan_out[15]``          16     M4              y 186.876 to 197.820
west   ``clk_half_out``                             1      M4              y 198.588
====== ============================================ ====== =============== ====================

The north edge holds 2,125 pins, the south 600 and the west 152. The MAC ports follow each other
from MAC0 in the west to MAC3 in the east. Each uses the west 65 um of its quarter of the width, up
to the keep-out of its egress macro, with its receive pins west of its transmit pins. Within a port
the pins lie 0.123 um apart on average, M5 and M7 interleaved, and the Interlaken pins 0.22 um
apart. The west pins are 0.672 or 0.768 um apart, and ``clk_core`` sits at the middle of the edge
between ``s_axi_arvalid`` and ``s_axi_awaddr``. The M4 and M5 stubs are 0.024 um wide and the M7
stubs 0.032 um. The supply pins are the M7 straps (see "Power").

Clocks
------

``clk_core`` is the only functional clock input. The block divides it by 2 and 4 and forwards
``clk_port_out`` to the four MACs and ``clk_half_out`` to the AXI master. The forwarded clocks
keep running through a reset of any single domain.

The clock report gives, at SS and FF, the arrival of each clock at its sinks and at the forwarded
pins, counted from the edge at the ``clk_core`` pin and taken midway between early and late. The
landing is the latest that a divided sink arrives after a core sink it exchanges data with, over
every pair of registers with a path between them across the boundary (37,848 clk_half and 23,381
clk_port pairs). The figures are run21's, as its views' latency reports carry them.

================================================ ===================== ===================== =====
arrival after the ``clk_core`` pin edge (ps)     SS                    FF                    limit
================================================ ===================== ===================== =====
clk_core earliest, mean, latest (18,891 sinks)   282.7, 314.6, 340.4   185.4, 207.5, 226.4   350
clk_half earliest, mean, latest (88 sinks)       357.6, 361.2, 363.9   232.2, 236.4, 239.3   420
clk_port earliest, mean, latest (5,616 sinks)    370.4, 379.3, 387.3   236.5, 244.0, 253.2   420
skew of clk_core, clk_half, clk_port             57.7, 6.3, 17.0       41.0, 7.1, 16.7       80
``clk_port_out`` pin                             410.8                 237.4                 420
``clk_half_out`` pin                             372.4                 237.3                 420
clk_half landing on the core sinks               +67.7                 +43.3                 80
clk_port landing on the core sinks               +69.2                 +45.5                 80
================================================ ===================== ===================== =====

Every landing target is met at both corners. The timing models carry no arc from ``clk_core``
to the forwarded pins, so the chip takes these latencies from the latency reports.

The port budgets of functional mode, from "Specification of ilkn_bridge" (Timing budgets at
SS), are held by the constraints of the block as below. The outside share applies to inputs and outputs alike, and hold is
checked with nothing outside.

========================== ============================ ============= ==============
pins                       counted from                 outside (ps)  period (ps)
========================== ============================ ============= ==============
``mac*``                   edge at ``clk_port_out``     1,880         3,764.706
``ilkn_*``                 mean clk_core sink           380           941.176
``s_axi_*``                mean clk_half sink           1,030         1,882.353
``scan_in``, ``scan_out``  mean sink of the clock of    470           941.176
                           the flop at the port's end
                           of its chain
========================== ============================ ============= ==============

In run21 the scan ports of chains 0 to 3 count from the mean clk_port sink, ``scan_out[3]``
from the mean clk_half sink, and the rest from the mean clk_core sink. The scan ports carry no
data in functional mode; their shift timing is below (Test mode).

For the Interlaken buses the reference is the mean clk_core sink of the block, 314.6 ps at SS and
207.5 ps at FF after the pin edge. The chip should therefore treat the ``clk_core`` pin of the
block as a clock sink with that insertion and balance it against the registers of the Interlaken
core, which means the edge reaches the pin that much ahead of them. The spread of the sinks about
the mean is covered by the timing of the block. The MAC budgets are counted from the edge at the
``clk_port_out`` pin, and the delay from that pin to the MAC registers comes out of the MACs'
share. Buffers hold that pin back to 31.5 ps after the mean clk_port sink at SS and 6.6 ps
before it at FF, which lets the MAC inputs meet hold with little padding. The AXI budgets are
counted from the mean clk_half sink, which the ``clk_half_out`` pin trails by 11.2 ps at SS and
by 0.9 ps at FF, and the delay from that pin to the registers of the AXI master adds to this. Outputs are timed with a 5 fF
load, the forwarded clock pins with 20 fF, and inputs from a ``BUFx2_ASAP7_75t_L`` driver. Each
signal pin has one small buffer inside the block.

The block meets hold at its inputs with the delay of that driver counted in, and its FF hold
repair also times the inputs without it, as the timing models are written. Timed that way in the
views stage of run21, the worst hold slack is +14.5 ps at TT and +10.0 ps at FF, so no input
misses hold in the models and the chip needs no added minimum delay behind fast drivers. In
release 1.1 (run15) 83 MAC2 receive inputs and two AXI write data bits missed by up to 9.2 ps at
FF, since many MAC2 pins drove long wires to repeaters far inside the block. Placement and the
clock tree stage put a buffer at such pins, and in run21's final layout every one of the 2,836
MAC, Interlaken and AXI pins meets a buffer within 10 um before any logic.

Resets and test mode
--------------------

**Power-on.** Hold all three reset pins low together for at least 32 ``clk_core`` cycles with
``clk_core`` running. The forwarded clocks stand still during that time. The pins may then be
released in any order. The AXI master must be reset together with ``rst_half_n``, since a
transaction in progress during that reset gets no response.

Whenever all three pins are low together, at power-on or later, the dividers stop at once, so the
last high phase of each forwarded clock can be cut short. The clk_port and clk_half domains then
hold their outputs and set them to reset values only at the first edge of ``clk_port_out`` and
``clk_half_out`` after the clocks start again. The MACs and the AXI master must therefore be in
reset whenever all three pins are low, and must not act on that first edge.

=============== ========== =================================================
pin             domain     resets
=============== ========== =================================================
``rst_core_n``  clk_core   buffers, merge, split, registers and counters
``rst_half_n``  clk_half   the AXI slave
``rst_port_n``  clk_port   receive and transmit logic of all four ports
=============== ========== =================================================

What each reset alone does to traffic is given in "Interface of ilkn_bridge" (Resets). Each pin
is active low and asserts asynchronously. It is synchronized by two flops in its own domain and
registered twice more there. The domain enters reset 2 to 3 of its cycles after the pin falls and
leaves it 4 cycles after the pin rises, the core domain after at least 4 cycles in reset however
short the pulse ("Interface of ilkn_bridge", Clocks and resets). The constraints
bound each reset pin to one core period (941.176 ps) with no hold check, and the chip may drive
the pins asynchronously.

**Test mode.** In operation ``test_mode`` and ``scan_en`` are 0 and ``scan_clk`` is held low, as
the functional constraints assume. ``test_mode`` is static. For scan shift it is set to 1, which
gives ``scan_clk`` to the core, half and port roots and bypasses the dividers, and ``scan_en`` is
held at 1, which also opens the clock gates. The three reset pins are held high and ``clk_core``
low, and ``scan_clk`` runs at up to 200 MHz (5,000 ps). The forwarded pins then carry
``scan_clk`` to the MACs and the AXI master. The shift constraints give the scan ports and
the functional pins, which the chip holds during shift, 2,500 ps on each side of the mean
scan_clk arrival. The constraints cover functional mode and shift only. The dividers and the
reset synchronizers are kept out of the scan chains.

**Scan chains.** Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The scan flops (SDFH) have
only an inverted output, and a chain of odd length returns ``scan_in`` inverted. The final
netlist of run21 holds 24,565 scan flops in 16 chains, ordered by clock domain and, within a
domain, by clock leaf along a serpentine of the die, after the clock tree was built.

=============================== ======= ==================== ==============================
chains                          flops   functional clock     ``scan_out[k]`` returns
=============================== ======= ==================== ==============================
0 to 2                          1,424   clk_port             ``scan_in[k]``
3                               1,424   clk_port, clk_half   ``scan_in[k]``
4, 5, 7, 9, 10, 12, 14          1,572   clk_core             ``scan_in[k]``
6, 8, 11, 13, 15                1,573   clk_core             ``scan_in[k]`` inverted
=============================== ======= ==================== ==============================

The four-state shift simulation of run21 passed on all 16 chains over 3,274 shift cycles, and the
sign-off run of run21 met shift timing with +787.2 ps of setup at SS and +4.3 ps of hold at FF.

Obligations of the Interlaken side
----------------------------------

* **Segments.** The receive bus follows the rules in "Interface of ilkn_bridge" (Interlaken
  receive bus): no ``valid`` of 10, segments of a channel sent as whole words from each sop, mty
  only on eop.
* **Per-port limit.** Besides shaping each port to its MAC's line rate, the words stored to one
  port (channels 8N to 8N + 7 together) must not exceed 3T/4 + B in any window of T ``clk_core``
  cycles, with B = ``STAGE_DEPTH`` words. The block is built at depth 2, and B is 2 (readable in
  the ``STAGE_DEPTH`` register). A frame of k bytes stores ceil(k / 32) words. Traffic beyond the
  limit is dropped and counted in ``EG_DROPS``. The longest runs at full bus rate that depth 2
  absorbs, in the worst start phase, are given below ("Specification of ilkn_bridge", Full-rate
  runs on the egress memory). An 8-word burst to a port at full rate fits, while two 16-word runs
  to one port with a single word to another port between them break the limit.

  ====================== ================= ======================
  state of the port      word-aligned run  run of 65-byte frames
  ====================== ================= ======================
  read side depleted     8 words           1 frame
  long frame being sent  12 words          3 frames
  port idle              44 words          4 frames
  ====================== ================= ======================

  The port-idle figures hold for any mix of frames of 2 words (60 bytes) or more.

* **Calendar reaction.** After a channel's XOFF bit appears on ``ilkn_tx_cal`` the partner must
  start no new burst of that channel, and its last segment must arrive within R ``clk_core``
  cycles. Chip integration must state R, which sets the egress regions ("Specification of
  ilkn_bridge", Calendar levels and egress region size). Adding the 5 cycles of the block, the
  headroom above the XOFF level is H = ceil(3 (R + 5) / 4) + B words. A region for frames of up to
  F words must hold max(``EG_LEVELS.xoff``, F + 3) + H words, and ``EG_LEVELS.xon`` must be at
  least ceil((R + 5) / 4) and 8 or more words below the XOFF level. The last column gives the
  largest frame that one region of 256 words on a port can carry.

  ========== ========== ========================== ==========================
  R (cycles) H (words)  region for 1,518-byte      largest frame carried
                        frames (words)
  ========== ========== ========================== ==========================
  32         30         81                         223 words (7,136 bytes)
  64         54         105                        199 words (6,368 bytes)
  128        102        153                        151 words (4,832 bytes)
  ========== ========== ========================== ==========================

* **Core reset.** A core reset cuts a burst on ``ilkn_tx`` without eop. The receiver must drop
  a channel's open frame when a sop arrives on that channel.

Obligations of the MACs
-----------------------

* A frame cut by a port reset stops without eop. The MAC must take the next sop as its end.
* A frame cut by a core reset ends with an extra one-byte word with ``tx_error``. The MAC must
  send it as a bad frame.
* A lossless region must hold its high watermark plus the PFC headroom ("Specification of
  ilkn_bridge", PFC headroom). At depth 2 the headroom for 1,518-byte frames is 111 words with no
  link delay, plus about 22 words for each 100 ns of link round trip (cable and both PHYs). Jumbo
  frames need 612 words, more than a whole memory, and a priority that carries them cannot be
  lossless.
* The PFC headroom assumes that a MAC sends our PFC frame right after the frame in progress, with
  no further data frame queued ahead of it. Every port cycle in which the MAC holds
  ``macN_tx_ready`` low while our PFC frame waits adds one word to the headroom, so such stalls
  must be bounded and the lossless region enlarged to match.
* A refresh of a PFC frame is in time when ``REFRESH_TIME`` x 11.29 ns + 247 ns + 13 ns + the
  MAC's reaction + the link round trip is less than ``PAUSE_TIME`` x 10.24 ns ("Specification of
  ilkn_bridge", Flow control). The reset values give 370 us against 671 us.
* A frame whose first word waits at the MAC with ``macN_tx_ready`` held low until a port reset
  takes effect is lost.
* The lossless configuration below covers a link round trip of up to 218 ns.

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

The lossless ingress region is 192 words with its high watermark at 32, which leaves 160 words
above the watermark against 111 + 22 per 100 ns of round trip. The lossy one is 58 words. Each
egress region holds a 1,518-byte frame (48 words) below its XOFF level and the calendar headroom
above it. The disabled channels keep one-word regions at words 250 to 255 in order, because
regions of one port must not overlap.

M7 reservation
--------------

One third of the M7 tracks is left free for SerDes lanes crossing the block from north to south, as
routing blockages in evenly spaced vertical bands over the whole width and height. Each band is
free of pins, straps and signal wires, and the abstract carries each band as an obstruction. The
positions below are those of the reservation report of the floorplan, and the 30 M7 blockages of
run21's abstract match them. Band k spans x = 4.672 + 13.376 k to 9.120 + 13.376 k um.

============================= ===================================
figure                        value
============================= ===================================
band width (um)               4.448 (70 tracks of 0.064 um)
band pitch (um)               13.376 (209 tracks)
first band, x (um)            4.672 to 9.120
last band, x (um)             392.576 to 397.024
y (um)                        0 to 200.880
number of bands               30 (2,100 of 6,278 tracks, 33.5%)
============================= ===================================

Power
-----

VDD and VSS enter only on M7, on straps between the reserved bands, which are the supply pins of
the block. One VSS and one VDD strap, VSS to the west and 0.4 um apart, sit in the middle of each
gap between two bands, and the straps repeat at the band pitch. The gap east of the last band has
room for a VSS strap only, and the 4.672 um west of the first band holds none. The straps run from
y = 0.261 um to about 200.6 um. Below M7 the grid has straps on M6 and M5 at a 5.4 um pitch and
follow-pins on M1 and M2, and M5 straps cross the macros onto their M4 supply pins. The grid of the
chip connects to the M7 straps from above, and the block has no supply pin on any other layer.

====== ======= ========== ======================= ======================= ==========
net    straps  width (um) first strap, x (um)     last strap, x (um)      pitch (um)
====== ======= ========== ======================= ======================= ==========
VSS    30      0.544      12.568 to 13.112        400.472 to 401.016      13.376
VDD    29      0.544      13.512 to 14.056        388.040 to 388.584      13.376
====== ======= ========== ======================= ======================= ==========

The macros are counted at 4 mW for each of the eight 256x128 and 6 mW for each of the four
256x256 (56 mW), on top of the logic power from the workload's activity. The sign-off run of
run21 reported 134.6 mW for the block at TT.

The static IR-drop limit of 3% per rail is the block's own limit for this hand-over, measured
from the block's M7 supply pins to each cell. The drop of the chip's grid and package above those
pins is the chip's to budget. The sign-off run of run21 measured 0.88% on VDD and 1.15% on VSS,
fed at the M7 pins.

Spare cells
-----------

The block holds 73 groups of spare cells for metal-only fixes, 1,022 cells in all. The
specification gives the mix and the spacing ("Specification of ilkn_bridge", Spare cells).

======================== ====== ==================================================
cell                     count  tied inputs
======================== ====== ==================================================
NAND2x1_ASAP7_75t_L      146    A and B high
NOR2x1_ASAP7_75t_L       146    A and B low
INVx1_ASAP7_75t_L        146    A low
DFFASRHQNx1_ASAP7_75t_L  146    CLK, D and RESETN low, SETN high (held in reset)
BUFx2_ASAP7_75t_L        73     A low
AOI22x1_ASAP7_75t_L      73     all high
AO22x1_ASAP7_75t_L       73     all low
XOR2x1_ASAP7_75t_L       73     A and B high
TIEHIx1_ASAP7_75t_L      73     none, drives the group's high tie net
TIELOx1_ASAP7_75t_L      73     none, drives the group's low tie net
======================== ====== ==================================================

Every spare gate and flop is named ``spare_NN_KIND_I``, where NN is the group (00 to 72), KIND
one of ``nand2``, ``nor2``, ``inv``, ``buf``, ``aoi22``, ``ao22``, ``xor2`` and ``flop``, and I
the copy within the group. The tie cells are ``spare_NN_tiehi`` and ``spare_NN_tielo``, their
nets ``spare_NN_high`` and ``spare_NN_low``, and each net reaches only its own group. Groups 40
and 51 lie beside port 2's egress macro, and legalization put their cells on both sides of it,
about 42 um apart; every other group spans 9 um or less (median 5.4 um). Outputs are open. To use a spare, cut its
inputs from the tie net and wire it in on metal. A spare flop also needs its RESETN moved to the
high tie or to a reset net, and its CLK to a clock leaf. The spares are in the routed netlist,
the final DEF and the GDS of the views, and the abstract shows none. With the final layout in
build/flow, ``make spare-near NET=name`` prints for each pin of a net the three nearest group
centres and their distances, and ``make check-spares`` checks every group as delivered.

What rests on estimates
-----------------------

* The SRAM macros have only a typical Liberty view. The constraints of both modes derate their
  cell delays by 10% each way, against 5% for the rest of the block, and the paths through a
  macro are estimates. The macros have no layout beyond their abstract, and LVS and DRC take them
  as their LEF pins.
* The kit has no LVS deck. Sign-off traced metal and vias to the cells' pins and extracted no
  device.
* DRC is checked on a sample of windows. The sign-off run of run15 ran the deck on 173 of the
  die's 861 windows, and two further draws on run15's layout (seeds 2 and 3, each into its own
  folder) on 173 each; all three found no violation. By scripts/drc_windows.py, which compares
  the window files with their time stamps blanked, the three draws cover 355 different windows,
  41% of the die; the reports do not say where each window lies. The markers of the 15 rules that
  stock blocks break too (85,434 to 88,642 a draw) are not judged. On the layout with spare cells,
  run16's sign-off run, one draw on run17's layout and the sign-off runs of run18 to run21
  found no violation on 173 windows each. A second draw on run21's layout (seed 2) found none
  either, and the two draws of run21 cover 282 different windows (33%).
* The three words of the frame term (F + 3) of the egress region rule rest on reasoning at the
  per-port limit, since the flow-control model checks that term at one word a port cycle
  ("Model checking of flow control and the merge pipeline", finding 11).

Hand-off views
--------------

The views are built from the final layout with ``make views check-views``, into build/views/,
one corner a session. They are not kept in the repository. The check holds the timing views to
their corner order and the abstract to its M7 supply pins and bands. The views of release 1.4
were built and checked from a copy of run21's build folder, and the check passed
(runs/run21.rst); those of release 1.3 match run20, those of release 1.2 run19, and those of
release 1.1 run15. The flow is repeatable at its pinned thread count: run20 and run21 each
rebuilt the DEFs of their trial byte for byte from a fresh clone, and run9 rebuilt run8's layout and views byte for
byte (runs/run9.rst).
The netlist view carries the spare cells; the abstract does not show them.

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
   * - ``ilkn_bridge_latency_{ss,ff}.rpt``
     - clock arrivals at SS and FF, as in "Clocks"

The reserved bands are obstructions in the abstract, so a top router that routes the SerDes lanes
over the block must replace them with its own wires. The netlist's clock nets inside the block
that drive the forwarded pins are renamed ``*_inner0``, so they differ from those of the final
database there.
