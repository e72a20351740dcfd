Port buffers kept and scan ports timed in their own domain (run19, release 1.2)
==============================================================================

``make signoff`` on a fresh clone of commit efe08e3, into an empty build folder, every flow stage
at 4 threads and the sign-off command at 8 jobs with ``--record``. The flow ran first, as
``make eco4``, from 00:36:39; ``make signoff`` then found every stage up to date by its content
sums and ran the project's own checks and the sign-off command from 01:22:25. Against run18
(runs/run18.rst) two things change in the flow and one in the constraints:

* After the clock tree stage's repair and after every repair of an ECO round, a port that meets
  logic gets a buffer at its pin again, ahead of legalization, and the stage stops if a port still
  meets logic (design review I-17). In run19 the clock tree stage's setup repair took out the
  buffers of ``mac1_rx_data[118]``, ``rst_half_n`` and ``rst_port_n``, as in run18, and the
  stage put them back.
* In functional mode each scan port counts from the mean sink of the clock of the flop at its end
  of the chain, with the same 470 ps budgets, instead of from the mean clk_core sink (I-18):
  ``scan_in[0]`` to ``scan_in[3]`` and ``scan_out[0]`` to ``scan_out[2]`` from clk_port,
  ``scan_out[3]`` from clk_half. The first hop of chains 0 to 3 is then no core-to-port crossing,
  and hold repair put no hold cells on it.
* Between efe08e3 and the first pass (d07ef77) lie three commits that tidy the scan reorder, the
  ECO clock mend and the testbench without change of behaviour; a flow of be0d605 from the first
  pass's placement gave the first pass's clock tree, routed, ECO and final DEFs byte for byte.

The flow passed, and so did the project's own checks but one: the clock report misses the
clk_port landing at SS, 90.3 ps against 80 ps, which stays listed in signoff/pending. The sign-off
command gave SIGNOFF PASS. The scan shift check at the end of ``make signoff`` stopped on the
spare cells (see First pass) and ran again, passing, at commit e706060 on run19's build folder.
run19 is release 1.2.

.. image:: run19_final.png
   :width: 600

First pass
----------

The same ``make signoff`` on a fresh clone of commit d07ef77 (from 23:37:23) built the same
layout: its placed, clock tree, routed, ECO and final DEFs are run19's byte for byte. Its sign-off
run passed every check but electrical and slack, which failed only on the two pending rows of
run18 that nothing failed under any more::

    FAIL  electrical   13 of 14 items passed, 931 s
            fail pending/port_buffers: nothing fails under the pending row ilkn_bridge:electrical:port_buffers: remove the row
    FAIL  slack        48 of 49 items passed, 933 s
            fail pending/setup/func/SS: nothing fails under the pending row ilkn_bridge:slack:setup/func/SS: remove the row
    SIGNOFF FAIL ilkn_bridge (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

efe08e3 removes the two rows and gives the clock landing and size rows the first pass's figures.
The first pass's own scan shift check stopped on the spare cells (``scan_chains: repeater
spare_00_buf_0 (BUFx2_ASAP7_75t_L) has pins ['A']``): the chain trace took every buffer for a
repeater with an output, and a spare buffer's output is open. The check had last run to its end
on run15, before the spare cells; run16 to run18 stopped before it. Commit e706060 passes over
such repeaters.

Flow
----

================= =================================================================================
stage             result
================= =================================================================================
synthesis         93,245 cells, 24,587 registers (run18's netlist)
placement         104,317 cells, 49.27%, 1,022 spare cells in 73 groups, +39.0 ps (placement RC);
                  the placed DEF is run18's (MD5 40da3fca...)
clock tree        three port buffers put back after the stage's repair; setup +20.8 ps, hold
                  +11.2 ps (placement RC)
route             overflow 3 (global), router violations 0, setup +24.9 ps, hold -9.1 ps
ECO round 1 (SS)  18 stages taken out, 55 landing stages, worst landing before +112.6 ps over every
                  pair, 400 drivers trimmed, 216 leaf nets outside their window, 1 clock net split
                  for slew; setup +19.7 ps, hold +10.3 ps
ECO round 2 (FF)  hold -33.8 to +10.1 ps, 12,347 nets routed again
ECO round 3 (SS)  setup +1.2 to +12.1 ps, 164 slew misses mended
ECO round 4 (FF)  hold -22.1 to +10.1 ps
final             116,537 cells (LVT 85.7%, SLVT 4.1%, RVT 10.3%), 11,974 hold cells, router
                  violations 0 in every round
================= =================================================================================

The DEFs: placed 40da3fca, clock tree 7f5670c5, routed 3947af24, final 8b1a7270 (MD5).

Own checks
----------

================================= ============================================================
check                             result
================================= ============================================================
layout (floorplan rules on final) pass; 16 chains of 1,424 to 1,573 flops, spread 9.7%
clocks, SS                        **fail**: clk_port landing +90.3 ps (limit 80), 1,215 of
                                  23,381 pairs over 80 ps; everything else met
clocks, FF                        pass; clk_port landing +55.0 ps
Vt mix                            pass; SLVT 4.1%
spare cells                       pass; farthest core cell 27.8 um from a group
four-state reset                  pass
scan shift                        pass at e706060 (four states and two, 16 chains, 3,274 shift
                                  cycles; the broken netlist fails chains 2, 5 and 9 as it
                                  must); at efe08e3 the trace stopped on a spare buffer
================================= ============================================================

Clock report at SS::

    PASS clk_core skew                          60.0 ps  limit   80.0
    PASS clk_core insertion                    345.0 ps  limit  350.0
    PASS clk_half skew                           8.1 ps  limit   80.0
    PASS clk_half insertion                    382.7 ps  limit  420.0
    PASS clk_port skew                          22.4 ps  limit   80.0
    PASS clk_port insertion                    415.7 ps  limit  420.0
    PASS clk_half_out pin insertion            398.2 ps  limit  420.0
    PASS clk_port_out pin insertion            392.7 ps  limit  420.0
    PASS 12 SRAMs clocked from ungated nets
    PASS clk_half landing on clk_core           78.0 ps  limit   80.0
    FAIL clk_port landing on clk_core           90.3 ps  limit   80.0
    clk_port  worst landing +90.3 ps over 23381 register pairs:
      g_port[2].u_port_tx.g_prefetch[1].entry[236]$_DFF_P_/CLK against
      g_port[2].u_egress_buffer.out_data[228]$_DFF_P_/CLK

The clock landing
-----------------

The clk_port landing misses its target as in run18, now by 10.3 ps. The mean clk_port sink
arrives 86.3 ps after the mean core sink at SS (404.2 against 317.9 ps), more than the 80 ps
that a pair may take. On the worst pair, by the timer's arrivals midway between early and late,
the core clock mux switches at 115.1 ps. The divider's clock to output, its inverter and the port
clock mux bring the clk_port root's input to 234.6 ps, 119.5 ps later, and the clk_port tree
takes 184.7 ps more, through five buffers and the prefetch gate, to the register (419.3 ps). The
core tree takes 212.1 ps from the mux to the egress register that feeds it (327.2 ps), behind
the offer gate: the divided tree is 27.4 ps shallower, but the divider path costs 119.5 ps. The
clock round can move such core leaves later only up to the core insertion limit, and the 1,215
pairs over 80 ps lie on the leaf nets that it could not bring into their window (216 nets by its
own count), most of them behind the egress offer and stage gates of ports 0 and 2.

A trial on run18's routed database, outside the flow, added a step to the clock round: a
clk_port or clk_half clock gate whose sinks landed past the target took its clock from the input
of the buffer that drove it, one level up the tree, where a buffer within 20 um drove that net.
Five gates moved: the data gates of ports 1 and 2, the second prefetch gate of port 2 and both
prefetch gates of port 3. Against run18 the latest clk_port sink came 3.8 ps earlier (411.1 ps)
and the mean 4.5 ps, but the
worst pair moved to port receive against the ingress buffer and the landing stayed at 88.7 ps.
Without the 20 um bound the same step also moved port 0's gates onto the root net of clk_port,
150 um away, and every clk_port sink came later (landing 92.8 ps, clk_port insertion 422.4 ps).
The step is not in the flow. The landing needs the whole clk_port tree earlier, a shallower
divided path at the clock tree stage, and stays listed in signoff/pending with run19's figure.

Sign-off
--------

From 01:32, at 8 jobs, with ``--record``::

    PASS  electrical   13 of 13 items passed, 478 s
    PASS  slack        48 of 48 items passed, 484 s
    PASS  drc          3 of 3 items passed, 2118 s
            note: the deck ran on 173 of the die's 861 windows; --seed draws others
            note: 89683 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2269 s
    PASS  exceptions   3 of 3 items passed, 4419 s
    PASS  clocks       16 of 16 items passed, 4420 s
    PASS  constrained  19 of 19 items passed, 4420 s
    PASS  sdc          20 of 20 items passed, 4422 s
    SIGNOFF PASS ilkn_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, placement, structure, design, grid, crossings, bench, equivalence, LVS, parasitics,
corners, coverage, macros, RTL match, power, gate simulation, IR, routing and goals passed as
well. Figures from its report (runs/signoff.csv holds the recorded ones, the same as the first
pass's):

=================================== ============================================================
item                                result
=================================== ============================================================
setup, func                         +18.7 ps (SS), +198.3 ps (TT), +268.5 ps (FF)
hold, func                          +24.7 ps (SS), +14.4 ps (TT), +6.8 ps (FF)
setup, shift                        +685.0 ps (SS)
hold, shift                         +6.8 ps (FF)
clock pin slew                      56.3 ps worst (limit 60 ps at TT)
IR drop, fed at the M7 pins         0.98% on VDD, 1.12% on VSS (limit 3%)
power (workload, TT)                134.3 mW
cell area                           18,224 um2, 116,537 placed cells
DRC                                 0 violations on 173 of 861 windows; 89,683 markers in the 15
                                    rules that stock blocks break too, not judged
mutants                             30 of 30 caught, control 19 of 20 (the known survivor in the
                                    ingress tags)
coverage                            99.28% of lines, 98.44% of branches
=================================== ============================================================

Hand-off views
--------------

``make views check-views`` ran on a copy of the first pass's build folder (commit d07ef77, the
same DEFs) and passed. The views sessions read a worst slack of +11.8 ps setup and +23.9 ps hold
at SS, +195.4 and +14.4 ps at TT and +266.2 and +10.1 ps at FF, hold timed without the input
driver as the models are written. The latency reports carry the clock report above, with its
missed landing printed.

Not run
-------

Further DRC draws and the hold classes were not run on run19's layout.
