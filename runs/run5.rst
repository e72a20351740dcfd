Clock edits and a last round at SS and FF together (run5)
=========================================================

run4's routed database after its two ECO rounds, taken through two more rounds at commit c79f0e5
(``flow/eco.tcl``, with ``flow/eco_clock.tcl`` in the third), both started by hand with 4 threads
in ``/var/cache/chantilly/run5``, then the final stage. ``make eco4`` runs the same rounds, but a rebuild of run5 from a clean
checkout has not been run.
The third round, at SS, first made the clock edits:

.. code-block:: text

   clock edits: 52 crossing stages taken out over 346 ps
   clock edits: g_port\[1\].u_egress_buffer.u_memory.u_macro at 301.3 ps, latest divided partner 397.8 ps, 2 stages
   clock edits: 7 delay stages at SRAM clock pins

The fourth round times SS and FF together, each with both modes, so that hold padding at FF keeps
setup at SS. An FF-only round in its place, tried first and stopped, found the same 1,261 endpoints under the 15 ps hold
margin, and run4's FF-only round had taken SS setup to -17.7 ps.

.. image:: run5_final.png
   :width: 600

=================================== ================== ==================
figure (flow's extraction)          round 3 (SS, clock) round 4 (SS and FF)
=================================== ================== ==================
setup WNS at SS (ps)                -17.7 to +9.8      +9.8 to +11.0
hold WNS (ps)                       +24.6 to +27.9     -1.0 to +12.7
hold buffers                        3,236              4,933
nets routed again                   8,016              12,745
router violations                   0                  0
=================================== ================== ==================

The final layout has 157,552 cells without fill, decap and taps, 54.85% utilization and 3.6%
SLVT. The floorplan and scan rules hold on the final DEF, and the scan shift simulation in four
states passes on its netlist.

Clock report of the final layout:

.. code-block:: text

   SS  clk_core   18880 sinks  earliest   282.0  mean   317.6  latest   344.8 ps
   SS  clk_port    5608 sinks  earliest   378.3  mean   391.4  latest   405.9 ps
   PASS clk_core insertion                    344.8 ps  limit  350.0
   PASS clk_port insertion                    405.9 ps  limit  420.0
   FAIL clk_port landing on clk_core          106.3 ps  limit   80.0
   FF   every target passes; clk_port landing +45.1 ps

The edits met the core insertion limit, but the landing grew from +94.6 to +106.3 ps. The worst
pair is now a port transmit register against ``g_port[0].u_egress_buffer.out_valid``, a core
register that stays early because the crossing stages go per leaf net. Delaying single registers
rather than leaf nets would be the next step.

Sign-off run
------------

``signoff run signoff/ilkn_bridge.toml -j 4 -D build=/var/cache/chantilly/run5`` on the final
layout, both modes at SS, TT and FF. Its lines, as far as it got:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  structure    7 of 7 items passed, 131 s
   PASS  crossings    4 of 4 items passed, 444 s
   PASS  placement    4 of 4 items passed, 448 s
   PASS  grid         7 of 7 items passed, 1092 s
   PASS  lvs          7 of 7 items passed, 1282 s
   PASS  rtl          6 of 6 items passed, 1776 s
   PASS  equiv        6 of 6 items passed, 2134 s
   PASS  bench        15 of 15 items passed, 2705 s
   PASS  coverage     3 of 3 items passed, 2755 s
   PASS  macros       11 of 11 items passed, 2790 s
   PASS  parasitics   3 of 3 items passed, 3153 s
   PASS  electrical   13 of 13 items passed, 3153 s
   PASS  slack        48 of 48 items passed, 3162 s
   PASS  corners      11 of 11 items passed, 3163 s
   PASS  power        3 of 3 items passed, 4463 s
   PASS  ir           2 of 2 items passed, 5506 s
   PASS  gatesim      24 of 24 items passed, 6596 s
   PASS  routing      6 of 6 items passed, 7570 s

This record was written 2 hours 42 minutes into the run, which ends with the session. Every check
that finished passed: setup and hold in both modes at SS, TT and FF, slew, capacitance, fanout and
the port buffers, LVS, equivalence, the RTL match, crossings, the power grid, IR drop (1.11% on
VDD and 1.31% on VSS, fed at the M7 pins), routing, the bench on RTL and netlists, coverage and
gate simulation. The drc, clocks, mutants, exceptions, goals and record checks had not finished;
they are not judged for this layout, and the next full run must give them, with more time or
fewer checks beside drc. The drc check runs its deck one sampled window at a time, and had
written 116 of its 173 windows. In those, every marker of a rule outside the stock set
(GCUT.AUX.1, M4.W.5, M2.A.1, M3.A.1 and a few others, 436 in all) lies on the outer edge of the
0.6 um margin around a window, and 52 M4.S.2 markers lie on the M4 pins of port 0's egress
macro, at its west edge. That is what the partial output shows, not the check's verdict.

The clock ECO met the core insertion limit and moved the worst landing, as the clock report above
shows.

Second sign-off run
-------------------

``signoff run signoff/ilkn_bridge.toml -j 8 -D build=/var/cache/chantilly/run5`` at commit 3af025e,
on the same files, ran to its end in 3 hours 8 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5091 s
         note: the deck ran on 173 of the die's 861 windows; --seed draws others
         note: 89163 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5198 s
         note: survivor 104 (control): rtl/ingress_buffer.sv:496: g_port[2].u_ingress_buffer.burst inverted
         note: survivor 108 (control): rtl/ingress_tags.sv:23: ... g_tag[110].u_gate.enable
   PASS  exceptions   3 of 3 items passed, 11289 s
   PASS  clocks       16 of 16 items passed, 11291 s
   PASS  constrained  19 of 19 items passed, 11291 s
   FAIL  sdc          18 of 20 items passed, 11297 s
         fail input_delay/shift: ilkn_rx_cal[0], ilkn_rx_cal[10], ilkn_rx_cal[11] and 1439 more: [2.135, 2.135] ns against the mean clock arrival at SS (min at most 2.5, max at least 2.5)
         fail output_delay/shift: ilkn_tx_cal[0], ilkn_tx_cal[10], ilkn_tx_cal[11] and 1411 more: [2.865, 2.865] ns against the mean clock arrival at SS (min at most 2.5, max at least 2.5)
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for ilkn_bridge: run once with --record, and commit it
   SIGNOFF FAIL ilkn_bridge (not signed off): 27 passed; failed: sdc, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the first run passed again. The sign-off command's own clock check passes, while
our clock report fails the clk_port landing, which it does not judge. Two checks fail:

* **sdc.** The shift constraints gave the data and scan ports a plain ``-clock scan_clk`` budget
  of 2.5 ns, which counts from the clock edge. Against the mean scan_clk arrival at the registers
  (about 365 ps at SS) that is 2.135 ns in and 2.865 ns out. The shift constraints now take their
  budgets from ``at_mean_arrival``, as the functional ones do (commit e8bb813).
* **record.** There was no runs/signoff.csv yet. It is written by a run with ``--record``.

The timing audit behind the sdc, clocks, constrained and exceptions checks is the long pole. It
started 31 minutes into the run and took 2 hours 35 minutes in functional mode, one thread for
each mode, against its time-out of 3 hours (60 minutes, tripled by patience = 3). The machine ran
other jobs beside it, so the configuration now sets patience = 4.
