Model checking of flow control and the merge pipeline
=====================================================

Two Murphi models check the flow-control protocol and the merge pipeline against the rules in the
interface description. They were written before the RTL, as explicit-state models at the smallest
size where requests collide, and are checked with Rumur. ``make model`` builds and runs every
configuration into ``build/model/`` and fails on any error, time-out or missing tool;
``make model-bad`` runs variants with one rule removed, each of which must fail with the stated message.
Neither runs in CI. Each run is limited to five minutes, and ``summary.txt`` in the output folder
lists the result, time and state count of every run.

Flow-control model
------------------

``model/flow_control.m`` has one port with two channels (priority 0 lossless, priority 1 not) and
advances in port cycles. Within a cycle the MAC, the merge, the Interlaken partner and port
transmit act in a fixed order, each choosing freely among its legal moves. The messages are
modelled as follows.

* The MAC sends frames of 1 or 2 words. It honours a PFC frame one cycle after receiving it,
  finishing the frame it has started, and it may send PFC frames of its own that pause a class
  of port transmit.
* The ingress region raises the PFC request at ``IN_LEVELS.high`` and drops it below ``low``.
  Port transmit sends an XOFF PFC frame ahead of the next data frame, refreshes it every
  ``REFRESH_TIME`` while the request stays, and sends time 0 when it falls. One PFC frame carries
  every class due.
* A full region drops a frame on the non-lossless channel (aborted, last unread word retagged or a
  one-byte end word written). A sop inside an open frame aborts the open frame.
* The merge reads bursts of at most 2 words, or nothing in a cycle. A calendar XOFF from the
  partner only keeps new bursts from starting, which an idle merge already covers, so the
  calendar bits are left out.
* The partner sends frames of 1 or 2 words, one word per burst, and honours the calendar XOFF
  one cycle after it is set. The egress region sets XOFF at ``EG_LEVELS.xoff``, clears it below
  ``xon``, stores whole frames and drops a frame whole when full. Port transmit picks a readable,
  unpaused queue and sends its frame without a gap.

The checks are: no drop on the lossless channel when the region is at least the high level plus
the headroom, no egress drop when the egress region is at least the XOFF level plus its headroom
and XON is at least the largest frame, frames in order per channel, every frame delivered whole
or marked bad, agreement of both ends on the next frame of an idle channel, a defined transition
for every PFC state and transmit mode, and three liveness properties (every region can drain,
every frame that has started at a receiver can end).

Merge-pipeline model
--------------------

``model/merge_pipeline.m`` has two ports with two queues each (the kept run gives port 1 one
queue, see below) and advances in core cycles with
the core phase. Port receive writes at most one word every four cycles into the write staging
(``STAGE_DEPTH`` 1 or 2). The model holds the queue head and fill, the word tags, the registered
eligibility bits (a stored end or at least ``BURST_MAX`` words, and at least one word), the
two-cycle pick loop, the grant, the burst with its read decided one cycle ahead, the ``ending``
register, the read return with ``read_valid``, the merge hold, the yield to a staged write and the
aborts (retag, or a one-byte end word when the last word was already read). The merge picks
freely among the legal queues, which covers every round-robin order and holdoff mask.

The checks are: never two ``read_valid`` in one cycle, one memory access per port and cycle, no
grant to a running port or of an empty queue, no read of an unwritten word, every word read once
and in order (word numbers modulo 2), sop and end tags right at the merge, no burst past a frame
end, no staging overflow, and the liveness property that every stored word can leave.

Runs
----

All runs use 4 threads. Times are wall-clock seconds on the build machine.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - result
     - states
     - time
   * - flow_ingress
     - one MAC channel (lossless), region 5, high 1, low 1, headroom 4
     - pass
     - 12,050
     - 1 s
   * - flow_abort
     - two channels, region 3, sop inside open frames
     - pass
     - 8,672,859
     - 194 s
   * - flow_egress
     - two channels, egress region 4, XOFF 2, XON 2
     - pass
     - 3,430,048
     - 70 s
   * - merge_depth1
     - STAGE_DEPTH 1, queues of 2 words, frames of 1 or 2 words, BURST_MAX 2, port 1 with one
       queue and one-word frames, no merge hold, liveness off
     - pass
     - 22,577,616
     - 245 s

Every ``model-bad`` run removes one rule and must report its error. All of them did, each within
seconds (state counts up to the error, 4 threads).

.. list-table::
   :header-rows: 1

   * - run
     - rule removed
     - reported
   * - bad_headroom
     - region one word short of high level plus headroom
     - loss on a lossless ingress channel (1,334 states)
   * - bad_refresh
     - no PFC refresh
     - loss on a lossless ingress channel (3,960 states)
   * - bad_pause_margin
     - refresh interval 2 against a pause of 4 cycles
     - loss on a lossless ingress channel (2,780 states)
   * - bad_xon
     - egress XON level 1 word, below the largest frame
     - liveness "egress regions drain" violated (61,578 states)
   * - bad_grant
     - merge may grant another port while a burst runs
     - two ports return a word in one cycle (703,976 states)
   * - bad_pointer_wait
     - queue may be picked before its eligibility is updated
     - grant of a queue with no word (1,186 states)
   * - bad_yield
     - no yield to a staged write
     - write staging overflow (41,124 states)
   * - bad_end_word
     - one-byte end word goes through the write staging
     - write staging overflow at depth 1 (24,550 states)

Findings and decisions
----------------------

These decisions follow from the counterexamples. Those that constrain behaviour are stated in
"Specification of ilkn_bridge", and the notes below say where the RTL took another way.

1. **PFC headroom.** After the fill reaches ``IN_LEVELS.high`` the region must still take: one
   cycle for the request register and its sampling, the rest of the data frame port transmit is
   sending (largest frame less one word), the PFC frame, the MAC's reaction time, the rest of the
   frame the MAC has started (largest frame less one word), and one word for the one-byte end word
   of an abort. With 2-word frames, a 1-word PFC frame and a reaction of one cycle this is 4 words
   without and 5 words with a sop inside an open frame. Every cycle in which ``macN_tx_ready`` is
   low while the PFC frame waits adds one word, so the specification must either bound the
   ready-low time or add it to the headroom.
2. **Refresh margin.** A refresh that falls due during a data frame waits for its end, so
   ``REFRESH_TIME`` must be shorter than ``PAUSE_TIME`` by at least the largest data frame, the PFC
   frame and the MAC's reaction, all in quanta, not merely shorter. The reset values (0x7FFF
   against 0xFFFF) keep this.
3. **Egress XON level and frame size.** The partner stops at a burst boundary, which can be in
   the middle of a frame, and the egress buffer sends only whole frames. If the words of one
   incomplete frame reach ``EG_LEVELS.xon``, the XOFF never clears and the channel is blocked
   for good. The rule is: ``xon`` at least the largest frame carried on the channel, in words.
   With the reset value of 8 words, frames above 256 bytes need a larger ``xon`` (and a region
   to match). The RTL instead releases XOFF while the region holds no whole frame, so no XON
   rule is needed against the deadlock, and a region too small for a frame drops it. The model
   keeps the XON rule and does not check the release.
4. **PFC request that falls before its XOFF frame was sent.** Nothing is sent: the pending XOFF
   is withdrawn and no time-0 frame follows. A request that rises again while a time-0 frame is
   pending turns it back into an XOFF.
5. **Grant hand-over.** Never granting a port whose own burst runs is not enough: the merge must
   not grant any port while another port's burst runs, except that the grant may appear in the
   cycle of that burst's ``ending``. Otherwise two ports return words in one cycle. The RTL
   grants early instead and keeps the granted port on ``hold`` until that burst's last read,
   which keeps the same property.
6. **Read decided one cycle ahead.** ``ending`` is a register that is 1 in the cycle of the last
   read, so the ingress buffer decides each read (and whether it is the last) one cycle ahead.
   The hold from the merge and the yield must therefore be known one cycle ahead too (hold is a
   register). With the merge seeing only this register, the earliest next grant appears in the
   cycle after ``ending`` and the next first read one cycle later, one idle cycle per hand-over.
   To reach the stated back-to-back hand-over, the ingress buffer must give the merge the value
   that ``ending`` will take (its next state) for the pick, which is a timing path from the read
   decision into the pick to be checked in synthesis. The RTL reaches the back-to-back
   hand-over with the early, held grant of decision 5.
7. **Pointer update.** A queue stays masked from the pick until the end of the cycle of its
   burst's last read, when its eligibility bits are loaded from the new head; it may be picked
   again from the next cycle.
8. **Abort and a read in the same cycle.** A word read in the cycle of the abort counts as read:
   the ingress buffer writes the one-byte end word instead of a retag, because a retag would come
   after the tag was sampled. If the frame's last word is still in the write staging, the
   staging entry is retagged.
9. **Two writes from one arrival.** A sop inside a cut-through frame needs the one-byte end word
   and the new sop word. The end word is held in its own register and written ahead of the
   staging, with a yield in the next cycle; it does not take a staging entry. At depth 1 the
   staging would overflow otherwise.
10. **Yield rule.** The ingress buffer yields the cycle before a port word is captured when the
    staging is full, and the cycle after an end word is pending. The RTL gives the oldest waiting
    word the last two memory cycles before the next arrival would find the staging full, which
    covers both.

What the models leave out
-------------------------

Both models are abstractions and do not replace the bench runs.

* Flow control: the release of XOFF while an egress region holds no whole frame, one port, two
  channels, frames of at most 2 words, PFC frames of one word, a pause quantum of one port cycle, no
  prefetch in port transmit, no egress protocol errors from the partner, and the calendar from the
  partner (covered by an idle merge). The ingress lossless run has one MAC channel; the second
  channel, aborts and sop inside open frames are checked in ``flow_abort`` with a region of 3 where
  drops are allowed. Both directions share port transmit only in separate runs, never in one run.
  ``macN_tx_ready`` is always high in the default runs (decision 1). Rates are one word a cycle for
  every agent.
* Merge pipeline: port 1 has shorter frames, no aborts and no word numbers (its data path is the
  same as port 0's), the clk_port reset abort (it takes the same path as a sop inside a frame),
  the packer and its segment hand-over, the skid buffer and ``ilkn_tx_ready`` (a free hold
  input), region sizes above 2 words, and region overflow beyond 2 words.
* Merge runs: the full model (frames of 3 words, a free merge hold, port 1 with 2-word frames,
  ``STAGE_DEPTH`` 2, and the liveness property) did not finish within five minutes, even with the
  depth bounded to 28 steps, at more than 90 million states. The kept run therefore has no
  hold, 2-word frames on port 0 (so a burst never ends by ``BURST_MAX`` inside a frame) and no
  liveness check, port 1 has a single queue (so picks collide among three queues, not four),
  and ``STAGE_DEPTH`` 2 is not run. With port 1's two queues the run took longer than five
  minutes. The case of an abort in the cycle that
  reads the frame's last word (decision 8) is in the model, but the run without the rule did not
  reach a failing state within the limit.
