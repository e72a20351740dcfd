Placement of the area-cut netlist (run1)
========================================

``make finish BUILD=/var/cache/chantilly/run1 THREADS=8`` at commit cef16ce, STAGE_DEPTH 2.
Synthesis gave 93,336 cells, 24,567 registers and 36,478 um2 with the macros. The floorplan is
computed from that netlist's cell area after the scan swap (16,253 um2) at 48%:

.. code-block:: text

   die            401.760 x 200.880 um
   cell area      16253.0 um2 (measured 16253.0 um2)
   macro area     22407.8 um2
   utilization    48.03 %

Placement, with the 16 chains stitched and repair done:

.. code-block:: text

   cells              101348
   cell area          17109.5 um2
   utilization        49.10 %
   worst slack        3.2 ps (slow corner, placement parasitics)
   total neg. slack   0.0 ps
   route overflow     0 tracks after global routing, 17.72 % of M1-M7 resources used

Timing at placement is met at SS in functional mode with scan flops, clock gates, 5% OCV and
uncertainty in, so the trial netlist meets the 5% target of each period at this stage. The
floorplan check passes every rule (utilization, keep-outs, macro orientation, pin sides, M7
reservation, taps, 16 chains of 1,533 flops).

The first attempt stopped at the clock tree stage: repair had cloned the divider flop
``port_q``, so the stage found three dividers. The divider flops are now held dont_touch during
placement repair (commits ebdac57 and cef16ce).

The clock tree stage on this placement then failed badly (setup -459 ps, hold -691 ps after the
tree). This netlist has 2,117 clock gates, against five in the netlist of the first route, and
the stage had hung SRAM clock pins on gated leaf nets, which would stop an SRAM whenever that
gate is off. Routing was stopped, and the clock tree stage is being reworked for the gated
netlist; nothing past placement from this run is used.
