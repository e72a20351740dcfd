AO22 clock muxes (run20, release 1.3)
=====================================

``make signoff`` on a fresh clone of commit da96438, into an empty build folder, every flow stage
at 4 threads and the sign-off command at 8 jobs with ``--record``, from 05:36:56 to 07:23:12.
Against run19 (runs/run19.rst) one thing changes, in the clock tree stage: the three clock muxes,
which synthesis forms as hazard-free OA222 cells, become AO22 cells of the same function, with
the same names and nets, before the constraints are read (design review I-19). The select is
static in either mode, so the consensus term of the OA222 is not needed, and the clock no longer
passes two series stacks.

The flow passed, every one of the project's own checks passed, and the sign-off command gave
SIGNOFF PASS. The clk_port landing at SS, run19's one miss, is +67.4 ps against 80 ps. run20 is
release 1.3.

.. image:: run20_final.png
   :width: 600

Trial
-----

The change was first run on a copy of run19's build folder, from the clock tree stage on (the
synthesized netlist and the placed DEF came out as run19's). run20 rebuilt every DEF of that trial
byte for byte, so the hand-off views and the placement picture come from the trial's folder. An
earlier probe, outside the flow, swapped the three cells on run19's routed layout and read the
landing at 77.3 ps with run19's parasitics, some of which no longer matched the new pins.

Flow
----

================= =================================================================================
stage             result
================= =================================================================================
synthesis         93,245 cells, 24,587 registers (run19's netlist)
placement         104,317 cells, 49.27%, 1,022 spare cells in 73 groups, +39.0 ps (placement RC);
                  the placed DEF is run19's (MD5 40da3fca...)
clock tree        one delay buffer on the core root, 592 crossing stages on 222 leaf nets; setup
                  +35.0 ps, hold +10.8 ps (placement RC)
route             overflow 1 (global), router violations 0, setup +37.0 ps, hold -2.0 ps
ECO round 1 (SS)  64 stages taken out, 7 landing stages, worst landing before +90.4 ps over every
                  pair, 145 drivers resized and 149 stages taken out by the trims, 4 leaf nets
                  outside their window; setup +25.5 ps, hold +10.1 ps
ECO round 2 (FF)  hold -37.4 to +10.0 ps, 10,828 nets routed again
ECO round 3 (SS)  setup +0.5 to +13.9 ps, 17 slew misses mended
ECO round 4 (FF)  hold +8.8 to +10.0 ps
final             113,369 cells (LVT 88.1%, SLVT 4.0%, RVT 8.0%), 9,053 hold cells, router
                  violations 0 in every round
================= =================================================================================

The DEFs: placed 40da3fca, clock tree 80b963dd, routed a79c5eba, final 54ccfed4 (MD5).

On the worst clk_port pair at SS, by the timer's arrivals, the core mux now takes 43.7 ps where
run19's OA222 took 60.0 ps, and the port mux 33.1 ps where it took 41.6 ps. The divider's clock to
output, its inverter and the port mux bring the clk_port root's input to 197.1 ps after the
``clk_core`` pin edge. The clock tree stage found the core tree early against the divided sinks
and put one delay buffer on its root, and its crossing stages brought the core leaves to a mean
of 358.3 ps at the placement estimate, as in run19.

Own checks
----------

================================= ============================================================
check                             result
================================= ============================================================
layout (floorplan rules on final) pass; 16 chains of 1,424 to 1,573 flops, spread 9.7%
clocks, SS                        pass; clk_port landing +67.4 ps, clk_half +64.9 ps (limit 80)
clocks, FF                        pass; clk_port landing +42.4 ps, clk_half +44.0 ps
Vt mix                            pass; SLVT 4.0%
spare cells                       pass; farthest core cell 28.0 um from a group
four-state reset                  pass
scan shift                        pass (four states, 16 chains, 3,274 shift cycles)
================================= ============================================================

Clock report at SS::

    PASS clk_core skew                          60.2 ps  limit   80.0
    PASS clk_core insertion                    343.5 ps  limit  350.0
    PASS clk_half skew                           7.1 ps  limit   80.0
    PASS clk_half insertion                    367.4 ps  limit  420.0
    PASS clk_port skew                          15.0 ps  limit   80.0
    PASS clk_port insertion                    388.1 ps  limit  420.0
    PASS clk_half_out pin insertion            372.1 ps  limit  420.0
    PASS clk_port_out pin insertion            411.8 ps  limit  420.0
    PASS 12 SRAMs clocked from ungated nets
    PASS clk_half landing on clk_core           64.9 ps  limit   80.0
    PASS clk_port landing on clk_core           67.4 ps  limit   80.0
    clock_report: all targets met at ss

==================================== ============ ============
figure at SS                         run19        run20
==================================== ============ ============
clk_port landing, every pair         +90.3 ps     +67.4 ps
clk_half landing, every pair         +78.0 ps     +64.9 ps
clk_core insertion (limit 350)       345.0 ps     343.5 ps
clk_port insertion (limit 420)       415.7 ps     388.1 ps
``clk_port_out`` pin (limit 420)     392.7 ps     411.8 ps
mean clk_port sink after mean core   86.3 ps      66.0 ps
hold cells                           11,974       9,053
routed cells                         116,537      113,369
==================================== ============ ============

The ``clk_port_out`` pin is 31.4 ps after the mean clk_port sink at SS. The clock tree stage sets
its delay buffers on placement parasitics, which read the mean sink at 403.1 ps, and the routed
tree came out 23 ps earlier. The pin stays within its limit, and the MAC inputs, which are timed
from it, met hold.

Sign-off
--------

From 05:59, at 8 jobs, with ``--record``::

    PASS  electrical   13 of 13 items passed, 807 s
    PASS  slack        48 of 48 items passed, 814 s
    PASS  drc          3 of 3 items passed, 2421 s
            note: the deck ran on 173 of the die's 861 windows; --seed draws others
            note: 91033 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2574 s
    PASS  exceptions   3 of 3 items passed, 5012 s
    PASS  clocks       16 of 16 items passed, 5013 s
    PASS  constrained  19 of 19 items passed, 5013 s
    PASS  sdc          20 of 20 items passed, 5016 s
    SIGNOFF PASS ilkn_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, placement, structure, design, grid, crossings, bench, equivalence, LVS, RTL match,
parasitics, corners, coverage, macros, power, gate simulation, IR, routing and goals passed as
well. The equivalence check proved the final netlist, with its AO22 muxes, equal to the
synthesized one, and the RTL match check passed. Figures from its report (runs/signoff.csv holds the
recorded ones):

=================================== ============================================================
item                                result
=================================== ============================================================
setup, func                         +27.8 ps (SS), +212.7 ps (TT), +281.0 ps (FF)
hold, func                          +26.3 ps (SS), +14.4 ps (TT), +5.8 ps (FF)
setup, shift                        +788.1 ps (SS)
hold, shift                         +5.8 ps (FF)
clock pin slew                      49.7 ps worst (limit 60 ps at TT)
IR drop, fed at the M7 pins         0.89% on VDD, 1.18% on VSS (limit 3%)
power (workload, TT)                134.5 mW
cell area                           18,044 um2, 113,369 placed cells
DRC                                 0 violations on 173 of 861 windows; 91,033 markers in the 15
                                    rules that stock blocks break too, not judged
mutants                             30 of 30 caught, control 19 of 20 (the known survivor in the
                                    ingress tags)
coverage                            99.28% of lines, 98.44% of branches
=================================== ============================================================

Hand-off views
--------------

``make views check-views`` ran on the trial's build folder, whose DEFs are run20's byte for byte,
and passed. The views sessions read a worst slack of +13.7 ps setup and +26.6 ps hold at SS,
+205.0 and +14.5 ps at TT and +257.0 and +10.0 ps at FF, hold timed without the input driver as
the models are written. The latency reports carry the clock report above.

Weaknesses seen
---------------

* 254 of the 2,836 MAC, Interlaken and AXI pins (180 MAC2 receive pins) drive a wire to a buffer
  more than 10 um away, against 195 in run19: the clock tree stage's setup repair took out more
  of the placement's pin buffers. Every pin still meets a buffer before any logic.
* The core insertion keeps 6.5 ps below its limit at SS, and the ``clk_port_out`` pin 8.2 ps.

Not run
-------

Further DRC draws, the hold classes and the two-state scan shift bench were not run on run20's
layout.
