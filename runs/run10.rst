The hold variant through six ECO rounds (run10)
===============================================

``make eco6 FLOW_VARIANT=hold`` at 4 threads, from the placement of run9 (the same content), in
a build folder of its own. The variant and the attempts that shaped its ECO rounds are described
in runs/hold.rst; this is its eighth attempt. Not yet through a whole run of the sign-off
command, so the default flow stays run8's.

.. image:: run10_final.png
   :width: 600

======================================= =========== ===========
figure                                  run9        run10
======================================= =========== ===========
cells (without taps, fill and decap)    158,299     114,802
hold cells                              53,092      10,161
ECO rounds                              8           6
hold cells at the clock tree stage      14,529      4,385
scan hops between clock leaves          11,909      3,015
worst setup, SS (flow)                  +10.6       +10.7
worst hold, FF, both modes (flow)       +10.4       +7.8
pins over the slew limit, SS (flow)     0           0
======================================= =========== ===========

=============================== ======= ======= ======= ======= ======= =======
figure (flow's extraction)      round 1 round 2 round 3 round 4 round 5 round 6
=============================== ======= ======= ======= ======= ======= =======
corners                         SS      FF      SS, FF  FF      SS      SS
repairs                         all,    design, design, hold    design  design
                                clock   hold    setup
port buffers back to BUFx2      314     3       66      0       0       0
hold cells inserted             378     5,272   0       58      0       0
pins over the slew limit after  2       0       1       0       0       0
setup WNS after (ps)            +10.6   n/a     +10.7   n/a     +10.7   +10.7
hold WNS after (ps)             +10.6   +5.5    -15.2   +7.8    +24.8   +24.8
nets routed again               1,411   10,436  189     135     21      0
router violations               0       0       0       0       0       0
=============================== ======= ======= ======= ======= ======= =======

Round 3 times SS and FF in one session, where the divided clocks take the slow latency up to their
dividers at FF too, so its hold figure is not FF's own; round 4, at FF alone, needed 58 hold
cells after it. The port buffers that go back in round 3 are hold cells that round 2 placed on
pin nets. Round 6 found nothing left to repair: the round was added for try 7, where round 5 left
two pins over the slew limit. Round 1's clock edits took out 61 delay stages and added 12 landing
stages, as in run8's third round. The flow needs six rounds, not the three we aimed for: each
single-corner hold round leaves slew or setup work at SS, and each SS round leaves some hold at
FF.

The project's own checks pass on run10: the floorplan and scan rules (utilization 50.29%, 16
chains of 1,421 to 1,572 flops, spread 9.8%), the clock report at SS and FF, the Vt mix (SLVT
6.7%) and the four-state scan shift simulation through the chains as the tree stage stitched
them again (16 chains, 3,272 shift cycles). The hand-off views were not built from run10.

Clock targets
-------------

The clock report passes at SS and FF (at FF: core insertion 238.3 ps, clk_port landing
+46.1 ps). At SS:

.. code-block:: text

   clk_core   18880 sinks  earliest   283.3  mean   317.9  latest   345.7 ps
   clk_half      87 sinks  earliest   359.9  mean   364.6  latest   365.7 ps
   clk_port    5608 sinks  earliest   379.7  mean   392.6  latest   406.5 ps
   PASS clk_core skew                          62.4 ps  limit   80.0
   PASS clk_core insertion                    345.7 ps  limit  350.0
   PASS clk_half skew                           5.8 ps  limit   80.0
   PASS clk_half insertion                    365.7 ps  limit  420.0
   PASS clk_port skew                          26.8 ps  limit   80.0
   PASS clk_port insertion                    406.5 ps  limit  420.0
   PASS clk_half_out pin insertion            371.5 ps  limit  420.0
   PASS clk_port_out pin insertion            384.3 ps  limit  420.0
   PASS 12 SRAMs clocked from ungated nets
   PASS clk_half landing on clk_core           37.7 ps  limit   80.0
   PASS clk_port landing on clk_core           78.6 ps  limit   80.0

The clk_port_out pin now lands 10 ps ahead of the mean clk_port sink at the clock tree stage
instead of 25 ps, which moved it from 366.1 to 384.3 ps at SS. The other targets stand where
run8 left them, with 4.3 ps in hand on the core insertion and 1.4 ps on the clk_port landing.

**Why the clock targets have no 10 ps in hand.** Both binding targets meet on the core crossing
registers. The clk_port sinks arrive about 100 ps after the core sinks at SS (earliest 379.7
against 283.3 ps), because their clock passes the divider flop, an inverter and a mux after the
core mux (73 ps at FF on run10's worst MAC input path), and their tree spans the die as the core
tree does. A core register that exchanges data with a clk_port register must be clocked no
earlier than 80 ps before it (the landing target) and no later than 350 ps (the core insertion
target). For a partner among the latest clk_port sinks (406.5 ps) that window is 326.5 to
350 ps. For 10 ps in hand on both it shrinks to 336.5 to 340 ps, narrower than one landing stage
(about 15 ps), so per-leaf stages cannot hit it, and the margins of run8 and run10 are what the
stage granularity leaves. The clk_core skew of 62 to 65 ps against the tree builder's 50 ps comes
from the same stages: they delay the crossing registers' leaves by up to 40 ps on purpose, while
the rest of the core tree stays early. A structure that would leave room is a core tree with a
branch of its own for the crossing registers, built later by the tree builder rather than by
stages, or divided trees that are faster than the core tree by the divider delay. Neither was
tried here.

Sign-off checks
---------------

The sign-off command's slack and electrical checks on run10's layout, as ``signoff run --only
slack,electrical -j 4``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1514 s
   PASS  slack        48 of 48 items passed, 1518 s
         note: paths that touch fakeram7_256x256, fakeram_256x128 are estimates: the timing views are typical only
   figures: period_ns=0.94118 setup_slack_ns=0.026933 hold_slack_ns=0.000137

=============== ======= ======= =======
worst hold (ps) SS      TT      FF
=============== ======= ======= =======
func            +27.1   +11.1   +0.1
shift           +27.1   +14.9   +5.0
=============== ======= ======= =======

Setup is +26.9 ps at SS. Hold passes by 0.1 ps only, at the SI pin of the first flop of chain 10,
fed from ``scan_in[10]``. The flow read that path at +13.9 ps. The scan inputs' budgets take
their reference register near the mean clk_core arrival, as the Interlaken inputs' do, and the
same 10 to 14 ps gap between flow and sign-off applies. They should get the Interlaken inputs'
extra padding; that change has not been made or run. Every other endpoint has 5 ps or more at
sign-off. The rest of the sign-off checks have not been run on run10.
