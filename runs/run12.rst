Clean build and sign-off of the hold flow (run11, run12)
==========================================================

run12 is ``make signoff`` on a fresh clone of commit adc89d5, into an empty build folder, every
flow stage at 4 threads and the sign-off command at 8 jobs with ``--record``. It is the first
whole run of the flow that fixes hold padding at its causes (runs/hold.rst), which was the hold
variant of run10 and became the only flow when run8's settings were removed. Against run10 it
adds one change: the scan inputs get the Interlaken inputs' extra hold padding, since sign-off
read the path from ``scan_in[10]`` 13.8 ps under the flow in run10.

run11 was the same command on commit d9cbddd, whose flow and sign-off inputs adc89d5 leaves
unchanged (the commits between change the specification's pin table, the tool notes and the
text of the pending row). Its flow ended at the same final DEF as run12's, and its sign-off run
had passed 18 checks when its machine was shut down; the build folder went with the machine, so
run12 repeated the whole command on the new one. The flow figures below are run12's, and the
stage times are those of the new machine, which ran the flow in half of run11's 36.5 minutes.

The placed DEF is run9's (and so run8's) byte for byte (MD5 d216cd0a...), the clock tree and
routed DEFs are run10's (MD5 dc91934a... and 951050e7...), and the final DEF is run11's
(MD5 c09d9061...): the removal of the old settings changed nothing that the hold variant did.
The ECO rounds differ from run10's from the first hold padding of the scan inputs on.

.. image:: run12_final.png
   :width: 600

Stage times
-----------

From the time stamps of the make output.

=============================== ========== =================================================
stage                           minutes    result
=============================== ========== =================================================
synthesis                       0.5        93,618 cells, 24,567 registers
floorplan, power grid           0.1        die 401.760 x 200.880 um, 48.05%
placement with scan             0.9        104,184 cells, 49.40%, setup -9.5 ps (estimate)
clock tree                      7.1        chains restitched by clock leaf, 4,385 hold cells
routing                         2.9        0 router violations
ECO rounds 1 to 6               6.2        1.6, 0.9, 1.2, 0.7, 1.1, 0.7 each
final stage, GDS, picture       0.8
own checks                      9.9        floorplan rules, clock report at SS and FF, Vt mix,
                                           reset check
sign-off command                114        SIGNOFF PASS, 28 checks
=============================== ========== =================================================

The flow took 18.5 minutes from the RTL to GDS (14:09:10 to 14:27:37 by the make output).

ECO rounds
----------

From the rounds' reports (the flow's own extraction at the corners of each round).

=============================== ======= ======= ======= ======= ======= =======
figure                          round 1 round 2 round 3 round 4 round 5 round 6
=============================== ======= ======= ======= ======= ======= =======
corners                         SS      FF      SS, FF  FF      SS      SS
repairs                         all,    design, design, hold    design  design
                                clock   hold    setup
port buffers back to BUFx2      314     3       66      0       0       0
hold cells from hold repair     378     5,272   0       63      0       0
port hold cells, Interlaken     66      2       0       0       0       0
port hold cells, scan inputs    5       5       0       0       0       0
setup WNS after (ps)            +10.6   n/a     +10.7   n/a     +10.7   +10.7
hold WNS after (ps)             +10.6   +5.5    -15.2   +8.6    +27.7   +27.7
pins over the slew limit after  2       0       1       0       4       0
nets routed again               1,418   10,446  189     145     21      5
router violations               0       0       0       0       0       0
=============================== ======= ======= ======= ======= ======= =======

Round 3 times SS and FF in one session, where the divided clocks take the slow latency up to
their dividers at FF too, so its hold figure is not FF's own; round 4, at FF alone, repairs what
it leaves. Round 5 left four pins over the slew limit, which round 6 mended. The flow still needs
six rounds: each single-corner hold round leaves slew or setup work at SS, and each SS round
leaves some hold at FF.

Cells
-----

Counted by instance name in the final DEF, taps, fill and decap left out.

=============================================== ==========
origin                                          cells
=============================================== ==========
synthesis (92,740 of its 93,618 left)           92,740
port buffers                                    2,560
placement and ECO repair (rebuffer, slew, load) 8,299
clock tree (buffers, landing and delay stages)  1,043
hold cells (hold repair and port hold padding)  10,176
total                                           114,818
=============================================== ==========

Of the 10,176 hold cells, 10,069 are the kit's RVT hold buffers (HB1xp67 to HB4xp67) and the rest
are buffers that hold repair inserted and sizing changed. The Vt mix is LVT 84.6%, SLVT 6.7% and
RVT 8.8%. The aim of fewer than 10,000 hold cells is missed by 176.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

``scripts/hold_classes.tcl`` on the final layout at FF (the flow's timer and extraction, run from
run12's build folder), counting each hold cell against the class of the endpoint it leads to. No
endpoint is under the 6 ps margin in either mode. Beside it, run8's count from runs/hold.rst.

=============================== ============ ============ ============
class                           run12, func  run12, shift run8
=============================== ============ ============ ============
scan hops (SI pins)             2,560        2,560        25,994
same clock domain               756          907          3,530
core and divided crossings      3,122        3,149        10,997
MAC inputs                      1,646        1,544        5,444
Interlaken inputs               307          291          889
AXI inputs                      59           5            94
other inputs (reset, test)      38           38           99
SRAM pins                       1,537        1,537        5,460
output ports                    151          145          585
total                           10,176       10,176       53,092
=============================== ============ ============ ============

A cell on a path that both modes time counts in each, so the columns differ only where a cell
leads to endpoints of one class in one mode and another in the other. In shift mode the report
also lists the two clock gating checks that the flow switches off in that mode (-2,545 ps); they
have no hold cell.

What limits the count now:

- **Crossings** (3,122) are the largest class. The clk_port sinks land up to 46 ps after the core
  sinks at FF, and the structure that would narrow that gap without per-leaf stages (a core branch
  of its own for the crossing registers, or divided trees faster by the divider's delay) is the
  same change that more margin on the clock targets needs; it was not tried.
- **Scan hops** (2,560): about one cell for every ten SI pins, where chains still change leaf or
  where a hop with no logic between neighbours stays under the margin at FF.
- **MAC inputs** (1,646): the clock tree stage aims the ``clk_port_out`` pin 10 ps ahead of the
  mean clk_port sink at SS, but the pin leads by 28.9 ps at FF, where hold is timed, since the pin's
  buffers and the tree scale differently between corners. The pin's insertion at SS (384.3 of
  420 ps) leaves room to hold it back further; run13 does that on the first ECO round's
  extracted wires (runs/run13.rst).
- **SRAM pins** (1,537) need the macros' own hold time at every data and address pin.

Clock targets
-------------

The clock report passes at SS and FF with the figures of run10, since the clock tree stage and
the first ECO round, which makes the clock edits, are the same:

.. code-block:: text

   clk_core   18880 sinks  earliest   283.3  mean   317.9  latest   345.7 ps
   clk_half      87 sinks  earliest   359.9  mean   364.6  latest   365.7 ps
   clk_port    5608 sinks  earliest   379.7  mean   392.6  latest   406.5 ps
   PASS clk_core skew                          62.4 ps  limit   80.0
   PASS clk_core insertion                    345.7 ps  limit  350.0
   PASS clk_half_out pin insertion            371.5 ps  limit  420.0
   PASS clk_port_out pin insertion            384.3 ps  limit  420.0
   PASS clk_half landing on clk_core           37.7 ps  limit   80.0
   PASS clk_port landing on clk_core           78.6 ps  limit   80.0

At FF: core insertion 238.3 ps, skews 47.4, 5.7 and 21.4 ps, landings +22.9 and +46.1 ps. At SS
the core insertion has 4.3 ps in hand and the clk_port landing 1.4 ps; runs/run10.rst gives the
reason (the window between the two targets on the core crossing registers is narrower than one
landing stage).

Sign-off run
------------

The sign-off command ran from 14:37:31 to 16:31:43 (114 minutes at 8 jobs), and the four-state
scan shift simulation after it passed on all 16 chains over 3,272 shift cycles. Excerpt of its
output:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 803 s
   PASS  slack        48 of 48 items passed, 807 s
   PASS  ir           2 of 2 items passed, 1960 s
   PASS  drc          3 of 3 items passed, 3043 s
           note: the deck ran on 173 of the die's 861 windows; --seed draws others
           note: 87665 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3226 s
   PASS  exceptions   3 of 3 items passed, 6840 s
   PASS  clocks       16 of 16 items passed, 6842 s
   PASS  constrained  19 of 19 items passed, 6842 s
   PASS  sdc          20 of 20 items passed, 6849 s
   SIGNOFF PASS ilkn_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report:

=================================== ============================================================
item                                result
=================================== ============================================================
setup, func                         +26.9 ps (SS), +149.9 ps (TT), +207.5 ps (FF)
hold, func                          +27.1 ps (SS), +14.9 ps (TT), +5.6 ps (FF)
setup, shift                        +1,611.6 ps (SS)
hold, shift                         +5.6 ps (FF)
slew                                0 pins over; worst 297.3 ps against 320 ps (SS)
clock pin slew (TT)                 52.95 ps against 60 ps
IR drop, fed at the M7 pins         1.04% on VDD, 1.25% on VSS (limit 3%)
power (workload, TT)                135.6 mW
DRC                                 0 violations on 173 of 861 windows; 87,665 markers in the 15
                                    rules that stock blocks break too, not judged
mutants                             30 of 30 caught, control 19 of 20
coverage                            99.27% of lines, 98.43% of branches
=================================== ============================================================

