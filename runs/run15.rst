Trims on every stage net (run15, release 1.1)
=============================================

``make signoff`` on a fresh clone of commit e8f4f54, into an empty build folder, every flow stage
at 4 threads and the sign-off command at 8 jobs with ``--record``. Against run14
(runs/run14.rst) one thing changes: the clock round's leaf trims also take every net that a
crossing or landing stage drives, and hold a net with no paired crossing sink to the core limit
alone. In run14 the latest core sink, a counter bit alone on such a net, stood 1 ps past the
core insertion limit less 10 ps.

The placed, clock tree and routed DEFs are run13's and run14's byte for byte (MD5 d216cd0a...,
dc91934a... and 951050e7...). The final DEF's MD5 is 5966dbb9....

.. image:: run15_final.png
   :width: 600

Stage times
-----------

From the modification times of the stage logs. The flow shared the machine with a CI trial
for its first 11 minutes.

=============================== ========== =================================================
stage                           minutes    result
=============================== ========== =================================================
synthesis                       0.3        93,618 cells, 24,567 registers
floorplan, power grid           0.1        die 401.760 x 200.880 um, 48.05%
placement with scan             0.6        104,184 cells, 49.40%, setup -9.5 ps (estimate)
clock tree                      4.4        chains restitched by clock leaf, 4,385 hold cells
routing                         2.0        0 router violations
ECO rounds 1 to 4               5.9        4.4, 0.7, 0.5, 0.4 each
final stage, GDS, picture       0.4
own checks                      6.0        floorplan rules, clock report at SS and FF, Vt mix,
                                           reset check
sign-off command                74         SIGNOFF PASS, 28 checks
=============================== ========== =================================================

The flow took 13.6 minutes from the RTL to GDS (22:25:04 to 22:38:40).

ECO rounds
----------

From the rounds' reports (the flow's own extraction at the corners of each round).

=============================== ======= ======= ======= =======
figure                          round 1 round 2 round 3 round 4
=============================== ======= ======= ======= =======
corners                         SS      FF      SS      FF
repairs                         all,    design, design, hold
                                clock   hold    setup
port buffers back to BUFx2      313     0       0       0
hold cells from hold repair     354     5,045   0       0
port hold cells, Interlaken     66      58      0       0
port hold cells, scan inputs    3       6       0       0
passes after routing            2 slew  1 hold  0       0
setup WNS before (ps)           +18.1   n/a     -0.9    n/a
setup WNS after (ps)            +11.8   n/a     +11.8   n/a
hold WNS after (ps)             +11.7   +10.1   +25.3   +10.1
pins over the slew limit after  0       0       0       0
nets routed again               1,790   10,075  16      0
router violations               0       0       0       0
=============================== ======= ======= ======= =======

Three rounds do the work and the fourth, at FF, found nothing to repair: round 3 repaired SS
setup from -0.9 ps on 16 nets and this time took no hold back at FF (+10.1 ps before and after
round 4). Round 1's second slew pass started from 13 pins over the limit, which its first pass's
new wires had left, and ended at none.

Leaf trims
----------

As in run14, the clock round took out 61 stages over 346 ps and added 12 landing stages. The
trims resized 201 drivers and took out 123 stages, two and one more than in run14. By the
round's log, the one net that they took in addition is ``clock_crossing17520``, which ended 9.0
ps under the 338 ps that the trims aim at, and ``clock_crossing17686``, the stage net of run14's
latest core sink, no longer exists after the round. Every other trim line of the log is run14's,
so the nine nets that the trims left outside their window in run14 are left outside again, by
the same rooms.

Cells
-----

Counted by instance name in the final DEF, taps, fill and decap left out.

=============================================== ========== ==========
origin                                          run15      run14
=============================================== ========== ==========
synthesis (92,740 of its 93,618 left)           92,740     92,740
port buffers                                    2,560      2,560
placement and ECO repair (rebuffer, slew, load) 8,296      8,296
clock tree (buffers, landing and delay stages)  921        922
hold cells (hold repair and port hold padding)  9,917      9,933
total                                           114,434    114,451
=============================================== ========== ==========

The Vt mix is LVT 84.8%, SLVT 6.5% and RVT 8.6%. The aim of fewer than 10,000 hold cells is met,
by 83.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

scripts/hold_classes.tcl on the final layout at FF (the flow's timer and extraction), run by
hand with the settings of ``make hold-classes`` on run15's build folder while the sign-off run
went on, its reports written outside the build folder. No endpoint is under the 6 ps margin in
either mode.

=============================== ============ ============ ============
class                           run15, func  run15, shift run14, func
=============================== ============ ============ ============
scan hops (SI pins)             2,531        2,531        2,532
same clock domain               627          728          627
core and divided crossings      3,106        3,143        3,103
MAC inputs                      1,258        1,200        1,262
Interlaken inputs               368          347          368
AXI inputs                      59           5            59
other inputs (reset, test)      39           39           39
SRAM pins                       1,831        1,831        1,845
output ports                    98           93           98
total                           9,917        9,917        9,933
=============================== ============ ============ ============

Clock targets
-------------

The clock report, as the own checks of the run printed it:

.. code-block:: text

   clk_core   18880 sinks  earliest   283.3  mean   315.3  latest   339.9 ps
   clk_half      87 sinks  earliest   359.8  mean   364.4  latest   365.6 ps
   clk_port    5608 sinks  earliest   379.6  mean   392.6  latest   406.4 ps
   PASS clk_core skew                          56.6 ps  limit   80.0
   PASS clk_core insertion                    339.9 ps  limit  350.0
   PASS clk_half skew                           5.8 ps  limit   80.0
   PASS clk_half insertion                    365.6 ps  limit  420.0
   PASS clk_port skew                          26.8 ps  limit   80.0
   PASS clk_port insertion                    406.4 ps  limit  420.0
   PASS clk_half_out pin insertion            371.5 ps  limit  420.0
   PASS clk_port_out pin insertion            406.2 ps  limit  420.0
   PASS clk_half landing on clk_core           45.3 ps  limit   80.0
   PASS clk_port landing on clk_core           67.4 ps  limit   80.0

Every clock target has 10 ps or more in hand at SS: the core insertion 10.1 ps (run14: 9.0,
run13: 4.4), the clk_port landing 12.6 ps (run13: 1.5), the clk_port insertion 13.6 ps and the
``clk_port_out`` pin 13.8 ps. At FF: core insertion 237.0 ps, skews 46.1, 5.7 and 21.4 ps,
``clk_port_out`` pin 239.8 ps against a mean clk_port sink of 256.4 ps, landings +28.3 and
+41.8 ps. The core insertion's 10.1 ps rests on the nets that the trims left outside their
window, and the margin to the aim is 0.1 ps. The clk_core skew of 56.6 ps, against the tree
builder's 50 ps, comes from the landing stages and trims, which delay the crossing registers'
leaves on purpose.

Sign-off run
------------

The sign-off command ran from 22:44:40 to 23:58:37 (74 minutes at 8 jobs, beside the two further
DRC draws below from 22:49), and the four-state scan shift simulation after it passed on all 16
chains over 3,272 shift cycles. Excerpt of its output:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 511 s
   PASS  slack        48 of 48 items passed, 518 s
   PASS  ir           2 of 2 items passed, 1622 s
   PASS  drc          3 of 3 items passed, 2146 s
           note: the deck ran on 173 of the die's 861 windows; --seed draws others
           note: 87633 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2281 s
   PASS  exceptions   3 of 3 items passed, 4434 s
   PASS  clocks       16 of 16 items passed, 4434 s
   PASS  constrained  19 of 19 items passed, 4434 s
   PASS  sdc          20 of 20 items passed, 4436 s
   SIGNOFF PASS ilkn_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, structure, placement, design, grid, crossings, LVS, equivalence, bench, parasitics,
corners, coverage, RTL match, power, macros, routing, gate simulation and goals passed as well.
Figures from its report (runs/signoff.csv holds the recorded ones):

=================================== ============================================================
item                                result
=================================== ============================================================
setup, func                         +29.1 ps (SS), +145.2 ps (TT), +201.4 ps (FF)
hold, func                          +22.9 ps (SS), +14.2 ps (TT), +6.3 ps (FF)
setup, shift                        +1,614.3 ps (SS)
hold, shift                         +6.9 ps (FF)
slew                                0 pins over; worst 286.3 ps against 320 ps (SS)
IR drop, fed at the M7 pins         1.02% on VDD, 0.945% on VSS (limit 3%)
power (workload, TT)                135.4 mW
cell area                           18,018 um2
DRC                                 0 violations on 173 of 861 windows; 87,633 markers in the 15
                                    rules that stock blocks break too, not judged
mutants                             30 of 30 caught, control 19 of 20
coverage                            99.27% of lines, 98.43% of branches
=================================== ============================================================

The worst hold path at FF in functional mode is a MAC2 receive input (``mac2_rx_data[228]`` to
``g_port[2].u_port_rx.word_data[228]``), as in run14, and in shift mode a write data pin of port
1's egress macro (``pend_data[9]`` to ``u_memory.u_macro/wd_in[9]``). The worst setup path at SS
runs from port 1's transmit prefetch level into its egress buffer (``prefetch_level[1]`` to
``room_one[5]``), as in run14.

Further DRC draws
-----------------

``signoff run signoff/ilkn_bridge.toml --only drc --seed N -j 2`` on run15's build folder, each
into a folder of its own, beside the sign-off run:

=========== ========= ============ =====================================
draw        windows   violations   markers in the 15 stock-block rules
=========== ========= ============ =====================================
sign-off    173       0            87,633
seed 2      173       0            85,434
seed 3      173       0            88,642
=========== ========= ============ =====================================

The 519 window files of the three draws hold 355 different windows, 41% of the die's 861, by
scripts/drc_windows.py. The reports do not say where each window lies.

Hand-off views
--------------

``make views check-views`` on run15's build folder passed. Timed without the input driver, as
the timing models are written, the worst hold slack is +6.6 ps at TT and -9.2 ps at FF, on 85
endpoints at FF: 83 MAC2 receive inputs (80 data bits, 2 error bits and the start of packet) and
two AXI write data bits (-1.4 ps) (doc/integration.rst, Clocks). The endpoints were listed with
an own script of a dozen lines, run outside the flow on run15's build folder.
