Hold padding by cause (run8) and the hold flow (run10 to run13)
=================================================================

run8's final layout holds 53,092 cells named ``hold*`` next to 104,184 placed cells: 14,529 from
the clock tree stage's repair at SS and the rest from the ECO rounds, 26,447 of them in the
single round at FF. Hold was fixed by repair alone, with a flow margin of 15 ps on top of the
specification's 10 ps hold uncertainty. We sorted the hold endpoints by cause before changing
anything, measured how far the flow's hold slack stands from sign-off's, and then fixed the
large classes where they arise.

Hold endpoints by class
-----------------------

``scripts/hold_classes.tcl`` times a database in the router at one corner and mode, lists the
endpoints under a slack, sorts them into classes and counts the hold cells that lead to each
class's endpoints. A register's domain is its functional clock, so scan hops and crossings are
told apart in shift mode too. Three views of run8 at FF:

- before any hold repair: run8's routed database with all 14,529 hold cells of the clock tree
  stage taken out, parasitics estimated from placement;
- the routed database as the ECO rounds found it (extracted, clock-tree hold cells in place);
- the final layout, extracted, with every hold cell counted against the class of the endpoint it
  leads to.

Endpoints under 15 ps before any hold repair (FF):

=============================== =========== ========== ========== ========== ===========
class                           func        worst (ps) shift      worst (ps) hold cells in
                                endpoints              endpoints             final layout
=============================== =========== ========== ========== ========== ===========
scan hops (SI pins)             13,010      -47.1      13,009     -47.1      25,994
same clock domain               1,879       -90.3      1,879      -90.8      3,530
core and divided crossings      3,228       -97.0      4,179      -130.8     10,997
MAC inputs                      1,555       -71.4      0          \-         5,444
Interlaken inputs               161         -26.2      0          \-         889
AXI inputs                      20          -30.1      0          \-         94
other inputs (reset, test)      11          -84.3      0          \-         99
SRAM pins                       1,004       -27.3      1,090      -35.6      5,460
output ports                    161         -2.1       0          \-         585
total                           21,029                 20,159                53,092
=============================== =========== ========== ========== ========== ===========

Shift mode times the ports with 2.5 ns budgets, so none of them comes close. The two clock
gating checks that the flow switches off in shift mode are left out.

- **Scan hops** take half of all hold cells, about one for each of the 24,532 SI pins. The
  chains were stitched by location after the first global placement, before the tree existed,
  so half of the hops join flops on different leaves (11,909 hops), and 922 of the failing hops
  have over 20 ps of skew against them. Even without skew a hop has no logic: at FF its slack
  is +8 ps on average, under the 15 ps margin, so every hop got a cell.
- **Crossings** between ``clk_core`` and the divided clocks: the ``clk_port`` sinks land up to
  45 ps after the core sinks at FF, and the core registers that launch into them get hold cells
  for that gap. The landing stages on the core crossing leaves narrow it but cannot close it
  within the core insertion limit.
- **Same-domain** misses are almost all across leaves (9 of 1,879 on one leaf), with 23.5 ps of
  mean skew: they are core registers captured on the leaves that the landing stages delay.
- **MAC inputs** are timed from the ``clk_port_out`` pin, which the clock tree stage held 25 ps
  ahead of the mean ``clk_port`` sink, so every MAC input starts with that much of its hold
  budget spent. The MAC outputs had +22.9 ps after repair.
- **SRAM pins** need the macros' own hold time, and each macro is clocked through its own buffer
  after the leaf level.

Flow against sign-off on the same endpoints
-------------------------------------------

The sign-off run of run8 writes every endpoint's hold slack. ``scripts/hold_correlation.py``
sets them against the flow's slack on the same final layout (the router's timer with the flow's
own extraction at FF, 54,810 endpoints). Sign-off's slack minus the flow's:

=============================== ========== ======== ======== ========
flow slack (ps), func at FF     endpoints  mean     1 %      worst
=============================== ========== ======== ======== ========
under 20                        2,475      +0.06    -2.67    -3.73
20 to 30                        14,738     -0.27    -2.88    -5.75
30 to 50                        21,797     +0.19    -8.65    -13.42
50 to 100                       10,575     +0.27    -5.56    -12.74
over 100                        5,225      +0.78    -5.86    -8.63
=============================== ========== ======== ======== ========

In shift mode the two lowest bins give -3.73 and -5.12 at worst. The tail over 6 ps comes from
one class: the Interlaken inputs stand 9.5 ps worse at sign-off on average and 13.4 ps at worst.
Their budgets take a reference register near the mean ``clk_core`` arrival, and the flow picks
it when it reads the constraints, before the extracted wires are loaded. Every other class
stays within 5.8 ps where the flow pads (under 30 ps). The hold variant therefore pads to 6 ps,
and the Interlaken inputs to 6 + 14 ps. run10's sign-off run then read the scan inputs 13.8 ps
under the flow for the same reason (their budgets take the same kind of reference register), and
from run11 on they are padded like the Interlaken inputs.

The hold variant
----------------

The hold variant changed the flow from the clock tree on, behind ``FLOW_VARIANT=hold`` while
run8's flow was the signed-off one. From run11 on it is the only flow, and run8's settings are
gone. Each change answers one class above:

- **Scan chains stitched again by clock leaf** after the tree is built (``flow/scan_reorder.tcl``).
  Each chain keeps its flops, its first and last flop and its order of domains; within a domain
  part the flops of one leaf follow one another, leaf by leaf along the same serpentine. On
  run8's tree this cut the hops between leaves from 11,909 to 3,015 and took out the repair
  buffers that had stood in the old chains. The chains' lengths, and so the balance check, do
  not change.
- **RVT hold cells.** The kit's hold buffers (HB1xp67 to HB4xp67, RVT) are freed for hold
  repair alone. They give more delay per cell than the LVT BUFx2 that repair used before. Free
  during the other repairs, sizing took them as small buffers (one became the ``test_mode``
  port buffer, and a rebuffered ``test_mode`` tree put the clock muxes beyond the reach of the
  constraints' mux search), so they are barred again after each hold repair, and the ECO rounds
  mark every hold cell dont-touch for the other repairs.
- **Hold margin of 6 ps** from the table above, with the Interlaken inputs padded to 20 ps.
- **clk_port_out pin 10 ps ahead of the mean clk_port sink** instead of 25 ps, for the MAC
  inputs.
- **ECO rounds**: SS with the clock edits, FF for hold alone, SS and FF for slew, load and
  setup, and FF for hold again. Hold is repaired only in single-corner rounds: with both corners
  in one session the divided clocks take the slow corner's latency up to their dividers at FF
  too, and the repair pads crossings that meet hold. Each round ends with a second pass that
  times the round's own new nets from their global routes (the rest keep the extraction,
  ``flow/spef_without.py``) and repairs slew, load and setup again before detailed routing.

Attempts at the ECO rounds
--------------------------

All attempts share one clock tree and route of the hold variant (build folder of run10), which
run11 rebuilt byte for byte from a clean checkout. The clock tree stage's hold repair at SS, on placement parasitics with the
new margin, inserted 4,385 hold cells against run8's 14,529, and the reordered chains need 648 of
them against 3,564. The first start of the variant freed the RVT buffers for every repair, and
the route stage stopped: sizing had rebuffered ``test_mode``, and the constraints' search for
the clock muxes, three cells deep from that pin, no longer reached them.

The ECO rounds were then run eight times, each time with one cause mended. Figures are the
flow's timer at FF alone on the final database, with the flow's extraction.

=== ========================================================= ======= ======= ====================
try change                                                    rounds  hold    worst hold at FF
                                                                      cells   (ps, flow)
=== ========================================================= ======= ======= ====================
1   hold cells free for hold repair only, second pass         3       20,788  MAC -2.8, AXI -1.3
2   hold cells dont-touch, no hold in the second pass         3       12,523  MAC -17.4, AXI -6.1
3   setup repair off the clock tree, FF hold round at the end 4       \-      FF round -1.3,
                                                                              stopped
4   hold again in the second pass                             4       29,299  \-
5   ``-hold_missed_only``, SS slew round at the end           5       7,230   MAC -20.3, AXI -10.0
6   every cell with a hold cell's master dont-touch           5       7,255   MAC +3.9
7   hold aimed 4 ps past the margin, a second SS slew round   6       9,273   MAC -2.6
8   port buffers back to the port buffer cell, out of hold    6       10,161  every class +7.8 or
    repair                                                                    more
=== ========================================================= ======= ======= ====================

What each try showed:

- In try 1 the slew repair at SS swapped 244 weak HB1xp67 hold cells for BUFx2 and took their
  delay away. Marking the cells named as hold cells dont-touch (try 2) kept them, but the
  repair then swapped 217 more HB1xp67 cells, which hold repair had sized from other buffers,
  and the MAC inputs fell to -17.4 ps.
- Without hold repair in the second pass the FF round ended 7 ps under its margin (try 3): the
  first pass times a net that a hold cell splits with its old wire.
- Every call of hold repair also pads endpoints that already meet the margin. With hold in the
  second pass of each round that cost 4,275 cells a round (try 4). ``-hold_missed_only`` stops
  it (try 5).
- Hold repair sizes port buffers down to hold cells (884 by try 5). At SS a weak cell at a
  pin cannot drive the wire into the block, the slew repair buffers that wire, and the faster
  wire takes back the MAC inputs' padding. Try 8 returns every port buffer to the port buffer
  cell and keeps port buffers out of hold repair. Its hold cells sit behind the port buffers
  instead, so the MAC inputs take 1,645 of them.
- The repair's own estimate read hold 2.1 to 4.4 ps higher than the round's extraction, so the
  ECO rounds aim 4 ps past the 6 ps margin (try 7 on).

The clk_port_out pin at FF (run13)
----------------------------------

run12, the clean sign-off of the flow above, ended at 10,176 hold cells, 176 over the aim of
fewer than 10,000, and its MAC inputs took 1,646 of them (runs/run12.rst). The MAC buses are timed
from the ``clk_port_out`` pin with a minimum delay of 0 ps, so every MAC input must arrive after
the port register's clock by the pin's lead on that register, plus the 10 ps hold uncertainty and
the flow's 6 ps margin. The clock tree stage held the pin back to 10 ps ahead of the mean clk_port
sink at SS, on placement parasitics, and in the final layout the pin led by 8.3 ps at SS but by
28.9 ps at FF, where hold is timed: the pin's three BUFx2 delay buffers speed up more from SS to
FF than the clock tree does.

run13 gives the pin more delay where that can be measured: the first ECO round, which already
makes the clock edits on the extracted wires at SS, adds BUFx2 stages at the pin while the pin
stays within the divided insertion limit less its 10 ps margin (410 ps), and the aim at SS is now
20 ps after the mean sink, so that the limit is what binds. One stage went in (388.9 to 406.5 ps
by the round's timer); a second read 424.0 ps and was taken out again. The MAC outputs, which a
later pin leaves less hold, launch from the same leaves and add the register's clock-to-output;
the output ports took one hold cell more than in run12.

A first trial added the second stage too, because the stage was held before the loop could take
it out: the final clock report read the pin at 426.3 ps and failed, with 9,340 hold cells. With
the stage held only after the loop, the trial from run12's placement ended at 9,808 hold cells,
but the last round left two pins 1 and 10 ps over the slew limit at SS beside the pin, where its
new wires ran longer than their global routes. Each round that repairs slew now mends the pins
still over the limit on its own extraction after the detailed route, and routes again, up to two
passes; the first round used both, and the sixth round then had nothing left to do.

The clean build of that commit (run13, runs/run13.rst) repeats the trial's final DEF byte for byte:

====================================== ============ ============
figure                                 run12        run13
====================================== ============ ============
``clk_port_out`` pin at SS (ps)        384.3        406.4
pin against the mean sink at SS (ps)   -8.3         +13.9
pin against the mean sink at FF (ps)   -28.9        -16.3
hold cells on MAC inputs               1,646        1,273
hold cells on output ports             151          152
hold cells in all                      10,176       9,813
====================================== ============ ============

Hold cells on pin nets (run14)
------------------------------

Hold repair at FF also inserts cells on a pin net itself, between an output buffer and its pin or
between a pin and its input buffer. The search for port buffers took those for port buffers, so
the next round swapped them back to the port buffer cell and lost their padding: run13's third
round swapped 67 (41 ``HB1xp67`` and 26 ``HB2xp67``), its fourth padded those endpoints again
with 34 hold cells and resized 15 input buffers down to hold cells (they no longer sat on a pin
net, so the repair did not hold them), and its fifth mended 7 slew misses. The search now
passes over the repair's own cells to the port buffer behind them. With that and hold mended on
each round's own extraction, in a trial from run13's routed database three rounds did the work
and a fourth found nothing to repair; with the leaf trims as well, run14 needs four rounds that all do work
(runs/run14.rst), and its layout has 9,933 hold cells.
