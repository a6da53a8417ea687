Hearst-HQS design review
========================

The architecture plan was reviewed before design work began, by hunting for
cases that break it in ordinary operation, at its limits and mode changes,
and in its budgets. Each row below is one finding with its failing case, the
change that followed, and the run that covers it. Rows 1 to 17 are the
findings against the first plan and rows 18 to 23 those of a second review of
the changed plan. Rows 24 to 31 were found while the slice was designed, rows
32 and 33 while the testbench was written, row 34 by the first placements,
rows 35 to 39 by the testbench on the complete slice, rows 40 and 41 while
the sustained rate was closed, and row 42 while the park-heavy rate was
closed.

Runs named ``test=NAME`` are runs of the testbench ``hqs_tb``. The twelve
of the sign-off command's list run with seed 1 in its bench check, which the
test command (``make test``) and CI run at both levels. ``test=refresh``
runs in the four-state simulator through ``make refresh-run``, and
``make reset-check`` runs the top from an unknown start, both also in the
test command. Layout figures come from the run records (runs 21 to 31). The
status of rows 25, 27, 36 and 38 gives the result on the RTL of release
1.2, and that of the other rows the result on the frozen RTL of commit
6d7cfc7, both built with ``SUBSCRIBERS`` = 128. A run that fails stays in the testbench as it is, and
its miss is listed as an open item of sign-off until the design passes it.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 31 15 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - A dual-rate session empties its committed bucket and is pushed on
       one wheel slot, then empties its peak bucket and is pushed on a
       second. Its single link now points into the second list, and the
       nodes behind it in the first are lost.
     - high
     - A node parks in one list only. Replaced by row 18, which gives each
       bucket its own list entry.
     - ``test=dual_rate``
     - passes: the dual-rate session is served within its wake bound at each
       of its 8 commands, 6 of them excess, longest gap 1,809 cycles
   * - 2
     - A park needs the due slot's old head, readable at the earliest one
       cycle after the decision's write-back, so the node-state word
       cannot hold the link.
     - high
     - Parking leaves the decision path. The decision hands the node to the
       wheel's park queue and its write-back holds no link.
     - ``test=park_heavy`` (parks on every decision), ``test=burst``
     - both pass at 2.000 cycles per decision
   * - 3
     - With one-packet buckets each decision parks a session and its
       subscriber, four accesses of one slot macro in two cycles.
     - high
     - The 768 slot words are interleaved over three macros and parks go
       through a queue. A park swaps its slot word in one access (the old
       head comes out as the new one goes in), so parks into one slot follow
       each other without a read. Full rate took the further changes of
       row 30.
     - ``test=park_heavy``
     - passes: 2.000 cycles per decision, no park queue overflow
   * - 4
     - Decisions on the nodes of one bank keep its low macro busy in every
       cycle, so a walk that reads node state never progresses.
     - high
     - Wheel links move to six link memories (``fakeram7_256x34``), one
       beside each bank, which decisions do not use. The block has 144
       SRAMs.
     - ``test=burst`` (48 nodes of slice 0 wake in one tick while the
       traffic stays on one subscriber bank)
     - passes: 2.000 cycles per decision through the wake
   * - 5
     - Four head lengths in the high word leave two buckets, a deficit, a
       profile index and a link for the low word: 67 bits before the
       timestamp.
     - high
     - Links leave node state (row 4) and the session's profile index moves
       to the child-list word. A refresh slot every 65,536 cycles keeps
       every timestamp within half its range.
     - ``test=dual_rate`` (largest rate, burst and length),
       ``test=refresh`` (two refresh slots)
     - both pass. In the refresh run every refreshed node carries its slot's
       tick and its refill to within a byte, and the nodes parked and idle
       across the slots are served within their wake bounds. No run crosses the 24-bit
       wrap itself (2^28 cycles).
   * - 6
     - Two records for one session in one word: the second reads the high
       word before the first writes it and restores an old head length.
     - high
     - The event intake forwards its pending high word by session index.
     - ``test=one_bank`` (every charged length is checked)
     - passes, with 38 words carrying two records of one session
   * - 7
     - If more than a third of dequeues empty their queue, the records
       exceed the four slots a cycle.
     - high
     - The queue manager sends a record after a dequeue only while the
       queue is still backlogged, at most one record per packet.
     - ``test=single_packet``
     - passes: 2.000 cycles per decision on the four ports of single-packet
       queues
   * - 8
     - A request in an odd cycle puts one decision's write-back and the
       next one's read on one bank, or costs a cycle of latency.
     - medium
     - The slices and the port level share a decision phase started by
       ``rst_n``, and requests are issued in the even phase only.
     - ``test=latency`` with credit returns in odd cycles
     - passes: 12 cycles
   * - 9
     - One dequeue in flight per class gives one class about 44 Gb/s at
       68-byte packets.
     - medium
     - None, because the memories hold one head length per class. Full rate
       needs about 15 backlogged classes a port.
     - ``test=single_packet`` (one class and ten)
     - passes: one class 28.75, ten classes 2.963 cycles per decision
   * - 10
     - A masked node stays masked until its charge lands, so one session
       gets a decision every six cycles and 3:1 weights are served 1:1.
     - medium
     - Only the picked class is masked. A repeat pick uses the forwarded
       charge, and the overshoot is bounded.
     - ``test=weights``
     - passes: subscribers weighted 3:1 get 0.375 and 0.125 of the bytes
       (row 36)
   * - 11
     - A core reset alone clears 3,000 backlog bits that the queue manager
       never reports again.
     - high
     - ``qm_resync`` is raised after a core reset until the queue manager
       has sent one record per backlogged queue (row 22).
     - ``test=core_reset``
     - passes: every queue drains after the resynchronization
   * - 12
     - A configuration write to node state puts back tokens read before a
       decision's write-back.
     - high
     - A configuration access to node state takes a decision slot under the
       same forwarding and changes only configuration fields.
     - ``test=cfg_traffic`` (presets of nodes in traffic)
     - passes
   * - 13
     - An internal phase register cannot be reset either way. Closed stops
       the configuration clock during reset, and open clocks the AXI slave
       at the core rate.
     - high
     - ``cfg_phase`` is an input from the chip's divider, registered on
       ``clk`` to enable the gate. No reset touches the clock path.
     - ``test=cfg_reset``, ``test=core_reset``, ``make reset-check``
     - all pass. The reset check sees the AXI outputs at their stated values
       during the configuration reset, which needs the configuration clock
       running, and no control output unknown after either reset.
   * - 14
     - A configuration reset while a slice read is pending hands the stale
       response to the next read.
     - medium
     - Configuration requests carry a tag, and the top drops a response
       whose tag predates the reset.
     - ``test=cfg_reset``
     - passes: the read after the reset returns its own profile word
   * - 15
     - 11,000 scan flops take 4,010 of the planned 6,600 um2 of cells, and
       growth to routing puts the slice at 65 to 68%.
     - medium
     - Up to 8,000 um2 of cells, slices of 196 by 177 um, a 24 um strip and
       a die of about 1,230 by 205 um. The slice placed at 75.7% in that
       outline (run 21), so the outline is now derived from the frozen
       RTL's 12,494 um2 of cells and 13,909 um2 of memories at 63%: slices
       of 216.76 by 197.37 um and a die of 1,354.81 by 225.72 um.
     - the floorplan check of the placed slice (``make check-flow``), run
       28, and the die-area goals of sign-off, run 30
     - passes: 61.3% placed and 63% routed (run 28), a slice die of
       42,781 um2 and a block of 305,807 um2 within their goals (run 30)
   * - 16
     - ``rst_n`` has about 370 ps inside the block and 400 to 750 ps of wire
       to slice 5.
     - medium
     - ``rst_n`` is registered at its pin and pipelined with equal depth to
       every slice. The readys stay low until the last stage releases.
     - routed timing of the top and flat timing with the six routed slices
       (runs 21 and 26), ``test=core_reset`` (readys low until the release)
     - met: the top at +13.26 ps in its whole sign-off (run 26) and +15.42 ps
       flat (run 21). Run 6t had missed by 192 ps at slice 5's ``rst_n``
       before the last stages were placed over their slices.
   * - 17
     - In the excess pass the session is known only from the child-list
       word, so its read falls in an odd cycle.
     - medium
     - Both sessions of the chosen subscriber are read in the node-state
       stage, from two different banks.
     - ``test=latency`` in the excess pass
     - passes: 12 cycles in the excess pass as in the committed pass, 13
       for a credit word of the other phase
   * - 18
     - A session parked on its committed bucket (1.2 ms wait at 10 Mb/s)
       empties its peak bucket, whose wait is 12 us. With one link per node
       it can only be parked once, so the peak bucket wakes 1.2 ms late.
     - high
     - Each node has two list entries, one per bucket, each with a link
       word of its own and a parked bit in flops. Each entry wakes only its
       bucket.
     - ``test=dual_rate``
     - passes: the session wakes for its peak bucket and gets 6 excess
       commands
   * - 19
     - The wheel lists live in SRAM, which a core reset does not clear. Old
       links and slot heads wake stale nodes and corrupt the new lists.
     - high
     - Each slice clears its link, slot and node-state dynamic words in a
       sweep of 256 cycles after each core reset. The readys stay low
       until it ends.
     - ``test=core_reset``
     - passes: no backlog word taken during the sweep, and every queue
       drains after it
   * - 20
     - With all traffic in one session bank, each decision reads its high
       macro and each following record reads and writes it: three accesses
       in two cycles.
     - high
     - A buffer keeps the high words read by recent decisions, so the
       record that follows a dequeue needs only a write.
     - ``test=one_bank``
     - passes: 2.000 cycles per decision
   * - 21
     - After a core reset the port's credit count is zero while the MAC
       still holds data, so the port either overruns the MAC or stops.
     - high
     - ``mac_credit_resync`` per port. The MAC drains and returns its whole
       buffer between two words of 0 (row 33), and the port holds its
       requests until the second.
     - ``test=core_reset``
     - passes: each ``PORT_CREDIT`` equals the model's count
   * - 22
     - The block cannot tell when the queue manager's resynchronization
       ends, nor which records predate it.
     - high
     - ``qm_resync``, with start and end marker records. Records before the
       start are discarded and requests held until the end.
     - ``test=core_reset``
     - passes: 3 records before the start marker discarded, no command
       before the end marker
   * - 23
     - A core reset during a configuration access leaves the AXI transfer
       without a response, and the bus hangs.
     - high
     - The AXI slave sees the core reset, completes outstanding accesses
       with SLVERR and accepts none until the core is ready.
     - ``test=core_reset``
     - passes: the outstanding slice read answers SLVERR
   * - 24
     - The profile indexes come from the child-list word, read in the same
       stage as node state, so the session's profile arrives two stages
       after node state, too late for the plan's refill stage. One profile
       macro gives two reads a decision.
     - high
     - The first search stage runs in every cycle, so the subscriber is
       known one stage earlier. The child list is read in cycle 1, the
       profiles in cycles 2 and 3, and the write-back comes five cycles
       after the read, with forwarding from the two previous decisions.
     - ``test=latency``, ``test=workload``
     - both pass: 12 cycles, and 2.000 cycles per decision
   * - 25
     - Committed 0.3 byte a tick and peak 10 bytes a tick with one decision
       every tick: the committed refill rounds to 0 each time while the peak
       refill moves the shared timestamp, so the committed bucket never
       refills. Crediting both buckets or neither holds the peak refill back
       until the committed bucket gains a byte instead (committed 3 and peak
       31,651 rate units: 2,502 bytes short after 331 ticks).
     - high
     - Every decision refills both buckets and moves the timestamp to its
       tick. Each refill is rounded down on a grid fixed to the tick count,
       floor(rate x now) - floor(rate x stamp), so the parts that single
       refills cut off add up.
     - ``test=slow_refill`` (committed 3 and peak 31,651 rate units, one
       packet 170 and 330 ticks after a preset, then 2,400 one-byte packets
       at committed 200 and peak 2,000), ``test=dual_rate``
     - both pass: no peak shortfall, and each bucket within a byte of its
       rate after 2,400 packets in 978 ticks
   * - 26
     - A bucket can open while still in debt (a wait beyond the wheel's
       longest, or a ``NODE`` preset below zero), and charging it sends more
       than the stated bound.
     - medium
     - A decision that finds a needed bucket short in memory is declined,
       and the bucket is parked again for its debt.
     - ``test=cfg_traffic`` (presets below zero), ``test=refresh`` (sessions
       preset 20,000 bytes short, then backlogged)
     - both pass. In the refresh run each short session is declined, parked
       for its debt and served within its wake bound.
   * - 27
     - A child-list write enables a subscriber whose peak entry is still in
       a slot list. The next decision closes it and parks the entry again,
       which cuts the first list.
     - high
     - A walk clears the parked bit of each entry it wakes. Each bucket has
       two entries, and a park takes the one whose parked bit is clear. A
       park that finds both set takes one of eight side wakes, not a list.
       With all eight held, the park is dropped and the bucket waits for
       the earlier of its listed entries, whose declined decision parks it
       again.
     - ``test=cfg_traffic`` (child words of parking sessions rewritten, a
       session disabled and enabled again, in traffic), ``make
       preset-repark-run``, ``make listed-reparks-run`` (five buckets parked
       again while listed), ``make repark-slots-run`` (eight such buckets a
       port beside 64-byte traffic), ``make listed-twice-run`` (eight such
       buckets a port with both entries listed)
     - all pass. In ``test=cfg_traffic`` slice 0 took a side wake 4 times
       and reopened no bucket at once (36 times with one entry a bucket). In
       the five-bucket run each third packet came within 21 ticks of its
       bucket's open tick, and in the eight-bucket run every port made
       2,000 commands in 4,000 cycles.
   * - 28
     - With the rate rounded to four leading bits, a rate of 9 x 2^k waits
       9/8 of its time, and a 300-tick wait placed in a medium slot wakes up
       to 211 ticks late.
     - medium
     - The rate is rounded to six leading bits, medium and coarse entries
       keep a 4-bit fraction of their wake tick and move down one level when
       their slot is walked.
     - ``test=dual_rate``, ``test=burst``, ``test=refresh`` (waits of 40,000
       to 67,000 cycles in the medium wheel), each wake by wait / 8
     - all pass
   * - 29
     - Decisions in flight that each end a turn add a quantum each, so two
       subscribers weighted 3:1 are served 4:1.
     - medium
     - Only the node under its level's pointer earns a quantum.
     - ``test=weights``
     - passes (row 36)
   * - 30
     - With one-packet buckets on every node each decision parks four
       entries (two buckets of a session and of its subscriber), against one
       wheel operation a cycle. The park queue overflows.
     - high
     - ``req_ready`` also waits for room in the park queue, so no park is
       lost. Parks and walks now use separate accesses: a park swaps its
       slot word and writes its own link word without a read, up to three a
       cycle, and two walkers each take one entry a cycle, with two wakes a
       cycle into the eligibility unit. The event intake reads the next
       record's word while a record writes, so the 64 sessions' records,
       which all miss its buffer, take one cycle each. A park's committed
       bucket moves one tick later where its slot would share a slot macro
       with the peak bucket's, so the park queue takes one node park a
       cycle. With row 42 the plan's full rate (row 3) holds.
     - ``test=park_heavy``
     - passes: 2.000 cycles per decision, no park lost
   * - 31
     - The excess session needs the subscriber's turn before the session's
       profile read, and a session's weight is known only from the child
       word, so a session of weight 0 can be picked again and again.
     - medium
     - Both sessions are read on every decision. The session turn bits and
       the excess bits are kept in flops.
     - ``test=weights`` (session weights 1 and 2, and 3:1)
     - passes (row 40). No run has a session of excess weight 0.
   * - 32
     - A MAC with an empty buffer answers ``mac_credit_resync`` while the
       block is still in reset, and its credit and its word of 0 are lost.
       Credit words have no ready, and the MAC cannot see when the reset
       ends, so the port never leaves resynchronization.
     - high
     - ``mac_credit_resync`` is low during a core reset and rises in the
       first cycle after the port level leaves reset, so the MAC's answer
       always arrives after the reset.
     - ``test=core_reset``
     - passes
   * - 33
     - Credit returns already on the wires when ``mac_credit_resync`` rises
       are counted on top of the MAC's whole-buffer answer, so the count
       exceeds the buffer (2,135 bytes of credit for a 2,048-byte buffer).
     - high
     - The MAC frames its answer by two words of 0. The port drops every
       word before the first, counts the words between them, and ends the
       resynchronization at the second.
     - ``test=core_reset`` (a credit word every cycle until
       ``mac_credit_resync`` rises)
     - passes: one word dropped on each of ports 0, 2 and 4, and each
       ``PORT_CREDIT`` equals the model's count
   * - 34
     - At 512 subscribers the slice synthesizes to 99,450 to 111,341 cells,
       above the ceiling of 96,000, and does not place in its outline (86%
       to 104% of its free rows). At 256 it still gives 81,569.
     - high
     - The block is built with ``SUBSCRIBERS`` = 128 (8 subscribers a group,
       256 sessions a port). The memories, the decision rate and the field
       widths stay as they are, and the capacity of a port falls to 128
       subscribers.
     - synthesis, placement and routing of the slice at 128 (runs 21, 28
       and 30)
     - 70,627 cells at synthesis, 61.3% placed and 63% routed against 63%
       in the outline derived from them (run 28). Both levels' whole
       sign-off runs pass under the release bars (runs 34 and 35).
   * - 35
     - With two or three eligible sessions, decision N draws the last
       backlogged class of a session. The bit clears at the end of N's
       cycle 4, but N + 2 searches on summaries registered a cycle earlier,
       picks the empty session and issues no command.
     - medium
     - The first search stage leaves out the session whose last class the
       decision in cycle 3 has drawn, the session that the decision in
       cycle 1 will empty, and the nodes and group that the write-back of
       the cycle closes, each only where it surely has no class or credit
       left. The excess session choice passes over a session just emptied,
       and deficits start at 256 bytes, so the first excess pick is served.
     - ``test=workload``, the run record *Workload rate over seeds*, the
       in-flight case (``test=inflight``) and the ECO of release 1.1
     - passes: 2.000 cycles per decision in every slice (2.008 with the
       first mask alone, 2.016 before it), and on seeds 1 to 40. On
       release 1.0 seeds 67 and 99 gave 2.004: a record brought a second
       class after the draw in cycle 3 took the session's only one, the
       held decision took it, and a third decision on the session found
       none. Release 1.1 leaves the held session out there (rows E1 to
       E6), and the in-flight case fails on release 1.0 and passes on 1.1.
   * - 36
     - A group's member pointer, or the group pointer, comes to rest past
       its last candidate. The search wraps to the first candidate, for
       which no turn ever ends, so the pointer never moves (subscriber 9
       gets 0.018 of the bytes). With the pointers fixed in a trial, each
       turn still cost about five picks in flight against a quantum of
       64 bytes times the weight, and the shares came out nearly equal.
     - medium
     - An excess pick moves the group and member pointers to the pick, every
       excess command is charged to the three deficits with the overshoot
       carried, a turn ends on the deficit, and the quantum is 256 bytes
       times the weight. The group search takes only groups in credit, and
       when none is, every candidate group gains its quantum at once.
     - ``test=weights``, ``make group-weights-run``
     - passes: every group, subscriber and session of all six ports within a
       tenth of its share, two quanta and four packets, and subscriber shares
       0.375, 0.125, 0.125, 0.128, 0.122 and 0.125 against 0.375 and 0.125;
       groups of weights 1 and 4 in debt share the excess pass 1 to 4.00
   * - 37
     - A bucket parked at its first charge is woken for that charge's debt
       only, while the decisions in flight deepen it. The decision after
       the wake finds it short and is declined (29 declines through the
       burst, 2.44 cycles per decision).
     - high
     - Parks are held for three decision slots and leave with the full
       debt. The park queue holds 24 nodes, and new parks go ahead of the
       walk while three or more wait.
     - ``test=burst``
     - passes: 2.000 cycles per decision
   * - 38
     - A session at committed 71 and peak 7,124 rate units with 64-byte
       packets: at each peak wake its committed bucket has not yet gained a
       whole byte, so the refill is not credited and the decision is
       declined. The session is served 520 to 650 cycles late.
     - medium
     - Every decision refills both buckets (row 25), so the refill at a wake
       is never held back. The committed bucket keeps a 1/16-byte fraction
       in the low word.
     - ``test=dual_rate``
     - passes: longest gap 2,358 cycles, each command within its wake
       bound
   * - 39
     - The group registers have no reset. After power-up the group buckets
       hold unknown values, and in a four-state simulation ``req_ready``
       goes unknown.
     - medium
     - A write to any of a group's registers restarts its two buckets at
       zero tokens, which is open.
     - ``make reset-check``, ``test=refresh`` in the four-state simulator
     - both pass: no control output unknown after reset, with no group
       written (reset check) and with groups written and traffic running
       (refresh run). The twelve runs of the sign-off list are not run in
       the four-state simulator by a script.
   * - 40
     - With the searches of row 35, consecutive excess picks go to different
       subscribers or sessions. Each pick moves its pointer to itself, so
       when it is charged the pointer stands at a later pick, no turn ends,
       and nodes whose deficits are below 0 are declined for ever.
     - high
     - A pick holds its node's turn when it was made at the pointer and
       none of the three slots ahead has ended that node's turn since. The
       turn bit follows a session choice only where the turn session has no
       backlog, so a session served out of turn pays from its own deficit.
     - ``test=weights``
     - passes: session 2 gets 0.740 of its subscriber's bytes against 0.75,
       and every queue drains
   * - 41
     - A group's open bit is the sign of its level, which changes with the
       charge in cycle 7 of decision N. Decision N + 4 is searched in that
       cycle and can pick another session of the group, a fourth charge
       after the group closed.
     - medium
     - The group shaper flags a charge that takes a bucket below zero, and
       the search of that cycle leaves the group out, as it does for nodes
       whose buckets the write-back closes.
     - ``test=weights``, ``test=dual_rate`` (slow dual-rate groups)
     - both pass
   * - 42
     - A session served out of turn pays from its own deficit, so it can
       reach its own turn with a deficit below 0. It then passes the turn,
       and the request that picked it gets no command: 9 of 400 slots in
       the park-heavy window, with 100-byte packets and a quantum of 256
       bytes.
     - medium
     - A subscriber or session that holds its turn is served while its
       deficit plus its quantum is above 0, and its turn ends with the
       quantum added, as a pass would end it. The deficit stays above one
       packet length below 0, and the shares stay by weight.
     - ``test=park_heavy``, ``test=weights``
     - both pass

Release 1.1: decisions in flight
--------------------------------

The change of the search masks for release 1.1 (the slice micro-architecture,
*Decisions in flight on one session*) was reviewed before its RTL was frozen,
with the requirements, the slice document and the patch, by hunting for
decision sequences that still lose a slot. Rows E1 to E6 are its findings.
Weight-0 classes are allowed by the interface but used by no run of the
sign-off list. The ``weight0`` run of the testbench (``make weight0-run``,
not in the test command) holds them in the in-flight session: 224 trials,
weights 1, 1, 0 and 1, 0, both passes, with and without a fallback session.
It fails on both releases, with 80 slots lost on release 1.1 and 84 on
release 1.0, every one of them with a fallback session. A first bench at
review, not kept, gave other counts (12 and 38 on 1.1).

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 31 15 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - A restore is counted twice. The decision in cycle 7 is an excess
       pick declined on a deficit and restores its class in the cycle of the
       search. The draw in cycle 3 already sampled that class, as a class set
       again, beside one more, so it keeps two classes and the new term does
       not act. The restore keeps the held session in, the held decision
       takes the other class, and the new decision finds none.
     - medium-low
     - Count the restore for the held session only where the draw in cycle 3
       was not on it. Not in release 1.1: with that term the patched
       synthesis drove the 128 lines of the held mask from one new inverter,
       and the routed ECO missed setup by 833 ps before repair. The case
       needs the session to turn committed-eligible four to eight cycles
       before the search.
     - worked cycle by cycle; a scratch bench, not kept, ran 2,967 trials
       of the in-flight session with committed buckets reopening after
       declined excess picks (1 to 3 classes, swept offsets) and never
       reached it
     - open
   * - E2
     - The draw in cycle 3 keeps the held session when it sampled three
       classes, counting classes and not weights. With two weighted classes
       and one of weight 0, the two decisions ahead take the weighted ones
       and the new decision draws nothing, since a weight-0 class is not
       drawn while a weighted one is in flight.
     - medium
     - Count weighted classes in the keep signal. Not in release 1.1: it
       clears only part of the weight-0 losses (row E3).
     - ``make weight0-run``: 52 slots lost in 112 trials with weights 1, 1
       and 0 on 1.1, 54 on 1.0 (``make weight0-run-release``)
     - open, weight-0 configurations only
   * - E3
     - The held mask sees no class weights. A session with one weighted
       class and one of weight 0 is kept when only the held decision is on
       it; the held decision takes the weighted class and the new decision
       draws nothing.
     - medium
     - Weight bits beside the backlog bits (1,024 flops written from the
       child word), or accept the loss. Not in release 1.1.
     - ``make weight0-run``: 28 slots lost in 112 trials with weights 1 and
       0 on 1.1, 30 on 1.0
     - open, weight-0 configurations only
   * - E4
     - The excess session choice passes a session over only when the draw
       in cycle 3 sampled one class. Where it sampled one weighted class and
       one of weight 0, the choice takes that session and the decision draws
       nothing, while the subscriber's other session is open.
     - medium
     - Give the choice its own term for one weighted class left. Not in
       release 1.1.
     - ``make weight0-run``, excess pass with weights 1, 1 and 0 (40 of
       the 80 slots lost on 1.1 are in the excess pass)
     - open, weight-0 configurations only
   * - E5
     - The change can cost a slot: a record at the intake's head that is
       written only after the held decision sampled its bits would leave a
       class for the new decision, but the session is left out.
     - low
     - Accepted. It costs a slot only where that session is the port's only
       eligible work, and the class is served in the next slot.
     - worked case, not simulated
     - accepted
   * - E6
     - The new table of the slice document claimed that a restore keeps the
       session in, and did not say that it counts classes rather than
       weights.
     - low
     - The document now states both limits and points to rows E1 to E4.
     - none
     - fixed

Subscribers 128 to 640
----------------------

The memory organization that lets a slice take 128 to 640 subscribers was
reviewed before it was built. Rows S1 to S14 are those findings, and row S15
was found while the change was built. The status gives the result on the
RTL of this change, whose synthesized slice and top at ``SUBSCRIBERS`` = 128
are byte-identical to those of the frozen RTL (commit 6d7cfc7). Bench runs
at other sizes are those of ``make bench-size`` (run record *Subscribers 128
to 640*).

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 31 15 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - The parked-bit vector is 768 bits long at 128 subscribers and is read
       at a 10-bit entry. A guard on every vector whose length is not a power
       of two would change the read at 128, and the proof against the frozen
       netlist could fail.
     - medium
     - No guard is added at any size. Every new term is a parameter with its
       old value at 128 or a generate branch whose branch at 128 is the old
       code, and the 128 netlists were compared before anything else.
     - synthesis of the slice and top at 128, frozen and new RTL, and
       equivalence of the new RTL with the routed netlists
     - both netlists byte-identical to the frozen ones, equivalence passes
   * - S2
     - At 640 subscribers the slice takes 58 macros, and its outline, the
       block's 6:1 shape and the bus length to the far slices are not given.
     - medium
     - Not addressed. The built configuration stays at 128 and its layout is
       closed. A slice above 256 subscribers needs its own floorplan and
       outline, which is stated as a departure in the specification.
     - none
     - open
   * - S3
     - Link banks at 640 were built from four macros, two of them a quarter
       used.
     - medium
     - Each link macro holds both link words of both buckets of 64 node
       addresses, so a bank takes one macro for every 128 subscribers, all
       words used at 640. That is 30 link macros and 58 a slice.
       ``fakeram7_128x64`` is in the
       release list but not among the design's memories in the kit set-up
       or the sign-off configuration, so it is not used.
     - synthesis at 640, ``test=cfg_traffic`` and ``test=weights`` at 640
       (subscriber 639)
     - 58 macros (29 and 33). ``test=cfg_traffic`` passes.
       ``test=weights`` misses the group shares of its first window, as at
       256 and 512 and on the frozen RTL at 256.
   * - S4
     - The SRAM power of a slice is not given for the larger sizes.
     - medium
     - The bank map gives it for each range: 28.2, 33.0, 37.8, 42.6 and 67.0
       mW a slice.
       The grid and the IR split for 640 belong to the floorplan of row S2.
     - none
     - figures given, grid open
   * - S5
     - The walker's next link read at 640 takes its macro enable from the
       word it has just read, through the read mux, with no fallback.
     - medium
     - Timed after synthesis, from the link macros' read data to their
       enables and addresses: +11.5 ps at 128, -27.4 ps at 512 and -64.7 ps
       at 640, by ideal clocks and before any repair, with typical memory
       views only. The path must be closed before a layout above 256
       subscribers, either in place or with a walk stage and its cost to
       the walk rate shown. The child-to-profile path has +459 ps at 512
       and +423 ps at 640. These figures were taken with three link macros
       a bank at 640. With two link words a bucket the read mux has two
       inputs from 129 subscribers and five at 640, which has not been
       timed.
     - synthesis at 128, 512 and 640
     - open
   * - S6
     - The first link read of a walk must derive the link macro of the slot's
       head entry.
     - low
     - Not a fault. The head's link place is registered in the walker before
       the first read, as at 128, so the macro term lies on the path into
       that register and not on a macro address.
     - synthesis at 640
     - no change
   * - S7
     - Above 512 the member pointer would need a product of the group and a
       subtract in the decision loop.
     - low
     - Where the group size is not a power of two, each group's candidate
       registers its subscriber index, and each group's pointer subtracts
       its own constant base from the charged subscriber.
     - ``test=weights`` at 640
     - subscriber shares pass, the group shares miss as in row S3
   * - S8
     - At 624 subscribers *P*/16 = 40 and ``SUBSCRIBERS``/16 = 39 give
       different groups.
     - low
     - A group holds ceil(``SUBSCRIBERS``/16) subscribers, which equals
       ``SUBSCRIBERS``/16 wherever that is whole, and lines past the last
       group take no group term. The interface states the rule.
     - elaboration at 600 and 640
     - clean
   * - S9
     - The per-subscriber group term would be chosen at 128.
     - low
     - Not a fault. It is the branch taken at 128 today (8 subscribers a
       group). It is now taken wherever the group size is not a multiple of
       16, which gives the same branch at 128, 256 and 512.
     - synthesis at 128
     - byte-identical
   * - S10
     - Generated link arrays would rename the six link macros at 128.
     - low
     - Macro 0 of every bank, link banks included, keeps its instance. Only
       the deeper macros are generated.
     - synthesis at 128
     - instance names unchanged
   * - S11
     - The sweep enables every macro of a bank, against the rule of one
       macro a cycle.
     - low
     - The select of each deeper macro includes the sweep, so the sweep writes
       all macros of a bank together. At 128 the select is constant.
     - ``test=core_reset`` at 640
     - passes
   * - S12
     - The lint reports a latch on ``slot`` in the wheel at every size.
     - medium
     - The frozen 128 netlist has no latch cell (only flops and the 1,264
       clock gates). ``slot`` is set and read within one branch, so the lint
       is waived around that block, with the reason. The netlist is
       unchanged.
     - lint at 128, 256, 512, 600 and 640
     - clean
   * - S13
     - A refresh round was stated as 2\ :sup:`23` ticks at 640.
     - low
     - The session count wraps at 2 x ``SUBSCRIBERS``, so a round takes
       2 x ``SUBSCRIBERS`` x 4,096 ticks, 5,242,880 at 640 (31% of the
       timestamp range).
     - review of the RTL
     - fixed
   * - S14
     - Macro counts were given only at 128, 256, 512 and 640.
     - low
     - The bank map gives them by range: 128 to 256, 257 to 512 and 513 to
       640.
     - none
     - fixed
   * - S15
     - Found while the change was built. With the top passing
       ``SUBSCRIBERS`` to its slices, the slice's bench check finds six
       overrides of the slice's parameters, since the slice is run through
       the top, and the slice's design check fails.
     - high
     - The top and every slice take the size from the package
       ``hqs_size_pkg`` without an override, and the top stops at
       elaboration if its own ``SUBSCRIBERS`` differs. A build at another
       size takes a copy of the package.
     - design and bench checks of both levels at 128, ``make bench-size``
     - pass, netlists at 128 byte-identical
