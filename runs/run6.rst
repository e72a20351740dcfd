Clock stages per register and a rebuild from a clean checkout (run6)
====================================================================

``make eco4 BUILD=/var/cache/chantilly/run6`` in a clean clone at commit 21a022d, from synthesis
on, every stage at 4 threads, then ``make eco5`` at commit 7993a5c, which reran the four rounds
with identical results (the same 5_eco4.def) and added a fifth. The flow is run5's with one
change in the last two of the four rounds: a core register or SRAM
that still lands more than 76 ps before its divided partner gets a delay stage on its own clock
pin (``flow/eco_clock.tcl``). In run5 the stages went per leaf net, and a core register beside a
later one on the same net stayed early.

The rebuild repeated run5 up to the second ECO round. The placement, clock tree and route reports
are the same, and the third round starts from the same slack (-17.7 ps setup, +24.6 ps hold at
SS). The clock edits of the two last rounds:

.. code-block:: text

   round 3: clock edits: 52 delay stages taken out over 346 ps
   round 3: clock edits: 26186 crossing pairs, 8642 core sinks, worst landing +96.6 ps, 14 sinks on 7 leaf nets over 76.0 ps
   round 3: clock edits: 8 landing stages
   round 4: clock edits: 1 delay stages taken out over 346 ps
   round 4: clock edits: 26186 crossing pairs, 8644 core sinks, worst landing +107.7 ps, 16 sinks on 3 leaf nets over 76.0 ps
   round 4: clock edits: 5 landing stages

.. image:: run6_final.png
   :width: 600

=================================== ============ ============ ============ ============
figure (flow's extraction)          round 1 (SS) round 2 (FF) round 3 (SS) round 4
                                                              with clock   (SS and FF)
                                                              edits        with clock
                                                                           edits
=================================== ============ ============ ============ ============
setup WNS at SS (ps)                +23.5        n/a          +9.8         +10.7
hold WNS (ps)                       +15.2        +8.2         +27.9        +12.4
hold buffers                        3,627        26,437       3,234        4,993
nets routed again                   7,938        44,396       8,023        12,821
router violations                   0            0            0            0
=================================== ============ ============ ============ ============

The final layout has 157,613 cells without fill, decap, taps and macros, 54.86% utilization and
3.6% SLVT. The floorplan and scan rules hold on the final DEF, the four-state scan shift
simulation passes on its netlist, and the hand-off views are written and pass their check.

Clock report of the final layout:

.. code-block:: text

   SS  clk_core   18880 sinks  earliest   282.0  mean   317.5  latest   345.6 ps
   SS  clk_port    5608 sinks  earliest   378.9  mean   391.7  latest   406.0 ps
   PASS clk_core insertion                    345.6 ps  limit  350.0
   PASS clk_port insertion                    406.0 ps  limit  420.0
   PASS clk_port landing on clk_core           76.6 ps  limit   80.0
   clock_report: all targets met at ss
   FF  clk_port landing +45.1 ps, clk_core insertion 239.9 ps
   clock_report: all targets met at ff

Every clock target is met at SS and FF. No earlier run met the clk_port landing at SS.

What failed on the way
----------------------

We first replaced the four rounds by two, each timed at SS and FF together with the clock edits.
The first took 47 crossing stages off the fresh route and ended at -21.2 ps setup and -13.4 ps
hold. The second found 11,301 hold misses, inserted 16,979 hold buffers and left 5,015 router
violations, so the extraction stopped on shorts. The make include went back to four rounds.

The first run of the four rounds placed each landing stage at the mean of its sinks' cell
centres. For an SRAM that is deep inside the macro, and the legalized stage drove the clock pin
through 113 ps of wire. Round 3 then ended at -40.1 ps hold on the SRAM's data pins and round 4
at -45.3 ps setup. The stages now go at the mean of the sinks' clock pins (commit 21a022d), and
the run above is the second one from round 3.

Fifth round
-----------

Sign-off's electrical check, run on the four-round layout, found two pins over the 0.32 ns slew
limit at SS (``rebuffer10552/A`` 0.352 ns, ``_100871_/Y`` 0.343 ns): the fourth round's setup repair
had hung a BUFx10 on an INVx1 after its design repair. A fifth round repairs slew and load alone
(5 cells resized, 3 buffers, 15 nets routed again, setup and hold unchanged at +10.7 and +12.4 ps).
The copy of this layout in ``/var/cache/chantilly/run6s`` is the one signed off below and the one
the hand-off views come from.

Sign-off
--------

The sign-off command ran on the copy in two runs with ``--only``, both with the corrected shift
constraints of commit e8bb813, since a whole run takes over three hours. The first, with
``--record``, took every layout and timing check but the timing audit, and wrote runs/signoff.csv:

.. code-block:: text

   signoff run signoff/ilkn_bridge.toml -j 6 -D build=/var/cache/chantilly/run6s --record --only lock,design,size,...
   PASS  lvs          7 of 7 items passed, 1140 s
   FAIL  electrical   11 of 13 items passed, 1530 s
         fail slew/func/SS: 2 pins over; worst load_slew16667/A 0.425 ns (at most 0.32), _148001_/Y 0.3952 ns (at most 0.32)
         fail slew/shift/SS: 2 pins over; worst load_slew16667/A 0.425 ns (at most 0.32), _148001_/Y 0.3952 ns (at most 0.32)
   PASS  slack        48 of 48 items passed, 1545 s
   PASS  gatesim      24 of 24 items passed, 3028 s
   PASS  ir           2 of 2 items passed, 3259 s
   PASS  routing      6 of 6 items passed, 3632 s
   PASS  drc          3 of 3 items passed, 4847 s
         note: 88788 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL ilkn_bridge (not signed off): 19 passed; failed: electrical; not applicable: record; not run: bench, coverage, mutants, ...

Lock, size, design, placement, structure, grid, crossings, equivalence, LVS, parasitics, corners,
RTL match, macros and power passed too. Sign-off timing has +23.4 ps setup at SS and +11.3 ps hold
at FF, in both modes, and the IR drop is 1.31% at most. The fifth round's design repair inserted
``load_slew16667`` far from its OAI21x1 driver, and the new net had no parasitics while the repair
ran, so the two pins it was meant to mend gave way to two new ones.

The second run took the checks of the timing audit (sdc, clocks, constrained, exceptions). Its
functional audit had passed 290 of 2,856 ports in its first phase after 40 minutes, with the
machine loaded, and could not end before this record was due, so we stopped it. Those checks are
not judged for run6. The bench, coverage and mutants checks passed on the current bench in a run
of their own (30 of 30 and 19 of 20 mutants caught, 99.3% of lines, 98.4% of branches), and the
own checks of the layout (clock report at SS and FF, floorplan rules, Vt mix, four-state scan
shift, views) passed on the five-round layout.

The flow at the head (run7)
---------------------------

The shift constraints were then corrected (commit e8bb813, see runs/run5.rst), and ``make eco5``
rebuilt the layout from the clock tree on in ``/var/cache/chantilly/run6``, since the budgets of
the shift-mode ports now follow the tree. We call that layout run7. Its clock tree ended at
+26.5 ps setup where run6's had +39.2 ps, and its rounds went their own way:

=================================== ============ ============ ============ ============ ============
figure (flow's extraction)          round 1      round 2      round 3      round 4      round 5
=================================== ============ ============ ============ ============ ============
setup WNS at SS (ps)                +22.0        n/a          +5.3         +10.7        -28.1
hold WNS (ps)                       +15.1        +5.2         +25.5        +13.0        +12.5
=================================== ============ ============ ============ ============ ============

The fifth round found 10 slew misses, resized 9 cells and inserted 5 buffers, and after routing
setup stood at -28.1 ps. With a setup repair after the design repair (commit a0a2cab) it ended at
the same -28.1 ps, so the repair itself did not see the miss. In both runs the new buffers' nets
had no parasitics while the repair ran, which is also how round 4 left the slew misses that round
5 mends. run7 is not signed off and its views are not written. Its final stage was not redone
for the second fifth round, whose database came out the same, so the picture is of both.

.. image:: run7_final.png
   :width: 600

A sixth round at the design repair alone, run by hand on run6's database, mended the two pins
that sign-off found in run6 (above) but left two new ones over the limit in the flow's own
extraction (``rebuffer12702/A`` 0.332 ns, ``_148016_/Y`` 0.323 ns). The repairs after routing
therefore need parasitics for the nets they create, for instance estimates from the incremental
global route. A seventh round by hand, again at the design repair alone, found one slew miss and
inserted one buffer, after which the flow's extraction showed no slew miss at SS, with setup and
hold still at +10.7 and +12.4 ps. Design-only rounds from each new extraction thus converged in
three rounds here. That layout was not signed off, and the flow does not yet repeat the round.
