First clock tree and route
==========================

The first clock tree, route and final stages (``make cts route finish``) ran on the placement
of the 122,264-cell netlist (commit e66db0e), which grew from 132,835 placed cells to 152,600
cells through the tree and hold repair. The clock report (``scripts/clock_report.tcl``, one
corner a session, router parasitics) read:

=================================== ========== ========== ========
figure (ps)                         SS         FF         limit
=================================== ========== ========== ========
clk_core skew / insertion           61 / 337   43 / 230   80 / 350
clk_half skew / insertion           4 / 364    4 / 241    80 / 420
clk_port skew / insertion           24 / 417   23 / 284   80 / 420
clk_half_out / clk_port_out pin     385 / 286  256 / 185  420
landing clk_half / clk_port         +57 / +107 +33 / +76  80
=================================== ========== ========== ========

Setup was met at SS (+33 ps routed), hold missed by 3 ps at SS and 30 ps at FF before an ECO,
global routing left 5 tracks of overflow and detailed routing closed with no violation. SLVT was
9.0% of the cells.

The clk_port landing misses at SS. The divider flop, its inverter and the clock mux cost about
100 ps at SS before the first clk_port buffer, and the clk_port tree spans the whole die, so it is
as deep as the core tree and cannot win that time back. A full matched delay on the core branch
would break the 350 ps insertion limit, as the plan expected. The stage now adds a small delay at
the core root and one more stage on the leaf nets of the core registers that exchange data with
the divided domains, within the insertion limit; that is short of the plan's "no matched delay"
and is recorded as a deviation. The miss stays open (signoff/pending).

Hold repair added 12,000 to 19,000 buffers, most of them on scan inputs where a chain hops
between a core flop and a later-clocked divided-domain flop, and on functional crossings into the
divided domains. The chains are being restitched by domain to remove the first group.

A trial ECO round (``flow/eco.tcl``) on this route took SS hold from -9.8 to +15.3 ps and FF
hold from -15.2 to +13.2 ps with no router violation, and setup moved by less than 1 ps.
