First placement on the designed floorplan
=========================================

The first placement (``make place`` on the netlist of commit e66db0e, 122,264 synthesized cells,
run folder of that day ``h_flow/main``) gave:

.. code-block:: text

   cells              132835
   cell area          19929.0 um2
   macro area         22407.8 um2
   utilization        49.36 %
   worst slack        40.4 ps (slow corner, placement parasitics)
   total neg. slack   0.0 ps
   route overflow     0 tracks after global routing, 18.45 % of M1-M7 resources used
   route hot spot     Tightest area (96.9, 31.9) (99.2, 34.2) um: 123% ...; 4.8% of the die is above 100%.

The outline came from the netlist's cell area at 48% (414.72 x 207.36 um), larger than the
plan's 375 x 187 um because of the register count. The floorplan check passed every rule, and
the 16 scan chains were 1,637 to 1,638 flops long.

Two findings followed. Identical inputs gave worst slacks from -39 to +46 ps between runs,
because threaded placement does not repeat exactly, so a margin of about 50 ps is needed before
a placement result is trusted. The worst paths were a 25-level cone into the egress fill
counters, which the area cut later shortened. The hot spot lies over the inner ingress macro of
port 1, where the macro pins meet the merge's read buses.
