First full synthesis and the area cut
=====================================

The first synthesis of the whole RTL (commit 31025c3, ``make synth``, STAGE_DEPTH 2) gave
134,027 cells, 26,955 registers and 40,781 um2 including the macros, with a worst slack of
-305 ps on ideal clocks. That is 2.4 times the plan's estimate of 55,000 cells. The sign-off
command needs about 36 GB at 90,000 cells on ASAP7 and ran out of memory at 150,000, so a
placed count near 150,000 would not be signed off on this machine at all.

We synthesized the units with their hierarchy kept to see where the cells went:

============== ========== =========== ===================
unit           instances  cells each  plan estimate each
============== ========== =========== ===================
egress_buffer  4          13,100      4,400
ingress_buffer 4          7,860       3,700
csr            1          15,850      6,200
port_tx        4          4,230       1,800
merge          1          6,140       3,300
port_rx        4          1,030       1,200
split          1          740         1,200
============== ========== =========== ===================

Two causes dominated. The library has only inverted-output flip-flops and no enable flip-flop,
so every register bit with an enable costs a flop, an inverter and a hold mux. And the buffers
held their staging entries, tag words and prefetch words in shifting or per-entry muxed arrays.
The units were then restructured with the same behaviour at the pins: circular staging with
pointers, clock gates on wide registers that load rarely (staging entries, offer, prefetch, tag
words), one tag lookup instead of two, fewer per-queue registers, and a smaller merge skid queue.

=================================== ========== =========== ============ ==================
commit                              cells      registers   area (um2)   worst slack (ps)
=================================== ========== =========== ============ ==================
31025c3, first synthesis            134,027    26,955      40,781       -305
e66db0e, units reworked for timing  122,264    26,166      39,156       -152
b5298b6 and later, area cut         92,752     24,547      36,356       -209
=================================== ========== =========== ============ ==================

The slack is of the netlist on ideal clocks with wires by fan-out; placement meets it (see the
placement records). The csr did not shrink: its 2,636 configuration bits and 28 counters are
fixed by the register map, and we kept it at five clock gates to spare the clock tree. Each
egress and ingress buffer now has one clock gate per tag word, 2,117 gates in all, which the
clock tree has to balance.
