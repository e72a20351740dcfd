Both modes in the repair, first try (run3)
==========================================

``make place cts eco2`` with ``BUILD=/var/cache/chantilly/run3`` at commit 37f2032. This was the
first run in which the clock tree, route and ECO stages time and repair the functional and the
shift mode together, each mode with a scene at the stage's corner. The placement also put a buffer
on every signal port, and the clock tree stage held ``clk_port_out`` back towards the clk_port
leaves and delayed the crossing leaves net by net.

=================================== ============== ============== ==============
figure                              placement      clock tree     route / ECO
=================================== ============== ============== ==============
cells (no fill, decap or taps)      104,184        n/a            not counted
utilization                         49.40%         n/a            n/a
setup WNS at SS (ps)                -9.5           +8.1           +9.2 routed, -7.5 after the SS round
hold WNS (ps)                       not timed      +15.1 (SS)     +15.1 (SS round), -9.2 (FF round)
hold buffers                        n/a            15,141         26,631 in the FF round (cap reached)
global route overflow               0              n/a            2 tracks
router violations                   n/a            n/a            0
=================================== ============== ============== ==============

Two faults showed. First, the router's timer infers a clock gating check in shift mode on each
clock mux, between scan_clk and the divider output that test_mode deselects, and reports it at
-2,443 ps. No repair can meet it, and the sign-off timer does not infer it, so the flow now switches
it off in its shift mode (``read_modes`` in ``flow/config_backend.tcl``).

Second, the fast-corner ECO round found 18,223 hold endpoints and stopped at its buffer cap with
-9.2 ps left. In shift the divided muxes pass scan_clk straight on, so the divided trees lack the
core mux, divider and inverter that lead them in functional mode. Crossings are then padded for one
direction in each mode, and a buffer added for one mode costs setup in the other, which is how the
SS round ended at -7.5 ps. The next run (run4) delays the divided muxes' scan_clk inputs.

The scan_clk port buffer also first stood far from its pin, which left a 600 ps slew at its input;
it is now placed at the pin and followed by a trunk buffer halfway to the hub.

A sign-off run on this layout was stopped after 28 minutes, with lock, size, design, structure,
crossings, equivalence and grid passed, to make room for run4.
