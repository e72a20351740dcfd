Clock tree on the clock-gated netlist, routed (cts2)
====================================================

The placement of run1 (commit cef16ce, 101,348 cells, 2,117 clock gates) was taken through the
reworked clock tree stage, routing, one ECO round at SS and the final stage, in its own folder
(``make cts route finish BUILD=...``, then ``make eco``). Clock tree stage commits 12d43a2,
19aba7a and 658f067.

Causes found in run1's failed tree and what changed:

* The hub placement moved the dividers and muxes to the die centre but left their next-state
  gate and the phase buffers at the west edge, so each divider output drove about 37 fF with
  300 to 510 ps slews, and the divided clocks came out about 450 ps late. Every gate on the
  dividers' own nets now moves into the hub. The phase register no longer reads the divider
  flops at all (commit 1769c6e, applied from run2 on).
* The stage took the synthesis buffer ahead of ``clk_port_out`` for the port clock mux; the
  three muxes are now told apart by what they select, and that buffer is removed.
* Eleven of the twelve SRAMs had been hung on gated leaf nets. They now hang only on leaves that
  reach the root through buffers, and the clock report fails any SRAM behind a clock gate.
* The divider clear synchronizer hangs on the dividers' root net, so its recovery path to the
  divider flops carries no tree skew.

=================================== ================ =============== ================
figure (SS unless marked)           run1 tree stage  cts2 tree stage cts2 final
=================================== ================ =============== ================
WNS / worst hold (ps)               -459 / -691      +29.5 / +15.0   +31.6 / +20.4
hold at FF (ps)                     not run          not run         -20.8
global route overflow / DRC         not run          n/a             2 / 0
clk_core skew / insertion (ps)      n/a              n/a             52.7 / 342.4
clk_half skew / insertion (ps)      n/a              n/a             7.8 / 353.7
clk_port skew / insertion (ps)      n/a              n/a             21.3 / 436.5
pins clk_half_out / clk_port_out    n/a              n/a             375.8 / 305.2
landing clk_half / clk_port (ps)    n/a              n/a             +32.3 / +120.7
cells (no fill, decap or taps)      101,348          n/a             123,993
=================================== ================ =============== ================

At FF every clock target is met (core 42.2 / 238.3, clk_port 15.3 / 283.7, landing +18.6 /
+71.5 ps), setup is +226.7 ps, and hold misses by 20.8 ps (TNS -11.1 ns), mostly at SRAM
write-data pins, on core to port_rx crossings and on the port reset release. A second ECO round
at FF is the next step. SLVT is 9.0% of the cells, and the layout check passes every rule.

Two clock targets still miss at SS: clk_port insertion (436.5 ps against 420) and its landing
(+120.7 ps against 80). The divider path costs about 115 ps before the first clk_port buffer
(clock to output 58 ps, inverter 11 ps, mux about 45 ps), and the core side cannot wait for it
because core insertion is already 342.4 ps of its 350. Sharper clock slews brought clk_port in by
29 ps but pushed the register clock slew to 79.6 ps, over the sign-off limit, so they were not
kept. Hold repair added 18,000 buffers in the tree stage, most on crossings from the core domain
into the later clk_port domain and on the MAC receive inputs, whose hold counts from the
``clk_port_out`` pin. Both items stand in signoff/pending.
