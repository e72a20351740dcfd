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
  its conditions in the same order as in the egress buffer. While the region holds no whole
  frame (no counted end word that port transmit has not yet read), XOFF is cleared. Otherwise it
  is set when the fill reaches ``EG_LEVELS.xoff`` and cleared when the fill falls below ``xon``.
  The release comes first, so the partner can always finish a frame that is longer than the
  XOFF level.
* The fill counts a word in the cycle it arrives, but an end word enters the whole-frame count
  only ``EG_COUNT_DELAY`` cycles later. Port transmit and the XOFF register both work from the
  delayed count, as they do in the egress buffer.

The checks are: no drop on the lossless channel when the region is at least the high level plus
the headroom, no egress drop when the egress region is at least the larger of the XOFF level and
the largest frame with ``EG_COUNT_WORDS``, plus the egress headroom, frames in order per channel, every frame delivered
whole or marked bad, agreement of both ends on the next frame of an idle channel, a defined
transition for every PFC state and transmit mode, and three liveness properties (every region
can drain, every frame that has started at a receiver can end).

The egress condition is the one the release needs. Without the release, the words of one
unfinished frame can reach ``xon`` while the partner is held off, and the channel is blocked for
good unless ``xon`` is at least the largest frame. The release removes that deadlock for any
``xon``, but the partner then completes the frame whatever its length, so the region must hold
the largest frame as well as the XOFF level. After the XOFF register sets, the partner still
sends one word in each cycle of ``CAL_DELAY`` and the rest of a burst it has begun. The egress
headroom ``EG_HEADROOM`` of the specification's rule is therefore ``CAL_DELAY`` +
``PARTNER_BURST`` - 1 words, which is 1 word in every run and the model's default. When a frame
completes in a region that held no whole frame, XOFF can only set once the frame is counted, and
the partner sends one more word in each cycle of ``EG_COUNT_DELAY`` before that (finding 11), so
the rule's frame term adds ``EG_COUNT_WORDS`` words, one for each cycle of the delay.

The delay comes from the egress buffer. The fill takes a word at the end of the cycle in which
it leaves the entry register. The word is written to memory in that cycle or waits in the write
staging, which writes one entry a cycle except in the read slot, one core cycle in four. At
``STAGE_DEPTH`` 2 an end word queued behind one staged word is therefore written at most three
cycles later. Its tag is written in the following cycle, and the frame count takes it at the end
of that cycle. The count thus trails the fill by up to four core cycles (three at depth 1), one
port cycle, and ``EG_COUNT_DELAY`` defaults to 1. Set to 0, the model counts the frame in the
cycle of its end word.

In ``flow_egress`` both levels equal the largest frame. A region without a whole frame then
holds at most one word, which is already below ``xon``, so the release never changes the XOFF
bit there. ``flow_release`` is the run that exercises it: both levels are 1 word, below the
2-word frame, and the region of 4 words is the smallest that the specification's rule allows.
``bad_count_rule`` keeps the rule without the count-delay word, whose smallest region of 3 words
loses a frame (finding 11).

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

All runs use 4 threads. Times are wall-clock seconds on the build machine, which was loaded by
other jobs (a layout flow and a sign-off run) during every run below, so they are longer than
on an idle machine. The figures are from one run of ``make -i model`` (which goes on after a
failing run; none failed) at the specification's present egress region rule.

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
     - 0 s
   * - flow_abort
     - two channels, region 3, sop inside open frames
     - pass
     - 8,672,859
     - 200 s
   * - flow_egress
     - two channels, egress region 4, XOFF 2, XON 2, headroom 1, count delay 1
     - pass
     - 8,151,680
     - 196 s
   * - flow_release
     - two channels, egress region 4, XOFF 1, XON 1, headroom 1, count delay 1 with its word
       in the rule, frames longer than the XOFF level
     - pass
     - 8,496,864
     - 219 s
   * - merge_depth1
     - STAGE_DEPTH 1, queues of 2 words, frames of 1 or 2 words, BURST_MAX 2, port 1 with one
       queue and one-word frames, no merge hold, liveness off
     - pass
     - 22,577,616
     - 297 s

``merge_depth1`` runs close to the five-minute limit. In earlier runs of ``make model`` it
stopped at the limit twice, each time after more than 20.9 million states, so under load the
target can fail on a time-out there.

The frame-count delay more than doubles the egress state space. With ``EG_COUNT_DELAY`` set to
0, ``flow_egress`` explores 3,430,048 states in 71 s and the release run at a region of 3 words
passes with 790,866 states in 19 s, so the egress runs now take minutes where they took a minute or less.

Every ``model-bad`` run removes one rule and must report its error. All of them did in one run
of ``make model-bad``, each within 3 seconds (state counts up to the error, which vary between runs with 4 threads).

.. list-table::
   :header-rows: 1

   * - run
     - rule removed
     - reported
   * - bad_headroom
     - region one word short of high level plus headroom
     - loss on a lossless ingress channel (1,953 states)
   * - bad_refresh
     - no PFC refresh
     - loss on a lossless ingress channel (8,086 states)
   * - bad_pause_margin
     - refresh interval 2 against a pause of 4 cycles
     - loss on a lossless ingress channel (1,767 states)
   * - bad_release
     - no XOFF release while the egress region holds no whole frame, XON 1 word, below the
       largest frame
     - liveness "egress regions drain" violated (73,026 states)
   * - bad_eg_headroom
     - egress region of 3 words with XOFF 1, room for the largest frame and its count-delay
       word but no headroom
     - loss on an egress channel that keeps the calendar (23,256 states)
   * - bad_count_rule
     - the rule without the count-delay word: egress region of 3 words, XOFF 1, XON 1,
       headroom 1 (the run that found finding 11)
     - loss on an egress channel that keeps the calendar (4,568 states)
   * - bad_count_delay
     - frame count two cycles behind the fill, egress region of 4 words with XOFF 1, whose
       rule allows one cycle
     - loss on an egress channel that keeps the calendar (42,160 states)
   * - bad_grant
     - merge may grant another port while a burst runs
     - two ports return a word in one cycle (256,379 states)
   * - bad_pointer_wait
     - queue may be picked before its eligibility is updated
     - grant of a queue with no word (6,632 states)
   * - bad_yield
     - no yield to a staged write
     - write staging overflow (30,527 states)
   * - bad_end_word
     - one-byte end word goes through the write staging
     - write staging overflow at depth 1 (9,373 states)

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
   frame, and the region must hold the larger of ``EG_LEVELS.xoff`` and the largest frame (with
   the words sent while it is counted, finding 11), plus the headroom, or the frame is dropped
   (``bad_eg_headroom``). This is the region rule of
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
11. **Egress headroom for the frame count delay.** With the region rule's frame term at F,
    ``bad_count_rule`` (formerly ``flow_release``) loses a frame at the smallest region that
    rule allows. The partner sends a 2-word frame into an
    empty region of 3 words with both levels at 1 word, and port transmit sends nothing from
    that region, as it may while the MAC pauses the class. The frame is counted a cycle after its
    end word, so XOFF stays released for that cycle. The partner starts a 1-word frame in it,
    which fills the region. XOFF sets at the end of that cycle but reaches the partner a cycle
    later, and the next 1-word frame finds the region full and is dropped. With the count in the
    cycle of the end word, XOFF would have set a cycle earlier and the region would have held.
    The smallest region that passes is 4 words, so the frame term needs one more word for the
    delay of one cycle (``EG_COUNT_WORDS``), and ``bad_count_delay`` shows that a delay of 2
    cycles overruns that word again. Only the frame term of the rule needs the extra words, because
    XOFF sets without the delay while the region already holds a whole frame.

    In the egress buffer the headroom ``H`` of "Specification of ilkn_bridge", section "Calendar
    levels and egress region size", counts our part of the round trip from the fill register.
    When a frame completes in a region without a whole frame, XOFF waits for the frame count,
    which is up to four core cycles later, and the partner may store up to three more words in
    that time under the per-port limit. The region rule then becomes ``EG_REGION`` size >=
    max(``EG_LEVELS.xoff``, F + 3) + H, which the specification now states; the RTL is
    unchanged. ``flow_release`` passes at the model's form of that rule. The three words at the
    per-port limit rest on this reasoning: a run with ``EG_COUNT_DELAY`` and ``EG_COUNT_WORDS``
    at 2 and a region of 5 words did not finish within the five minutes, so it is not in
    ``make model``.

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
* Egress frame count: the model holds an end word back from the whole-frame count for
  ``EG_COUNT_DELAY`` port cycles, which covers the egress buffer's lag of up to four core cycles
  (finding 11). The lag is rounded up to a whole port cycle, and the partner sends one word a
  cycle, so the model checks one extra word per cycle of delay. At the per-port limit the
  partner can store up to three words in those four core cycles, which no run covers. The
  egress write staging itself, and its drops when full, are in neither model.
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
