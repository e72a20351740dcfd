Release build and sign-off: the clk_port_out pin at FF and slew passes (run13, release 1.0)
=============================================================================================

``make signoff`` on a fresh clone of commit 253531f, into an empty build folder, every flow stage
at 4 threads and the sign-off command at 8 jobs with ``--record``. Against run12 (the clean
sign-off of the hold flow, runs/run12.rst) the flow changes in two places, both after routing:

- The first ECO round sets the ``clk_port_out`` pin again on the extracted wires at SS. The pin
  is aimed 20 ps after the mean clk_port sink, within the divided insertion limit less 10 ps, so
  that the limit binds; one BUFx2 stage went in (388.9 to 406.5 ps by the round's timer), and a
  second, at 424.0 ps, was taken out again. The cause and the trials are in runs/hold.rst, "The
  clk_port_out pin at FF (run13)".
- Each round that repairs slew mends the pins still over the limit on its own extraction after
  the detailed route, and routes again, up to two passes.

The placed, clock tree and routed DEFs are run12's byte for byte (MD5 d216cd0a..., dc91934a...
and 951050e7...); the final DEF (MD5 430f9ffc...) is that of the trial of the same commit from
run12's placement.

.. image:: run13_final.png
   :width: 600

Stage times
-----------

From the time stamps of the make output.

=============================== ========== =================================================
stage                           minutes    result
=============================== ========== =================================================
synthesis                       0.4        93,618 cells, 24,567 registers
floorplan, power grid           0.1        die 401.760 x 200.880 um, 48.05%
placement with scan             0.9        104,184 cells, 49.40%, setup -9.5 ps (estimate)
clock tree                      6.7        chains restitched by clock leaf, 4,385 hold cells
routing                         3.3        0 router violations
ECO rounds 1 to 6               6.6        2.9, 0.8, 1.0, 0.7, 0.6, 0.6 each
final stage, GDS, picture       0.6
own checks                      9.6        floorplan rules, clock report at SS and FF, Vt mix,
                                           reset check
sign-off command                128        SIGNOFF PASS, 28 checks
=============================== ========== =================================================

The flow took 18.6 minutes from the RTL to GDS (16:01:39 to 16:20:16 by the make output).

ECO rounds
----------

From the rounds' reports (the flow's own extraction at the corners of each round).

=============================== ======= ======= ======= ======= ======= =======
figure                          round 1 round 2 round 3 round 4 round 5 round 6
=============================== ======= ======= ======= ======= ======= =======
corners                         SS      FF      SS, FF  FF      SS      SS
repairs                         all,    design, design, hold    design  design
                                clock   hold    setup
port buffers back to BUFx2      314     2       67      0       0       0
hold cells from hold repair     351     4,965   0       34      0       0
port hold cells, Interlaken     66      2       0       0       0       0
port hold cells, scan inputs    5       5       0       0       0       0
slew passes after routing       2       0       0       0       0       0
setup WNS after (ps)            +12.2   n/a     +12.2   n/a     +12.2   +12.2
hold WNS after (ps)             +11.7   +7.2    -3.5    +8.1    +27.7   +27.7
pins over the slew limit after  1       0       0       0       0       0
nets routed again               1,401   9,866   193     102     14      0
router violations               0       0       0       0       0       0
=============================== ======= ======= ======= ======= ======= =======

Round 1 ended its second pass with 8 pins over the slew limit on its own extraction; its two
slew passes took them to 2 and then 1, which round 3 mended. Round 5 mended the 9 pins that
round 4's hold cells left, and round 6 found nothing to do. Five rounds now do the work, against
the aim of about three: each single-corner hold round still leaves slew work at SS.

Cells
-----

Counted by instance name in the final DEF, taps, fill and decap left out.

=============================================== ==========
origin                                          cells
=============================================== ==========
synthesis (92,740 of its 93,618 left)           92,740
port buffers                                    2,560
placement and ECO repair (rebuffer, slew, load) 8,301
clock tree (buffers, landing and delay stages)  1,044
hold cells (hold repair and port hold padding)  9,813
total                                           114,458
=============================================== ==========

The hold cells are 4,385 from the clock tree stage, 5,350 from the ECO rounds' hold repair and
78 port hold cells. 9,720 of them are the kit's RVT hold buffers; the Vt mix is LVT 84.8%,
SLVT 6.7% and RVT 8.5%. The aim of fewer than 10,000 hold cells is met, by 187.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

``make hold-classes`` on the final layout at FF (the flow's timer and extraction, run from
run13's build folder), counting each hold cell against the class of the endpoint it leads to. No
endpoint is under the 6 ps margin in either mode.

=============================== ============ ============ ============
class                           run13, func  run13, shift run12, func
=============================== ============ ============ ============
scan hops (SI pins)             2,558        2,558        2,560
same clock domain               760          883          756
core and divided crossings      3,132        3,154        3,122
MAC inputs                      1,273        1,204        1,646
Interlaken inputs               307          291          307
AXI inputs                      59           5            59
other inputs (reset, test)      38           38           38
SRAM pins                       1,534        1,534        1,537
output ports                    152          146          151
total                           9,813        9,813        10,176
=============================== ============ ============ ============

In shift mode the report also lists the two clock gating checks that the flow switches off in
that mode (-2,545 ps); they have no hold cell. The MAC inputs lost 373 cells; the pin still leads
the mean clk_port sink by 16.3 ps at FF, and a second pin stage would pass the insertion limit
less its margin at SS. Crossings (3,132) remain the largest class, for the reason that
runs/run12.rst gives.

Clock targets
-------------

The clock report, as the own checks of the run printed it:

.. code-block:: text

   clk_core   18880 sinks  earliest   283.3  mean   317.9  latest   345.6 ps
   clk_half      87 sinks  earliest   359.9  mean   364.6  latest   365.7 ps
   clk_port    5608 sinks  earliest   379.6  mean   392.5  latest   406.3 ps
   PASS clk_core skew                          62.4 ps  limit   80.0
   PASS clk_core insertion                    345.6 ps  limit  350.0
   PASS clk_half_out pin insertion            371.4 ps  limit  420.0
   PASS clk_port_out pin insertion            406.4 ps  limit  420.0
   PASS clk_half landing on clk_core           37.7 ps  limit   80.0
   PASS clk_port landing on clk_core           78.5 ps  limit   80.0

At FF: core insertion 238.3 ps, skews 47.4, 5.7 and 21.4 ps, ``clk_port_out`` pin 240.0 ps
against a mean clk_port sink of 256.3 ps, landings +22.9 and +46.0 ps. At SS the core insertion
has 4.4 ps in hand, the clk_port landing 1.5 ps, and the ``clk_port_out`` pin 13.6 ps;
runs/run10.rst gives the reason for the first two (the window between the two targets on the
core crossing registers is narrower than one landing stage).

Sign-off run
------------

The sign-off command ran from 16:29:52 to 18:38:12 (128 minutes at 8 jobs), and the four-state
scan shift simulation after it passed on all 16 chains over 3,272 shift cycles. Excerpt of its
output:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 873 s
   PASS  slack        48 of 48 items passed, 886 s
   PASS  ir           2 of 2 items passed, 2174 s
   PASS  drc          3 of 3 items passed, 3326 s
           note: the deck ran on 173 of the die's 861 windows; --seed draws others
           note: 87558 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3523 s
   PASS  exceptions   3 of 3 items passed, 7692 s
   PASS  clocks       16 of 16 items passed, 7693 s
   PASS  constrained  19 of 19 items passed, 7694 s
   PASS  sdc          20 of 20 items passed, 7697 s
   SIGNOFF PASS ilkn_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, structure, placement, design, grid, crossings, LVS, equivalence, bench, parasitics,
corners, coverage, RTL match, power, macros, routing, gate simulation and goals passed as well.
Figures from its report (runs/signoff.csv holds the recorded ones):

=================================== ============================================================
item                                result
=================================== ============================================================
setup, func                         +29.2 ps (SS), +149.8 ps (TT), +207.4 ps (FF)
hold, func                          +27.1 ps (SS), +14.9 ps (TT), +5.7 ps (FF)
setup, shift                        +1,612.7 ps (SS)
hold, shift                         +5.7 ps (FF)
slew                                0 pins over; worst 287.0 ps against 320 ps (SS)
IR drop, fed at the M7 pins         1.04% on VDD, 1.25% on VSS (limit 3%)
power (workload, TT)                135.6 mW
cell area                           18,044 um2
DRC                                 0 violations on 173 of 861 windows; 87,558 markers in the 15
                                    rules that stock blocks break too, not judged
mutants                             30 of 30 caught, control 19 of 20
coverage                            99.27% of lines, 98.43% of branches
=================================== ============================================================

The worst hold path at FF runs inside port 0's egress buffer
(``entry_data[175]`` to ``g_stage[0].value[188]``), the same as in run12.

Further DRC draws
-----------------

``signoff run signoff/ilkn_bridge.toml --only drc --seed N -j 2`` on run13's build folder, each
into a folder of its own:

=========== ========= ============ =====================================
draw        windows   violations   markers in the 15 stock-block rules
=========== ========= ============ =====================================
sign-off    173       0            87,558
seed 2      173       0            85,561
seed 3      173       0            88,589
=========== ========= ============ =====================================

The reports do not say where each window lies. The 519 window files of the three draws hold 352
different windows, 41% of the die's 861, counted by scripts/drc_windows.py (their content with
the time stamps of the GDS library and cell records blanked). A first count compared whole
files, whose time stamps differ between draws, and gave 512 (59%), which is wrong.

Hand-off views
--------------

``make views check-views`` on run13's build folder passed. Timed without the input driver, as
the timing models are written, the worst hold slack is -4.3 ps at TT and -9.1 ps at FF, on 88
endpoints at FF: 86 MAC2 receive inputs, one MAC1 receive input (-0.4 ps) and one AXI write
data bit (-0.2 ps) (doc/integration.rst, Clocks).
