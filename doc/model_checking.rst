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
  one cycle after it is set. The egress region stores whole frames and drops a frame whole when
  full. Port transmit picks a readable, unpaused queue and sends its frame without a gap.
* The calendar XOFF of an egress region is a register updated at the end of every cycle, with
  its conditions in the same order as in the egress buffer. While the region holds no whole frame (no stored end word
  that port transmit has not yet read), XOFF is cleared. Otherwise it is set when the fill
  reaches ``EG_LEVELS.xoff`` and cleared when the fill falls below ``xon``. The release comes
  first, so the partner can always finish a frame that is longer than the XOFF level.

The checks are: no drop on the lossless channel when the region is at least the high level plus
the headroom, no egress drop when the egress region is at least the larger of the XOFF level and
the largest frame plus the egress headroom, frames in order per channel, every frame delivered
whole or marked bad, agreement of both ends on the next frame of an idle channel, a defined
transition for every PFC state and transmit mode, and three liveness properties (every region
can drain, every frame that has started at a receiver can end).

The egress condition is the one the release needs. Without the release, the words of one
unfinished frame can reach ``xon`` while the partner is held off, and the channel is blocked for
good unless ``xon`` is at least the largest frame. The release removes that deadlock for any
``xon``, but the partner then completes the frame whatever its length, so the region must hold
the largest frame as well as the XOFF level. After the XOFF register sets, the partner still
sends one word in each cycle of ``CAL_DELAY`` and the rest of a burst it has begun. The egress
headroom ``EG_HEADROOM`` is therefore ``CAL_DELAY`` + ``PARTNER_BURST`` - 1 words. The model
sets it to 1 word, which matches the delay and burst length of every run.

In ``flow_egress`` both levels equal the largest frame. A region without a whole frame then
holds at most one word, which is already below ``xon``, so the release never changes the XOFF
bit there. ``flow_release`` is the run that exercises it: both levels are 1 word, below the
2-word frame, and the region of 3 words is the smallest the condition allows.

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
     - 162 s
   * - flow_egress
     - two channels, egress region 4, XOFF 2, XON 2, headroom 1
     - pass
     - 3,430,048
     - 62 s
   * - flow_release
     - two channels, egress region 3, XOFF 1, XON 1, headroom 1, frames longer than the XOFF
       level
     - pass
     - 790,866
     - 14 s
   * - merge_depth1
     - STAGE_DEPTH 1, queues of 2 words, frames of 1 or 2 words, BURST_MAX 2, port 1 with one
       queue and one-word frames, no merge hold, liveness off
     - pass
     - 22,577,616
     - 255 s

``merge_depth1`` runs close to the five-minute limit. In an earlier ``make model`` on the same
model, while the machine was loaded by other jobs, it stopped at the limit with 22,560,000 states
explored, and the whole target was run again.

Every ``model-bad`` run removes one rule and must report its error. All of them did, each within
seconds (state counts up to the error, 4 threads).

.. list-table::
   :header-rows: 1

   * - run
     - rule removed
     - reported
   * - bad_headroom
     - region one word short of high level plus headroom
     - loss on a lossless ingress channel (1,206 states)
   * - bad_refresh
     - no PFC refresh
     - loss on a lossless ingress channel (1,300 states)
   * - bad_pause_margin
     - refresh interval 2 against a pause of 4 cycles
     - loss on a lossless ingress channel (2,066 states)
   * - bad_release
     - no XOFF release while the egress region holds no whole frame, XON 1 word, below the
       largest frame
     - liveness "egress regions drain" violated (61,578 states)
   * - bad_eg_headroom
     - egress region of 2 words with XOFF 1, room for the largest frame but no headroom
     - loss on an egress channel that keeps the calendar (6,016 states)
   * - bad_grant
     - merge may grant another port while a burst runs
     - two ports return a word in one cycle (249,633 states)
   * - bad_pointer_wait
     - queue may be picked before its eligibility is updated
     - grant of a queue with no word (6,917 states)
   * - bad_yield
     - no yield to a staged write
     - write staging overflow (22,973 states)
   * - bad_end_word
     - one-byte end word goes through the write staging
     - write staging overflow at depth 1 (12,366 states)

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
3. **Egress XOFF release and region size.** The partner stops at a burst boundary, which can be
   in the middle of a frame, and the egress buffer sends only whole frames. With the levels
   alone, the words of one incomplete frame that reach ``EG_LEVELS.xon`` hold XOFF for good and
   block the channel (``bad_release``). The egress buffer releases XOFF while the region holds
   no whole frame, so there is no such deadlock for any ``xon``. The partner then completes the
   frame, and the region must hold the larger of ``EG_LEVELS.xoff`` and the largest frame, plus
   the headroom, or the frame is dropped (``bad_eg_headroom``). This is the region rule of
   "Specification of ilkn_bridge", section "Calendar levels and egress region size", and
   ``flow_release`` shows no loss and no blocked channel at the smallest region it allows.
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

* Flow control: one port, two channels, frames of at most 2 words, PFC frames of one word, a
  pause quantum of one port cycle, no prefetch in port transmit, no egress protocol errors from
  the partner, and the calendar from the partner (covered by an idle merge). The ingress lossless
  run has one MAC channel; the second channel, aborts and sop inside open frames are checked in
  ``flow_abort`` with a region of 3 where drops are allowed. Both directions share port transmit
  only in separate runs, never in one run. ``macN_tx_ready`` is always high in the default runs
  (decision 1). Rates are one word a cycle for every agent.
* Egress frame count: the model counts a frame as whole in the cycle its end word arrives. The
  egress buffer counts it from the write of the end word's tag, a core cycle after the memory
  write, and the word may first wait in the write staging. When a frame completes in a region
  that held no whole frame and its fill is at or above the XOFF level, the RTL therefore sets
  XOFF later than the model, and the partner may send more words in between. The model does not
  check the headroom for that delay.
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
