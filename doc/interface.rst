Hearst-HQS interface
====================

Hearst-HQS is the egress hierarchical QoS scheduler of one packet pipe. It
holds six identical port slices and a shared top, and issues dequeue commands
to the queue manager for six 400GbE ports. This document gives what you see at
the ports and registers of the block and of one slice, in enough detail to
verify the block from it. The field widths and units are derived in the
specification, section *Field widths*.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.15 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``cfg_phase``
     - in
     - 1
     - ``clk``
     - high in every other cycle, enables the configuration clock
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 28
     - ``clk``
     - scan chain inputs, bits [4s+3:4s] for slice *s*, [27:24] for the top
   * - ``scan_out``
     - out
     - 28
     - ``clk``
     - scan chain outputs, numbered as ``scan_in``
   * - ``qm_event_valid``
     - in
     - 2
     - ``clk``
     - backlog event word valid, one bit per word
   * - ``qm_event_ready``
     - out
     - 2
     - ``clk``
     - backlog event word taken
   * - ``qm_event_data``
     - in
     - 128
     - ``clk``
     - word *i* in bits [64i+63:64i], two records a word, record 0 in bits
       [31:0] of the word
   * - ``qm_resync``
     - out
     - 1
     - ``clk``
     - resynchronization with the queue manager under way
   * - ``qm_cmd_valid``
     - out
     - 3
     - ``clk``
     - dequeue command valid, one bit per lane
   * - ``qm_cmd_ready``
     - in
     - 3
     - ``clk``
     - dequeue command taken
   * - ``qm_cmd_data``
     - out
     - 144
     - ``clk``
     - lane *k* in bits [48k+47:48k]
   * - ``mac_credit_valid``
     - in
     - 6
     - ``clk``
     - credit return valid, one bit per port
   * - ``mac_credit_data``
     - in
     - 96
     - ``clk``
     - port *p* in bits [16p+15:16p], bytes of buffer returned
   * - ``mac_credit_resync``
     - out
     - 6
     - ``clk``
     - resynchronization with the MAC of port *p* under way
   * - ``axi_reset_n``
     - in
     - 1
     - ``clk_cfg``
     - configuration reset, active low, synchronous
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[19:0]``,
       ``axi_awprot[2:0]``
     -
     -
     - ``clk_cfg``
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
       ``axi_wstrb[3:0]``
     -
     -
     - ``clk_cfg``
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     -
     -
     - ``clk_cfg``
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[19:0]``,
       ``axi_arprot[2:0]``
     -
     -
     - ``clk_cfg``
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``,
       ``axi_rresp[1:0]``
     -
     -
     - ``clk_cfg``
     - AXI4-Lite read data

The valid/ready interfaces follow the AXI rule. A transfer happens in a
cycle in which both are high, and a valid, once high, stays high with its data
unchanged until the transfer. ``qm_event_ready[1]`` is high only while
``qm_event_ready[0]`` is high.

Clocks
------

All logic runs on the core clock ``clk`` (870 ps). The configuration clock
``clk_cfg`` is ``clk`` gated by a register that samples ``cfg_phase``.
``clk_cfg`` has a rising edge at a rising edge of ``clk`` when ``cfg_phase``
was high at the previous rising edge of ``clk``. The chip's clock divider
drives ``cfg_phase`` high in every other core cycle, so ``clk_cfg`` runs at
half the core rate (1.74 ns) in phase with the AXI master's clock. No reset
touches this path, so ``clk_cfg`` runs through either reset.

Each slice and the top's port level hold a decision phase register, which
``rst_n`` sets to 0 and which toggles in every cycle. The port level issues a
request to a slice only in phase 0, so a slice takes at most one request
every two cycles.

Backlog records
---------------

.. list-table:: Backlog record, 32 bits
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [31:30]
     - kind
     - 0 backlog, 1 resynchronization start marker, 2 resynchronization end
       marker, 3 empty slot (ignored)
   * - [29:27]
     - port
     - 0 to 5, records for ports 6 and 7 are ignored
   * - [26:16]
     - session
     - session within the port, 0 to 2 x ``SUBSCRIBERS`` - 1, records for
       higher sessions are ignored
   * - [15:14]
     - class
     - 0 to 3
   * - [13:0]
     - length
     - head-of-line packet length in bytes, 1 to 16,383

Session *t* belongs to subscriber *t* / 2. Subscriber *s* belongs to access
group *s* / ceil(``SUBSCRIBERS`` / 16), which is *s* / (``SUBSCRIBERS`` / 16)
wherever ``SUBSCRIBERS`` is a multiple of 16. ``SUBSCRIBERS`` is 128 in all
slices of the block, so a port has 256 sessions and a group 8 subscribers.

The queue manager sends a backlog record when a class queue becomes
backlogged, and after each dequeue command for a class only while that queue
is still backlogged. A backlog record writes the class's head length and then
sets its backlog bit. A command clears the class's backlog bit. A class
therefore has at most one command in flight, and a port needs about 15
backlogged classes in at least three sessions to be offered one decision
every two cycles (specification, section *Decisions*). A backlog record for
a class whose bit is already set is a protocol error, and the record
overwrites the length.

Records of one word are taken in order, record 0 first, and the two words of
one cycle are taken word 0 first. Records for one session are applied in the
order taken, so two records for one session in one word both take effect.

Dequeue commands
----------------

.. list-table:: Dequeue command, 48 bits
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [47:45]
     - port
     - 0 to 5
   * - [44:34]
     - session
     - session within the port
   * - [33:32]
     - class
     - 0 to 3
   * - [31:18]
     - length
     - the head length that was charged, in bytes
   * - [17]
     - pass
     - 0 committed, 1 excess
   * - [16:7]
     - subscriber
     - session / 2
   * - [6:3]
     - group
     - access group of the subscriber
   * - [2:0]
     -
     - 0

Lane *k* carries the commands of ports 2k and 2k+1. Commands of one port
leave in the order of its decisions, and the order between the two ports of a
lane is free.

Credit returns
--------------

Each port holds a credit count in bytes, the free space of its MAC's buffer.
A credit word adds its value, and a command for the port subtracts its
length. A credit word has no ready and is always taken. It is lost during a
core reset and dropped at the start of a MAC resynchronization (below). A
credit word sampled at the pins at edge C is counted at edge C + 2, and the
port's request register can rise at edge C + 3 at the earliest. A command is
charged when it enters the command merge, one cycle before it can reach the
boundary.

The port level requests a decision only while the count is above zero and no
command of the port waits in the top's command bus stage. The slice holds at
most six decisions and queued commands (see ``req_ready`` in *Slice
ports*), so at most seven commands of a port are decided or requested and
not yet charged, whatever the pattern of ``qm_cmd_ready``. The count can
therefore go below zero by at most seven commands of 16,383 bytes, to
1 - 7 x 16,383 = -114,680.

Scheduling rules
----------------

A session is *backlogged* when any of its four backlog bits is set. A bucket
is *open* when its token count is zero or more after refill. A node is
*enabled* when its enable bit (group register, subscriber and session bits of
the child word) is set.

Passes
   A slice answers a request with the committed pass if any session is
   committed-eligible, else with the excess pass, else with no command.

   In the committed pass the session must be backlogged, the session, its
   subscriber and its group must be enabled, and the session's
   committed and peak buckets open, and its subscriber's and group's
   committed and peak buckets open. A committed decision charges the head
   length to all six buckets.

   In the excess pass the session must be backlogged, the session, its
   subscriber and its group enabled, the session's peak bucket open and its subscriber's and group's peak buckets open, and
   the session, the subscriber and the group must each have an excess weight
   above 0. An excess decision charges only the three peak buckets.

Choice
   The committed pass picks sessions by round robin over the session indexes.
   The excess pass picks a group, then a subscriber of that group, then one
   of its two sessions, each by deficit round robin with a quantum of 256
   bytes times the node's weight. Every excess command charges its length to
   the deficits of its group, subscriber and session, and the overshoot
   carries into the next turn. Every deficit starts at 256 bytes after a
   core reset, so the first pick of each node is served.

   Groups take turns among those whose deficit is above zero, and a group's
   turn ends when a charge leaves its deficit at zero or below. When no group
   with an excess-eligible session has a deficit above zero, every enabled
   group of weight above 0 gains its quantum at once, and the request is
   served from a group with an excess-eligible session that is less than
   4,096 bytes in debt. Where none is, the request is answered without a
   command. A group still in credit is raised to its quantum and no
   further. A group whose classes all have commands in flight at that moment
   gains its quantum as well, so its share follows its weight at full rate.

   A subscriber's or session's turn ends when a charge leaves its deficit at
   zero or below, and the quantum is then added. A subscriber or session
   whose deficit is at or below zero when its turn comes is served if the
   quantum would bring its deficit above zero, and its turn then ends with
   the quantum added, as a pass would end it. Otherwise the node passes the
   turn, and the request that found it is answered without a command. A
   subscriber or session that a pick reaches out of its turn (a pick made
   before the charges in flight ended that turn) is served by the same rule
   and pays from its own deficit, so a deficit below zero at the start of a
   turn comes from such picks. A subscriber or session whose classes all
   have commands in flight is passed over, and its turn goes to the node
   served instead, so at full rate with small packets subscriber and
   session shares can fall short of their weights.

   In either pass the class is drawn among the backlogged classes with
   probability proportional to their class weights, within 1/256. Classes of
   weight 0 are drawn, with equal probability, only when no backlogged class
   of the session has a weight above 0.

Refill and parking
   A bucket gains its rate in each tick of 16 cycles and is capped at its
   burst. The refill is computed when a decision reads the node. Every
   decision, declined ones and refresh slots included, refills both buckets
   of its session and of that session's subscriber up to the decision's tick
   and moves each node's timestamp to that tick. A decision that comes
   within two decision slots after another one on the same node takes the
   node's tokens and timestamp from that decision as they are, and refills
   nothing. A refill from timestamp *t0* to tick *t1* adds

      floor(rate x *t1* / 4096) - floor(rate x *t0* / 4096)

   bytes to the peak bucket, and the same with 256 in place of 4096, in
   1/16 byte, to the committed bucket, which keeps that fraction. Here *t0*
   and *t1* count ticks without the wrap, and a timestamp holds the low 24
   bits of its count. The rounding of one refill is made up by the next, so
   from a ``NODE`` write to any later refill a bucket gains its rate times
   the ticks between the two timestamps to within one byte, unless the
   burst caps it.

   A bucket that a charge leaves below zero closes, and its node parks in
   the timing wheel until the refill
   brings it back to zero or more. A bucket reopens at most 1/8 of its wait
   plus one tick late while the wheel's walk keeps up with the ticks. It
   never reopens early or later than that, unless its wait reaches the
   limit below or a ``NODE`` or ``CHILD`` write has opened it while it was
   parked (see *Where requests meet*). The walk takes two cycles for each entry of a slot, so
   when many buckets come due in one tick each also waits for the entries
   ahead of it in its slot, up to 1,536 entries in a slice. A wait is held
   below 2^23 ticks. A bucket that reopens still in debt is closed again by
   the next decision on it, which is declined and issues no command.

   A rate of 0 means that the bucket is never refilled. A bucket of rate 0
   that goes below zero stays closed until a ``NODE`` write presets it to
   zero or more.

   Every 65,536 cycles a slice takes one decision slot without a command to
   refill and restamp one session and its subscriber, so ``req_ready`` falls
   for that slot.

Decisions in flight
   Decisions in flight do not yet see each other's charges in their search,
   so a node can be charged by up to three more decisions after its bucket
   closes. Over any interval a node sends at most its rate times the interval
   plus its burst plus four packets.

Port level
   A port requests a decision only in phase 0, and only while the port is
   enabled, its credit count is above zero, its port shaper is open, neither
   resynchronization of that port is under way, the slice is ready and no
   command of the port waits in the top's command bus stage. The
   port shaper refills ``PORT_RATE`` every 16 cycles on a tick of its own,
   which is not aligned with the slices' ticks. A ``PORT_BURST`` of at
   least ``PORT_RATE`` / 131,072 (two ticks' refill) keeps the full rate. A
   smaller one can drop refills at the cap while the charges of the
   requests in flight are on their way, and so lose rate.

Configuration registers
-----------------------

The AXI4-Lite slave decodes byte addresses of 20 bits into 32-bit words. It
ignores address bits [1:0], ``axi_awprot``, ``axi_arprot`` and ``axi_wstrb``,
so each write is a full word. It serves one access at a time, and a read and
a write that wait together are served in turn. Bits [19:17] select the
region: 0 the top, 1 to 6 slice 0 to 5, 7 unmapped.

.. list-table:: AXI responses
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - mapped register or table word
     - OKAY
   * - write to a read-only register (``ID``, ``STATUS``,
       ``PORT_CREDIT``, ``SLICE_STATUS``)
     - OKAY, the write is ignored
   * - unmapped word of region 0 or of a slice, or any word of region 7
     - SLVERR, a read returns 0
   * - access outstanding when a core reset starts
     - SLVERR, a read returns 0
   * - access presented during a core reset
     - waits with its ready low until the core is ready, then served

Top registers (region 0)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00000
     - ``ID``
     - RO
     - 0x48515301
     - block identifier
   * - 0x00004
     - ``PORT_ENABLE``
     - RW
     - 0
     - bit *p* lets port *p* issue requests
   * - 0x00008
     - ``STATUS``
     - RO
     -
     - [0] ``qm_resync``, [6:1] ``mac_credit_resync``, [12:7] slice sweep
       under way, [13] core reset under way
   * - 0x00040 + 16p
     - ``PORT_RATE``
     - RW
     - 0
     - port *p* shaper rate, 22 bits, rate units
   * - 0x00044 + 16p
     - ``PORT_BURST``
     - RW
     - 0
     - port *p* shaper burst, 10 bits, 64-byte units
   * - 0x00048 + 16p
     - ``PORT_CREDIT``
     - RO
     -
     - port *p* credit count in bytes, 24 bits signed, read sign-extended

The port registers exist for *p* from 0 to 5, so region 0 ends at byte
address 0x0009B, and the word 0x0004C + 16p of each port is unmapped. A port
rate of 0 turns the port shaper off, so the port is not limited. The top
registers keep their value through ``rst_n`` and are cleared by
``axi_reset_n``. ``STATUS`` and ``PORT_CREDIT`` return values one or two core
cycles old. A slice counts as sweeping in ``STATUS`` from the core reset
until it is first ready for a request. ``STATUS``\ [13] reads 0
unless the core reset starts while the read is served, because an access
presented during a core reset waits until the core is ready.

Slice registers and tables (regions 1 to 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice's word address is bits [16:2] of the byte address within its region.
The table gives the words of a slice built with ``SUBSCRIBERS`` = 128, as in
every slice of the block.

.. list-table::
   :header-rows: 1
   :widths: 20 18 8 54

   * - Word address
     - Name
     - Access
     - Meaning
   * - 0x0000
     - ``SLICE_STATUS``
     - RO
     - [0] sweep under way, [1] a park found the wheel's park queue full
       since the core reset
   * - 0x0040 + 4g
     - ``GROUP_CRATE``
     - RW
     - group *g* (0 to 15) committed rate, 22 bits
   * - 0x0041 + 4g
     - ``GROUP_PRATE``
     - RW
     - group *g* peak rate, 22 bits
   * - 0x0042 + 4g
     - ``GROUP_BURST``
     - RW
     - [9:0] committed burst, [19:10] peak burst, 64-byte units
   * - 0x0043 + 4g
     - ``GROUP_WEIGHT``
     - RW
     - [3:0] excess weight (0 is not served in the excess pass), [4] enable
   * - 0x1000 to 0x11FF
     - ``PROFILE[p]``
     - RW
     - rate profile *p* (0 to 255) at 0x1000 + 2p, low half, and + 1, high
       half
   * - 0x2000 to 0x20FF
     - ``CHILD[s]``
     - RW
     - child-list word of subscriber *s* (0 to 127) at 0x2000 + 2s and + 1
   * - 0x4000 to 0x42FF
     - ``NODE[n]``
     - RW
     - node-state low word of node *n* (0 to 383) at 0x4000 + 2n and + 1.
       Subscribers are nodes 0 to 127 and session *t* is node 128 + *t*.

Register bits above a field read 0 and are ignored on write.

In general ``CHILD`` has ``SUBSCRIBERS`` entries of two words and ``NODE``
three times as many. Every word address of a slice that the table does not name answers
SLVERR, and a read of it returns 0.

Group registers, profiles and child lists have no reset. They keep their
content through either reset and hold random values at power-up, so software
writes each group register, profile and child word that a backlogged
session will use before the queue manager reports it. A write to any of a
group's four registers restarts the group's two buckets at zero tokens,
which is open. The slice's periodic refresh also refills nodes that software
has not configured, and their tokens are then arbitrary, so write a node's
child word and profiles, or preset it through ``NODE``, before it is
used.

A 64-bit word is written as two word writes. A write of a low half (even
address) is held in the slice's one staging register and answers at once.
The write of a high half (odd address) writes the memory word with the
staging register as its low half, so the pair must not be split by a
low-half write to another word of the slice. A read of either half reads
the memory.

Each table read and each high-half write takes one decision slot of the
slice, so it lands in order with the decisions around it and costs the port
one decision slot. The
slice answers a register access in the cycle after it takes it, without a
slot.

.. list-table:: Rate profile word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [21:0]
     - committed rate, rate units
   * - [43:22]
     - peak rate, rate units
   * - [53:44]
     - committed burst, 64-byte units
   * - [63:54]
     - peak burst, 64-byte units

The rate unit is 1/4096 byte per tick of 16 core cycles, about 140.4 kb/s,
and the largest rate is about 588.8 Gb/s.

.. list-table:: Child-list word of subscriber *s* (sessions A = 2s, B = 2s+1)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [7:0]
     - subscriber profile index
   * - [15:8]
     - session A profile index
   * - [23:16]
     - session B profile index
   * - [24]
     - session A enable
   * - [25]
     - session B enable
   * - [29:26]
     - subscriber excess weight
   * - [33:30]
     - session A excess weight
   * - [37:34]
     - session B excess weight
   * - [49:38]
     - session A class weights, 3 bits a class, class 0 in [40:38]
   * - [61:50]
     - session B class weights
   * - [62]
     - subscriber enable
   * - [63]
     - 0

.. list-table:: Node-state low word, as read and written through ``NODE[n]``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [17:0]
     - committed tokens, signed, bytes
   * - [35:18]
     - peak tokens, signed, bytes
   * - [59:36]
     - refill timestamp, ticks
   * - [63:60]
     - read as 0, ignored on write

A write to ``NODE[n]`` presets the two token counts and sets the timestamp to
the current tick. The timestamp and bits [63:60] of the written data are
ignored. The slice keeps the committed bucket's fraction of a byte in bits
[63:60], and a write clears it. A preset above the burst is kept until the
node's next refill, which cuts it to the burst. A bucket that the preset
leaves at zero or more opens at once. One that it leaves below zero closes and is parked for
one tick, and the next decision on the node then finds it short, is
declined and parks it for its debt. A read returns the word as the
decisions before it left it, without a refill.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A decision and a backlog record on one session
     - The record's length is written before its backlog bit is set, so a
       decision never sees the bit without the length. A record for a class
       that a decision has just cleared sets the bit again after the command
       has left the slice's decision stage.
   * - Two records for one session
     - Both take effect, in the order taken.
   * - A configuration access and a decision on one node
     - The access takes a decision slot and is ordered with the decisions.
       A ``NODE`` write replaces what the decisions before it wrote, and the
       decisions after it see the preset.
   * - A ``NODE`` write to a parked bucket
     - The preset decides whether the bucket is open at once. The bucket's
       wheel entry stays in its list and opens the bucket when it comes due.
       A bucket still in debt then is closed again by the next decision on
       it, which is declined. A bucket that closes again before that entry
       comes due takes a second wheel entry and reopens by its new wake
       tick, within the bound of *Refill and parking*, however many buckets
       of the slice do so. A bucket that a ``CHILD`` write opens while
       parked is treated the same way.
   * - A second ``NODE`` write to a bucket that closed again after a first
       one, while both of its wheel entries are listed
     - A slice holds the newest wake ticks of eight such buckets at a
       time, and each of them reopens by its tick. A further such bucket
       waits for the earlier of its listed entries. When that entry comes
       due with the bucket still in debt, the next decision on it is
       declined and parks it again by its newest wake tick, however many
       buckets of the slice do so. Such a further bucket whose newest wake
       tick lies before the ticks of both of its listed entries reopens late,
       when the earlier entry comes due.
   * - A ``CHILD`` write that disables a session or subscriber with backlog
     - The node's buckets close without a wheel entry and it issues no
       command until a ``CHILD`` write enables it again, which opens them.
   * - A ``CHILD`` or ``PROFILE`` write during traffic
     - Decisions after the write's slot use the new word. A parked bucket
       keeps the wake tick of the old rate, and a ``NODE`` preset opens it
       at once.
   * - A high-half write after low-half writes to other words of the slice
     - The memory word takes the last low half that the slice took,
       whichever word it was written for.
   * - A configuration slot and a refresh slot waiting together
     - When both can start in the same phase 0, the configuration slot
       goes first and the refresh takes a later phase 0.
   * - A ``GROUP_*`` write during traffic
     - The group's two buckets restart at zero tokens (open), and the new
       rate and burst apply from the next refill.
   * - ``PORT_ENABLE`` cleared with decisions in flight
     - The port makes no new request. Commands already requested still
       leave.
   * - A park and a walk on one slot
     - A bucket is always parked into a slot later than the one being
       walked, so a walk does not meet a park on its slot.
   * - Two ports' records in one cycle
     - Each slice takes one record a cycle while the records meet the
       intake's buffer, and one every two cycles when they miss it. The
       order between slices is free.
   * - A command and a credit word on one port in one cycle
     - Both are counted in that cycle.

Resets
------

Both resets are active low and synchronous. ``rst_n`` is sampled on ``clk``
and ``axi_reset_n`` on ``clk_cfg``. Either may be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - backlog bits, eligibility, the wheel, node-state tokens, timestamps
       and excess deficits (by the sweep, tokens 0, deficits 256 bytes),
       group tokens (0) and group deficits (256 bytes),
       round-robin state, port credit counts and port shapers (which restart
       at zero tokens, open), the queues of
       the event router and the command merge, requests and commands in
       flight
     - rate profiles, child lists, group registers, the top registers, the
       AXI slave's state
   * - ``axi_reset_n`` alone
     - the AXI slave, the configuration decode and the top registers
       (``PORT_ENABLE``, ``PORT_RATE``, ``PORT_BURST``)
     - everything else, including the profiles, child lists and group
       registers

``rst_n`` passes a pipeline of three registers before it reaches the slices
and the top's logic, so the ports follow it three cycles late. From the
third edge after the edge that first samples ``rst_n`` low, ``qm_event_ready``,
``qm_cmd_valid``, ``mac_credit_resync`` and the requests are low and
``qm_resync`` is high. A ``qm_resync`` that is already high at that edge is
low for one cycle first (see *Resynchronization*). While the core is in
reset, and until the pipeline has released it, the AXI slave completes each
outstanding access with SLVERR and takes no new one.

After the release each slice clears its memories in a sweep of 256 cycles
(node-state tokens and timestamps, excess deficits, link words, slot
words), and
``qm_event_ready`` stays low until all slices have finished. The
resynchronizations then start.

While ``axi_reset_n`` is low the AXI slave holds ``axi_awready``,
``axi_wready``, ``axi_arready`` and its valid outputs low. A slice access
that was passed to a slice before the reset still completes in the slice,
and its response is dropped because its tag predates the reset.

Resynchronization
-----------------

After a core reset the block has lost its backlog bits and credit
counts. It rebuilds them from the queue manager and the MACs.

Queue manager
   ``qm_resync`` is high from the core reset until the block takes an end
   marker. While it is high, the block discards backlog records until it has
   taken a start marker, then applies backlog records, and issues no request
   on any port until the end marker. The queue manager answers a rising
   ``qm_resync`` by sending a start marker, one backlog record for each
   backlogged class of the block, and an end marker. A marker's other fields
   are ignored, and markers outside a resynchronization are ignored. A core
   reset that finds ``qm_resync`` high drops it for one cycle and raises it
   again, and the block discards what it had taken of the stream. The queue
   manager must answer that rise with a new stream from its start marker.

MAC
   ``mac_credit_resync[p]`` is low during a core reset, rises in the first
   cycle after the port level leaves reset, and stays high until port *p* has
   taken two credit words of value 0. While it is high the count starts at 0,
   credit words are dropped until the first word of value 0, the words after
   it add their value, and the second word of value 0 ends the
   resynchronization. The port issues no request until then. The MAC answers
   a rising ``mac_credit_resync`` by stopping its ordinary returns, sending
   one word of value 0, waiting until its buffer has drained, returning its
   whole buffer size in one or more words, and sending a second word of
   value 0. Returns that were already on the way when ``mac_credit_resync``
   rose are dropped with the others before the first word of value 0, and
   credit words that arrive during a core reset are lost. Neither matters,
   because the MAC then returns its whole buffer. A word of value 0 outside a
   resynchronization is ignored. The MAC must never send an ordinary return
   of value 0, because the port takes a word of 0 during a
   resynchronization as a marker.

Slice ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, the slice's copy of the pipelined core reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan, connected after synthesis
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - in, out, in
     - 1, 1, 32
     - one backlog record a cycle (kind 0 only, port field ignored)
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - a decision request, phase 0 only
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - out, in, out
     - 1, 1, 48
     - dequeue commands (port field 0, filled by the top)
   * - ``cfg_req_valid``, ``cfg_req_ready``
     - in, out
     - 1, 1
     - configuration request
   * - ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_wdata``,
       ``cfg_req_tag``
     - in
     - 1, 15, 32, 4
     - write or read, slice word address, data, tag
   * - ``cfg_rsp_valid``, ``cfg_rsp_data``, ``cfg_rsp_error``,
       ``cfg_rsp_tag``
     - out
     - 1, 32, 1, 4
     - response, always taken

``req_valid`` is a one-cycle pulse in phase 0, not a held valid, and the
valid/ready rule of the block's ports does not apply to it. A request that
meets ``req_ready`` low is dropped. It costs nothing and is not repeated,
and the port level asks again in a later phase 0. ``req_ready`` is high only
while all of these hold:

- the slice is out of reset and its sweep has ended
- the command queue (6 entries) has room for every decision in flight plus
  one, so ``cmd_ready`` low never stalls the decision pipeline
- the wheel holds no more than five parks waiting, so the parks of the
  decisions in flight find room
- in phase 0, no configuration table access and no refresh waits for its
  decision slot

The slice raises ``cmd_valid`` at most nine cycles after the edge that takes
the request, and seven cycles as built. ``cfg_req_ready`` is low from a
table access until its response, so the slice takes one configuration
access at a time.
