Design review of ilkn_bridge
============================

The plan was reviewed twice, before design work (DR) and after its first revision (R2), each time
against the requirements and the plan alone. A finding stands only with a concrete case worked
through the plan step by step that shows the fault, in operation, at limits, on errors, on resets or
against a budget. The fix column states how each was handled. The rows numbered I were found while
implementing and checking the RTL and the layout. Testbench runs are named by their plusargs, model checks by model
name, and clock checks by the clock scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Egress memory oversubscribed. A burst arrives at one word a cycle while the port needs a
       read every 4 cycles, so each read pushes a write into the staging, which never drains.
       Only 4 x ``STAGE_DEPTH`` words fit, less than one 8-word burst at depth 1, and
       back-to-back 65-byte frames need 1.2 writes a cycle.
     - high
     - Writes win while the prefetch holds a word. The per-port limit on the partner is
       3 words per 4 cycles plus B = ``STAGE_DEPTH`` over every window, with a longer single run
       when the read side is full. Excess is dropped and counted.
     - egress_run, workload at depths 1 to 3
   * - DR-2
     - Error lost on full end words. A 64-byte frame with ``rx_error`` ends on a full word with
       no spare byte and leaves with err 0. A frame cut by a reset leaves marked good, and its
       remaining words form a headless frame.
     - high
     - Fourth tag code for a full errored end word. Aborts retag the last unread word or write
       a one-byte errored end word, then discard to the next sop. A reading-side reset skips to
       the next end.
     - mixed, overflow, reset_port, reset_core, ``merge_pipeline``
   * - DR-3
     - Calendar XOFF only for a paused class. A partner sending 60 Gb/s to one channel of an
       unpaused 50 Gb/s port fills the region and drops frames.
     - high
     - XOFF from region fill alone, set at the XOFF level and cleared below XON.
     - calendar, ``flow_control``
   * - DR-4
     - PFC headroom larger than a region. After the watermark the region must still take our
       outgoing frame, the PFC frame, the partner's frame and the link delay, about 3.2 KB,
       against 1 KB with eight equal regions.
     - high
     - Headroom derived in stored words. A lossless region holds watermark plus headroom,
       other priorities drop when full.
     - pfc
   * - DR-5
     - PFC never refreshed. A calendar XOFF held longer than the pause time lets the partner
       resume into a full region.
     - medium
     - Refresh timer per class while above the low watermark, shorter than the pause time.
     - calendar, pfc, ``flow_control``
   * - DR-6
     - A core reset alone stopped both divided clocks and both forwarded clocks, because the
       core reset cleared the dividers.
     - high
     - Dividers cleared only while all three reset pins are low. Core reset carried into
       port_rx and port_tx, which end open frames.
     - reset_core
   * - DR-7
     - A half reset alone rewrote the configuration in use. Region bounds reverted under live
       pointers and one priority overwrote another.
     - high
     - Configuration held in the core domain and written by strobe. Regions change only on a
       disabled, empty channel.
     - reset_half, config
   * - DR-8
     - The size rule always picks depth 1, where the old egress rules lost data, since the
       estimate is 60,000 to 64,000 placed cells.
     - medium
     - Line rate does not depend on the depth, which only sets the burst allowance. The planned
       size is corrected with the measured count.
     - workload at depths 1 to 3, placed counts per depth in the run records
   * - DR-9
     - First-word latency. Eligibility at two words put the first word out in cycle 13 or 14,
       and 17 when the MAC left an idle cycle after it.
     - medium
     - A queue with a frame end or 8 words is eligible. When none is, a queue holding one word
       may be picked. First word out in cycle 9 or 10.
     - latency, ``merge_pipeline``
   * - DR-10
     - A delay matched to the divider on the core branch put about 160 ps before the first
       tree buffer, leaving almost nothing of the 350 ps insertion limit.
     - medium
     - No full matched delay. Divided trees built shallower, landing 0 to 40 ps after the core
       sinks. The clk_port tree could not be, see I-3.
     - clock scripts at SS and FF
   * - DR-11
     - Figures. The Interlaken inside budget is 533 ps, not 561. The west edge has 40 pins, not
       41. "Each pick yields at least two words" was false after a cut-through burst.
     - low
     - Corrected. The eligibility rule of DR-9 removes single-word picks under load.
     - mixed (65-byte line rate)
   * - R2-1
     - Egress cut-through stalls in mid-frame. With eight 1 KB regions a 1,518-byte frame starts
       on its first burst and waits about 290 ns for each later one, so it takes 1.7 us, the MAC
       runs dry, and a PFC frame waits behind it while the partner sends about 10 KB.
     - high
     - Fixed by store-and-forward on egress. Port transmit starts a frame only once it is stored
       whole, and each region holds its largest frame plus the calendar headroom.
     - mixed (testbench MAC fails on a gap), calendar, pfc
   * - R2-2
     - Asynchronous reset assertion reaches a strobe and its data on different sides of a
       clock edge. The core writes 0 into a live region entry while the plan says traffic goes
       on. Zero-delay simulation and static timing both pass it.
     - high
     - Fixed by registering each ``reset_sync`` output twice in its domain before use.
     - reset_half (mid-write), reset_port, static timing of the reset fan-out
   * - R2-3
     - A run limit per channel does not protect the staging. Sixteen words to one channel, one
       word to another port, then sixteen to another channel of the first port overflow it at
       depth 2.
     - high
     - Fixed in the specification by a limit per port over all its channels and every window,
       3 words per 4 cycles plus B. Runs separated by single words break it and are counted.
     - egress_run (runs one word apart)
   * - R2-4
     - The lossless example (two priorities of 3 KB) is smaller than the 3.2 KB headroom, and
       65-byte frames store 96 bytes for 85 byte times on the wire.
     - high
     - Fixed by counting the headroom in stored words (111 words plus about 22 per 100 ns of
       round trip) and a new lossless example with one lossless priority in a 192-word ingress
       region.
     - pfc (worst alignment, 65-byte streams)
   * - R2-5
     - AXI writes are accepted and answered OKAY during a core reset alone, then lost because
       the core registers ignore the strobe.
     - medium
     - Fixed by carrying the core reset into the csr, which holds the AXI ready outputs low until
       the core domain leaves reset.
     - reset_core (access during reset and in the first cycle after)
   * - I-1
     - Egress XOFF deadlock. With store-and-forward and XOFF from fill, a frame longer than the
       XOFF level raises XOFF before its end. The partner stops, nothing in the region is
       readable, and the channel is held off for good.
     - high
     - Fixed by releasing XOFF while the region holds no whole frame. A region too small for the
       frame then overflows and drops it, counted.
     - calendar, egress buffer unit testbench
   * - I-2
     - A port reset lost a frame already handed to port transmit but not yet started, because
       the egress buffer had freed its room.
     - medium
     - Fixed. Such a frame keeps its room and is read again from its start after the reset. Still
       lost is a frame whose first word waits with ``macN_tx_ready`` low until the reset takes
       effect.
     - reset_port
   * - I-3
     - clk_port sinks land 107 ps after the core sinks at SS on the first route, against 80 ps.
       The divider flop, its inverter and the clock mux cost about 100 ps before the first
       clk_port buffer, and the clk_port tree spans the die, so it cannot be shallower.
     - medium
     - Fixed. The clock tree delays the leaf nets of the core registers that exchange data with
       the divided domains, net by net up to the core limit. The first ECO round then gives each
       core register or SRAM that still lands early against its divided partner a stage on its
       own clock pin, and trims each leaf net of crossing registers into the window between the
       landing and core insertion targets by resizing its driver. run17 lands at +76.5 ps at SS
       and +47.5 ps at FF (run15: +67.4 ps at SS; run13: +78.5 ps; run5, with stages at the SRAMs
       only, +106.3 ps), with 3.5 ps in hand at SS, and its core insertion has 7.0 ps in hand
       (runs/run17.rst, I-10).
     - clock scripts at SS and FF
   * - I-4
     - In shift the divided muxes pass scan_clk straight on, so the divided trees ran ahead of
       the core tree there and every crossing was padded in opposite directions for the two
       modes (run3).
     - high
     - Fixed. Buffers on the divided muxes' scan_clk inputs stand in for the divider path
       (run4: clk_port sinks +83.1 ps after the core sinks in shift, +82.1 ps in functional
       mode). Shift-mode hold passes at SS, TT and FF in sign-off.
     - sign-off timing, both modes
   * - I-5
     - Hold repair at the fast corner pads every endpoint under its 15 ps margin, and with both
       modes timed that is about 15,000 endpoints; the layout carries about 49,000 hold
       buffers, a third of its cells.
     - medium
     - Fixed at the causes (runs/hold.rst, runs/run13.rst, runs/run15.rst, runs/run17.rst): scan
       chains stitched again by clock leaf after the tree, the kit's RVT hold cells, a 6 ps margin from the flow's and
       sign-off's slack on the same 54,810 endpoints of run8, hold repair at FF alone, port
       buffers kept out of hold repair, and the ``clk_port_out`` pin held back on the extracted
       wires. The layout of run15 had 9,917 hold cells in 114,434 cells (run9: 53,092 in
       158,299). run17 has 11,657 in 117,605, over the aim of 10,000: its clock tree stage took a
       different course with the pin buffers in, and hold repair without the input driver pads
       the MAC and Interlaken inputs further; crossings, SRAM pins, scan hops and MAC inputs carry
       most of them.
     - sign-off timing
   * - I-6
     - The egress buffer counts a frame as whole up to four core cycles after the fill counts
       its end word. While a region holds no whole frame XOFF stays released, so in that time
       the partner can store more words than the headroom of the region rule allows. The
       flow-control model with the delay loses a frame at the smallest region the rule allows.
     - medium
     - Fixed in the specification: the region rule's frame term is F + 3 words ("Specification
       of ilkn_bridge", section "Calendar levels and egress region size"); the RTL is unchanged.
       The model checks the term at one word a port cycle of delay (flow_release passes at the
       new rule's smallest region, bad_count_rule loses the frame at the old one). The three
       words at the per-port limit rest on reasoning; a model run with a delay of two port
       cycles did not finish within its five minutes.
     - flow-control model (flow_release, finding 11 of "Model checking of flow control and the
       merge pipeline")
   * - I-7
     - The specification's pin table puts the west pins on M4 and M6 and spreads each MAC port
       over about 94 um at 0.18 um a pin, and the Interlaken pins at 0.21 um. The layout has every
       west pin on M4, each MAC port in the west 65 um of its quarter at 0.123 um on average, and
       the Interlaken pins at 0.22 um (run8, rebuilt as run9).
     - low
     - Fixed in the specification (Floorplan): its table now gives the layout's edges, layers and
       pitches, and the integration notes list each group's span.
     - floorplan check, integration notes
   * - I-8
     - Timed without the input driver, as the timing models are written, 83 MAC2 receive inputs
       and two AXI write data bits missed hold at FF, by up to 9.2 ps (run15's views). Timing-driven
       placement had put repeaters up to 85 um from 152 of MAC2's receive pins, which the port
       buffer step took for port buffers, so those pins drove long wires themselves, and the
       driver of the constraints added up to 20 ps there. Hold repair, timed with the driver,
       stopped at its aim.
     - medium
     - Fixed. Every MAC, Interlaken and AXI pin whose cells are not all buffers within 10 um gets
       a buffer at the pin (262 in run17), and the FF hold rounds also time the functional mode
       without the driver, so that hold repair pads what remains. The block's own sign-off keeps
       the driver.
     - views stage (worst hold without the driver at TT and FF), sign-off timing
   * - I-9
     - The layout held no spare cells, so a logic fix after the base layers are made would need
       new masks for every layer.
     - medium
     - Fixed. 73 groups of 14 cells (1,022 in all) are placed after legalization, every core
       cell within 27.3 um of a group ("Specification of ilkn_bridge", Spare cells; run17).
     - spare check on the placed and final layouts and its broken copy, sign-off (structure,
       equivalence, crossings)
   * - I-10
     - The clock round paired each crossing register only with the register at the other end of
       its worst path. A register that fans out to a whole bus (an egress valid bit into 256 MAC
       data bits) was the worst startpoint of no bit in the round, became that of one after the
       later rounds' repairs, and landed 100.2 ps early in a trial on a changed placement. The
       same trials put the spare cells and the pin buffers ahead of legalization, and the clock
       tree and its edits then also missed the core insertion limit (350.2 ps).
     - medium
     - Fixed. The round pairs every register that exchanges data across the boundary (I-12),
       and the new cells go into free sites around the legalized logic. The margins on the core
       insertion and the landing stay under the 10 ps that run15 had (run18, README).
     - clock scripts at SS and FF
   * - I-11
     - The clock round's trims size a stage's driver before the stage's net has the wires that it
       will get. Stage net ``clock_crossing16959`` had one sink on the routed database and 46
       once the round had taken stages out; a trim gave it a BUFx10, which read within the
       70 ps limit at SS on the unwired net, and sign-off read 38 of its clock pins at up to
       76.5 ps at TT against 60 ps (run16).
     - high
     - Fixed. On its own extraction the first ECO round sizes such a driver to the trim cell that
       leaves the clock targets the most room within the slew limit. Where none keeps the limit,
       half of the net's sinks move to a twin of the driver, a delay stage goes ahead of the pair,
       and the next pass sizes all three on their wires (run18).
     - sign-off clocks check (slew at TT)
   * - I-12
     - The clock report paired each crossing endpoint only with the startpoint of its worst setup
       path, so its landing figure bounded a subset of the register pairs that exchange data.
       Judged over every pair, main's layout of run17's flow landed clk_half sinks 81.1 ps and
       clk_port sinks 85.2 ps after core sinks at SS, where the report had read 48.7 and 76.5 ps.
     - high
     - Fixed. The clock report and the clock round both take every pair: the timer finds the
       capturing registers across each boundary and each one's fan-in cone gives all its
       launching registers (37,848 clk_half and 23,369 clk_port pairs).
     - clock scripts at SS and FF, and their self-test with a landing limit of 1 ps
   * - I-13
     - A core reset that began and ended while a MAC held ready low left the frame that its port
       was sending without its end word: the abort word was chosen only in a port cycle with the
       core reset set and the MAC register free.
     - high
     - Fixed in port transmit: a flag set while the core reset and an open frame meet selects
       the abort word until it is loaded.
     - reset_core (held-word phase)
   * - I-14
     - A pulse on ``rst_core_n`` of up to about two core cycles reset the core domain, but its
       copy for the port and half domains could lie wholly between two clk_port edges, so the
       ports sent no end word and port receive missed the reset.
     - high
     - Fixed in the clock hub: the core reset's first release register stays set for at least 4
       core cycles, which spans a clk_port and a clk_half edge, and the copies stay one core
       cycle ahead of ``core_reset``, so the first sop after the release is taken.
     - reset_core (pulse phase)
   * - I-15
     - The AXI slave decided a transaction on the valids at one clk_half edge and raised its
       readies in the next cycle, which was also the cycle in which the write reached the core
       and the response was set. A master reset with ``rst_half_n`` dropped its valids in that
       cycle, and the write was applied and answered with no handshake. Reads had the same fault.
     - high
     - Fixed in the register slave: the readies are registers of their own, and the write
       strobe, the response and the read data load only at a handshake.
     - reset_half (cut-request phase)
   * - I-16
     - Port receive passed the ingress buffer only the words of forwarded frames, so the sop of a
       frame that it dropped (disabled channel, pause or PFC frame) did not end the open frame,
       whose err end came only with the next forwarded frame.
     - medium
     - Fixed: every sop reaches the ingress buffer, a dropped frame's marked as a cut, which ends
       the open frame as a forwarded sop does and is then discarded uncounted.
     - overflow (dropped-sop phase)
   * - I-17
     - The clock tree stage's setup repair removed buffers that stood on port nets, the repair
       buffers that the port buffer step had taken for port buffers among them, so
       ``mac1_rx_data[118]``, ``rst_half_n`` and ``rst_port_n`` met logic with no buffer, which
       sign-off's electrical check failed (run18).
     - medium
     - Fixed in the flow: after the clock tree stage's repair and after every repair of an ECO
       round, each port that meets logic gets a buffer at its pin again, ahead of legalization,
       and the stage stops if a port still meets logic (run19: the three ports, at the clock tree
       stage).
     - sign-off electrical (port buffers)
   * - I-18
     - In functional mode the scan inputs counted from the mean clk_core sink, while chains 0 to
       3 begin on clk_port flops. The first hop of each was a core-to-port crossing under
       clk_port's 113 ps setup uncertainty, and the five hold cells that hold repair put on it at
       FF added 357 ps to the path at SS: ``scan_in[2]`` missed setup by 11.8 ps at sign-off (run18).
     - medium
     - Fixed in the constraints: each scan port counts from the mean sink of the clock of the
       flop that it feeds or that drives it, with the same 470 ps budgets (run19: setup and hold
       met in both modes at SS, TT and FF).
     - sign-off slack and sdc
   * - I-19
     - The clk_port sinks land up to 90.3 ps after the core sinks that they exchange data with at
       SS, against 80 ps (run19, over every pair). The mean clk_port sink arrives 86.3 ps after
       the mean core sink: the divider, its inverter and the clock mux take about 120 ps ahead of
       the clk_port tree's root, which the shallower divided tree does not win back, and the core
       insertion limit leaves the core leaves feeding the port transmit registers too little room
       to move later.
     - medium
     - Fixed in the flow: synthesis forms each clock mux as a hazard-free OA222, whose clock
       input passes two series stacks, and the clock tree stage now replaces the three with AO22
       cells of the same function (core mux 44 ps against 60 ps, port mux 33 ps against 42 ps at
       SS). run20 lands clk_port sinks up to +67.4 ps and clk_half sinks up to +64.9 ps after
       their core partners at SS, with clk_port insertion at 388.1 ps against 415.7 ps.
     - clock scripts at SS and FF
   * - I-20
     - The clock tree stage's setup repair took port buffers out and buffered the pin nets
       anew, with the new buffer up to 46 um inside. In run20's final layout 254 of the 2,836
       MAC, Interlaken and AXI pins (180 MAC2 receive pins) drove such a wire, where placement
       had left none, so the timing models lost the hold that I-8 had won back.
     - low
     - Fixed in the flow: after its repair the clock tree stage gives every far data pin a
       buffer at the pin again, with a reach 3 um short of the 10 um so that legalization cannot
       move it beyond (290 pins in run21). The layout check fails a data pin whose net reaches
       logic or a cell beyond 10 um (254 on run20's final layout, none on run21's).
     - layout check (port_buffers) on the placed and final layouts, views stage
   * - I-21
     - The testbench failed a burst that started more than 12 ready cycles after the partner's
       calendar XOFF, while the interface allows 21 core cycles at depth 2, and no bench run
       started a burst after a driven XOFF at all, so the check could fail a correct design and
       was never exercised.
     - low
     - Fixed in the testbench: the check takes the interface's bound for the depth read from the
       design, with its allowances for a short end word, an abort and each cycle with
       ``ilkn_tx_ready`` low, and a calendar phase raises the XOFF of a channel whose bursts are
       granted behind other ports' bursts, at every release phase. The worst start at depth 2 is
       21 cycles, at the bound.
     - calendar
