Clean rebuild and sign-off from an empty build folder (run9)
=============================================================

``make signoff`` on a fresh clone of commit 400bb79, into an empty build folder, every stage at
4 threads and the sign-off command at 4 jobs with ``--record``. The flow is run8's: nothing that
the flow reads had changed since run8 but the locked limits, which gained the frozen outline as
a goal on the die area. Synthesis, floorplan, placement, clock tree, routing, the eight ECO
rounds and the final stage ran again from the RTL.

The rebuild gave run8's layout exactly: the placed, clock-tree and final DEF files have the same
MD5 sums as run8's (final DEF fd8226f5...), so run8's views, pictures and figures describe this
layout too.

Stage times
-----------

From the time stamps of the make output.

=============================== ========== ==========================================
stage                           minutes    result
=============================== ========== ==========================================
synthesis                       0.7        93,618 cells, 24,567 registers
floorplan, power grid           0.2        die 401.760 x 200.880 um, 48.05%
placement with scan             1.5        104,184 cells, 49.40%, setup -9.5 ps (estimate)
clock tree                      10.7       14,529 hold cells
routing                         4.9        0 router violations
ECO rounds 1 to 8               22.8       1.6, 1.9, 3.5, 3.5, 6.4, 2.5, 1.6, 1.8 each
final stage, GDS, picture       2.8
own checks                      13.4       floorplan rules, clock report at SS and FF, Vt mix, reset check
sign-off command                244
=============================== ========== ==========================================

The flow took 41 minutes from the RTL to GDS.

Sign-off
--------

``signoff run signoff/ilkn_bridge.toml -j 4 -D build=build --out build/signoff/ilkn_bridge --record``,
as ``make signoff`` runs it:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  structure    7 of 7 items passed, 110 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    4 of 4 items passed, 512 s
   PASS  grid         7 of 7 items passed, 825 s
   PASS  rtl          6 of 6 items passed, 1786 s
   PASS  placement    4 of 4 items passed, 2095 s
   PASS  lvs          7 of 7 items passed, 2265 s
   PASS  coverage     3 of 3 items passed, 2554 s
   PASS  macros       11 of 11 items passed, 2746 s
   PASS  equiv        6 of 6 items passed, 2828 s
   PASS  bench        15 of 15 items passed, 3193 s
   PASS  power        3 of 3 items passed, 3193 s
   PASS  parasitics   3 of 3 items passed, 3235 s
   PASS  electrical   13 of 13 items passed, 3235 s
   PASS  slack        48 of 48 items passed, 3245 s
   PASS  corners      11 of 11 items passed, 3245 s
   PASS  ir           2 of 2 items passed, 4304 s
   PASS  gatesim      24 of 24 items passed, 7034 s
   PASS  routing      6 of 6 items passed, 7379 s
   PASS  drc          3 of 3 items passed, 12869 s
           note: the deck ran on 173 of the die's 861 windows; --seed draws others
           note: 88488 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 13365 s
           note: survivor 108 (control): rtl/ingress_tags.sv:23: g_port[1].u_ingress_buffer.u_tags.write_enable stuck at 1 in 'write_enable && write_address == 8'(w)', in the logic of g_port[1].u_ingress_buffer.u_tags.g_tag[110].u_gate.enable
   PASS  exceptions   3 of 3 items passed, 14634 s
   PASS  clocks       16 of 16 items passed, 14638 s
   PASS  constrained  19 of 19 items passed, 14638 s
   PASS  sdc          20 of 20 items passed, 14643 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_line_rate_pct=100 bench_cycles=16908 synth_cells=93606 die_area_um2=80706 core_area_um2=80489 cell_area_um2=21899 wire_length_um=1.3761e+06 power_mw=140.78 period_ns=0.94118 setup_slack_ns=0.028285 hold_slack_ns=0.008598 timed_endpoints=1.0965e+05 exceptions=10 excepted_endpoints=32 max_delays_ns=0.94118
   SIGNOFF PASS ilkn_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


The project's own checks passed in the same ``make signoff``: the floorplan and scan rules on the
final layout, the clock report at SS and FF (all targets met, the same figures as run8's), the
Vt mix (SLVT 2.8%), the four-state reset check and the four-state scan shift simulation
(16 chains, 3,272 shift cycles). The run's ``--record`` wrote the same 15 figures to ``runs/signoff.csv`` as run8's did.

Later commits changed the flow's scripts for the hold variant, with every change behind
``FLOW_VARIANT=hold``, and moved the ECO round's steps into procedures. A rebuild of the default
flow from the RTL with the restructured scripts, in a build folder of its own, gave the same final
DEF again (MD5 fd8226f5...). Its ECO rounds were then run once more with the round script as
committed, and the last round's DEF was again run9's (MD5 7e4ba51b...).

Hand-off views
--------------

``make views check-views`` in the same build folder, after the sign-off run, wrote the views from
run9's database and passed their check (``views: PASS``: 29 VDD and 30 VSS straps as pins, the 30
reserved M7 bands as obstructions). The Liberty at SS, TT and FF, the LEF, the netlist, the SDC of
both modes and the SS parasitics are byte for byte those of run8's views. The SDC files are the
router's own writing of the constraints: every clock, delay and reference pin is a plain value or
object, with no procedure and no path into an installed tool.

Further DRC draws
-----------------

The sign-off drc check runs the deck on a sample of the die's windows. Two more draws ran on
run9's layout, each on its own with ``signoff run --only drc --seed N -j 2``:

======== ======== ======== ====================================================
seed     windows  result   markers in the 15 rules that stock blocks break too
======== ======== ======== ====================================================
2        173      pass     87,631, not judged
3        173      pass     90,012, not judged
======== ======== ======== ====================================================

The reports do not give each window's place, so we cannot say how far the three draws
(the sign-off run's own and these two) overlap, nor how much of the die they cover together.
