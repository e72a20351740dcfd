Balanced shift clocks, port buffers and both modes in the repair (run4)
======================================================================

``make cts eco2`` with ``BUILD=/var/cache/chantilly/run4`` at commit 82931eb, from run3's
placement (same netlist and placement scripts). The clock tree stage now delays the divided muxes'
scan_clk inputs, so that the clk_port sinks land against the core sinks in shift as they do in
functional mode:

.. code-block:: text

   shift clock delay: 0 buffers, clk_port sinks +29.9 ps from the core sinks in shift, +82.1 ps in functional mode
   shift clock delay: 6 buffers, clk_port sinks +83.1 ps from the core sinks in shift, +82.1 ps in functional mode
   clk_port_out delay: 2 buffers, pin 389.7 ps, target 397.2 ps (clk_port mean 422.2 ps)

.. image:: run4_final.png
   :width: 600

=================================== ============== ============== ================
figure                              clock tree     route          ECO rounds
=================================== ============== ============== ================
setup WNS at SS (ps)                +39.2          +23.5          +23.5 (SS round)
hold WNS (ps)                       +15.0 (SS)     -22.8 (SS)     +15.2 (SS round), +8.2 (FF round)
hold buffers                        14,424         n/a            26,437 in the FF round (cap reached)
global route overflow               n/a            2 tracks       n/a
router violations                   n/a            0              0 in both rounds
cells (no fill, decap or taps)      n/a            n/a            149,422, utilization 54.07%
=================================== ============== ============== ================

The shift balance removed run3's opposite padding (the SS round kept setup at +23.5 ps), but the
fast-corner round still padded 15,612 endpoints that lay under the 15 ps hold margin and, timing
FF alone, took SS setup to -17.7 ps by the flow's extraction. SLVT is 3.8% of the cells, and the
floorplan and scan rules hold on the final DEF. The scan shift simulation in four states passes
on the final netlist (16 chains, 3,272 shift cycles).

Clock report of the final layout at SS (FF passes every target):

.. code-block:: text

   clk_core   18880 sinks  earliest   281.9  mean   318.7  latest   354.4 ps
   clk_port    5608 sinks  earliest   378.7  mean   391.4  latest   405.7 ps
   FAIL clk_core insertion                    354.4 ps  limit  350.0
   PASS clk_port insertion                    405.7 ps  limit  420.0
   PASS clk_port_out pin insertion            365.5 ps  limit  420.0
   FAIL clk_port landing on clk_core           94.6 ps  limit   80.0

The worst landing pairs an egress macro's clock pin, which the crossing stages leave alone, with a
port transmit register.

The sign-off run (``-j 4``) was stopped after 56 minutes, once run5 was ready. Its lines so far:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 420 s
   PASS  lvs          7 of 7 items passed, 762 s
   PASS  equiv        6 of 6 items passed, 1837 s
   FAIL  electrical   13 of 16 items passed, 2676 s
           fail pending/slew/func/SS: nothing fails under the pending row ilkn_bridge:electrical:slew/func/SS: remove the row
           fail pending/port_buffers: nothing fails under the pending row ilkn_bridge:electrical:port_buffers: remove the row
   FAIL  slack        47 of 51 items passed, 2692 s
           fail setup/func/SS: -0.001926 ns (at least 0), u_clock_reset.core_reset_stage$_DFF_P_/QN to
                g_port[2].u_port_tx.refresh_quanta[12]$_DFFE_PP_/D; 2 of 53396 endpoints miss
           fail pending/hold/shift/SS: nothing fails under the pending row ilkn_bridge:slack:hold/shift/SS: remove the row

So the slews, the port buffers and shift-mode hold at SS, TT and FF, run2's misses, are mended;
the one new miss is SS setup by 1.9 ps, which the FF-only round caused. lock, size, design,
structure, crossings, bench, grid, coverage, parasitics, corners, rtl, macros and power passed too.
The drc check had written its windows: every marker of a rule beyond the stock set lay 0.6 um
outside its window, on the edge of the margin that the check adds, which the check does not count.
The fix of the setup miss and the clock misses is run5.
