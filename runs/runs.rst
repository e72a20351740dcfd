Runs
====

One row per run that decided something. Slack is at SS in functional mode with 5% OCV, in ps;
hold is the worst hold slack at the corner named. Each run has its record beside this file.
signoff.csv holds the main figures that the sign-off command wrote with ``--record`` in run21's
sign-off run, against which its record check compares later runs.

.. list-table::
   :header-rows: 1

   * - run (record)
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - first synthesis (first_synthesis)
     - 31025c3
     - synthesis
     - -305 (ideal clocks)
     - -1,073,287
     - not timed
     - n/a
     - n/a
     - 134,027
     - 18,766
   * - synthesis at depths 1 to 3 (synthesis)
     - 928ab34
     - synthesis
     - -258 at depth 2
     - n/a
     - not timed
     - n/a
     - n/a
     - 97,832 at depth 2
     - 14,795 at depth 2
   * - first placement (first_placement)
     - e66db0e
     - placement
     - +40
     - 0
     - not timed
     - 0
     - n/a
     - 132,835
     - 19,929
   * - first route (first_route)
     - e66db0e
     - detailed route, GDS
     - +33
     - 0
     - -3 (SS), -30 (FF)
     - 5 tracks (global)
     - 0
     - 152,600
     - not recorded
   * - area cut (first_synthesis)
     - b5298b6 and later
     - synthesis
     - -209 (ideal clocks)
     - n/a
     - not timed
     - n/a
     - n/a
     - 92,752
     - 14,341
   * - run1 (run1_placement)
     - cef16ce
     - placement; clock tree failed
     - +3 (placement), -459 (after tree)
     - 0 (placement)
     - -691 (SS, after tree)
     - 0
     - n/a
     - 101,348
     - 17,110
   * - cts2 (cts2_route)
     - cef16ce netlist, tree stage 658f067
     - detailed route, ECO at SS, GDS
     - +31.6
     - 0
     - +20.4 (SS), -20.8 (FF)
     - 2 tracks (global)
     - 0
     - 123,993
     - not recorded
   * - run2 (run2)
     - 1769c6e
     - two ECO rounds, GDS, full sign-off run
     - met (sign-off, func)
     - 0 (func)
     - met in func; -81.9 in shift (SS)
     - 5 tracks (global)
     - 0 (router)
     - 148,981
     - not recorded
   * - run3 (run3)
     - 37f2032
     - two ECO rounds, GDS; sign-off run stopped
     - -7.5 (after the SS round)
     - not recorded
     - -9.2 (FF round, both modes)
     - 2 tracks (global)
     - 0
     - not counted
     - not recorded
   * - run4 (run4)
     - 82931eb
     - two ECO rounds, GDS; sign-off run stopped at 56 min
     - -1.9 (sign-off, 2 endpoints)
     - -0.002 ns (sign-off)
     - met in both modes at SS, TT, FF (sign-off)
     - 2 tracks (global)
     - 0
     - 149,422
     - not recorded
   * - run5 (run5)
     - c79f0e5 (ECO rounds 3 and 4 on run4)
     - four ECO rounds, GDS, views, two full sign-off runs (the second completed: FAIL on sdc
       and record, 27 checks passed)
     - met in both modes (sign-off)
     - 0
     - met in both modes at SS, TT, FF (sign-off)
     - 2 tracks (global, run4)
     - 0 (router)
     - 157,552
     - not recorded
   * - run6 (run6)
     - 21a022d and 7993a5c (clean checkout)
     - rebuild, five ECO rounds with clock stages per register, GDS, views, sign-off with --only
       (FAIL on electrical, 2 slew pins; timing audit not run)
     - +23.4 (sign-off)
     - 0
     - +11.3 at FF (sign-off)
     - 2 tracks (global)
     - 0 (sign-off drc)
     - 157,613
     - 21,748 (sign-off)
   * - run7 (run6)
     - e8bb813 and a0a2cab
     - clock tree onwards with the corrected shift constraints, five ECO rounds; not signed off
     - -28.1 (flow, after round 5)
     - not recorded
     - +12.5 (flow)
     - 2 tracks (global)
     - 0 (router)
     - not counted
     - not recorded
   * - run8 (run8)
     - 463af99 (flow), 0f94800 (sign-off)
     - eight ECO rounds on run7's route, GDS, views, whole sign-off run: SIGNOFF PASS
     - +28.3 (sign-off)
     - 0
     - +8.6 at FF (sign-off)
     - 2 tracks (global)
     - 0 (sign-off drc)
     - 158,299
     - 21,899 (sign-off)
   * - run9 (run9)
     - 400bb79
     - clean ``make signoff`` from an empty build folder, run8's flow: SIGNOFF PASS
     - +28.3 (sign-off)
     - 0
     - +8.6 at FF (sign-off)
     - 2 tracks (global)
     - 0 (sign-off drc)
     - 158,299
     - 21,899 (run8's sign-off, same layout)
   * - run10 (run10, hold)
     - a6649b1
     - hold variant: clock tree onwards, six ECO rounds; sign-off slack and electrical pass
     - +26.9 (sign-off)
     - 0
     - +0.1 at FF (sign-off)
     - 3 tracks (global)
     - 0 (router)
     - 114,802
     - not measured
   * - run11 (run12)
     - d9cbddd
     - clean ``make signoff`` of the hold flow; same final DEF as run12; sign-off cut off with
       its machine after 18 passed checks
     - not reached
     - not reached
     - not reached
     - 3 tracks (global)
     - 0 (router)
     - 114,818
     - not reached
   * - run12 (run12)
     - adc89d5
     - clean ``make signoff`` of the hold flow on a new machine: SIGNOFF PASS
     - +26.9 (sign-off)
     - 0
     - +5.6 at FF (sign-off)
     - 3 tracks (global)
     - 0 (sign-off drc)
     - 114,818
     - 18,075 (sign-off)
   * - run13 (run13, hold)
     - 253531f
     - clean ``make signoff`` with the ``clk_port_out`` pin set on the extracted wires and slew
       passes in the ECO rounds: SIGNOFF PASS; release 1.0
     - +29.2 (sign-off)
     - 0
     - +5.7 at FF (sign-off)
     - 3 tracks (global)
     - 0 (sign-off drc, three draws)
     - 114,458
     - 18,044 (sign-off)
   * - run14 (run14)
     - 5d54fde
     - clean ``make signoff`` with leaf trims in the clock round and four ECO rounds that mend
       slew and hold on their own extraction: SIGNOFF PASS
     - +29.1 (sign-off)
     - 0
     - +6.3 at FF (sign-off)
     - 3 tracks (global)
     - 0 (sign-off drc, three draws)
     - 114,451
     - 18,020 (sign-off)
   * - run15 (run15)
     - e8f4f54
     - clean ``make signoff`` with the leaf trims on every stage net: SIGNOFF PASS; release 1.1
     - +29.1 (sign-off)
     - 0
     - +6.3 at FF (sign-off)
     - 3 tracks (global)
     - 0 (sign-off drc, three draws)
     - 114,434
     - 18,018 (sign-off)
   * - run16 (run16)
     - 217f04d
     - clean ``make signoff`` with spare cells, pin buffers, hold repair without the input
       driver and 32-path pairing: SIGNOFF FAIL (slew at SS, clock pin slew at TT)
     - +17.3 (sign-off)
     - 0
     - +3.9 at FF (sign-off)
     - 6 tracks (global)
     - 0 (sign-off drc)
     - 117,595
     - 18,376 (sign-off)
   * - run17 (run17)
     - 4ee5bfa
     - clean ``make signoff`` with the last ECO round padding by insertion: flow, own checks and 21
       sign-off checks pass, electrical among them; stopped, since its clock tree is run16's
     - not recorded
     - 0
     - not recorded
     - 6 tracks (global)
     - 0 (one draw)
     - 117,605
     - not recorded
   * - run18 (run18)
     - 318f026
     - clean ``make signoff`` with the four RTL mends, landing over every pair and split clock
       nets: flow passes; own clock check misses the clk_port landing (88.6 ps at SS); sign-off
       fails electrical and slack among the 23 checks that ended before the stop
     - -11.8 (sign-off)
     - -11.8
     - +10.1 at FF (flow)
     - 0 tracks (global)
     - not judged
     - 116,191
     - not recorded
   * - run19 (run19)
     - efe08e3
     - clean ``make signoff`` with port buffers put back after each repair and scan ports timed
       in their own domain: flow passes; own clock check misses the clk_port landing (90.3 ps at
       SS); **SIGNOFF PASS**; release 1.2
     - +18.7 (sign-off)
     - 0
     - +6.8 at FF (sign-off)
     - 3 tracks (global)
     - 0 on 173 windows
     - 116,537
     - 18,224
   * - run20 (run20)
     - da96438
     - clean ``make signoff`` with the three clock muxes as AO22 cells: flow and every own check
       pass, clk_port landing +67.4 ps at SS; **SIGNOFF PASS**; release 1.3
     - +27.8 (sign-off)
     - 0
     - +5.8 at FF (sign-off)
     - 1 track (global)
     - 0 on 173 windows
     - 113,369
     - 18,044
   * - run21 (run21)
     - 6cc904b
     - clean ``make signoff`` with the clock tree stage buffering far data pins again: flow and
       every own check pass, no data pin beyond 10 um of a buffer; **SIGNOFF PASS**; release 1.4
     - +28.2 (sign-off)
     - 0
     - +4.3 at FF (sign-off)
     - 4 tracks (global)
     - 0 on 173 windows
     - 113,125
     - 18,027
