Full flow of the current netlist and the first full sign-off run (run2)
=======================================================================

``make place``, ``make finish`` and ``make eco2`` with ``BUILD=/var/cache/chantilly/run2`` at
commit 1769c6e (the phase counter of its own and the chains stitched by clock domain), then the
reworked clock tree stage of commit 658f067, routing, an ECO round at SS and a second at FF, and
the final stage. The full sign-off run followed on that layout
(``signoff run signoff/ilkn_bridge.toml -j 4 -D build=/var/cache/chantilly/run2``).

.. image:: run2_final.png
   :width: 600

=================================== ============== =============== ================
figure                              placement      route           after ECO rounds
=================================== ============== =============== ================
cells (no fill, decap or taps)      101,622        n/a             148,981
utilization                         49.17%         n/a             54.14%
setup WNS at SS (ps)                -9.4           +21.3           +21.3 (SS round)
hold WNS at SS (ps)                 not timed      -5.7            +20.2 (SS round)
setup / hold WNS at FF (ps)         not timed      n/a             +220.2 / -1.9 (FF round)
global route overflow               0              5 tracks        n/a
router violations                   n/a            0               0 in both rounds
=================================== ============== =============== ================

Clock report of the final layout (``scripts/clock_report.tcl``, one corner a session):

.. code-block:: text

   SS  clk_core   18880 sinks  earliest   298.4  mean   329.3  latest   354.7 ps
   SS  clk_port    5608 sinks  earliest   409.3  mean   418.0  latest   425.0 ps
   PASS clk_core skew                          56.4 ps  limit   80.0
   FAIL clk_core insertion                    354.7 ps  limit  350.0
   FAIL clk_port insertion                    425.0 ps  limit  420.0
   PASS clk_port_out pin insertion            292.3 ps  limit  420.0
   PASS 12 SRAMs clocked from ungated nets
   FAIL clk_port landing on clk_core          101.7 ps  limit   80.0
   FF  every target passes: core 41.2 / 244.4 ps, clk_port 13.0 / 280.5 ps, landing +63.5 ps

SLVT is 5.9% of the cells, and the floorplan rules all hold on the final DEF (16 chains of 1,421
to 1,572 flops, spread 9.8%, every cell within 30 um of a tap, M7 bands in place).

The clock misses are the ones of run cts2, now 5 ps over on both insertion limits. The
placement slack of -9.4 ps lies within the run-to-run spread of the threaded placer (about
50 ps) and within the 5% target; routing recovered it.

The sign-off run's lines, as far as it got:

.. code-block:: text

   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  placement    4 of 4 items passed, 243 s
   PASS  grid         7 of 7 items passed, 329 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  crossings    4 of 4 items passed, 421 s
   PASS  rtl          6 of 6 items passed, 534 s
   PASS  lvs          7 of 7 items passed, 579 s
   PASS  macros       11 of 11 items passed, 1209 s
   PASS  parasitics   3 of 3 items passed, 1382 s
   FAIL  electrical   10 of 13 items passed, 1382 s
           fail slew/func/SS: 13 pins over; worst _101831_/A 0.3558 ns (at most 0.32)
           fail port_buffers: 1012 ports meet logic with no buffer or pad between
   FAIL  slack        45 of 48 items passed, 1387 s
           fail hold/shift/SS: -0.081895 ns (at least 0), u_csr.u_axi.request_data[27]$_DFFE_PP_/QN
                to u_csr.u_config.g_port[2].address_q[27]$_SDFFE_PP0P_/D; 1217 of 53396 endpoints miss
           fail hold/shift/FF: -0.079848 ns, g_port[2].u_port_rx.word_data[244]$_DFF_P_/QN
                to g_port[2].u_ingress_buffer.u_memory_high.u_macro/wd_in[116]; 2549 endpoints miss
   PASS  corners      11 of 11 items passed, 1387 s
   PASS  power        3 of 3 items passed, 1431 s
   PASS  coverage     3 of 3 items passed, 1572 s
   PASS  bench        15 of 15 items passed, 1962 s
   PASS  ir           2 of 2 items passed, 2322 s
           note: static, with ideal supplies: VDD over its 29 pin shapes on M7; VSS over its 30 pin shapes on M7
   PASS  routing      6 of 6 items passed, 3004 s
   PASS  gatesim      24 of 24 items passed, 3138 s

The IR drop read 0.78% on VDD and 1.06% on VSS, fed at the M7 supply pins. The drc, clocks,
mutants, exceptions, goals and record checks had not finished after 60 minutes, when the
session had to end; they are not judged for this layout, and the next full run must give them.

Functional mode passes setup and hold at SS, TT and FF. The three slack misses are all hold in
shift mode: the flow repairs hold with the functional constraints only, and in shift every
domain runs on scan_clk through the same trees, whose divided branches land up to 100 ps after
the core branch, so functional crossings from the core into the divided domains miss hold there.
The next ECO round has to repair hold in shift mode too, or the flow must time both modes in its
repair. The 13 slew misses and the missing port buffers come from the placement stage, which
does not yet buffer the ports or bound the slew of a few long nets. Each miss stands in
signoff/pending with its figure.
