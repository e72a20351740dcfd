Spare cells, pin buffers and hold as the models see it (run17, not signed off)
==============================================================================

``make signoff`` on a fresh clone of commit 4ee5bfa, into an empty build folder, every flow stage
at 4 threads and the sign-off command at 8 jobs with ``--record``, from 05:25:55. Against run15
(runs/run15.rst) five things change:

* The placement stage adds 73 groups of spare cells (1,022 cells) and a buffer at each MAC,
  Interlaken and AXI pin whose cells were not all buffers within 10 um (262 pins), both into free
  sites with every other cell locked, after repair and legalization.
* The FF hold rounds also time the functional mode without the input driving cell, as the timing
  models are written, so that hold repair pads what the models would miss.
* The clock round pairs each crossing register with the registers at the other end of its 32
  worst paths instead of its worst path alone.
* The clock round's script is tidied: one test for a delay stage, one driver lookup, each trimmed
  net timed once, no stand-in landing value in its log, and no stop on a net without one driver.
  On run15's routed database its first round gives run15's DEF (MD5 7d153c1c...).
* The last ECO round, hold at FF, keeps every free buffer as it is and pads by inserting cells.
  In run16, the first clean run of this flow (runs/run16.rst), it sized slew buffers down to hold
  cells, and sign-off found nine pins past the slew limit at SS.

Every cell of run15's placement keeps its place and orientation; the placed DEF holds 1,284 more
cells. The placed, clock tree and routed DEFs and the first three ECO rounds are run16's byte for
byte (MD5 29aecae5..., a416658e..., 5601b132...); the fourth round inserted 11 hold cells and sized
no buffer, and the final DEF (MD5 a373fa19...) differs from run16's in 79 cells added, 76 removed
and 17 resized.

The flow and the project's own checks passed, and so did the first 21 checks of the sign-off
command, electrical among them. The sign-off run was stopped at 06:30, when run16's check clocks
failed on the slew of one stage net at TT: run17's clock tree is run16's, and the flow's timer
reads the same net on run17's final layout at up to 77.7 ps at TT, 40 pins over sign-off's 60 ps
(see Clock slew at TT below). run17 is therefore not signed off, and the checks drc, mutants,
clocks, constrained, exceptions, sdc, goals and record were not judged on it.

.. image:: run17_final.png
   :width: 600

Trials
------

The trials ran the flow from placement, or the ECO rounds from a routed database, each into a
build folder of its own. Figures are the clock report's at SS on the final layout.

===== ======================================================= ============ ============ ========
trial flow                                                    core         clk_port     result
                                                              insertion    landing
===== ======================================================= ============ ============ ========
A     run15's routed database, stages and trims both with 12  337.7 ps     83.2 ps      miss
      ps in hand (one set of targets)
B     run15's netlist, pin buffers ahead of repair, worst-    350.2 ps     100.2 ps     miss
      path pairing
C     B's routed database, 32-path pairing                    350.5 ps     91.3 ps      miss
D     spares and pin buffers ahead of repair, 32-path pairing 349.0 ps     87.6 ps      miss
E     spares and pin buffers after legalization, 32-path      343.0 ps     76.5 ps      met
      pairing (run16's flow)
F     E's routed database, worst-path pairing                 343.2 ps     110.8 ps     miss
===== ======================================================= ============ ============ ========

Trial A kept the clock round's two sets of targets (4 ps in hand for the stages, 12 for the
trims): with 12 ps for the stages too, port 0's offer-gate leaves got no landing stage under the
core target. In B the spare-free placement with the pin buffers placed ahead of repair changed
the clock tree and the clock round's work: the trims left 162 leaf nets outside their window
(run15: 9), an SRAM fed from a deeper tree net than in run15 came last among the core sinks, and
an egress valid bit (``g_port[2].u_egress_buffer.out_valid``), which fans out to 256 MAC data
bits and was the worst startpoint of none of them in the round, became the worst startpoint of
one after the later rounds' repairs and landed 100.2 ps early. The 32-path pairing pairs such a
register with the whole bus (C, E), but on B's and D's placements other leaf nets still landed
late. With the new cells placed around the legalized logic (E), the clock tree stage starts from
run15's placement and every target is met; with the worst path alone on the same database (F),
clk_port lands at +110.8 ps. The constraints' search for the clock muxes behind the dividers
also had to reach five cells from ``test_mode`` in E, since the clock tree stage's repair put a
second repeater on that net.

Clock round script
------------------

The six points that the review of release 1.1 found in flow/eco_clock.tcl, and what was done:

=============================================== =================================================
point                                           change
=============================================== =================================================
the test for a delay stage written three ways   one proc, ``is_delay_stage``, for all three uses
a driver lookup written twice                   ``net_driver`` serves the late-stage take-outs too
each trimmed net timed twice                    the room found by the loop is handed to
                                                ``trim_driver`` as its starting point
a stand-in landing value of 12 ps in the log    a net without a crossing sink has no landing
                                                room, and its log line says ``landing none``
two sets of targets for stages and trims        kept, with the reason beside the settings: one
                                                set (12 ps for the stages too) left port 0's
                                                offer-gate leaves 16 ps late in trial A
a net without one driver would stop the round   its log line names the driver ``none``, and the
                                                round goes on
=============================================== =================================================

On run15's routed database the tidied script's first round wrote run15's round 1 DEF byte for
byte, and its log differs only in the two wordings above. The 32-path pairing came after that
check, and changes the round's work.

Stage times
-----------

From the modification times of the stage logs. The run shared the machine with run16's sign-off
run and, from 05:45, with a DRC draw on its own layout.

=============================== ========== =================================================
stage                           minutes    result
=============================== ========== =================================================
synthesis                       0.4        93,618 cells, 24,567 registers
floorplan, power grid           0.1        die 401.760 x 200.880 um, 48.05%
placement with scan, spares     0.9        105,322 cells, 49.58%, setup -9.5 ps (estimate)
clock tree                      6.3        chains restitched by clock leaf, 5,287 hold cells
routing                         2.1        0 router violations
ECO rounds 1 to 4               8.7        6.1, 1.3, 0.6, 0.7 each
final stage, GDS, picture       0.5
own checks                      7.4        floorplan rules, clock report at SS and FF, Vt mix,
                                           spare cells, reset check
sign-off command                38         stopped after 21 checks, all passed
=============================== ========== =================================================

The flow took 18.9 minutes from the RTL to GDS (05:25:55 to 05:44:46).

Spare cells
-----------

``make check-spares`` on the final layout, as the own checks of the run printed it:

.. code-block:: text

   PASS  present: 1022 of 1022 found; missing 0, other master 0, unplaced 0, unlisted 0
   INFO  AO22x1_ASAP7_75t_L            73
   INFO  AOI22x1_ASAP7_75t_L           73
   INFO  BUFx2_ASAP7_75t_L             73
   INFO  DFFASRHQNx1_ASAP7_75t_L      146
   INFO  INVx1_ASAP7_75t_L            146
   INFO  NAND2x1_ASAP7_75t_L          146
   INFO  NOR2x1_ASAP7_75t_L           146
   INFO  TIEHIx1_ASAP7_75t_L           73
   INFO  TIELOx1_ASAP7_75t_L           73
   INFO  XOR2x1_ASAP7_75t_L            73
   INFO  total                       1022
   INFO  groups 73: 55 grid, 18 dense, 0 fill
   PASS  ties: 2117 spare inputs, 0 not on their group's tie; 0 tie faults
   PASS  open_outputs: 0 spare outputs connected
   PASS  flops: 146 spare flops, 0 on a clock or scan net
   PASS  reach: 116571 core cells, the farthest 27.3 um from a group centre (limit 30.0 um): hold24518 {145.2 40.4}

The 18 dense groups are 6 in egress, 5 in the register block, 4 in port transmit and 3 in the
merge. The largest distance from a standard cell to its nearest group centre is 27.3 um, from a
hold cell in the west ingress channel. A group spans 5.4 um (median) and at most 8.7 um, except
groups 40 and 51 beside port 2's egress macro, whose cells legalization put on both sides of the
macro, 42 um apart. Their centres then lie over the macro, so the reach figure counts each of
them as one point there. The equivalence check ran with the spare flops in the netlist and
passed, and the structure check needed no entry for the open outputs: it found no constant
output, unread input or badly driven net beyond the listed AXI bits.

The placement picture marks each group with an outline (``make placement-picture``,
doc/placement.png):

.. image:: ../doc/placement.png
   :width: 600

Pin buffers and input hold
--------------------------

The placement stage put 262 buffers at the pins: 152 on MAC2's receive pins, the others on
MAC1, MAC3, MAC0, AXI and Interlaken pins. The clock tree stage's setup repair, which took out
1,908 buffers in all, took 114 of them out again, so in the final layout 102 MAC2 receive pins,
9 of MAC1, one each of MAC0 and MAC3, 5 Interlaken and 3 AXI pins still drive a wire to a cell
over 10 um away themselves (the worst 85.2 um). The cause is therefore mended for 148 pins only. What remains is padded by the FF
hold rounds, which time the block without the input driver as well; round 2 put 5,939 hold cells
in (run15: 5,031) and padded the Interlaken inputs with 168 cells (run15: 58).

``make views check-views`` on run17's build folder passed. Timed without the input driver, as
the timing models are written, the worst hold slack of the views stage is +15.1 ps at TT and
+10.1 ps at FF (run15: +6.6 and -9.2 ps, 85 inputs under zero at FF), and +25.0 ps at SS. No
input misses hold in the models. The netlist view carries the 1,022 spare cells.

.. code-block:: text

   ss worst slack min 24.96
   tt worst slack min 15.13
   ff worst slack min 10.12
   views: PASS

ECO rounds
----------

From the rounds' reports (the flow's own extraction at the corners of each round).

=============================== ======= ======= ======= =======
figure                          round 1 round 2 round 3 round 4
=============================== ======= ======= ======= =======
corners                         SS      FF      SS      FF
repairs                         all,    design, design, hold
                                clock   hold    setup
port buffers back to BUFx2      295     0       0       0
hold cells from hold repair     110     5,963   0       11
port hold cells, Interlaken     23      171     0       0
port hold cells, scan inputs    1       7       0       0
passes after routing            2 slew  1 hold  0       0
setup WNS before (ps)           +5.7    n/a     +9.5    n/a
setup WNS after (ps)            +18.2   n/a     +11.1   n/a
hold WNS after (ps)             +10.4   +10.1   +25.0   +10.1
pins over the slew limit after  1       0       0       0
nets routed again               1,421   11,789  49      22
router violations               0       0       0       0
=============================== ======= ======= ======= =======

Rounds 2 and 4 include the timing without the input driver in their hold figures. Round 4
inserted 11 hold cells and left every buffer as it was; in run16 it had sized ten slew buffers
down to hold cells instead (runs/run16.rst). Round 1 left
one pin over the slew limit at SS; round 3 started from 32 at SS, behind round 2's hold cells,
and ended at none.

The clock round took out 69 stages over 346 ps and added 28 landing stages (run15: 61 and 12);
the trims resized 288 drivers and took out 158 stages, and left 92 leaf nets outside their 12 ps
window (run15: 201, 123 and 9). It paired 570,032 crossing paths over 8,718 core sinks (run15:
26,186 over 8,646).

Cells
-----

Counted by instance name in the final DEF, taps, fill and decap left out.

=============================================== ========== ==========
origin                                          run17      run15
=============================================== ========== ==========
synthesis (92,712 of its 93,618 left)           92,712     92,740
port buffers                                    2,709      2,560
placement and ECO repair (rebuffer, slew, load) 8,474      8,296
clock tree (buffers, landing and delay stages)  1,031      921
spare cells                                     1,022      0
hold cells (hold repair and port hold padding)  11,657     9,917
total                                           117,605    114,434
=============================================== ========== ==========

The Vt mix is LVT 86.5%, SLVT 3.6% and RVT 9.9%. The aim of fewer than 10,000 hold cells is
missed by 1,657.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

scripts/hold_classes.tcl on the final layout at FF (the flow's timer and extraction), run by
hand with the settings of ``make hold-classes`` on the build folder of trial E, whose final DEF
is run16's; run17's fourth round inserted 11 hold cells where run16's had sized 10 buffers down
to hold cells. No data endpoint is under the 6 ps margin in either mode. In shift mode the script lists two clock gating checks on the port and half clock
muxes (``_101828_/C2`` and ``_101830_/C2``, near -2,548 ps), which the flow's timer infers
between scan_clk and the deselected divider output and the flow switches off; the sign-off timer
infers none. run15's record said that no endpoint was under the margin in either mode, but its
shift report listed the same two checks (-2,545.0 ps).

=============================== ============ ============ ============
class                           run16, func  run16, shift run15, func
=============================== ============ ============ ============
scan hops (SI pins)             2,261        2,260        2,531
same clock domain               1,507        1,596        627
core and divided crossings      3,483        3,562        3,106
MAC inputs                      1,533        1,414        1,258
Interlaken inputs               478          473          368
AXI inputs                      44           1            59
other inputs (reset, test)      38           38           39
SRAM pins                       2,207        2,207        1,831
output ports                    96           96           98
total                           11,647       11,647       9,917
=============================== ============ ============ ============

The totals count the cells named by hold repair. Against run15, run17 has 1,740 more hold
cells: 970 more from the clock tree stage (5,287 against 4,317)
and 908 more from round 2 (5,939 against 5,031). The first follow from a different clock tree
stage: with the pin buffers in, its timing and repair took a different course (setup +6.1 ps
against +17.3 ps after the stage, 1,908 buffers taken out), and the same-domain (+880), SRAM pin
(+376) and crossing (+377) classes grew. The second are mostly the timing without the input
driver: MAC inputs +275 and Interlaken inputs +110. Which of the clock tree stage's changes
caused the same-domain growth was not traced.

Clock targets
-------------

The clock report, as the own checks of the run printed it:

.. code-block:: text

   clk_core   18880 sinks  earliest   278.4  mean   312.8  latest   343.0 ps
   clk_half      87 sinks  earliest   363.8  mean   367.5  latest   369.2 ps
   clk_port    5608 sinks  earliest   387.2  mean   397.1  latest   412.1 ps
   PASS clk_core skew                          64.6 ps  limit   80.0
   PASS clk_core insertion                    343.0 ps  limit  350.0
   PASS clk_half skew                           5.5 ps  limit   80.0
   PASS clk_half insertion                    369.2 ps  limit  420.0
   PASS clk_port skew                          24.9 ps  limit   80.0
   PASS clk_port insertion                    412.1 ps  limit  420.0
   PASS clk_half_out pin insertion            372.9 ps  limit  420.0
   PASS clk_port_out pin insertion            406.9 ps  limit  420.0
   PASS 12 SRAMs clocked from ungated nets
   PASS clk_half landing on clk_core           48.6 ps  limit   80.0
   PASS clk_port landing on clk_core           76.5 ps  limit   80.0

Every clock target is met at SS and FF, but not every one with 10 ps in hand: the clk_port
landing has 3.5 ps (``g_port[1].u_port_rx.word_data[69]`` against the ingress staging register
``entry_n[69]`` of its port), the core insertion 7.0 ps and the clk_port insertion 7.9 ps. The
``clk_port_out`` pin has 13.1 ps. At FF: core insertion 235.2 ps, skews 49.5, 4.7 and 21.8 ps,
``clk_port_out`` pin 240.2 ps against a mean clk_port sink of 260.6 ps, landings +27.5 and
+47.5 ps, each with 30 ps or more in hand. The margins shrank because the clock tree stage took
a different course (see Hold cells by class) and the 32-path pairing gives the round more early
registers to delay within the same core insertion limit: 92 leaf nets stay outside the window
that the trims aim at. The clk_core skew of 64.6 ps, against the tree builder's 50 ps, comes
from the landing stages and trims, which delay the crossing registers' leaves on purpose.

Sign-off run
------------

The sign-off command ran from 05:52 and was stopped at 06:30, after these checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 69 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  crossings    4 of 4 items passed, 259 s
   PASS  bench        15 of 15 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  coverage     3 of 3 items passed, 392 s
   PASS  macros       11 of 11 items passed, 417 s
   PASS  lvs          7 of 7 items passed, 506 s
   PASS  rtl          6 of 6 items passed, 596 s
   PASS  electrical   13 of 13 items passed, 626 s
   PASS  parasitics   3 of 3 items passed, 628 s
   PASS  corners      11 of 11 items passed, 632 s
   PASS  slack        48 of 48 items passed, 633 s
   PASS  gatesim      24 of 24 items passed, 1299 s
   PASS  power        3 of 3 items passed, 1404 s
   PASS  ir           2 of 2 items passed, 1802 s
   PASS  routing      6 of 6 items passed, 2131 s

The run was stopped before it wrote its report, so its figures (worst slack at each corner,
slew, power, IR drop) were not recorded and runs/signoff.csv is not renewed.

Clock slew at TT
----------------

run16's sign-off found 38 clock pins over 60 ps at TT, all on the stage net
``clock_crossing16959``, whose driver a trim had resized from BUFx12f to BUFx10. The net had one
sink on the routed database and 46 once the clock round had taken stages out, and the trim timed
it before it had its new wires. By the flow's timer at TT (a one-corner report of every clock
pin's slew, on each layout's own extraction):

===== ========================================================== ========= ========== ========
case  clock round                                                driver    worst (ps) pins over
                                                                                      60 ps
===== ========================================================== ========= ========== ========
run17 run16's clock tree                                         BUFx10    77.7       40
G     the trims read slew on the whole net                       BUFx10    77.7       40
H     the round sizes such drivers up on its own extraction,     BUFx16f   62.1       6
      to the slowest trim cell within 70 ps at SS
I     as H, the cell with the least slew where none is within    BUFx24    60.5       4
J     as I, and a twin driver from the same net for the east     2 BUFx24  50.6 (a    0
      half of the sinks where even that cell is over                       core pin
                                                                           elsewhere)
===== ========================================================== ========= ========== ========

Trial G's first round wrote run17's round 1 DEF byte for byte, so its change was reverted.
Trials H to J ran the first ECO round on run17's routed database, and H, J and L (I's flow) all
four rounds with the clock report. H met every clock target at SS and FF (core insertion
343.1 ps, clk_port landing +76.6 ps at SS). In J the twin of ``clock_crossing16977`` takes 23 of
the 46 sinks and every clock pin is within 60 ps at TT by the flow's timer, but the lighter
halves land the port 0 egress staging registers earlier, and the clk_port landing came to
80.2 ps at SS, 0.2 ps past its limit, so the twin was not kept. L, the flow that main holds, met every clock target at SS and FF (core insertion 343.1 ps,
clk_port landing +76.5 ps at SS), with the stage net at 60.5 ps at TT by the flow's timer. The net needs both its
delay and a sharp edge, which a stage ahead of a split driver would give; that was not tried.
No clean run of I's flow, which main holds (commit 454654c), was made.

DRC
---

run16's sign-off run checked 173 of the die's 861 windows (88,115 markers in the 15 rules that
stock blocks break too), and a draw on run17's layout (``--seed 2``, 173 windows, 85,948 such
markers) found no violation either. Further draws towards 80% of the windows were stopped, since
the clock slew mend changes the layout.

What was not run or not met
---------------------------

* The aim of fewer than 10,000 hold cells is missed by 1,657 (see Hold cells by class).
* Three clock targets have less than 10 ps in hand at SS (above).
* 114 of the 262 pin buffers were taken out again by the clock tree stage's setup repair; the
  FF hold rounds pad those pins instead.
* Groups 40 and 51 of the spare cells are split across port 2's egress macro.
* The trials' clock figures come from the same clock report; their build folders stay outside the
  repository.
* The sign-off checks drc, mutants, clocks, constrained, exceptions, sdc, goals and record were not
  judged on run17, and its sign-off figures were not recorded.
* The clock pins of one stage net exceed sign-off's 60 ps at TT (see Clock slew at TT).
