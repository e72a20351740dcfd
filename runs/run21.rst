Pin buffers after the clock tree (run21, release 1.4)
=====================================================

``make signoff`` on a fresh clone of commit 6cc904b, into an empty build folder, every flow stage
at 4 threads and the sign-off command at 8 jobs with ``--record``, from 12:20 to 13:49. Against
run20 (runs/run20.rst) the clock tree stage changes in one place: after its timing repair it gives
every MAC, Interlaken and AXI pin whose net reaches a cell more than 7 um away a buffer at the pin
again (design review I-20). The layout check gained a rule for the same thing at 10 um. The
constraints build the divided clocks' register lists once for the scan ports, with the same
result. The testbench's calendar check now takes the interface's bound, and the calendar run
starts bursts after a partner XOFF (design review I-21).

The flow passed, every one of the project's own checks passed, and the sign-off command gave
SIGNOFF PASS. No data pin drives a wire to a buffer more than 10 um away (run20: 254). run21 is
release 1.4.

.. image:: run21_final.png
   :width: 600

Cause and fix
-------------

The clock tree stage's setup repair rebuilt the buffering of many nets, pin nets among them. It
took the placement's port buffers out and put a buffer of its own up to 46 um inside, so 256 pins
drove the wire themselves after the stage, 180 of them MAC2 receive pins, while the placed layout
had none. The setup slack on those inputs is over 1.4 ns, so the repair gained nothing there. The
stage now calls the placement's far-pin step again after the repair. Its reach is 3 um short of
the check's 10 um, because legalization moved one new buffer of a first trial to 10.1 um.

Trial
-----

The change was first flowed from the floorplan on in a separate build folder. Placement came out
as run20's (MD5 40da3fca), the clock tree stage inserted 290 pin buffers, and every own check
passed. run21 rebuilt every DEF of that trial byte for byte (the trial still had the old scan port
lookup in the constraints), so the hand-off views, the hold classes, the two-state scan bench and
the placement picture come from a copy of run21's build folder.

Flow
----

================= =================================================================================
stage             result
================= =================================================================================
synthesis         93,245 cells, 24,587 registers (run20's netlist)
placement         104,317 cells, 49.27%, 1,022 spare cells in 73 groups, +39.0 ps (placement RC);
                  run20's placed DEF (MD5 40da3fca)
clock tree        one delay buffer on the core root, 592 crossing stages on 222 leaf nets, 290 pin
                  buffers; setup +35.0 ps, hold +10.8 ps (placement RC)
route             overflow 4 (global), router violations 0, setup +34.6 ps, hold +0.6 ps
ECO round 1 (SS)  69 stages taken out, 6 landing stages, worst landing before +88.1 ps over every
                  pair, 131 drivers resized and 141 stages taken out by the trims, 1 leaf net
                  outside its window; setup +24.6 ps, hold +10.3 ps
ECO round 2 (FF)  hold -33.9 to +10.0 ps, 9,961 nets routed again
ECO round 3 (SS)  setup +10.4 ps, 45 slew misses mended
ECO round 4 (FF)  hold +10.0 ps, nothing to mend
final             113,125 cells (LVT 88.5%, SLVT 4.0%, RVT 7.6%), 8,549 hold cells, router
                  violations 0 in every round
================= =================================================================================

The DEFs: placed 40da3fca, clock tree f39ccd2f, routed 65b4a14c, final 7f9c55dc (MD5).

Own checks
----------

================================= ============================================================
check                             result
================================= ============================================================
layout (floorplan rules on final) pass; port buffers: 0 of 2,836 data pins beyond 10 um
clocks, SS                        pass; clk_port landing +69.2 ps, clk_half +67.7 ps (limit 80)
clocks, FF                        pass; clk_port landing +45.5 ps, clk_half +43.3 ps
Vt mix                            pass; SLVT 4.0%
spare cells                       pass; farthest core cell 28.0 um from a group
four-state reset                  pass
scan shift                        pass (four states, 16 chains, 3,274 shift cycles); the
                                  two-state bench passes as well
================================= ============================================================

Clock report at SS::

    PASS clk_core skew                          57.7 ps  limit   80.0
    PASS clk_core insertion                    340.4 ps  limit  350.0
    PASS clk_half skew                           6.3 ps  limit   80.0
    PASS clk_half insertion                    363.9 ps  limit  420.0
    PASS clk_port skew                          17.0 ps  limit   80.0
    PASS clk_port insertion                    387.3 ps  limit  420.0
    PASS clk_half_out pin insertion            372.4 ps  limit  420.0
    PASS clk_port_out pin insertion            410.8 ps  limit  420.0
    PASS 12 SRAMs clocked from ungated nets
    PASS clk_half landing on clk_core           67.7 ps  limit   80.0
    PASS clk_port landing on clk_core           69.2 ps  limit   80.0
    clock_report: all targets met at ss

==================================== ============ ============
figure                               run20        run21
==================================== ============ ============
data pins beyond 10 um of a buffer   254          0
clk_port landing, SS                 +67.4 ps     +69.2 ps
clk_half landing, SS                 +64.9 ps     +67.7 ps
clk_core insertion, SS (limit 350)   343.5 ps     340.4 ps
``clk_port_out`` pin, SS (limit 420) 411.8 ps     410.8 ps
hold cells                           9,053        8,549
routed cells                         113,369      113,125
sign-off setup, func SS              +27.8 ps     +28.2 ps
sign-off hold, FF                    +5.8 ps      +4.3 ps
==================================== ============ ============

Sign-off
--------

At 8 jobs, with ``--record``::

    PASS  drc          3 of 3 items passed, 1852 s
            note: the deck ran on 173 of the die's 861 windows; --seed draws others
            note: 91135 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2027 s
    PASS  exceptions   3 of 3 items passed, 4205 s
    PASS  clocks       16 of 16 items passed, 4206 s
    PASS  constrained  19 of 19 items passed, 4206 s
    PASS  sdc          20 of 20 items passed, 4208 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ilkn_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, placement, structure, design, grid, crossings, bench, equivalence, LVS, RTL match,
electrical, slack, parasitics, corners, coverage, macros, power, gate simulation, IR and routing
passed as well. Figures from its report (runs/signoff.csv holds the recorded ones):

=================================== ============================================================
item                                result
=================================== ============================================================
setup, func                         +28.2 ps (SS), +227.6 ps (TT), +282.9 ps (FF)
hold, func                          +21.7 ps (SS), +10.3 ps (TT), +4.3 ps (FF)
setup, shift                        +787.2 ps (SS)
hold, shift                         +4.3 ps (FF)
clock pin slew                      48.6 ps worst (limit 60 ps at TT)
IR drop, fed at the M7 pins         0.88% on VDD, 1.15% on VSS (limit 3%)
power (workload, TT)                134.6 mW
cell area                           18,027 um2, 113,125 placed cells
DRC                                 0 violations on 173 of 861 windows; 91,135 markers in the 14
                                    rules that stock blocks break too, not judged
mutants                             30 of 30 caught, control 19 of 20 (the known survivor in the
                                    ingress tags)
coverage                            99.28% of lines, 98.44% of branches
=================================== ============================================================

The worst FF hold, +4.3 ps on a register pair inside port 3's egress buffer, is 1.5 ps below
run20's. The calendar run of the sign-off's bench started 18 bursts after a partner XOFF, the
latest 21 cycles after the sampling edge, against the interface's 21 at depth 2.

Hand-off views and other checks
-------------------------------

``make views check-views check-views-selftest`` ran on the copy of run21's build folder and
passed. The views sessions read a worst slack of +10.2 ps setup and +26.6 ps hold at SS, +218.9
and +14.5 ps at TT and +275.3 and +10.0 ps at FF, hold timed without the input driver as the
models are written. The hold classes found no endpoint under 6 ps at FF in either mode, and no
hold buffer without a hold path through it (8,498 counted on the classes' paths). The two-state scan shift bench passed on 16 chains
over 3,274 shift cycles.

Weaknesses seen
---------------

* The core insertion keeps 9.6 ps below its limit at SS, and the ``clk_port_out`` pin 9.2 ps,
  both under the 10 ps of release 1.1.
* FF hold at sign-off is +4.3 ps, against +5.8 ps in run20.

Further DRC draw
----------------

After the sign-off run, ``signoff run --only drc --seed 2`` into a folder of its own ran the deck
on 173 other sampled windows of run21's layout::

    PASS  drc          3 of 3 items passed, 767 s
            note: the deck ran on 173 of the die's 861 windows; --seed draws others
            note: 90492 markers lie in 14 rules that stock blocks break too, and are not judged

By scripts/drc_windows.py the two draws cover 282 different windows (33% of the die), without a
violation.
