ECO rounds until the extraction shows no slew miss (run8)
=========================================================

``make eco8 BUILD=/var/cache/chantilly/run6`` at commit 463af99, every stage at 4 threads. The
folder held run7 (the flow with the corrected shift constraints, see runs/run6.rst), whose
synthesis, placement, clock tree and routing inputs had the same content at 463af99, so those
stages were taken as they stood, and every ECO round ran again, since the round scripts had
changed in their comments since run7. The first five rounds gave the same reports as in run7. Three more rounds (``eco6`` to
``eco8``) repair slew, load and setup at SS and FF together, each from the extraction of the
round before: a round's new nets have no parasitics while its own repairs run, so only the
next round sees what their wires cost.

.. image:: run8_final.png
   :width: 600

=============================== ======= ======= ======= ======= ======= ======= ======= =======
figure (flow's extraction)      round 1 round 2 round 3 round 4 round 5 round 6 round 7 round 8
=============================== ======= ======= ======= ======= ======= ======= ======= =======
corners                         SS      FF      SS      SS, FF  SS, FF  SS, FF  SS, FF  SS, FF
repairs                         all     all     all,    all,    design, design, design, design,
                                                clock   clock   setup   setup   setup   setup
slew misses found                22      0       18      10      10      11      4       2
buffers inserted (slew)          15      0       12      8       5       7       3       1
hold buffers                     3,634   26,447  0       5,297   0       0       0       0
pins over the slew limit after   0       0       14      7       7       4       0       0
setup WNS after (ps)             +22.0   n/a     +5.3    +10.7   -28.1   +10.8   +10.8   +10.6
hold WNS after (ps)              +15.1   +5.2    +25.5   +13.0   +12.5   +12.1   +11.7   +10.4
nets routed again                7,877   44,076  8,201   16,027  25      40      15      4
router violations                0       0       0       0       0       0       0       0
=============================== ======= ======= ======= ======= ======= ======= ======= =======

"all" is slew and load, setup and hold repair; "clock" the clock edits of ``flow/eco_clock.tcl``
(round 3: 48 delay stages taken out, 13 landing stages added; round 4: 1 and 2). Round 2 reports
no setup figure at FF alone. Round 6 mended round 5's setup miss through its design repair: the
miss came from a slew miss on one of round 5's new nets, and its setup repair found nothing left
to repair. A probe of round 7's database at SS, outside the flow, found no slew, capacitance or
fanout miss in the flow's timing.

The final layout has 158,299 standard cells without taps, fill and decap (Vt-mix report), 2.8%
of them SLVT, and 55.05% utilization. The project's own checks passed on it: floorplan and scan
rules (16 chains of 1,421 to 1,572 flops, spread 9.8%), the clock report at SS and FF, the Vt
mix, the four-state scan shift simulation (16 chains, 3,272 shift cycles) and the hand-off views
with their check.

.. code-block:: text

   SS  clk_core   18880 sinks  earliest   281.4  mean   317.1  latest   346.3 ps
   SS  clk_port    5608 sinks  earliest   378.6  mean   391.9  latest   406.4 ps
   PASS clk_core skew                          64.9 ps  limit   80.0
   PASS clk_core insertion                    346.3 ps  limit  350.0
   PASS clk_port insertion                    406.4 ps  limit  420.0
   PASS clk_half landing on clk_core           35.6 ps  limit   80.0
   PASS clk_port landing on clk_core           76.2 ps  limit   80.0
   clock_report: all targets met at ss
   FF  clk_core insertion 237.4 ps, clk_half landing +19.7 ps, clk_port landing +45.2 ps
   clock_report: all targets met at ff

Two later commits changed the flow's scripts without changing the layout: the clock scripts'
shared procedures (b395f6e) and the slew count in each round's report (38d4fa1). A rebuild from
the floorplan at 4 threads with the first, and of the eight rounds with the second, in a copy of
the build folder, gave the same final DEF (MD5 fd8226f5...) and the same clock reports at SS and
FF, and ``make views check-views`` there wrote the same Liberty at SS, TT and FF, LEF,
netlist, SDC and SPEF byte for byte; the GDS differed only in the date stamps of its records, and
the latency reports in the path of the parasitics file they name. The view check passed. The
slew counts in the table above are from that second rebuild; the other figures are from
the rounds of run8 itself, which the rebuild repeated. The copy of this layout in
``/var/cache/chantilly/run8s`` is the hand-off layout.

Sign-off
--------

One whole run of the sign-off command on that layout, from a clean checkout of commit 0f94800
(whose flow files are those of 463af99), with ``--record``, in 3 hours 8 minutes:

.. code-block:: text

   signoff run signoff/ilkn_bridge.toml -j 8 -D build=/var/cache/chantilly/run6 --out /var/cache/chantilly/signoff_run8 --record
   PASS  lvs          7 of 7 items passed, 1118 s
   PASS  electrical   13 of 13 items passed, 1706 s
   PASS  slack        48 of 48 items passed, 1716 s
   PASS  gatesim      24 of 24 items passed, 2442 s
   PASS  ir           2 of 2 items passed, 3424 s
   PASS  drc          3 of 3 items passed, 4429 s
         note: the deck ran on 173 of the die's 861 windows; --seed draws others
         note: 88488 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4523 s
         note: survivor 108 (control): rtl/ingress_tags.sv:23: g_port[1].u_ingress_buffer.u_tags.write_enable stuck at 1 ...
   PASS  exceptions   3 of 3 items passed, 10196 s
   PASS  clocks       16 of 16 items passed, 10198 s
   PASS  constrained  19 of 19 items passed, 10198 s
   PASS  sdc          20 of 20 items passed, 10203 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilkn_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, placement, design, structure, grid, bench, coverage, crossings, equivalence, RTL
match, parasitics, macros, corners, power, routing and goals passed as well. Figures from the
run's report:

========================== ============================================================
item                       result
========================== ============================================================
setup, func (SS / TT / FF) +28.3 / +149.0 / +197.4 ps
hold, func (SS / TT / FF)  +30.1 / +19.0 / +8.6 ps
setup, shift (SS)          +1,482.5 ps
hold, shift (SS / TT / FF) +30.1 / +19.0 / +8.6 ps
slew at SS, both modes     0 pins over, worst 0.306 ns against 0.32 ns (``rebuffer12043/A``)
capacitance at SS          0 pins over, worst 9.85 fF against 23.04 fF
IR drop                    1.11% VDD, 1.26% VSS (limit 3%; the project holds 2%)
sdc                        both modes' port budgets, derates, uncertainty and loads hold at
                           3 corners; the shortest period is the target, 0.941 ns
cell area                  21,899.3 um2; power 140.8 mW; wire length 1,376,150 um
========================== ============================================================

The first start of this run, from commit 463af99, had its electrical check fail on the pending
row for the slew pins of run6, under which nothing failed any more: the command fails a row that
covers no miss. We stopped that start after 32 minutes, closed the row (commit 0f94800) and
started the run above. The remaining rows of signoff/pending are the project's own (placed size
and the locked IR drop limit), which the command does not judge.
