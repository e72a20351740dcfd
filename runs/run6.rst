Clock stages per register and a rebuild from a clean checkout (run6)
====================================================================

``make eco4 BUILD=/var/cache/chantilly/run6`` in a clean clone, from synthesis on, every stage at
4 threads. The flow is run5's with one change in the last two ECO rounds: a core register or SRAM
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

What this run did not settle
----------------------------

The hold buffers are as many as in run5, and the size target stays missed. The run's sign-off
record is below once the sign-off command has run on it.
