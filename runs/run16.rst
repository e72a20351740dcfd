First clean run of the flow with spare cells (run16)
====================================================

``make signoff`` on a fresh clone of commit 217f04d, into an empty build folder, every flow stage
at 4 threads and the sign-off command at 8 jobs with ``--record``. Its flow is that of run17
(runs/run17.rst) but for the last ECO round and the trims' slew test. The flow and the project's
own checks passed (floorplan rules, clock report at SS and FF, Vt mix, spare cells, reset check),
and the placed, clock tree, routed and final DEFs are those of trial E in runs/run17.rst byte for
byte (MD5 29aecae5..., a416658e..., 5601b132... and 6b88c5a5...). The sign-off command (04:57 to
06:26) ended in SIGNOFF FAIL on two checks. Its routed picture is that of run17
(runs/run17_final.png), which differs from it in the fourth ECO round's cells only.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 842 s
           fail slew/func/SS: 9 pins over; worst g_port[1].u_port_rx.word_data[19]$_DFF_P_/D 0.3566 ns (at most 0.32), load_slew31567/Y 0.3549 ns (at most 0.32)
           fail slew/shift/SS: 9 pins over; worst g_port[1].u_port_rx.word_data[19]$_DFF_P_/D 0.3566 ns (at most 0.32), load_slew31567/Y 0.3549 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 5131 s
           fail slew/func/TT: 76.513 ps (at most 60), g_port[0].u_egress_buffer.g_stage[0].value[43]$_DFF_P_/CLK; 38 of 24567 pins over
           fail slew/shift/TT: 76.513 ps (at most 60), g_port[0].u_egress_buffer.g_stage[0].value[43]$_DFF_P_/CLK; 38 of 24567 pins over
   SIGNOFF FAIL ilkn_bridge (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Everything else passed, equivalence, structure, crossings, LVS, DRC on 173 windows, slack in
both modes at every corner, IR drop and power among it.

Slew at SS
----------

The nine pins are five slew buffers on port 1's receive paths (``load_slew31567``,
``load_slew31569``, ``load_slew31574``, ``load_slew31584`` and ``rebuffer10082``) and the
``word_data`` flops that they drive. The third ECO round, at SS, left them as BUFx2 with no pin
over the limit. The fourth round, hold alone at FF, started from -1.5 ps in the timing without
the input driver and sized them down to HB1xp67 hold cells, which drive their 15 fF at SS in up
to 366 ps (flow's timer) or 356.6 ps (sign-off). No later round times SS, and the fourth round's
own slew check at FF saw none over the limit. In run15 the fourth round had nothing to repair.

Commit 4ee5bfa holds every free buffer against the last round's hold repair, so that it pads by
inserting cells. That round alone, rerun on run16's third database, inserted 11 hold cells,
reached +10.1 ps of hold at FF, and left no pin over the slew limit at SS by the flow's timer
(a one-corner slew report on the round's database and extraction, the same report that shows
run16's nine pins on its final layout). run17 (runs/run17.rst) is the clean run of that commit.

Clock slew at TT
----------------

All 38 clock pins belong to one stage net of the clock round, ``clock_crossing16959``, whose 46
sinks include port 0's egress staging registers. A trim had resized its driver,
``clock_crossing16977``, from BUFx12f to BUFx10 to move the net later for its landing. The trim
holds a candidate to the tree's 70 ps at SS, but read the slew at the driver's output alone, and
the sinks at the far end of the net then read up to 76.5 ps at TT in sign-off (77.7 ps by the
flow's timer on run17's layout, 40 pins over 60 ps). Commit f8b4b3f has the trims read the worst
slew over the whole net and keep a driver over the limit only where no candidate is within it.
run17 (runs/run17.rst) is the clean run of that commit.
