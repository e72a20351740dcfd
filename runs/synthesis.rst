Synthesis at each staging depth
===============================

We synthesized the RTL of commit 928ab34 at the slow corner for the three values of
``STAGE_DEPTH``, each with the functional constraints and the committed synthesis settings:

.. code-block:: sh

   make synth STAGE_DEPTH=1
   make synth STAGE_DEPTH=2
   make synth STAGE_DEPTH=3

The area includes the twelve memory macros (22,015 um2). The first slack column times the netlist
with ideal clocks and wires by fan-out alone. The second is the synthesis estimate of the layout
(wires, port buffers), given for each clock that it misses.

.. list-table::
   :header-rows: 1

   * - STAGE_DEPTH
     - cells
     - registers
     - area (um2)
     - area without macros (um2)
     - worst slack, netlist (ps)
     - worst slack, layout estimate (ps)
   * - 1
     - 91,683
     - 22,904
     - 35,629
     - 13,614
     - -315
     - clk_half -340
   * - 2
     - 97,832
     - 25,060
     - 36,810
     - 14,795
     - -258
     - clk_half -340, clk_core -21
   * - 3
     - 102,410
     - 27,208
     - 37,804
     - 15,789
     - -329
     - clk_half -340

Each extra staging entry costs about 2,150 registers and 5,000 cells (eight staging buffers of
a 256-bit word with its tag). SLVT cells are 8% of the logic at depth 2. The locked ceiling is
100,000 cells, so depth 3 is over it before layout adds buffers and the clock tree.

The layout estimate misses clk_half on one path at every depth:

.. code-block:: text

   Note: [FLOW-046] the latest path runs from s_axi_wvalid to
   u_csr.u_axi.request_address[2]$_DFFE_PP_/D

The AXI inputs arrive 1,030 ps into the 1,882 ps period, so about 800 ps remain after
uncertainty. ``s_axi_wvalid`` qualifies the load enable of the whole request register, and the
estimate's wire and fan-out delays on that enable take the rest. Registering the AXI valid inputs
before they steer the wide register would remove the miss. The netlist worst paths at depths 1
and 3 run from the core reset release register to the port transmit counters, a net whose buffers
layout adds. At depth 2 the worst is the egress fill update (``entry_prio`` to ``fill``), which
the estimate meets by 3 ps.

Earlier commits showed the same pattern with larger numbers. At commit 31025c3 depth 2 had
134,922 cells, and the estimate missed clk_port by 726 ps on ``mac3_tx_ready`` to the transmit
prefetch, an input that fanned out to 369 loads. Later changes to port transmit removed that
miss.

The netlist of depth 2 at commit 21a9737 passed the equivalence check against the RTL in 45 s
(the equivalence target). The depths 1 and 3 were not checked for equivalence, and none of these runs
was placed.
