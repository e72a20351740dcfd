Leaf trims and four ECO rounds (run14)
======================================

``make signoff`` on a fresh clone of commit 5d54fde, into an empty build folder, every flow stage
at 4 threads and the sign-off command at 8 jobs with ``--record``. Against run13 (release 1.0,
runs/run13.rst) the flow changes after routing only:

- The first ECO round trims the leaf nets of the core crossing registers after its landing
  stages: each net outside the window between the landing target and the core insertion limit,
  with 12 ps in hand on each, has its driver resized among nine buffers, and a net that stays
  late with the fastest of them loses its last stage first (flow/eco_clock.tcl, "Leaf trims").
- The search for port buffers passes over the hold cells that hold repair put on a pin net. In
  run13 the third round took 67 of them for port buffers and swapped them back to the port
  buffer cell, so that the fourth round padded those inputs again.
- The passes after a round's detailed route, which mended slew only, now also pad the hold
  endpoints under the repair's aim, so the FF round ends at its aim.
- Four ECO rounds (SS with the clock edits, FF hold, SS slew and setup, FF hold) in place of six.
- The clock tree stage and the clock round share one procedure for the ``clk_port_out`` pin delay.

The placed, clock tree and routed DEFs are run13's byte for byte (MD5 d216cd0a..., dc91934a...
and 951050e7...); each ECO round's DEF and the final DEF (MD5 1081c172...) are those of the trial
of the same flow from run13's routed database.

.. image:: run14_final.png
   :width: 600

Stage times
-----------

From the modification times of the stage logs.

=============================== ========== =================================================
stage                           minutes    result
=============================== ========== =================================================
synthesis                       0.5        93,618 cells, 24,567 registers
floorplan, power grid           0.1        die 401.760 x 200.880 um, 48.05%
placement with scan             0.8        104,184 cells, 49.40%, setup -9.5 ps (estimate)
clock tree                      5.9        chains restitched by clock leaf, 4,385 hold cells
routing                         2.7        0 router violations
ECO rounds 1 to 4               7.0        4.9, 0.8, 0.7, 0.5 each
final stage, GDS, picture       0.5
own checks                      7.0        floorplan rules, clock report at SS and FF, Vt mix,
                                           reset check
sign-off command                78         SIGNOFF PASS, 28 checks
=============================== ========== =================================================

The flow took 17.3 minutes from the RTL to GDS (20:23:58 to 20:41:14).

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
hold cells from hold repair     354     5,048   0       13
port hold cells, Interlaken     66      58      0       0
port hold cells, scan inputs    3       6       0       0
passes after routing            2 slew  1 hold  0       0
setup WNS before (ps)           +18.1   n/a     -0.9    n/a
setup WNS after (ps)            +11.9   n/a     +11.9   n/a
hold WNS after (ps)             +11.7   +10.1   +25.0   +10.1
pins over the slew limit after  1       0       0       0
nets routed again               1,772   10,075  31      26
router violations               0       0       0       0
=============================== ======= ======= ======= =======

Round 2's hold repair read +7.1 ps on its own extraction after the detailed route, under the
repair's 10 ps aim; its pass padded six endpoints and ended at +10.1 ps. Its hold cells took SS
setup to -0.9 ps, which round 3 repaired on 31 nets; that repair took FF hold to +9.7 ps, and round
4 put it back to +10.1 ps with 13 hold cells. Round 1's two slew passes left one pin over the
limit; round 3 found three and mended them. Every round does work, four against run13's five of six
and the aim of about three: the SS round's setup repair still takes a little hold back at FF.

In a trial of the same rounds without the leaf trims (from run13's routed database), round 2
left SS setup at +12.2 ps, round 3 touched 5 nets and a fourth round at FF found nothing to
repair. Which of round 2's hold cells cost setup at SS once the trims had moved the crossing
registers was not looked into.

Leaf trims
----------

The clock round's stages, as in run13, took out 61 stages over 346 ps and added 12 landing
stages. The trims then resized the drivers of 199 nets and took out 122 further stages. Nine
nets (ten entries, one net listed twice) stayed outside their window, by up to 5.5 ps against the
12 ps kept in hand: the seven first stages that hang on the seven leaves behind port 0's egress
offer gate (``clock_crossing16750`` to ``clock_crossing16762``, each of which also feeds a
further stage), and two gated egress buffer leaves of ports 1 and 3, which the tree builder made.
Round 1 took 4.9 minutes, against 2.9 in run13.

Two other forms of the trims were tried from the same routed database and not kept:

- rooms taken over every sink below a net, through further stages and clock gates: a net above
  sinks that land far apart has no shift that suits all of them, and the leaves behind port 0's
  egress offer gate ended up to 16 ps past the landing target;
- rooms on a net's own sinks, as kept, but with 17 candidate cells, a second sweep, and only
  nets without clock buffers or gates among their loads resized: the same leaves behind port 0's
  egress offer gate ended 9 to 15 ps past the landing target after the second sweep. The cause
  was not found before the run, and neither form was taken to the clock report.

Cells
-----

Counted by instance name in the final DEF, taps, fill and decap left out.

=============================================== ========== ==========
origin                                          run14      run13
=============================================== ========== ==========
synthesis (92,740 of its 93,618 left)           92,740     92,740
port buffers                                    2,560      2,560
placement and ECO repair (rebuffer, slew, load) 8,296      8,301
clock tree (buffers, landing and delay stages)  922        1,044
hold cells (hold repair and port hold padding)  9,933      9,813
total                                           114,451    114,458
=============================================== ========== ==========

The Vt mix is LVT 84.8%, SLVT 6.5% and RVT 8.6%. The aim of fewer than 10,000 hold cells is met,
by 67.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

``make hold-classes`` on the final layout at FF (the flow's timer and extraction), run in the
trial's build folder, whose final database is run14's. No endpoint is under the 6 ps margin in
either mode.

=============================== ============ ============ ============
class                           run14, func  run14, shift run13, func
=============================== ============ ============ ============
scan hops (SI pins)             2,532        2,532        2,558
same clock domain               627          729          760
core and divided crossings      3,103        3,140        3,132
MAC inputs                      1,262        1,203        1,273
Interlaken inputs               368          347          307
AXI inputs                      59           5            59
other inputs (reset, test)      39           39           38
SRAM pins                       1,845        1,845        1,534
output ports                    98           93           152
total                           9,933        9,933        9,813
=============================== ============ ============ ============

The SRAM pins took 311 more hold cells, the Interlaken inputs 61 more, the same-domain paths 133
fewer and the output ports 54 fewer. Why the SRAM pins took more was not looked into; an SRAM's
clock buffer hangs on the register leaf nearest to its clock pin, and where that leaf is one
that the trims resized, the macro's clock moved with it.

Clock targets
-------------

The clock report, as the own checks of the run printed it:

.. code-block:: text

   clk_core   18880 sinks  earliest   283.3  mean   315.3  latest   341.0 ps
   clk_half      87 sinks  earliest   359.8  mean   364.4  latest   365.6 ps
   clk_port    5608 sinks  earliest   379.6  mean   392.6  latest   406.4 ps
   PASS clk_core skew                          57.7 ps  limit   80.0
   PASS clk_core insertion                    341.0 ps  limit  350.0
   PASS clk_half_out pin insertion            371.5 ps  limit  420.0
   PASS clk_port_out pin insertion            406.2 ps  limit  420.0
   PASS clk_half landing on clk_core           45.3 ps  limit   80.0
   PASS clk_port landing on clk_core           67.4 ps  limit   80.0

At FF: core insertion 237.0 ps, skews 46.1, 5.7 and 21.4 ps, ``clk_port_out`` pin 239.8 ps
against a mean clk_port sink of 256.4 ps, landings +28.3 and +41.7 ps. At SS the clk_port
landing now has 12.6 ps in hand (run13: 1.5) and the core insertion 9.0 ps (run13: 4.4), 1 ps
short of the aim of 10. A listing of the sink arrivals that the clock report computes (a copy of
scripts/clock_report.tcl that prints them, run outside the flow on run14's final layout at SS)
shows the latest core sink to be a counter bit, ``u_csr.u_counters.count[825]``,
alone on the crossing stage net ``clock_crossing17686`` at 341.0 ps: the clock tree stage put it
on a stage for a crossing path, but its worst path is not that one, so the clock round pairs it
with no divided sink and the trims, which take only nets that carry paired sinks, passed its net
over. The next latest sinks, 339.3 ps and earlier, lie on two of the nets that the trims left
outside their window (a gated egress leaf of port 1 and ``clock_crossing16756``). The clk_core
skew fell from 62.4 to 57.7 ps.

Sign-off run
------------

The sign-off command ran from 20:48:16 to 22:06:13 (78 minutes at 8 jobs, beside the two further
DRC draws below from 20:55), and the four-state scan shift simulation after it passed on all 16
chains over 3,272 shift cycles. Excerpt of its output:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 721 s
   PASS  slack        48 of 48 items passed, 724 s
   PASS  ir           2 of 2 items passed, 1471 s
   PASS  drc          3 of 3 items passed, 1869 s
           note: the deck ran on 173 of the die's 861 windows; --seed draws others
           note: 87652 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2049 s
   PASS  exceptions   3 of 3 items passed, 4673 s
   PASS  clocks       16 of 16 items passed, 4674 s
   PASS  constrained  19 of 19 items passed, 4674 s
   PASS  sdc          20 of 20 items passed, 4676 s
   SIGNOFF PASS ilkn_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, structure, placement, design, grid, crossings, LVS, equivalence, bench, parasitics,
corners, coverage, RTL match, power, macros, routing, gate simulation and goals passed as well.
Figures from its report:

=================================== ============================================================
item                                result
=================================== ============================================================
setup, func                         +29.1 ps (SS), +145.2 ps (TT), +201.6 ps (FF)
hold, func                          +27.1 ps (SS), +14.9 ps (TT), +6.3 ps (FF)
setup, shift                        +1,614.2 ps (SS)
hold, shift                         +6.3 ps (FF)
slew                                0 pins over; worst 293.6 ps against 320 ps (SS)
IR drop, fed at the M7 pins         1.02% on VDD, 0.94% on VSS (limit 3%)
power (workload, TT)                135.4 mW
cell area                           18,020 um2
DRC                                 0 violations on 173 of 861 windows; 87,652 markers in the 15
                                    rules that stock blocks break too, not judged
mutants                             30 of 30 caught, control 19 of 20
coverage                            99.27% of lines, 98.43% of branches
=================================== ============================================================

The worst hold path at FF in functional mode is a MAC2 receive input (``mac2_rx_data[228]`` to
``g_port[2].u_port_rx.word_data[228]``), and in shift mode a write data pin of port 1's egress
macro (``pend_data[9]`` to ``u_memory.u_macro/wd_in[9]``); run13's was inside port 0's egress
buffer at +5.7 ps in both modes. The worst setup path at SS runs from port 1's transmit prefetch
level into its egress buffer (``prefetch_level[1]`` to ``room_one[5]``).

Further DRC draws
-----------------

``signoff run signoff/ilkn_bridge.toml --only drc --seed N -j 2`` on run14's build folder, each
into a folder of its own, beside the sign-off run:

=========== ========= ============ =====================================
draw        windows   violations   markers in the 15 stock-block rules
=========== ========= ============ =====================================
sign-off    173       0            87,652
seed 2      173       0            85,445
seed 3      173       0            88,355
=========== ========= ============ =====================================

The 519 window files of the three draws hold 354 different windows, 41% of the die's 861, counted
by scripts/drc_windows.py (their content with the time stamps of the GDS library and cell records
blanked; whole files differ in their time stamps, which made a first count 510).

Hand-off views
--------------

``make views check-views`` on run14's build folder passed. Timed without the input driver, as
the timing models are written, the worst hold slack is +6.7 ps at TT and -9.2 ps at FF, on 85
endpoints at FF: 83 MAC2 receive inputs (80 data bits, 2 error bits and the start of packet) and
two AXI write data bits (-1.4 ps).
