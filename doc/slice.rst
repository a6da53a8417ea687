Port slice micro-architecture
=============================

A port slice (``hqs_slice``) schedules one 400GbE port. It takes backlog
records on ``evt_*``, answers each request on ``req_*`` with at most one
dequeue command on ``cmd_*``, and gives configuration access to its tables on
``cfg_*``. Its ports, the record and command formats and the register map are
in the interface document. This section describes how the slice is built, so
that you can read its RTL, place its memories and write tests against its
internal timing. The block is built with ``SUBSCRIBERS`` = 128, and the
sizes below are for that value. The 256-word memories hold up to 512 with
this bank map.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_decision``
     - ``hqs_decision``
     - request register, pass choice, child-list and profile memories, class
       lottery, forwarding, command queue, configuration slots
   * - ``u_decision.u_subscriber_shaper``, ``u_decision.u_session_shaper``
     - ``hqs_shaper``
     - refill and charge of one node's two buckets
   * - ``u_eligibility``
     - ``hqs_eligibility``
     - backlog, open and excess bits in flops, the committed and excess
       searches, deficit round-robin pointers
   * - ``u_group_shaper``
     - ``hqs_group_shaper``
     - the 16 group buckets in flops
   * - ``u_node_state``
     - ``hqs_node_state``
     - the six node-state banks and their port schedule
   * - ``u_wheel``
     - ``hqs_wheel``
     - park queue, wake-time arithmetic (``hqs_wake_time``), slot and link
       memories, parked bits, slot walk and two list walkers
   * - ``u_event_intake``
     - ``hqs_event_intake``
     - record queue, head-length writes, the head-word buffer
   * - ``u_slice_cfg``
     - ``hqs_slice_cfg``
     - configuration decode, group registers, staging register, status

Memories
--------

Every memory is single-ported and sits behind ``hqs_sram_256x64`` or
``hqs_sram_256x34``. Read data is valid only in the cycle after the read, so
every unit registers what it needs later.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Address
   * - ``u_node_state.u_low_0``, ``u_low_1``
     - subscriber low words (tokens, timestamp)
     - subscriber *s* in bank *s*\ [0] at *s* >> 1
   * - ``u_node_state.u_high_0``, ``u_high_1``
     - subscriber high words (excess deficits)
     - as the low word
   * - ``u_node_state.u_low_2`` to ``u_low_5``
     - session low words
     - session *t* in bank 2 + *t*\ [1:0] at *t* >> 2
   * - ``u_node_state.u_high_2`` to ``u_high_5``
     - session high words (head lengths)
     - as the low word
   * - ``u_wheel.u_link_0`` to ``u_link_5``
     - link words, two per bucket
     - committed bucket: the node's bank at the node's address and 64 + the
       address; peak bucket: the other bank of the pair at 128 and 192 + the
       node's address
   * - ``u_wheel.u_slot_0`` to ``u_slot_2``
     - the 768 slot words
     - slot word *g* = 256 x level + slot in macro *g* mod 3 at *g* / 3
   * - ``u_decision.u_child_0``, ``u_child_1``
     - child-list words
     - subscriber *s* in macro *s*\ [0] at *s* >> 1
   * - ``u_decision.u_profile``
     - rate profiles
     - profile *p* at *p*

Subscriber *s* and its sessions 2\ *s* and 2\ *s* + 1 share one address, so a
decision reads all three nodes at once from three different banks.

Decision pipeline
-----------------

A request is taken by the edge that samples ``req_valid`` and ``req_ready``
in a phase-0 cycle. Cycle 0 below is the cycle after that edge, in which the
request register holds the request; it always has phase 1. The first search
stage runs in every cycle from the flops, so its result is already registered
when a request arrives.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Work
     - Memories
   * - before 0
     - any
     - committed search over 8 blocks of 32 sessions, one candidate
       subscriber for each group (registered every cycle)
     -
   * - 0
     - 1
     - round robin over the block summaries, group deficit round robin, pass
       choice
     -
   * - 1
     - 0
     - session of the excess subscriber from its turn bit, the held session
       out of the first search stage where this decision takes its last
       class
     - child-list read
   * - 2
     - 1
     - backlog bits of both sessions sampled
     - node-state read of the subscriber and both sessions (low and high
       macros), subscriber's profile read
   * - 3
     - 0
     - class lottery, child word to the eligibility bits, a session left
       without classes out of the first search stage
     - session's profile read
   * - 4
     - 1
     - backlog bit of the drawn class cleared, head length of the drawn
       class, elapsed ticks of both nodes
     -
   * - 5
     - 0
     - rate times elapsed ticks for both nodes
     -
   * - 6
     - 1
     - refill, forwarding, checks, charge, deficits, close and park choice
     -
   * - 7
     - 0
     - command enters the queue (``cmd_valid`` rises in this cycle when the
       queue was empty), write-back, eligibility and group updates, parks to
       the wheel, the nodes and group that close out of the first search
       stage
     - node-state write of the subscriber (low and high) and the session
       (low)

``cmd_valid`` therefore rises 7 cycles after the request register edge, two
less than the slice's budget of 9. Commands leave in decision order through a
6-entry queue whose head is the output register. ``req_ready`` is high only
while the queue has room for every decision in flight plus one, the park queue
has room for their parks (see the timing wheel), the slice is out of reset and
sweep, and, in phase 0, no configuration access or refresh waits for a slot.
The port level samples ``req_ready`` in phase 1, and a slot waiting then still
starts in the next phase 0, so the slot costs the port that one request.

Bank, profile and child schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Decisions read node state in phase-1 cycles and write it back in phase-0
cycles, five cycles after the read, so consecutive decisions never meet on a
bank. The profile memory is read in cycles 2 and 3 of each decision, so at one
decision every two cycles it is busy in every cycle. The child list is used in
cycle 1 only. A configuration slot uses the memory of its table in the same
cycle as a decision would (child list in cycle 1, profile in cycle 2, node
state in cycles 2 and 7). Session high macros are never written by decisions,
so the event intake can write them in every phase-0 cycle and in every
phase-1 cycle in which no decision reads them.

Forwarding
~~~~~~~~~~

Because the write-back comes five cycles after the read, decision N+1 reads
before N writes and so does N+2. The charge stage keeps the results of the last
two decision slots (subscriber index, subscriber low and high words, session
index, session low word). In cycle 6 a node's value is taken from the newer
matching result, else from the older, else from the memory word. A forwarded
value is used as it is, without a refill, and keeps its timestamp, so no
refill is lost. Decision N+3 reads after N's write and needs no forwarding.
For the checks and the parks below, the charge stage also keeps, for the last
three slots, the node indexes, the buckets that each slot closed and the
parks that each slot holds back.

Refill and charge
-----------------

Rates are in 1/4096 byte per tick (16 cycles) and tokens are 18-bit signed
bytes. The committed bucket also keeps four fraction bits (1/16 byte) in bits
[63:60] of the low word. In cycle 5 the peak bucket computes
``rate x elapsed >> 12`` and the committed bucket ``rate x elapsed >> 8``; in
cycle 6 the refill is added and capped at the burst (a capped committed bucket
drops its fraction), the head length is subtracted and the result saturates
at -131,072.

The two buckets of a node share one timestamp. Every decision that reads the
node from memory refills both and moves the timestamp to the tick at which
the elapsed time was measured. Each refill is rounded on a grid fixed to the
tick count, so the peak bucket gains floor(rate x now / 4096) - floor(rate x
stamp / 4096) bytes and the committed bucket the same with 256 in 1/16 byte.
That is the rounded-down product plus one unit where the part of rate x now
below the unit is smaller than the part of rate x elapsed below it, which is
the product's low bits. Cycle 5 multiplies the low 12 bits of the peak rate
and the low 8 bits of the committed rate by those of the tick, beside the
refill multiply, and registers the two comparisons. Cycle 6 adds them as the
carry into the refill sums. The parts repeat every 4,096 ticks, so the grid
runs on across the timestamp's wrap. No rounding is lost over a run of
refills, and a slow committed bucket keeps its rate while a fast peak bucket
is refilled at every decision.

Timestamp wrap is handled by refresh slots instead of per-node ages. Every
65,536 cycles the slice takes one decision slot (``req_ready`` is low in
phase 0 until it has it) that reads one session and its subscriber, refills
them and writes them back without a command. The 256 sessions take turns,
slot *k* after a core reset taking session *k* mod 256 and its subscriber, because the
session counter steps as the slot is taken. Every node is therefore
restamped at least once in 2^24 cycles (2^20 ticks), so no timestamp is
older than 2^21 ticks, and the 24-bit difference ``now - timestamp`` is
exact. This costs one slot in 65,536 cycles
and saves the 768 flops of 2-bit ages and their counters. A refresh of a
subscriber whose child word and profiles were never written stores arbitrary
tokens (unknown ones in a four-state simulation), so write a node's child word
and profiles, or preset it through ``NODE``, before it is used.

Groups keep 12 fraction bits beside their tokens. One group is refilled in
every cycle (group *g* when the cycle counter's low four bits equal *g*), so
every group gains exactly its rate once a tick. The gain (the rate, or what is
left to the burst) is worked out from the level in one cycle and added in the
next, together with a charge of the same group, so one refill and one charge
datapath serve all sixteen groups. A charge between the two cycles is
therefore applied before the gain, with the same result as after it. A write to any of a
group's registers restarts its two buckets at zero tokens, which is open.
Because the group registers have no reset, this also gives the buckets a
known value once software has written them.

Checks before the charge
~~~~~~~~~~~~~~~~~~~~~~~~

The charge stage issues no command, restores the drawn class's backlog bit
and charges nothing when any of these holds:

- no class of the chosen session is backlogged;
- the subscriber, the session or the group is disabled (the disabled node's
  open bits are cleared and it is held without a wheel entry);
- in the excess pass, the subscriber's, the session's or the group's excess
  weight is 0;
- in the excess pass, the subscriber's or the session's deficit plus its
  quantum is at 0 or below (see Searches and passes);
- a bucket that the pass needs is below zero, and none of the last three
  slots closed it (the decision is declined, and the bucket is closed and
  parked for its debt).

A bucket that decision N closed is charged again by N+1, N+2 and N+3, since
those decisions were searched before it closed. N+1 and N+2 see N's result by
forwarding and N+3 reads it from memory, so the excuse follows the closing
slot, not the source of the value. N clears the open bit in cycle 7, which
is the cycle of N+4's first search stage, and that stage already leaves out
the nodes and the group that the write-back and the group charge of the
cycle close, so N+4 does not pick them. At most three decisions therefore
charge a closed node or group, and a node sends at most its rate times the
interval plus its burst plus four packets, as the interface states. A bucket
that wakes still in debt is found short by the next decision, which is
declined.

Closing and parking
~~~~~~~~~~~~~~~~~~~

A charge that leaves a bucket below zero clears its open bit at once, in
cycle 7, and makes a park of (node, buckets, debt, rate). A bucket with a rate
of 0 is closed without a park, because it never refills. The open bits of
groups are the sign bits of their tokens and need no wheel.

The park is held back in the charge stage for three slots, because the
decisions in flight can still charge the node and deepen its debt. A slot that
writes a node takes over the parks that older slots hold for it, with its own
result as the debt, so one park leaves per closing and it carries the full
debt. A park leaves for the wheel when its slot drops out of the last three,
the subscriber's in that cycle and the session's in the next. A held park
whose bucket a later refill brought back to zero or more is dropped, and that
slot sets the open bit again.

Parking at the first charge instead made the wheel wake the bucket for the
debt of that charge alone. The decision after the wake then found the bucket
short and was declined: in the burst run, 29 of the 272 decisions after the
wake were declined this way (2.44 cycles per command).

Searches and passes
-------------------

A session is committed-eligible when it is backlogged, its two buckets and its
subscriber's are open, and its group's buckets are open and the group
enabled. Subscriber and session enables are folded into the open bits, since a
decision on a disabled node clears them and a child-list write sets or clears
them from its enables. A session is excess-eligible when it is backlogged,
its peak bucket and its subscriber's are open, and its excess bit is set. The
excess bit of each session (256 flops) records that the session's and the
subscriber's excess weights are above 0; every decision and every child-list
write refreshes both bits of the subscriber.

The committed pass takes the first eligible session after the last one it
picked. The first search stage for the next request runs in a phase-0 cycle
while two decisions are in flight ahead of it, one in cycle 1 and one in
cycle 3, and four slots after the decision in cycle 7. Their effects reach
the bitmaps only later, so the stage leaves out what they will remove:

.. list-table::
   :header-rows: 1

   * - Left out of both searches
     - Because
   * - the session whose last class the decision in cycle 3 has drawn
     - its backlog bit clears at the end of cycle 4
   * - the session held by the decision in cycle 1, where that decision
       takes its last class (one class backlogged, or two where the
       decision in cycle 3 draws the other)
     - the class is drawn in cycle 3 and cleared in cycle 4
   * - the subscriber, session or group whose bucket the decision in cycle 7
       closes
     - the open bits clear at the end of cycle 7, and a group's level
       changes with its charge in that cycle

The decision in cycle 1 holds the session of a committed pick, or for an
excess pick the session that its choice in that cycle takes, which the
stage works out from the same turn and eligibility bits. A session is left
out only where it surely has no class left: a record for it at the head of
the intake, a class of it restored in this cycle, or (where the decision in
cycle 3 draws from it) a record set after that draw sampled its bits keeps
it in. A record or a restore does not keep in the session held by the
decision in cycle 1 when the decision in cycle 3 has drawn the last class
that it sampled of the same session, because the held decision then takes
the class that the record brings (release 1.1, see below). Of two classes, one weighted and one of weight 0, the decision in
cycle 3 draws the weighted one and the held decision then draws nothing
(see the class draw below), so that session also stays in. Both searches lose
what is left out, so the choice between the passes stays as it was.

Decisions in flight on one session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the first search stage runs, at most two decisions ahead of it still
hold a class of a session that the backlog bits show: the decision in cycle 3
has drawn its class, which clears at the end of its cycle 4, and the decision
in cycle 1 will draw in its cycle 3. The decision in cycle 5 cleared its
class at the end of the cycle before, so the bits already lack it. The new
decision samples the class bits three cycles after the search and finds a
class where the session had *c* classes, the two decisions ahead take *d*
of them and records or restores bring *r* new ones, with *c* - *d* + *r* of
at least one. The masks of the search keep that bound as follows.

.. list-table::
   :header-rows: 1

   * - Decisions ahead on the session
     - Left out when
     - Kept in by a record or restore
   * - none
     - never
     - not needed
   * - cycle 3 only
     - its draw took the last class that it sampled
     - yes, the class brought stays for the new decision
   * - cycle 1 only
     - the bits hold one class
     - yes
   * - cycle 3 and cycle 1
     - the draw in cycle 3 left no class beyond the held decision's, that is
       two classes sampled, both weighted (one weighted beside one of weight
       0 keeps it, because the held decision then draws nothing)
     - only where the draw in cycle 3 sampled two classes or more; where it
       sampled one, the held decision takes the class brought, and the
       session is left out

Release 1.0 kept the session in on a record or a restore in the last row
also where the draw in cycle 3 had sampled one class. The held decision then
took the class that the record brought, and the new decision found none and
issued no command (2.004 cycles per decision on seeds 67 and 99 of the
workload run). Release 1.1 leaves it out there. Where two or more records
came in that window the session would still have a class, and the new
decision passes it over for another eligible one or, with none, waits for
the next search.

The table holds for weighted classes. The masks count classes, not
weights, so a session that holds a class of weight 0 beside weighted ones
can still be kept in when the decisions ahead take its weighted classes;
the new decision then draws nothing, because a weight-0 class is not drawn
while a weighted one is in flight. A restore in the last row is also
counted where the draw in cycle 3 already sampled its class. The design
review lists these cases with their status.

The change is one term in the held decision's keep signal of each session
parity, ahead of its fan-out to the bitmap lines: the keep that a record or
a restore gives is cancelled by the draw's last-class flag (``drain_valid``)
where that draw was on the held session. Both signals are already there in
the cycle of the search, from the draw in cycle 3, so the search's two-cycle
loop, the request-to-command latency of 12 cycles at the boundary, and the
stage registers stay as they are, and no register is added. The path from
the class bits through the draw and the keep signal to the first search
stage's registers gains one gate.

The excess pass picks a group by deficit round robin (deficits and pointer in
flops), within it the first excess-eligible subscriber at or after the
group's pointer, and then a session by the subscriber's turn bit (128
flops). The subscriber's and the sessions' deficits live in the subscriber's
high word. The quantum of a node is 256 bytes times its excess weight,
every excess command charges its length to the group's, the subscriber's
and the session's deficits, and every deficit starts at 256 bytes, the
quantum of weight 1, after the sweep, so the first pick of a node is served.

The group search takes only candidate groups whose deficit is above 0. When
none is, every enabled group of weight above 0 gains its quantum at once,
written in the cycle after that search, and the search takes any candidate
less than 4,096 bytes in debt. A group in debt therefore waits for the
refill instead of passing its turn in a decision slot. The refill also
reaches the groups that are no candidates because their classes all have
commands in flight, which at full rate is the usual case for a group with
few classes, so each refill gives every group its weight's share. A group
in credit is raised to its quantum and no further, which keeps an idle
group at one quantum. A group's pick is never declined for its deficit, and
the end of a group's turn moves the group pointer without a quantum. The
group deficits are 18-bit signed flops, which hold the debt limit and the
four packets in flight behind a search.

The subscriber and session levels work alike:

- A pick is declined while the subscriber's or the session's deficit plus
  the node's quantum is at 0 or below, whether it holds the node's turn or
  comes behind the end of it. Nothing is charged, and the class's backlog
  bit is restored as for the other declines.
- An excess pick moves the group pointer and the group's member pointer to
  the picked group and subscriber, and a session choice that has to leave the
  turn session for an eligible one moves the turn bit to it. A pointer
  therefore never rests on a node that the search passes over.
- A pick holds its node's turn when the pointer stood at the node once the
  pick was made, and none of the three slots ahead of it has ended that
  node's turn since. When a pick that holds the turn ends with the deficit
  at 0 or below, the quantum is added and the pointer moves on. A declined
  pick counts with a length of 0, so a node holding its turn that is
  declined passes it.

A session served out of turn (see below) pays from its own deficit, so its
deficit can be below 0 when its own turn comes. Passing that turn would
give it the quantum and cost a decision slot with no command. Serving it
on the quantum that the pass would add is what the deficit round robin
credits at the start of a turn, so the shares do not change and the slot
is kept.

The deficit carries its overshoot into the next turn, so long-run shares
follow the weights exactly. A pick made behind the end of a turn (the three
or four decisions in flight behind it) is charged without a quantum, so
decisions in flight never earn a node an extra turn, and it is declined once
the node owes a quantum. Declining it at a deficit of 0 cost a group of one
subscriber a slot in each of its turns at equal weights (up to 9% of a
port's slots). A subscriber's or session's deficit therefore stays between
the quantum and the quantum plus one packet length below 0 (-20,223 bytes
at weight 15), and the 16-bit fields of the high word hold it.

The turn is judged from the slots ahead, not from where the pointer stands
in cycle 6, because later picks of other nodes move the pointer in the
meantime. When each pick moved the pointer away from the one before, no
pick found its node at the pointer when it was charged, and nodes without
credit were declined for ever without passing their turns. The charge stage
keeps, for each of the last three slots, whether it ended the turn of its
group, subscriber and session, beside the forwarded words.

A member pointer that moved in the cycle before is not moved to the pick,
because the registered member search then still started from the old
position, and such a pick does not hold the turn. The session choice passes
over a session whose last class the decision in cycle 3 has just drawn and
serves the other session out of turn. The turn bit stays, because the
decision ahead still ends or continues the turn, and the session served out
of turn pays from its own deficit, so the shares stay by weight. The turn
bit follows a choice one cycle later, in a phase-1 cycle, so it never meets
the turn end of cycle 7.

Eligibility bitmaps
~~~~~~~~~~~~~~~~~~~

The eligibility unit keeps its bitmaps in flops. Each session bitmap is
split by session parity into two vectors of ``SUBSCRIBERS`` bits, so bit *s*
of vector *q* belongs to session 2\ *s* + *q* and lines up with bit *s* of the
subscriber vectors. Eligibility is then a bitwise AND of whole vectors, and
both sessions of a subscriber sit at one position.

.. list-table::
   :header-rows: 1

   * - Bitmap
     - Flops
     - After reset
     - Written by
   * - backlog, one vector per parity and class
     - 1,024
     - 0
     - the intake (set, any cycle) and decisions (clear in cycle 4, restore
       in cycle 7)
   * - session committed and peak open
     - 512
     - 1
     - wakes (up to two a cycle, in any cycle) and the node port
   * - subscriber committed and peak open
     - 256
     - 1
     - wakes and the node port
   * - excess allowed
     - 256
     - 1
     - the child word of every decision and slot (cycle 3)
   * - session turn
     - 128
     - 0
     - deficit round robin (cycle 7) and the session choice (cycle 2)

Every write port decodes its index once into 4 rows and 32 columns, and
each bit takes the AND of its row and column. Reset drives all rows and
columns of one port of each bitmap, so the bitmaps need no reset term of
their own. Within a cycle a clear wins over a set of the same bit, and a
record's set wins over a decision's clear.

Two pairs of writers share a port, which relies on the decision schedule.
Backlog clears (cycle 4, phase 1) and restores (cycle 7, phase 0) never come
in the same cycle, so they use one decision port. The node port takes the
open-bit updates of cycle 7. A child-list write of a configuration slot
(cycle 3) also comes in a phase-0 cycle, so it is held for one cycle and
applied through the node port in the following phase-1 cycle. The searches
and the session choice read open bits only in phase-0 cycles, so the held
write is seen by the same decisions as an immediate one. To keep the result
exact, a bucket that the update of the same cycle closed is not reopened by
the held write, and a wake in the cycle of the held write wins over its
clear. A decision that found its node disabled in the old child word closes
nothing when a child-list write of the same subscriber is two or four cycles
behind it, because its close would land after that write's open bits and
undo them. If you change the phases of the decision pipeline, check these
three rules first.

The first committed search stage works on blocks of 16 subscribers (32
sessions). It takes the lowest subscriber with an eligible session and then
the lower of its two sessions, which is the lowest session of the block.
With 128 subscribers a group holds 8, so a block spans two groups and each
subscriber takes its group's open and enable bits before the search. With
256 or more a block lies within one group, and the group's bits are applied
once per block, after the search.

The class is drawn among the backlogged classes with probability proportional
to their 3-bit weights, using the low 8 bits of a 16-bit LFSR: the draw is
``(lfsr x total) >> 8``, which is proportional to within 1/256. The LFSR
steps four times a cycle, so decisions two cycles apart draw from eight
fresh bits. With one step a cycle the draws of consecutive decisions shared
six bits, and a session picked twice in a row took its heaviest class after
a light one less often than its weight gives. Classes of
weight 0 are drawn, with equal probability, only when no backlogged class has
a weight above 0. The drawn class's backlog bit is cleared at the end of
cycle 4. The next decision samples the bits in its cycle 2, one cycle before
that, so its lottery masks the class drawn by the decision before it when
both chose the same session, and no class is drawn again while its command
is in flight. A decision that issues no command sets its class again at the
end of cycle 7. The decision two slots later samples the bits in the cycle
before that, so the class is added back to its sample.

The decision one slot later cannot know yet whether the class it masks will
come back. Where only classes of weight 0 remain beside a masked class of
weight above 0, it draws nothing, because a weight-0 class must not be drawn
while the masked class may still be backlogged.

Field formats
-------------

Node-state low word, subscriber and session:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [17:0]
     - committed tokens, signed bytes
   * - [35:18]
     - peak tokens, signed bytes
   * - [59:36]
     - timestamp, ticks
   * - [63:60]
     - committed fraction, 1/16 byte (sessions and subscribers), read through
       ``NODE`` as 0 and set to 0 by a ``NODE`` write

Subscriber high word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - subscriber excess deficit, signed bytes
   * - [31:16]
     - session 2\ *s* excess deficit
   * - [47:32]
     - session 2\ *s* + 1 excess deficit
   * - [63:48]
     - 0

Session high word: the head length of class *c* in bits [14c+13:14c], bits
[63:56] 0.

Link word (34 bits), two words per bucket, each written whole:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [12:0]
     - next entry in the slot's list: node index x 4 + bucket x 2 + word
   * - [16:13]
     - wake fraction, the four bits of the wake tick below the slot's
       resolution
   * - [27:17]
     - bank [27:25] and address [24:17] of the next entry's link word
   * - [28]
     - last: the entry ends the list, and [27:0] hold no next entry
   * - [31:29]
     - link macro of the next entry's link word, 0 at ``SUBSCRIBERS`` = 128
   * - [33:32]
     - 0

Slot word (34 bits): [12:0] list head, [13] valid, [33:14] 0.

Timing wheel
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Slot
     - Span
     - Fraction kept
   * - fine
     - 1 tick
     - 256 ticks
     -
   * - medium
     - 256 ticks
     - 65,536 ticks
     - wake tick [7:4]
   * - coarse
     - 65,536 ticks
     - 2^24 ticks
     - wake tick [15:12]

The wake tick is ``now + ceil(debt x 4096 / rate')``, where ``rate'`` is the
rate rounded down to its six leading bits. The division uses a 63-entry table
of reciprocals rounded up, so a wake is never early. The wait is held below
2^23 ticks.

The wheel walks one tick at a time, from the last walked tick up to ``now``.
At a tick whose low 16 bits are 0 it first walks the coarse slot and moves
each entry into the medium slot given by its fraction (rounded up to the end
of that 4,096-tick range). At a tick whose low 8 bits are 0 it walks the
medium slot and moves each entry into the fine slot given by its fraction
(rounded up to the end of its 16-tick range). Then it walks the fine slot and
reopens each entry's bucket. A park is placed relative to the next tick to
walk, whose fine slot has not been emptied yet: into the fine slot when the
wake is less than 256 ticks ahead of it, into the medium slot when it lies
in one of the next 255 medium slots, else into the coarse slot. A wake
before that tick is already due and reopens the bucket at once. An entry is
therefore always placed into a slot that the walk has still to empty.

A wake is late by at most 1/32 of the wait from the rate rounding, 1/15 from
the fractions and one tick from whole ticks, together below 1/8 of the wait
plus one tick. A committed bucket moved to the next slot (see below) can
wake one tick later still. The walk of its list (one entry a cycle) and
whatever backlog the walk has come on top.

Each bucket has two link words of its own, and each word is a wheel entry
(node x 4 + bucket x 2 + word). A park writes the word whole and never reads
another entry. The committed bucket's words sit in its node's link bank at
the node's address and at 64 plus the address, and the peak bucket's words
in the other bank of the pair (0 and 1, 2 and 3, 4 and 5) at 128 and 192
plus the address, so both buckets of one node can be written in one cycle.
Each link macro holds 64 node addresses. At ``SUBSCRIBERS`` = 128 a bank's
words fill its one macro, and a larger build takes a deeper macro a bank for
every further 128 subscribers. Whether an entry is in a list is kept in
flops, one parked bit an entry (1,536 at ``SUBSCRIBERS`` = 128). A park sets
its bit, and the walk clears it when it wakes the entry.

A park takes the bucket's word 0, or word 1 while the entry of word 0 is
listed. A bucket that a ``NODE`` or ``CHILD`` write has opened while it was
parked, and that a decision closes again, therefore goes into a list by its
other word and reopens by its new wake tick. The older entry stays listed
and may reopen the bucket early. The decision on it is then declined, and it
parks the bucket again by the word that the older entry has just freed. A
walker wakes the bucket from either entry, and a medium or coarse entry that
it moves keeps its word. The parked bits of the head's four entries are
looked up as the head loads and follow its own pushes and the walkers'
wakes while it waits, so the issue cycle takes them from flops. Both words
differ only in address bit 6, so the choice of word is one of these flops
and adds no logic to the link address, and the test for both entries
listed is one gate.

A park that is already due goes to the due queue. A park that finds both
entries of its bucket listed (a second write has opened the bucket before
either entry came due) takes one of eight side wakes, registers that
reopen the bucket through the due queue once the walk has passed the tick.
With every side wake held, the park is dropped: the bucket stays closed
until the earlier of its listed entries comes due, and the declined decision
on it then parks it again by a free entry at its newest wake tick. A walk
that wakes either listed entry frees the side wake of its bucket, in the
cycle in which the entry's link word arrives, since the next decision on
that bucket parks it again if it is still in debt.

The wheel uses its memories through three kinds of access, each of which
takes one macro for one cycle:

.. list-table::
   :header-rows: 1

   * - Access
     - Macro
     - Use
   * - slot swap
     - slot
     - writes a new slot word and reads the old one in the same access: a
       park makes its entry the head, and the walk empties the slot
   * - link write
     - link
     - writes a parked entry's link word, two cycles after its slot swap,
       with the old head (from the swap's read data) as the next entry
   * - link read
     - link
     - a walker reads the link word of the entry it wakes or moves

Because the old head comes out of the same access that writes the new one,
parks into one slot follow each other in consecutive cycles without any
forwarding. When both buckets of a node go to one slot, a single swap makes
the peak entry the head and its link word points to the committed entry.

Each cycle the wheel issues, in this order, the slot walk's swap, one
repark, and the buckets of the park queue's head. Each of these needs a slot
macro that no earlier access of the cycle uses, and the link writes that
follow two cycles later need banks that differ. A link write wins over a
walker's read of its bank. A walker reads an entry at the earliest three
cycles after the swap that linked it, after its link word has been written,
so no read meets a word in flight. A park that is already due (its wake tick
is before the next tick to walk) takes no memory. Its wake goes through a
two-entry queue.

When a park's two buckets fall into different fine slots of the same slot
macro, the committed bucket's wake tick is moved one tick later as the park
enters the head register, into the next slot, which lies in another macro.
Both buckets then issue in one cycle. The move is skipped where the wake
tick is the last of a 16-tick range (wake tick [3:0] of 15), so a medium or
coarse entry keeps its slot and fraction and only a fine entry wakes later.
With one-packet
buckets on every node the park queue takes about one park a cycle. Without
the move a third of the two-bucket parks held the head for a second cycle
(117 of 800 cycles in the park-heavy run), the queue held up to six parks
and ``req_ready`` fell for room in it. With the move the queue holds at
most three. The committed bucket is the one moved because the peak bucket
of a one-packet node wakes first and reopens the excess pass.

The slot walk takes the ticks up to ``now`` in order. At a tick whose low 16
bits are 0 it first swaps out the coarse slot, and at a tick whose low 8 bits
are 0 the medium slot, and in both cases waits until that list has been
walked and every entry reparked before the next level. Then it swaps out the
fine slot, which moves the next tick to walk on by one. A swap waits for a
free walker, which takes the list in the next cycle. There are two walkers,
so the fine list of one tick can still be walked while the next tick's list
starts.

A link word carries the next entry, the bank and address of that entry's
link word and a last bit, so a walker issues the read of the next entry in
the cycle in which the word arrives, without placing the entry itself. Each
walker therefore takes one entry a cycle while its banks are free. A fine
entry wakes its bucket in the cycle after its read and clears its parked
bit. Walker 0 uses wake port 0 and walker 1 port 1, and a due park takes
the port that no walker uses, so the eligibility unit takes up to two wakes
a cycle. A medium or coarse entry goes to the 4-entry repark queue, and its
walker waits while that queue lacks room.

The wake ticks are computed in three stages on the way into the park queue.
The park queue holds 24 node parks (each with a wake tick for both buckets)
plus a head register, in which the slots of all three levels and the link
word 0 of both buckets of the head are placed before it issues. The queue is a ring with read
and write positions, so an issue loads only the head register. Requests are
held off (``req_ready`` low) while the park queue and its head hold more
than 5. That leaves room for 19 parks: two for each of the four decisions in
flight, the new request and the three slots that hold parks back, and three
in the wake stages. A park that still finds no room is lost, its bucket
stays closed until a ``NODE`` or ``CHILD`` write, and ``SLICE_STATUS``\ [1]
is set; no run has set it. The slots of the walked tick are placed one cycle
ahead, so the division by three stays off the issue path.

With one-packet buckets on every node (the park-heavy run, seed 1) the wheel
takes about 1.1 parks and 1.1 wakes a cycle. The single read, merge and
write pipeline that it replaces woke 0.34 buckets a cycle in that run and
fell 21 ticks behind the tick counter. A tick's fine list is walked one
entry a cycle from the fourth cycle of the tick, less the cycles in which a
park writes the walker's bank, so a wake comes on average 17 to 20 cycles
after its tick begins, and at most 45.

Event intake
------------

Records enter a 4-entry queue; ``evt_ready`` is low only while the queue is
full, in reset or in the sweep. Records of another kind than 0 and sessions
beyond the slice are dropped. For the record at the head, the intake looks
the session up in a 32-entry buffer of session high words. On a hit it writes
the new length into the word, writes the word to the session's high macro in
the first free cycle and sets the backlog bit at the same edge, so a decision
that sees the bit reads the new length. On a miss it reads the high word and
writes it back with the new length in the next cycle, taking the word from
the memory's output, and puts the merged word into the buffer. A miss
therefore costs two accesses in two cycles. If the write finds its bank
busy, the word waits in the buffer and the record proceeds as a hit.

In a cycle in which the head record writes its word, the intake also reads
the word of the next record in the queue, where that record's session lies
in another high macro (session bits [1:0] differ) and no decision reads
that macro. The node-state unit gives the intake a second port for this
read. The next record then writes in the following cycle, so records that
miss take one cycle each while consecutive records change banks, and two
records of one bank take two cycles. The read is made whether or not the
next record hits. A record that hits takes its word from the buffer, which
can be newer than the memory, and ignores the read data.

Every decision inserts the session high word that it read into the buffer,
unless the session is already there. The buffer is written through by every
record, so an entry is always current, and two records for one session see
each other. With all traffic in one session bank the bank's high macro is
read by a decision every two cycles, and the record that follows each
dequeue hits the buffer and needs only the write in the free cycle. The
buffer covers the sessions of the last 32 decisions, 64 cycles, against the
record loop of about 18 cycles plus the queue manager's latency.

Without the read ahead a miss took both of the intake's accesses for a
record, so when most records missed, the intake ran at the decision rate
with no margin, and a bank conflict held records back. Their later arrival
made further records miss, and the record queue and the queue manager
backed up. This happened when many sessions became eligible at once: in the
burst run, 32 woken sessions joined 8 unshaped ones. With 16 entries 84 of
the 265 records in the measured window missed, and with 32 entries 1 of 304.
In the park-heavy run the 64 sessions are served in turn. Once the queue
had backed up, each record arrived a whole turn after the decision that had
buffered its session, so 364 of the 401 records in the measured window
missed, the record queue held 3.5 records on average and ``evt_ready`` was
low in 437 of the 800 cycles. With the read ahead the queue drains, the
record loop stays short and 317 of the 489 records hit.

Configuration
-------------

The slice takes one configuration access at a time: ``cfg_req_ready`` is low
from a table access until its response. Status and group registers respond in
the next cycle. A write of a low half (even address) goes to the staging
register and responds at once. A table read and a high-half write take one
decision slot, which starts in a phase-0 cycle without a request and goes
through the pipeline like a decision:

.. list-table::
   :header-rows: 1

   * - Table
     - Access
     - Response
   * - ``CHILD[s]``
     - child list in cycle 1; a write also sets or clears the open bits of
       the subscriber and its sessions from their enables and refreshes the
       excess bits
     - cycle 3
   * - ``PROFILE[p]``
     - profile memory in cycle 2
     - cycle 4
   * - ``NODE[n]``
     - read of the three nodes in cycle 2, forwarding in cycle 6; a write
       stores the preset tokens with the tick of cycle 3 in cycle 7
     - cycle 7

A ``NODE`` write that leaves a bucket at 0 or more opens it. One that leaves it
below zero closes it and parks it for one tick, after which the next decision
on the node finds it short and parks it for its real debt. The read returns
the forwarded or stored word without a refill.

Reset and sweep
---------------

``rst_n`` clears the phase, the tick counter, the refresh counter, the
pipeline, the queues, the backlog bits (cleared), the open bits and excess
bits (set) and the round-robin state. After ``rst_n`` rises, the slice writes all 256 addresses in
256 cycles: every low word gets tokens 0 and the current tick, the subscriber
high words get deficits of 256 bytes, and every link and slot word gets 0.
The group deficits reset to 256 bytes as well. While the
sweep runs ``evt_ready``, ``req_ready`` and table accesses are held off, and
``SLICE_STATUS``\ [0] is 1. The child list, the profiles, the group registers
and the session high words are not touched.

Changes to the plan
-------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Failing case of the plan
   * - The first search stage runs in every cycle, so the session is known in
       cycle 0. The child list is read in cycle 1, the profiles in cycles 2
       and 3, and the write-back comes five cycles after the read, with
       forwarding from the two previous slots.
     - With the child list and node state read in stage 3, the session's
       profile index appears in stage 4 and its profile in stage 5, while the
       refill of the plan's stage 5 needs it registered. The refill multiply
       alone then takes most of a cycle after the memory.
   * - Every decision refills both buckets, rounded on a grid fixed to the
       tick count.
     - Committed 0.3 byte a tick, peak 10 bytes a tick, one decision every
       tick: the committed refill rounds to 0 each time while the peak refill
       restamps the shared timestamp, so the committed bucket never refills.
   * - A decision that finds a needed bucket short in memory is declined.
     - A node whose wait exceeds the held maximum, or a ``NODE`` write below
       zero, reopens a bucket that is still in debt; charging it would send
       more than the stated bound.
   * - Walks clear the parked bit of each woken entry, and a bucket whose
       entry is listed is parked by its second link word.
     - A child-list write enables a subscriber whose peak entry is still in a
       slot list; the next decision closes it again and parks the entry a
       second time, which cuts the first list. Two side wakes in place of the
       second word held a port with eight such buckets beside 64-byte
       traffic to 907 commands in 4,000 cycles, against 2,000.
   * - Eight side wakes, and a park that finds them all held is dropped.
     - With two side wakes, a further bucket whose two entries were both
       listed went to an early wake register that reopened it at once, and
       each decision on it was declined and parked it again: eight such
       buckets a port held it to 1,599 commands in 4,001 cycles (listed-twice
       run), against 2,000.
   * - The wake rate is rounded to six leading bits, and medium and coarse
       entries keep a 4-bit fraction and move down a level when their slot
       is walked.
     - With four bits and no fraction, a rate of 9 x 2^k waits 9/8 of its
       debt, and a 300-tick wait placed in a medium slot wakes up to 211
       ticks late.
   * - Only the node under its level's pointer earns a quantum.
     - Two subscribers weighted 3:1 were served 4:1 in the slice's own
       testbench, because each decision in flight that ended a turn added
       another quantum.
   * - ``req_ready`` also waits for room in the park queue.
     - With one-packet buckets on every node each decision parks four
       entries, while the wheel takes about one operation a cycle; the
       16-entry queue overflowed in the slice's own testbench.
   * - Refresh slots replace the 2-bit age of every node.
     - Not a fault: the ages cost 768 flops and a wide increment at every
       half-range crossing, against one slot in 65,536 cycles.
   * - Every decision reads both sessions of its subscriber, and the session
       turn and excess bits are in flops (384 flops).
     - The excess session needs the subscriber's turn before the profile read
       of cycle 3, and weights are known only from the child word, so a
       weight-0 session would be picked again and again.
   * - The in-flight excuse follows the slot that closed the bucket, for
       three slots.
     - Decision N+3 read N's closing result from memory and was declined,
       which lost a decision slot in the workload run.
   * - Parks are held for three slots and leave with the full debt; the park
       queue has 24 entries.
     - Charges in flight deepened the debt of a bucket already parked for
       the first charge, so it woke early and the next decision was declined
       (29 declines through the burst).
   * - Parks swap their slot word and write their own link word without a
       read, in up to three lanes a cycle. The parked bits are in flops.
       Two walkers take one entry a cycle each, and the eligibility unit
       takes two wakes a cycle.
     - One read, merge and write pipeline served every park and walk entry.
       In the park-heavy run it woke 0.34 buckets a cycle, fell 21 ticks
       behind the tick counter, and the decisions found few eligible
       sessions (7.14 cycles per decision). With the walk first, a long walk
       had also filled the park queue and cost the burst run 33 request
       slots.
   * - The intake's buffer holds 32 session high words.
     - With wakes on time, the 32 sessions parked in the burst run became
       eligible within about 100 cycles and joined the 8 unshaped ones.
       Records for 40 sessions missed the 16-entry buffer, the record queue
       backed up and the unshaped sessions ran out of backlogged classes
       (2.157 cycles per decision through the burst). A behavioural wheel
       outside the repository that woke every bucket at its tick gave 2.149
       with one wake a cycle and 2.207 with two.
   * - A decision that finds its node disabled in the child word leaves the
       close to a child-list write of the same subscriber two or four cycles
       behind it.
     - An excess decision chose a disabled session just before the write
       that enabled it again. Its close came one cycle after the write had
       set the open bits, so the session stayed closed with no wheel entry
       and was never served again (``cfg_traffic`` run on the simulator
       built from Verilator, and seed 6 on the four-state simulator).
   * - An intake miss writes the merged word in the cycle after its read.
     - Misses took three cycles, so records for more than 16 sessions could
       not keep up with one decision every two cycles (park-heavy run).
   * - Excess picks move the group and member pointers, and a session choice
       that leaves the turn session moves the turn bit.
     - A pointer moved past the last candidate of a group, the search wrapped
       to the first candidate, and no turn ended again. The first candidate
       took nearly every turn (weights run: subscriber 9 got 0.018 of the
       bytes, 0.167 expected).
   * - An excess pick is declined while a deficit is at 0 or below, and a
       node at its pointer without credit passes its turn.
     - Every turn gave a node at least one pick, plus the three or four picks
       in flight behind it, against a quantum of less than one packet. The
       deficits fell without bound and every node took about five packets a
       turn whatever its weight (subscriber shares 0.287, 0.205, 0.250 and
       0.258 with the pointers fixed, 0.500 and 0.167 expected).
   * - A pick behind the end of its node's turn is declined only while the
       deficit plus the node's quantum is at 0 or below.
     - Declined at a deficit of 0, a group of one subscriber at equal
       weights lost a slot in each of its turns, up to 9% of a port's slots
       (lone-groups run: 1,846 commands in 4,001 cycles, 2,000 expected).
   * - The quantum is 256 bytes times the weight instead of 64.
     - With 64 bytes, most picks in flight behind each turn found no credit
       and were declined, and the port got 386 of the 400 commands that its
       rate allows in the weights run. At 256 bytes the shares stay within
       2% of the weights over the run's 400 packets. At 512 bytes a turn of
       12 packets was too coarse for that window (session share 0.600, 0.750
       expected).
   * - A declined decision's class is added back to the sample of the
       decision two slots later, and the decision one slot later draws
       nothing where only weight-0 classes remain beside the masked class.
     - The excess declines left a weighted class cleared between cycles 4
       and 7, and a weight-0 class of the same session was drawn in that
       window (eight times in the weights run).
   * - Both searches leave out the session whose last class the decision in
       cycle 3 has drawn.
     - The decision two slots later picked that session and found no class
       (two to four slots lost in each slice of the workload run).
   * - Both searches also leave out the session held by the decision in
       cycle 1 where it takes the last class, and the excess session choice
       passes over a session whose last class the decision in cycle 3 has
       drawn.
     - The next decision was searched before the decision ahead drew, found
       the session it held and drew nothing, and an excess choice landed on
       a session just emptied (workload run: 2.008 cycles per command, up to
       four slots lost in a slice near the end of the window).
   * - A session is left out only where no record, restore or weight-0 rule
       can leave it a class.
     - Left out on its bit count alone, a session whose held decision drew
       nothing under the weight-0 rule kept an old class while the next
       request went to the excess pass (a random excess test outside the
       repository, one command in eight seeds).
   * - The search of N+4 leaves out the nodes and the group that N's
       write-back and group charge close.
     - N+4 picked a session whose committed bucket N had closed and was
       declined (workload run). With the held session left out, N+4 picked
       another session of a group that N had closed and charged the group a
       fourth time (weights run, group 1).
   * - Deficits start at 256 bytes instead of 0.
     - The first excess pick after the sweep met deficits of 0 and passed
       its turn without a command (workload run).
   * - A pick holds its node's turn from the pointer position when it was
       made and the turn ends of the three slots ahead, not from the pointer
       in cycle 6. The turn bit follows a choice only where the turn session
       has no backlog.
     - Picks that alternated between subscribers each moved the member
       pointer away from the pick before, no pick found its node at the
       pointer when charged, and four subscribers with deficits below 0 were
       declined for ever (random excess test). Following the turn bit past a
       session just emptied gave the other session extra turns: session 2
       took 0.70 of its subscriber's bytes over 2,000 commands of the weights
       traffic, 0.75 expected (0.751 after the change).
   * - The lottery steps four times a cycle.
     - Consecutive draws shared six of their eight bits, and a session
       picked twice in a row took its heaviest class after a light one less
       often than its weight gives (class 2 drawn 0.387 of 667 draws over
       2,000 commands of the weights traffic, 0.412 of 663 with all the
       changes in this table).
   * - The intake reads the next record's word while the head record
       writes, in another high macro.
     - With 64 sessions in turn every record missed the buffer and took two
       accesses, the record queue backed up, and 27 of 400 requests of the
       park-heavy window found no session backlogged.
   * - A committed bucket whose fine slot shares a slot macro with its peak
       bucket's is moved one tick later.
     - The park queue head waited a cycle for the second bucket on 117 of
       800 cycles, the queue held up to six parks and ``req_ready`` fell
       for room in it (park-heavy run, once the intake kept up).
   * - A pick that holds the turn of its subscriber or session is served
       while its deficit plus the quantum is above 0.
     - A session served out of turn reached its own turn with a deficit
       below 0 (-44 bytes with 100-byte packets) and passed it, a decision
       slot with no command (9 slots of the park-heavy window before the
       other two changes, 3 after them).

What was checked
----------------

The slice's own testbench (not part of the repository) ran on the memory
models with the simulator built from Verilator. It checks every command
against the records sent (session, class, length, subscriber, group) and that
no class has two commands in flight. Figures measured there, with
``SUBSCRIBERS`` = 512 and on an earlier version of the slice:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - 16 backlogged classes in sessions 0, 4, 8 and 12 (one session bank)
     - 2.00 cycles per command over 1,500 commands
   * - request on an idle slice to ``cmd_valid``
     - 7 cycles
   * - 8 sessions at committed 10 and peak 20 bytes a tick, one-packet bursts
     - 20.02 bytes a tick each over 40,000 cycles
   * - two subscribers with excess weights 3 and 1
     - served 2.98:1
   * - one-packet buckets on all 1,536 nodes, both buckets closing on every
       decision (park-heavy)
     - deepest park queue 17 of 17 (16 and the head), no refusal; one command
       per 14 cycles, limited by the wheel
   * - about 1,000 sessions parking both buckets within 4,000 cycles, while
       16 unshaped sessions keep requests coming
     - deepest park queue 3; at least 178 commands in every 512 cycles while
       they park
   * - the same 2,000 entries coming due in one medium slot and then in the
       fine slots
     - 256 commands in every 512 cycles throughout the walk (one a two
       cycles), 256 wakes in the busiest 512 cycles
   * - 140,000 cycles of the one-bank case, two refresh slots
     - 2.00006 cycles per command
   * - random lengths, ``cmd_ready`` low a quarter of the time, mixed weights
     - no mismatch
   * - child-list, profile and node reads and writes (including ``NODE``
       presets of a busy session) every 100 cycles during traffic
     - no mismatch, readback as written, 2.19 cycles per command while the
       slots are shared
   * - ``rst_n`` low for 16 cycles in mid-traffic, records sent again after
       the sweep
     - no command, record or response during the 255-cycle sweep, backlog
       cleared, then 2.00 cycles per command and no mismatch

The block's testbench (seed 1, 870 ps clock, simulator built from Verilator,
``SUBSCRIBERS`` = 128) gave these results for the slice's runs, before and
after the deficit round robin and the first search change above:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - weights
     - fail: subscriber shares 0.575, 0.212, 0.195 and 0.018 (0.500, 0.167,
       0.167 and 0.167 expected)
     - pass: 0.495, 0.170, 0.165 and 0.170, session 2 0.750 of its
       subscriber (0.75 expected), class 2 drawn 0.396 of 134 draws
   * - workload
     - fail: 2.016 cycles per command in the worst slice
     - fail: 2.008 in the worst slice, three of the six slices at 2.000
   * - park_heavy
     - fail: 7.92 cycles per command
     - fail: 7.02, limited by the wheel's one operation a cycle
   * - burst, dual_rate, latency, one_bank, single_packet, core_reset,
       cfg_reset, backpressure, cfg_traffic
     - pass
     - pass (same figures, single_packet's one-class case 30.0 cycles per
       command against 29.75)

In the workload run the search change removed the picks of a session whose
last class the decision two slots earlier had drawn. Near the end of the
measured window each remaining session holds one backlogged class, so the
next decision can find only the session just chosen and draws nothing. A few
excess picks also pass a turn (a node whose deficit is still 0 from the
sweep, or whose quantum the picks in flight used up), and each such pass
costs a decision slot. These losses remain. The weights run's class draw
passes close to its lower bound (0.380), because a session picked in
consecutive slots cannot draw the class that the slot before it drew.

The synthesis reading of the RTL gave the same logs as the RTL on the
workload, weights, single_packet, latency, one_bank and park_heavy runs. The
other six runs were not repeated on that reading, and the four-state
simulator was not run on these changes.

The later changes above (the held session, the sure-empty rule, the search
of N+4, the starting deficits, the turn rule and the lottery) give these
results on the same testbench and settings:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - workload
     - fail: 2.008 cycles per command in the worst slice, 2.000 in three
     - pass: 2.000 in all six slices
   * - weights
     - pass: subscriber shares 0.495, 0.170, 0.165 and 0.170, session 2
       0.750 of its subscriber, class 2 drawn 0.396 of 134 draws
     - pass: 0.495, 0.165, 0.170 and 0.170, session 2 0.742, class 2 drawn
       0.418 of 134 draws
   * - single_packet
     - pass: one class 30.0 cycles per command, ten classes 2.974
     - pass: 29.0 and 2.974
   * - park_heavy
     - fail: 7.018 cycles per command
     - fail: 7.143, still limited by the wheel
   * - burst, dual_rate, latency, one_bank, core_reset, cfg_reset,
       backpressure, cfg_traffic
     - pass
     - pass with the same figures (burst 2.000, latency 12 cycles, one_bank
       2.000)

In the four-state simulator the workload run gives 2.000 for the seeds 1 to
12 except 4 and 8 (2.004), where the RTL before the change gave 2.008 to
2.020 for each of the seeds 1 to 8. In those two a slice runs out of backlogged classes near the end
of the window (15 classes with packets left against the record loop of
about 30 cycles), so no session can be searched, or a record at the
intake's head keeps a session in that the decisions ahead then empty. The
twelve runs gave the same logs on the synthesis reading of the RTL as on
the RTL in that simulator. A random excess test outside the repository (24
seeds of mixed weights, profiles and lengths, and 12 with one-packet
buckets) drained every seed the old RTL drained. No check of the reference
model failed there but the testbench's backlog age bound, which the old RTL
missed as often, and the old RTL also charged closed groups a fourth time.

The reset check (no unknown control output from the first cycle after reset,
through the sweep), the latency case and the one-bank case also ran in the
four-state simulator. The ``refresh`` run keeps nodes parked and idle
across the first two refresh slots. Not yet run: a node idle across the
timestamp wrap itself (more than 134 million cycles) and any gate-level or
placed timing run. A trial synthesis at the slow corner with the typical-only memory views (an estimate, units kept
apart) gave 64,083 cells, 11,362 of them registers, at ``SUBSCRIBERS`` = 128
and 105,312 cells, 18,266 of them registers, at 512, and missed the 870 ps
clock by 55 and 61 ps on its estimate of the layout. The latest paths of the
units in this section run from the walked tick through the park placement
into the park queue's head and the link memory address, through the refill
multiply of cycle 5, and through the group update. With the deficit round
robin and search changes the same estimate at 128 gives 64,618 cells, 11,391
of them registers (the eligibility unit 892 cells more), and misses the clock
by 62 ps, with its latest path still in the wheel.

The wheel of this section (slot swaps, a link word per bucket, two walkers
and two wakes a cycle), the 32-entry intake buffer and the decision's
disable rule give these results on the block's testbench under the sign-off
command (seed 1, simulator built from Verilator):

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - park_heavy
     - fail: 7.018 cycles per decision
     - fail: 2.198, no park refused
   * - burst
     - pass: 2.000 (2.207 before the wake)
     - pass: 2.000 (2.087 before the wake)
   * - workload
     - fail: 2.008
     - fail: 2.008
   * - one_bank, latency, single_packet
     - pass: 2.000, 12 cycles, 30.0, 2.974 and 2.000
     - pass: the same figures
   * - dual_rate, weights, core_reset, cfg_reset, backpressure, cfg_traffic
     - pass
     - pass

On the four-state simulator, seeds 1 to 6, park_heavy gives 2.326 to 2.446
and burst 2.000 in every seed. Three causes keep park_heavy above 2.0, found
on that simulator with seed 1 by replacing one unit at a time with a model
outside the repository:

.. list-table::
   :header-rows: 1

   * - Configuration
     - park_heavy
   * - this wheel
     - 2.439
   * - this wheel, intake misses taking one access (the model writes the
       other classes' lengths as 0, which holds in this run only)
     - 2.273
   * - a wheel that wakes every bucket at its tick, two wakes a cycle
     - 2.192
   * - the same wheel with one wake a cycle
     - 2.963
   * - the same wheel, one-access misses
     - 2.094

The wheel's share is the lateness of its wakes (17 to 20 cycles on average):
the model wheel woken one, two and three ticks late gives 2.292, 2.462 and
2.667. The intake's share comes from the 64 sessions of the run, more than
its buffer holds, so every record misses and takes two accesses. What
remains with both replaced is in the decisions. With the model wheel about
6% of them draw no class, because the search picked the session just chosen,
and 2% find a deficit at 0 in the excess pass (11 to 15% and about 4% with
this wheel).

The slice then synthesizes to 68,810 cells, 13,527 of them registers, area
23,842.7 um2 (58,480, 11,720 and 22,351.4 before), and places at 75% with a
worst slack of +29.72 ps (+53.08 before) and -8.49 ps on the global-route
estimate (-11.72 before). The latest paths at placement are the wake-time
multiply and the refill, not the walkers.

The intake's read ahead, the committed bucket moved off the peak bucket's
slot macro and the served turn give these results on the block's testbench
under the sign-off command (seed 1, simulator built from Verilator). Before
is the RTL with the wheel and search changes above.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - park_heavy
     - fail: 2.198 cycles per decision
     - pass: 2.000, no park refused
   * - burst
     - pass: 2.000 (2.043 before the wake)
     - pass: 2.000 (2.000 before the wake)
   * - single_packet
     - pass: one class 29.0, ten classes 2.974, 2.000
     - pass: 28.75, 2.963 and 2.000
   * - weights
     - pass: subscriber shares 0.495, 0.165, 0.170 and 0.170, session 2
       0.742, class 2 drawn 0.418 of 134 draws
     - pass: 0.495, 0.168, 0.168 and 0.170, session 2 0.731, class 2 drawn
       0.407 of 135 draws
   * - workload, one_bank, latency
     - pass: 2.000, 2.000 and 12 cycles
     - pass: the same figures
   * - dual_rate, core_reset, cfg_reset, backpressure, cfg_traffic
     - pass
     - pass

A monitor outside the repository counted the losses in slice 0 over the
800 cycles of the park-heavy window (seed 1), for each change added in turn:

.. list-table::
   :header-rows: 1

   * - RTL
     - Decisions
     - Requests that found nothing
     - Excess picks short of deficit
     - Requests held off by the park queue
   * - before
     - 364
     - 27
     - 9
     - 0
   * - read ahead
     - 393
     - 0
     - 3
     - 2 (and 2 requests not made)
   * - and the moved committed bucket
     - 397
     - 0
     - 3
     - 0
   * - and the served turn
     - 400
     - 0
     - 0
     - 0

Records were the first limit. Each record missed the buffer and the record
queue was full in most cycles, so backlog bits came back late and 27
requests found no session to serve. With the read ahead the queue emptied
and 317 of 489 records hit. The park queue then became the limit, because
it takes one node park a cycle against about one park a cycle from the
decisions. The head waited a second cycle for a bucket whose slot macro its
other bucket used on 117 of 800 cycles, and the queue passed the room that
``req_ready`` keeps. With the move the head waits a second cycle on 28
cycles (20 for the slot walk and reparks, 8 where the move is skipped at the
end of a 16-tick range), and the queue holds at most three parks. The last
losses were sessions served out of turn that reached their own turn below
0 and passed it.

In the weights run the window's session and class figures moved by about
0.01 either way. Over 2,000 commands of the weights traffic (a copy of the
run outside the repository with five times the packets) the shares are
0.499, 0.167, 0.167 and 0.167, session 2 takes 0.751 of its subscriber's
bytes and class 2 is drawn 0.430 of 668 draws, where the RTL before gave
0.500, 0.166, 0.166 and 0.168, 0.747 and 0.411 of 665.

On seeds 1 to 24 of the testbench every run but workload passes with the
new RTL, park_heavy at 2.000 in every seed (2.139 to 2.254 before) and burst
at 2.000 (its measure before the wake 2.000, where it was 2.021 or 2.043).
The workload run gives 2.004 in 9 of the seeds 1 to 40 and the RTL before
in 7. In each such seed one slice loses one slot near the end of the window
because no session is backlogged, as described for the search changes
above, and the seeds that fail differ between the two.

The slice synthesizes to 70,627 cells, 13,565 of them registers, area
24,048.3 um2 (69,877, 13,565 and 24,008.3 before), and places at 76% with a
worst slack of +9.14 ps (+49.15 before) and -27.06 ps on the global-route
estimate (-8.65 before). The latest paths are those of the first search
stage (``block_first``, ``block_after_first``) and the wheel's slot
addresses from the walked tick, whose logic did not change. The nearest
changed endpoints, the head register's slots, have +19.77 ps at placement.
Two earlier builds of nearly the same RTL (the move written on the whole
low byte of the wake tick) gave 70,492 and 70,213 cells, +21.42 and
+23.06 ps at placement and +1.42 and +4.72 ps on the estimate, so most of
the loss is the spread between synthesis runs. The search and slot-address
paths still need margin before routing.
