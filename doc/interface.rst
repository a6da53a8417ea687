Hearst-HQS interface
====================

Hearst-HQS is the egress hierarchical QoS scheduler of one packet pipe. It
holds six identical port slices and a shared top, and issues dequeue commands
to the queue manager for six 400GbE ports. This document gives what you see at
the ports and registers of the block and of one slice, in enough detail to
verify the block from it. Field widths and units are derived in the
specification (``doc/specification.rst``).

Clocks and resets
-----------------

All logic runs on the core clock ``clk`` (870 ps). The configuration clock is
``clk`` gated by a register that samples ``cfg_phase``: ``clk_cfg`` has a
rising edge at a rising edge of ``clk`` exactly when ``cfg_phase`` was high at
the previous rising edge of ``clk``. The chip's clock divider drives
``cfg_phase`` high in every other core cycle, so ``clk_cfg`` runs at half the
core rate (1.74 ns) in phase with the AXI master's clock. No reset touches
this path, so ``clk_cfg`` runs through either reset.

Both resets are active low and synchronous. ``rst_n`` is sampled on ``clk``
and ``axi_reset_n`` on ``clk_cfg``.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - backlog bits, eligibility, wheel, node-state dynamic fields (by the
       clearing sweep), port credit and port shaper state, queues of the
       event router and command merge, requests and commands in flight
     - rate profiles, child lists, group registers, the top registers, the
       AXI slave's state
   * - ``axi_reset_n`` alone
     - the AXI slave, the configuration decode and its outstanding requests,
       the top registers (``PORT_ENABLE``, ``PORT_RATE``, ``PORT_BURST``)
     - everything else, including the profiles, child lists and group
       registers

From four cycles after ``rst_n`` is first sampled low until its pipelined copy
has released the far slice, ``qm_event_ready`` and ``qm_cmd_valid`` are low, no request is issued, and the AXI slave completes each outstanding access with SLVERR and
accepts no new one. After ``rst_n`` rises, each slice clears its memories in a
sweep of 256 cycles (node-state dynamic fields, link words, slot words), and
``qm_event_ready`` stays low until every slice has finished. Then the
queue-manager resynchronization starts (below).

While ``axi_reset_n`` is low the AXI slave holds ``axi_awready``,
``axi_wready`` and ``axi_arready`` low and its valid outputs low. A slice
response whose tag predates the configuration reset is dropped.

Decision phase
--------------

Each slice and the top's port level hold a phase register that ``rst_n``
starts at 0 and that toggles every cycle. Phase 0 is the even phase. The port
level issues a request to a slice only in the even phase, so a slice accepts
at most one request every two cycles.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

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
     - high in every other cycle; enables the configuration clock
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 28
     - ``clk``
     - scan chain inputs (4 per slice, 4 for the top)
   * - ``scan_out``
     - out
     - 28
     - ``clk``
     - scan chain outputs
   * - ``qm_event_valid``
     - in
     - 2
     - ``clk``
     - backlog event word valid, one bit per word
   * - ``qm_event_ready``
     - out
     - 2
     - ``clk``
     - backlog event word accepted
   * - ``qm_event_data``
     - in
     - 128
     - ``clk``
     - word *i* in bits [64i+63:64i]; each word holds two records, record 0 in
       bits [31:0]
   * - ``qm_resync``
     - out
     - 1
     - ``clk``
     - high from ``rst_n`` until the resynchronization end marker
   * - ``qm_cmd_valid``
     - out
     - 3
     - ``clk``
     - dequeue command valid, one bit per lane
   * - ``qm_cmd_ready``
     - in
     - 3
     - ``clk``
     - dequeue command accepted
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
     - port *p* in bits [16p+15:16p]: bytes of buffer returned
   * - ``mac_credit_resync``
     - out
     - 6
     - ``clk``
     - high from ``rst_n`` until the MAC's resynchronization end word
   * - ``axi_reset_n``
     - in
     - 1
     - ``clk_cfg``
     - configuration reset, active low, synchronous
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[19:0]``, ``axi_awprot[2:0]``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[19:0]``, ``axi_arprot[2:0]``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite read data

All valid/ready interfaces follow the AXI rule: a transfer happens in a cycle
in which both are high, and a valid, once high, stays high with its data
unchanged until the transfer.

Backlog record (32 bits)
------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:30]
     - kind
     - 0 backlog, 1 resynchronization start marker, 2 resynchronization end
       marker, 3 empty slot (ignored)
   * - [29:27]
     - port
     - 0 to 5; 6 and 7 are ignored
   * - [26:16]
     - session
     - session within the port, 0 to 2 x ``SUBSCRIBERS`` - 1; higher values
       are ignored
   * - [15:14]
     - class
     - 0 to 3
   * - [13:0]
     - length
     - head-of-line packet length in bytes, 1 to 16,383

Session *t* belongs to subscriber *t* / 2. Subscriber *s* belongs to access
group *s* / (``SUBSCRIBERS`` / 16).

The queue manager sends a backlog record when a class queue becomes
backlogged, and after each dequeue command for a class only while that queue
is still backlogged. A backlog record sets the class's backlog bit and its
head length. A command clears the class's backlog bit. A class therefore has
at most one command in flight, and a backlog record for a class whose bit is
already set is a protocol error (the record overwrites the length).

Records of one word are taken in order, record 0 first; two words of one
cycle are taken word 0 first. Records for one session are applied in the order
taken, so two records for one session in one word both take effect.

Resynchronization with the queue manager
----------------------------------------

``qm_resync`` rises four cycles after ``rst_n`` is first sampled low (the
reset is registered at its pin and pipelined) and stays high until the block
takes an end marker. While it is high, the block discards backlog records until it has
taken a start marker, then applies backlog records, and issues no request on
any port until the end marker. The queue manager answers a rising
``qm_resync`` by sending a start marker, one backlog record for each
backlogged class of the block, and an end marker. A marker's other fields are
ignored, and markers outside a resynchronization are ignored.

Dequeue command (48 bits)
-------------------------

.. list-table::
   :header-rows: 1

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

Lane *k* carries the commands of slices 2k and 2k+1. Commands of one slice
leave in the order of its decisions. The order between the two slices of a
lane is free.

Credit returns and MAC resynchronization
----------------------------------------

Each port holds a credit count in bytes, the free space of its MAC's buffer.
A command for the port subtracts its length, and each credit word adds its
value. The port level requests a decision only while the count is above zero,
so the count can go below zero by the commands in flight (at most seven of
16,383 bytes, so never below -114,680). A credit word has no ready and is
always taken, except during a core reset, when it is lost.

``mac_credit_resync[p]`` is low during a core reset and rises in the first
cycle after the port level leaves reset. It stays high until the port has
taken two credit words of value 0. While it is high the count starts at 0, credit words are dropped until the
first word of value 0, words after it add their value, and the second word of
value 0 ends the resynchronization. The port issues no request until then.
The MAC answers a rising ``mac_credit_resync`` by stopping its ordinary
returns, sending one word of value 0, waiting until its buffer has drained,
returning its whole buffer size in one or more words, and sending a second
word of value 0. A word of value 0 outside a resynchronization is
ignored.

Configuration registers
-----------------------

The AXI4-Lite slave decodes byte addresses of 20 bits, 32-bit words, and
ignores ``axi_awprot``, ``axi_arprot`` and ``axi_wstrb`` (every write is a
full word). An access to an address that holds no register completes with
SLVERR, and such a read returns 0. Bits [19:17] select the region: 0 the top,
1 to 6 slice 0 to 5. Region 7 is unmapped.

Top registers (region 0)

.. list-table::
   :header-rows: 1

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
     - [0] ``qm_resync``, [6:1] ``mac_credit_resync``, [12:7] slice sweep in
       progress, [13] core reset in progress
   * - 0x00040 + 16p
     - ``PORT_RATE``
     - RW
     - 0
     - port *p* shaper rate, 22 bits, rate units
   * - 0x00044 + 16p
     - ``PORT_BURST``
     - RW
     - 0
     - port *p* shaper burst, 10 bits, in 64-byte units
   * - 0x00048 + 16p
     - ``PORT_CREDIT``
     - RO
     - 
     - port *p* credit count, signed, bytes

A port rate of 0 turns the port shaper off (no limit). Top registers hold their
value through ``rst_n`` and are cleared by ``axi_reset_n``.

Slice registers and tables (regions 1 to 6)

A slice's word address is bits [16:2] of the byte address within its region.

.. list-table::
   :header-rows: 1

   * - Word address
     - Name
     - Access
     - Meaning
   * - 0x0000
     - ``SLICE_STATUS``
     - RO
     - [0] sweep in progress, [1] wheel park queue overflowed since reset
   * - 0x0040 + 4g
     - ``GROUP_CRATE``
     - RW
     - group *g* committed rate, 22 bits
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
     - [3:0] excess weight (0 never served in the excess pass), [4] enable
   * - 0x1000 + 2p, + 1
     - ``PROFILE[p]``
     - RW
     - rate profile *p* (0 to 255), low half then high half
   * - 0x2000 + 2s, + 1
     - ``CHILD[s]``
     - RW
     - child-list word of subscriber *s*
   * - 0x4000 + 2n, + 1
     - ``NODE[n]``
     - RW
     - node-state low word of node *n*: subscribers are nodes 0 to
       ``SUBSCRIBERS`` - 1, session *t* is node ``SUBSCRIBERS`` + *t*

Group registers, profiles and child lists have no reset: they keep their
content through either reset and hold random values at power-up, so software
writes every group register, profile and child word that a backlogged session
will use before the queue manager reports it.

A 64-bit word is written as two word writes: the low half (even address) is
held in the slice's staging register, and the write of the high half (odd
address) writes both halves at once. A read of either half reads the memory.
Every access to a profile, child word or node word takes one decision slot of
the slice, so it lands in order with the decisions around it.

Rate profile word

.. list-table::
   :header-rows: 1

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

The rate unit is 1/4096 byte per tick of 16 core cycles, about 140.4 kb/s;
the largest rate is about 589 Gb/s. A rate of 0 means that the bucket is never
refilled. A profile's burst must not exceed what its rate refills in half the
timestamp range (2^23 ticks, 117 ms); this is not checked.

Child-list word of subscriber *s* (sessions A = 2s and B = 2s+1)

.. list-table::
   :header-rows: 1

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

Node-state low word (as read and written through ``NODE[n]``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [17:0]
     - committed tokens, signed, bytes
   * - [35:18]
     - peak tokens, signed, bytes
   * - [59:36]
     - refill timestamp, ticks
   * - [63:60]
     - flags (read only)

A write to ``NODE[n]`` presets the two token counts and sets the timestamp to
the current tick; the flags and the timestamp field of the written data are
ignored. A node whose tokens the preset makes non-negative becomes eligible at
once, and one whose tokens it makes negative is parked.

Scheduling rules
----------------

A session is *backlogged* when any of its four backlog bits is set. A bucket
is *open* when its token count is zero or more after refill. A node is
*enabled* when its enable bit (group register, subscriber and session bits of
the child word) is set.

- Committed pass: the session must be backlogged and enabled, its committed
  and peak buckets open, and its subscriber's and group's committed and peak
  buckets open. A committed decision charges the head length to all six
  buckets.
- Excess pass: the session must be backlogged and enabled with its peak
  bucket open and its subscriber's and group's peak buckets open, and every
  level must have an excess weight above 0. An excess decision charges only
  the three peak buckets.
- A slice answers a request with the committed pass if any session is
  committed-eligible, else with the excess pass, else with no command.
- The committed pass picks sessions by round robin over the session indexes.
  The excess pass picks a group by deficit round robin with quantum
  64 bytes times its weight, then a subscriber of that group, then one of its
  two sessions, each in the same way.
- In either pass the class is drawn among the backlogged classes with
  probability proportional to their class weights; classes of weight 0 are
  drawn only when no backlogged class has a weight above 0.
- A bucket that a charge leaves below zero closes, and its node parks in the
  timing wheel until the refill brings it back to zero or more. The node
  wakes at most 1/8 of its wait late; the refill at wake is exact.
- Decisions in flight do not yet see each other's charges in their search,
  so a node can be charged by up to three more decisions after its bucket
  closes. Over any interval a node sends at most its rate times the interval
  plus its burst plus four packets.
- The port level requests only while the port is enabled, its credit count is
  above zero, its shaper bucket is open, no resynchronization is under way,
  and the slice is ready.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A decision and a backlog record on one session
     - The record's length is written before its backlog bit is set, so a
       decision never sees the bit without the length. A record for a class
       that a decision has just cleared sets the bit again after the command
       has left the slice's decision stage.
   * - Two records for one session
     - Both take effect, in the order taken.
   * - A configuration write and a decision on one node
     - The write takes a decision slot and is ordered with decisions; the
       decision before it is charged first.
   * - A park and a walk on one slot
     - A node is always parked into a slot later than the one being walked,
       so a walk never meets a park on its own slot.
   * - Two ports' records in one cycle
     - Each slice takes one record a cycle; the order between slices is free.
   * - A command and a credit word on one port in one cycle
     - Both are counted in that cycle.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; the slice's copy of the pipelined core reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - in, out, in
     - 1, 1, 32
     - one backlog record a cycle (kind 0 only; port field ignored)
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - a decision request, even phase only
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - out, in, out
     - 1, 1, 48
     - dequeue commands (port field 0; the top fills it)
   * - ``cfg_req_valid``, ``cfg_req_ready``
     - in, out
     - 1, 1
     - configuration request
   * - ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_wdata``, ``cfg_req_tag``
     - in
     - 1, 15, 32, 4
     - write or read, slice word address, data, tag
   * - ``cfg_rsp_valid``, ``cfg_rsp_data``, ``cfg_rsp_error``, ``cfg_rsp_tag``
     - out
     - 1, 32, 1, 4
     - response, always taken

``req_ready`` is high only when the slice has room in its command queue for
every decision in flight plus one, so a slice never stalls its decision
pipeline; ``cmd_ready`` low only fills that queue.
