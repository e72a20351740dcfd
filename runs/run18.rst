Reset, abort and AXI mends, landing over every pair (run18, not signed off)
===========================================================================

``make signoff`` on a fresh clone of commit a35a600, into an empty build folder, every flow stage
at 4 threads and the sign-off command at 8 jobs with ``--record``, from 21:46:44. While the ECO
rounds ran, the clone was moved on to commit 318f026, which changes only the floorplan check's
script (scan nets followed through clock inverters); the own checks and the sign-off command ran
from 318f026, and every input of the flow stages is the same in both commits. Against run17
(runs/run17.rst) four things change:

* The RTL mends four defects: port transmit ends a frame open at a core reset even while the MAC
  holds ready low; the clock hub holds the core reset for at least 4 core cycles, so that a
  pulse on ``rst_core_n`` of any width reaches the port and half domains; the AXI slave applies
  and answers a transaction only at a handshake; and the sop of a frame that port receive drops
  ends an open frame. The testbench has a phase for each (design review I-13 to I-16).
* The clock report and the clock round pair every register that exchanges data across clk_core
  and a divided clock (37,848 clk_half and 23,381 clk_port pairs), where they had paired each
  crossing endpoint with the startpoint of one or 32 worst paths (I-12).
* The first ECO round sizes a clock driver over the slew limit, on its own extraction, to the
  trim cell that leaves the clock targets the most room, and splits a net that no cell mends,
  with a delay stage ahead of the pair (I-11). The SS rounds check clock pins after routing too.
* The scan reorder after the clock tree follows chains through clock inverters, which placement
  repair had put behind ``scan_in[4]``.

The flow ran to the final GDS, and the own checks passed but one: the clock report misses the
clk_port landing at SS, 88.6 ps against 80 ps. Of the sign-off checks that ended before the
session stopped, electrical (three ports without a buffer) and slack (one endpoint at -11.8 ps
at SS) failed. run18 is not signed off.

.. image:: run18_final.png
   :width: 600

Trials on main's earlier routed database
----------------------------------------

Before the run, the ECO rounds of the new clock round ran on the routed database of main's flow
of run17 (commit 9964dad, rebuilt from an empty build folder; its placed, clock tree and routed
DEFs are run16's byte for byte). Figures are at SS on the final layout, landing over every pair.

===== ================================================== ========= ========= ========= ==========
trial clock round                                        clk_half  clk_port  core      clock pin
                                                         landing   landing   insertion slew at TT
===== ================================================== ========= ========= ========= ==========
base  run17's flow with 454654c (32-path pairing)        81.1 ps   85.2 ps   343.1 ps  not read
A     every pair; slew mend aiming at 62 ps at SS         78.7 ps   88.0 ps   342.6 ps  49.2 ps
B     every pair; mend at 70 ps, split net, no stage      78.3 ps   83.3 ps   343.0 ps  not read
C     as B, with a delay stage ahead of the split pair    78.3 ps   78.3 ps   343.0 ps  50.6 ps
===== ================================================== ========= ========= ========= ==========

On the base layout the old report read 48.7 and 76.5 ps. In trial A the mend sized 39 stage
drivers up, which took delay out of landing stages; B split the 46-sink net of run16 and run17,
and its two halves came out 15 to 17 ps too early; C put that delay back. On trial C's layout the sign-off command's checks
slack and electrical passed, and its clocks check failed only on the two pending rows of the clock
pin slew, under which nothing failed any more; the rows were then removed.

Flow
----

================= =================================================================================
stage             result
================= =================================================================================
synthesis         93,245 cells, 24,587 registers (run17: 93,618 and 24,567)
placement         104,317 cells, 49.27%, 1,022 spare cells in 73 groups, +39.0 ps (placement RC)
ECO round 1 (SS)  15 stages taken out, 39 landing stages, worst landing before +111.7 ps over every
                  pair, 384 drivers trimmed, 194 leaf nets outside their window; setup +26.3 ps,
                  hold +10.7 ps; no net split
ECO round 2 (FF)  hold -36.7 to +10.1 ps, 11,726 nets routed again
ECO round 3 (SS)  setup -35.0 to -30.0 ps by the flow's SDC, on the scan input of
                  ``g_port[0].u_port_rx.word_data[22]``, which the flow times with scan_en free
ECO round 4 (FF)  hold -24.1 to +10.1 ps
final             116,191 cells (LVT 86.4%, SLVT 3.4%, RVT 10.1%), 11,775 hold cells, router
                  violations 0 in every round
================= =================================================================================

The DEFs: placed 40da3fca, clock tree a1599ea8, routed beb66978, final 3fcf44f5 (MD5).

Own checks
----------

================================= ============================================================
check                             result
================================= ============================================================
layout (floorplan rules on final) pass; 16 chains of 1,424 to 1,573 flops, spread 9.7%
clocks, SS                        **fail**: clk_port landing +88.6 ps (limit 80), 1,021 of
                                  23,381 pairs over 80 ps; everything else met
clocks, FF                        pass; clk_port landing +53.9 ps
Vt mix                            pass; SLVT 3.4%
spare cells                       pass; farthest core cell 27.8 um from a group
four-state reset                  pass
================================= ============================================================

Clock report at SS::

    PASS clk_core insertion                    341.7 ps  limit  350.0
    PASS clk_port insertion                    414.9 ps  limit  420.0
    PASS clk_half landing on clk_core           79.1 ps  limit   80.0
    FAIL clk_port landing on clk_core           88.6 ps  limit   80.0
    clk_port  worst landing +88.6 ps over 23381 register pairs:
      g_port[2].u_port_tx.g_prefetch[1].entry[236]$_DFF_P_/CLK against
      g_port[2].u_egress_buffer.out_data[228]$_DFF_P_/CLK

The pairs over the limit lie on the leaf nets behind the egress offer gates and stage gates of
ports 0 and 2 and on crossing stages below them. Their core sinks arrive at about 326 ps, while
the port transmit prefetch registers that they feed arrive at up to 414.9 ps. The landing needs
the core sinks at 334.9 ps or later, and the core insertion limit (350 ps, trimmed to 338 ps)
leaves a window of 3 ps, which one leaf net with a spread of 10 ps or more cannot fit. The
round's trims reported these nets with their landing room at -11 to -21 ps and core room of
2 to 11 ps. The worst-path pairing of run17 paired few of these core sinks, so it neither saw
nor worked on them. A mend needs the late clk_port sinks earlier, which the clock round does
not yet edit, or a core tree that reaches the egress leaves later without passing 350 ps.

Sign-off
--------

By the stop of the session the sign-off command had ended 23 checks. Two of them failed::

    FAIL  electrical   12 of 13 items passed, 624 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: mac1_rx_data[118], rst_half_n, rst_port_n
    FAIL  slack        47 of 48 items passed, 627 s
            fail setup/func/SS: -0.011821 ns (at least 0), scan_in[2] to g_port[0].u_port_rx.word_data[22]$_DFF_P_/SI; 1 of 53433 endpoints miss, by 0.01182 ns in all

The setup miss is the path on which the third ECO round ended at -30.0 ps by the flow's timer,
which its setup repair did not mend. The three ports had a buffer in the placed DEF, repair
buffers that the port buffer step took as theirs (``rebuffer9275``, ``rebuffer9276`` and
``rebuffer9242``); the clock tree stage's repair took them out, as it took out pin buffers in
run17, and the routed DEF has the pins on logic directly. The ECO rounds restore only the port
buffers that carry their own names. Passed: lock, size, placement, structure, design, grid, crossings, rtl, equiv, lvs,
bench, parasitics, corners, coverage, macros, power, gatesim (the bench on the synthesized and
the final netlist, the new phases included), ir, routing, drc (0 violations on 173 of 861
windows; 89,857 markers in the 15 rules that stock blocks break too, not judged) and mutants
(one survivor, the known one in the ingress tags). Not ended at the stop, and not judged:
clocks, antenna, sdc, constrained, exceptions, frozen, rebuilt, levels, goals, faults and
record. All four misses stand in signoff/pending.

Not run
-------

``make views check-views``, the hold classes, further DRC draws and the placement picture were
not run on run18's layout. The clock pin slew at TT of run18's own layout was not read, since
sign-off's clocks check had not ended.
