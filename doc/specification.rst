Hearst-HQS specification
========================

Hearst-HQS is the egress hierarchical QoS scheduler of one packet pipe of the
broadband network gateway chip. The chip carries four of them. Each one serves
six 400GbE subscriber ports and is built from six identical port slices
(``hqs_slice``) and a shared top (``hqs_top``). A slice schedules a tree of
one port, 16 access groups, ``SUBSCRIBERS`` subscribers, twice as many
sessions and four classes per session, and issues one dequeue decision every
two core cycles. At the core clock of 1.15 GHz that is 575 million decisions
a second per slice. The tree was planned with 512 subscribers a slice. The
block is built with 128, because the slice at 512 exceeds its cell ceiling
and its outline (section *Size*). The number of subscribers sets the
capacity, not the decision rate.

A 400GbE port carries at most 400 Gb/s / ((68 + 20) x 8 bits) = 568 million
packets a second at 68-byte packets, counting the 20 bytes of preamble and
inter-frame gap. One decision per two cycles is therefore 1.2% above line rate
at the smallest packet that the queue manager is expected to report.

The block is built in ASAP7 for 1.15 GHz (870 ps) at the slow corner (SS,
0.63 V, 100 C). It is routed and merged to GDS at both levels but not yet
signed off (section *Status*). The ports, formats, registers and rules that
you see at the boundary are given in the interface document (*Hearst-HQS
interface*). The micro-architecture of the slice and of the top is given in
*Port slice micro-architecture* and *Hearst-HQS top*. This document gives the
plan behind them: the structure, the field widths and their derivation, the
memories, clocks, floorplan and budgets, and how the design is verified.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Hardened partition
     - ``hqs_slice``, placed six times as ``u_slice_0`` to ``u_slice_5``
   * - Block
     - ``hqs_top``, which contains the six slices and the shared logic
   * - Modes
     - ``func`` (functional) and ``shift`` (scan shift)
   * - Core clock
     - port ``clk``, clock ``clk_core``, 870 ps
   * - Configuration clock
     - ``clk_cfg``, 1.74 ns, generated inside the top from ``clk``
   * - Scan clock
     - port ``clk``, clock ``clk_scan`` in mode ``shift``, 10 ns
   * - Resets
     - ``rst_n`` (core) and ``axi_reset_n`` (configuration), both active low
       and synchronous
   * - Sizing parameter
     - ``SUBSCRIBERS`` per slice, 128 as built, 512 planned, 128 to 640 in
       the RTL

Each slice and the top are separate sign-off levels with separate
constraints and limits. The top is signed off with the slices as placed
abstracts.

Scheduling tree
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Level
     - As built
     - Planned
     - Where its state is held
   * - Port
     - 1
     - 1
     - top, in flops: credit count, port shaper, request logic
   * - Access group
     - 16
     - 16
     - slice, in flops: dual-rate shaper, excess deficit, configuration
   * - Subscriber
     - 128
     - 512
     - slice, node-state SRAM: dual-rate shaper, excess deficits
   * - Session
     - 256
     - 1,024
     - slice, node-state SRAM: dual-rate shaper and four head lengths
   * - Class
     - 1,024
     - 4,096
     - slice, backlog bit in flops, head length in the session's node-state
       word

Subscriber *s* owns sessions 2\ *s* and 2\ *s* + 1 and belongs to group
*s* / *G*, where a group holds *G* = ceil(``SUBSCRIBERS`` / 16) subscribers,
8 as built. Each group,
subscriber and session carries a committed bucket and a peak bucket. The
port carries one shaper and the credit count of its MAC.

A decision takes one of two passes. The committed pass serves a session
whose committed and peak buckets are open at all three shaped levels, picking
sessions by round robin over the session committed bitmap. When no session
is committed-eligible, the excess pass descends the tree by deficit round
robin (group, subscriber in the group, session of the subscriber) among the
nodes whose peak buckets are open, and charges only the peak buckets. A
group whose classes all have commands in flight keeps gaining its quantum,
so group shares follow the weights at full rate. In both passes the class
is drawn among the backlogged classes of the session in proportion to their
class weights. The exact rules are in the interface document, *Scheduling
rules*.

Normal operation
----------------

Backlog events
~~~~~~~~~~~~~~

The queue manager sends a backlog record when a class queue becomes
backlogged and, after each dequeue command, one more record only if the queue
is still backlogged. The record gives the new head length. The event router in
the top splits the two event words of a cycle into four records and queues
them by port. Each slice takes one record a cycle while the records meet the
intake's buffer of recent high words, and one every two cycles when they miss
it, which still carries a port's records at line rate. It writes the head
length into the session's high node-state word and then sets the class's
backlog bit.

At line rate the block issues 3 commands a cycle (six slices, one every two
cycles), so it receives at most 3 records a cycle against the 4 record slots
of the two event words.

Decisions
~~~~~~~~~

The port level in the top requests a decision for a port in the even phase of
the decision phase register when the port is enabled, its credit count is
above zero, its port shaper is open, no resynchronization is under way, the
slice is ready and no command of the port waits in the top's command bus
stage. The slice searches its bitmaps, reads the child-list word and
the node-state words of the chosen nodes, draws the class, refills and charges
the buckets, clears the class's backlog bit and sends the command. The command
merge in the top forwards it to one of three command lanes. The stage-by-stage
schedule is in *Port slice micro-architecture*, *Decision pipeline*.

A class has at most one command in flight. Its backlog bit is set again only
by the queue manager's next record for it, so one class alone gets one
decision per record loop: the command's way to the boundary, the queue
manager's latency, and the record's way back to the slice. The plan put the
loop at about 18 cycles plus the queue manager's latency, which called for
about ten backlogged classes in three sessions. With a queue-manager latency
of 8 to 11 cycles the ``single_packet`` run measures 29.75 cycles per
decision for one class alone and 2.97 with ten classes (commit 64df772), so
you need about 15 backlogged classes a port for one decision every two
cycles, and more where they are unevenly drawn. The sustained workload uses
22.

Shaping and parking
~~~~~~~~~~~~~~~~~~~

Every decision refills both buckets of its session and its subscriber from
the node's timestamp to the decision's tick, and the timestamp moves to that
tick. The two buckets of a node share the timestamp, and neither waits for
the other to gain a byte. A node that a decision in flight is still writing
is taken from that decision unchanged (forwarding), without a refill. Each
refill is rounded down on a grid fixed to the tick count rather than on its
own, so the parts that single refills cut off add up, and a rate of a small
fraction of a byte a tick is kept even with a refill in every tick. The
interface document gives the formula (*Refill and parking*).

A charge that leaves a bucket below zero closes it
and hands the node, the bucket and its wake tick to the timing wheel's park
queue. The decision does not wait for the park. The wake tick is

   now + debt x 4096 / rate,

rounded up and computed with the rate rounded down to its six leading bits,
so a node never wakes early. The rate rounding adds at most 1/32 of the wait,
the slot resolution at most 1/16 and whole ticks one tick, so a node wakes at
most 1/8 of its wait plus one tick late, plus the walk of its slot's list,
while the walk keeps up. Waits are
held below 2^23 ticks. A bucket that wakes still in debt is found short by
the next decision, which is declined and parks it again. The refill when the
node is next read is exact.

The wheel has three resolutions of 256 slots (fine, medium, coarse). Each
node has four list entries, two per bucket, each with a link word of its own
and a parked flag in flops. An entry wakes only its bucket, so a session
that empties its committed bucket (a 1.2 ms wait at 10 Mb/s for 1,500 bytes)
and then its peak bucket (12 us at 1 Gb/s) is woken for excess service after
12 us. The slot resolutions, the slot and link word formats, and the walk are
given in *Port slice micro-architecture*, *Timing wheel*.

A park takes the first entry of its bucket that is not listed. A ``NODE`` or
``CHILD`` write can open a bucket whose entry is still listed, and a decision
can then close it again. Its park then takes the bucket's other entry, so it
reopens by its new wake tick, and any number of buckets can be parked again
in this way. The older entry stays listed and may reopen the bucket early, in
which case the decision on it is declined and parks it by the entry just
freed. A list cannot drop an entry in place, since its links run one way.

Only a bucket whose two entries are both listed, after a second write has
opened it within its wait, has no entry for its park. The park then goes to
one of eight side wakes, which reopen the bucket once the walk has passed the
new wake tick. A park that finds every side wake held is dropped, and the
bucket waits for the earlier of its listed entries, whose decision is
declined and parks it again by its newest wake tick. Such a bucket reopens
late only if its new wake tick lies before both entries' ticks. A side wake
is freed as well when either listed entry reopens its bucket.

Walks read only the link memories, not the node-state banks, so a walk
cannot be starved by decisions. A park swaps its slot word in one access,
taking out the old head as it writes the new one, and writes its own link
word two cycles later without a read, so up to three parks issue a cycle.
Two walkers each take one entry a cycle, since a link word carries where the
next entry's word is, and the slice takes two wakes a cycle. A slot holding
every entry of every node (1,536 as built) takes at least 1,536 cycles, since
its one walker takes an entry a cycle. Parks wait
in a park queue of 24 nodes. When more than five parks are held the slice
lowers ``req_ready``, so a burst of parks lowers the decision rate rather
than losing a park.

Field widths
------------

The widths follow from the tick, from the range of rates, bursts and packet
lengths that the block must carry, and from the largest debt that decisions in
flight can run up. The formats themselves are in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 20 10 30 40

   * - Field
     - Bits
     - Unit
     - Range
   * - Tick
     - 
     - 16 core cycles, 13.91 ns
     - 
   * - Timestamp
     - 24
     - tick
     - 2^24 ticks, 233.4 ms
   * - Rate
     - 22
     - 1/4096 byte per tick, 140.4 kb/s
     - 0 to 588.8 Gb/s
   * - Burst
     - 10
     - 64 bytes
     - 0 to 65,472 bytes
   * - Tokens
     - 18, signed
     - byte
     - -131,072 to 131,071
   * - Head length
     - 14
     - byte
     - 1 to 16,383
   * - Excess weight
     - 4
     - quantum of 256 bytes
     - 0 to 15 (0 is not served in the excess pass)
   * - Class weight
     - 3
     - 
     - 0 to 7

Tick
   Counting time in ticks of 16 cycles instead of cycles saves four bits of
   each timestamp and of the refill multiply. A tick (13.91 ns) is short
   against the time that any shaped node takes to send a packet (a 64-byte
   packet at 10 Gb/s takes 51 ns), and at 400 Gb/s one tick refills 696
   bytes, well inside a burst of a few packets.

Rate
   The 12 fractional bits set the resolution: 1/4096 byte per tick is
   8 / (4096 x 13.91 ns) = 140.4 kb/s, 1.4% of a 10 Mb/s subscriber. The 10
   integer bits reach 1,023 bytes per tick, 588.8 Gb/s, above the 695.7 bytes
   per tick of a full 400GbE port, so one format serves the port, group,
   subscriber and session shapers.

Burst
   Ten bits of 64-byte units reach 65,472 bytes, seven jumbo frames of 9,216
   bytes or 43 frames of 1,518 bytes.

Head length
   Fourteen bits carry any packet up to 16,383 bytes. A 9,216-byte jumbo frame
   needs more than 13 bits.

Tokens
   A bucket holds at most one burst (65,472). It is charged while open (zero
   or more), and at most three more decisions in flight charge it after it
   closes, so the deepest debt is 4 x 16,383 = 65,532 bytes. Seventeen signed
   bits would hold both ends. Eighteen bits keep a margin for a preset through
   ``NODE`` and let the charge saturate at -131,072 rather than wrap. The
   committed bucket also keeps a fraction of 1/16 byte in bits [63:60] of
   the low word, so its refill grid needs only the low eight bits of the
   rate and the tick.

Timestamp and wrap
   The timestamp counts ticks in 24 bits and wraps every 2^24 ticks (233.4
   ms). The elapsed time of a node is (now - stamp) modulo 2^24, which is
   exact only while the stamp is less than one wrap old. Every 65,536 cycles
   each slice takes one decision slot to refill one session and its
   subscriber without a command. The sessions take turns, the first slot
   after a core reset taking session 1, then 2 and on to the last, then 0.
   With the 256
   sessions of a slice as built each node is restamped at least once in
   2^24 cycles (2^20 ticks), and even with 1,024 sessions once in 2^26
   cycles (2^22 ticks, 58.4 ms). No stamp is ever older than 2^23 ticks, and
   the modular difference is exact. The refill grid repeats every 4,096
   ticks, a divisor of the wrap, so it runs on unbroken across it. The
   refresh costs one decision slot in 65,536 cycles, and it needs neither a
   per-node age nor a rule linking a profile's burst to its rate. *Port slice
   micro-architecture*, *Refill and charge*, gives the details. The
   ``refresh`` run of the testbench covers the first two refresh slots. The
   ``wrap`` run crosses the wrap itself from a start 3,000 ticks before it,
   with sessions and subscribers parked across it in the fine, medium and
   coarse levels of the wheel and others idle across it (*Verification*).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 8 20 34 20

   * - Memory
     - Per slice
     - Macro
     - Use
     - Words in use at 128 subscribers
   * - Node state
     - 12
     - ``fakeram_256x64``
     - six banks of 256 words, each a low and a high macro at one address
     - 64 of 256 in each macro
   * - Wheel links
     - 6
     - ``fakeram7_256x34``
     - one beside each node-state bank, two link words per bucket
     - all 256 in each macro
   * - Wheel slots
     - 3
     - ``fakeram7_256x34``
     - 768 slot words of the three resolutions, interleaved
     - all
   * - Child lists
     - 2
     - ``fakeram_256x64``
     - one word per subscriber
     - 64 of 256 in each macro
   * - Rate profiles
     - 1
     - ``fakeram_256x64``
     - 256 profiles
     - all

That is 24 macros a slice (15 of 256x64 and 9 of 256x34) and 144 in the
block, the count of the plan. Node state has room for 1,536 words of 128
bits, one per subscriber and session at 512 subscribers, the capacity first
planned as six macros of 256x128. As built, with 128 subscribers, 384 of
those words are used, the first quarter of each bank. The memories keep
their planned count, so the block places 144 SRAMs against the
specification's minimum of 108, and a slice of up to 256 subscribers needs
no new floorplan. The bank map, with all fields of the low, high, link and
slot words, is in *Hearst-HQS node-state bank map*.

The ``fakeram_256x128`` shape is withdrawn in the new memory release. The kit
set-up script (``flow/kit_setup.tcl``) builds the run-time lists of LEF,
Liberty and GDS under ``build/kit/`` from the platform without it, and a check
fails the build when any netlist, DEF or list names it.

The SRAM Liberty views are characterized at the typical corner only (218 ps
clock to read data). Timing through them at the slow and fast corners is
derated by 10%, and all figures that rest on these views (SRAM timing, SRAM
power and the IR drop that follows from it) are estimates.

Each SRAM is used through a wrapper (``hqs_sram_256x64``,
``hqs_sram_256x34``). Read data is valid only in the cycle after an enabled
read and is registered where it is needed later.

Clocking
--------

The core clock ``clk`` (``clk_core``, 870 ps) is the only clock that enters
the block. The configuration clock is a gated copy of it. A register samples
the input ``cfg_phase`` on ``clk`` and drives the enable of one clock gate
(``hqs_clock_gate``), whose output is ``clk_cfg``. The chip's clock divider
drives ``cfg_phase`` high in every other core cycle, in phase with the
clock of the AXI4-Lite master, so ``clk_cfg`` runs at 575 MHz in step with
the master. No reset touches this path, so ``clk_cfg`` keeps running through
either reset.

``clk_cfg`` is declared as a generated clock on the gate's output with edges
{1 2 5} of ``clk_core``. It shares the core clock tree, its branch is
balanced with the rest by the tree builder, and the paths between the two
clocks are timed as synchronous paths. There are no asynchronous clocks and
no synchronizers in the block. This follows the bus clocking at half the core
frequency in "A 25W SoC with Dual 2GHz Power Cores and Integrated Memory and
I/O Subsystems" (the clocking paragraph), where the half-rate domain is kept
synchronous with the core to keep the crossing at a fixed delay.

Clock trees
~~~~~~~~~~~

Each level has one tree from its ``clk`` pin, built of LVT buffers (BUFx4 to
BUFx16f, with a BUFx24 at the root) and routed on M4 to M6 in a slice and on
M5 to M7 in the top. The builder keeps all skew, its own and a reserve for
routing, under 25 ps, groups at most 20 sinks within 40 um under a leaf
buffer, and uses no inverters, so every flop clocks on the rising edge of
the pin. Clock gates are balanced against the ungated branches by the
builder, and the configuration gate is one of them.

A memory's clock pin loads 25 fF, as much as a leaf of 20 flops. The memory
clocks are taken off before the tree is built and each memory then gets a
BUFx8 of its own, driven from the net above the register leaf nearest its
pin, so that the memory sits as deep in the tree as the registers around it.

The top balances its registers against the slices' own insertion delay,
which the slices' timing views carry. The slices' clock pins therefore get
the clock about as much earlier than the top's registers as a slice's tree
takes. The tree builder takes that delay from the view's longest clock tree
path, which carries the late derate, so on its own it clocked the slices'
registers 36 ps (SS) and 14 ps (FF) ahead of the top's (run 32). Port
budgets count from the mean arrival at the registers, which a flat analysis
takes mostly from the slices, so flat timing then read every port path about
30 ps differently from sign-off. After the tree is built, the flow therefore
adds BUFx4 cells in front of each slice's clock pin until the slice's
registers, at the slice's own mean insertion delay, come within half a
buffer of the top's mean arrival at the slow corner. One buffer a slice
was needed (run 33). The clock pin is on the west edge and the far slice
1.2 mm away, so the top's tree is deep, and 5% OCV on it weighs on paths
that cross the die.
The project's clock report (``make clock-report``) gives insertion delay and
skew at each level and across the hierarchy. At the slow corner it gives
the figures below, in ps from each level's ``clk`` pin, for the slice of run
28 and the top of run 33.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Sinks
     - Count
     - Early minimum
     - Late maximum
     - Mean
   * - slice registers
     - 13,565
     - 239.6
     - 299.1
     - 269.0
   * - slice memories
     - 24
     - 266.6
     - 337.7
     - 301.8
   * - top registers on ``clk_core``
     - 6,156
     - 772.9
     - 933.4
     - 848.6
   * - top registers on ``clk_cfg``
     - 312
     - 788.3
     - 907.2
     - 847.9
   * - slice registers through the top
     - 6 slices
     - 769.1
     - 923.6
     - 844.0

At the fast corner the means are 171.7 ps in the slice, 558.7 ps at the
top's registers and 562.9 ps at the slices' registers through the top. The flow can build the top's clock as a structure
instead (the top's document, Clock distribution), but does not by default.

In mode ``shift`` the clock pin carries ``clk_scan`` at 100 MHz (10 ns), the
test enable of each clock gate is ``scan_en``, and the configuration
registers shift at the scan clock like the other flops. Clock gating is
inferred by synthesis on register groups with an enable.

Floorplan
---------

Slice
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Figure
   * - SRAM area
     - 15 x 702 um2 + 9 x 375 um2 = 13,909 um2
   * - Cell area at synthesis, 128 subscribers
     - 12,494 um2, 70,627 cells (the frozen RTL; the plan's estimate of
       48,000 cells and 8,000 um2 is corrected to it)
   * - Core at 63% utilization
     - (13,909 + 12,494) / 0.63 = 41,910 um2
   * - Core at 6:1 for the block
     - 214.60 um wide (3,974 sites) by 195.21 um tall (723 rows),
       41,892 um2
   * - Outline as built
     - 216.76 um wide by 197.37 um tall (42,781 um2), core 1.08 um inside
   * - Pins
     - north edge, facing the top strip, on M4 and M5
   * - Routing layers
     - M1 to M6, power pins on M6

The core's size follows from the utilization and the block's aspect ratio.
At 63%, cells and memories over the core ask 41,910 um2 of core. Six slices
in a row with five 10 um channels, a 24 um strip and 2.16 um margins make a
6:1 block when a slice's core is about 1.1 times as wide as it is tall, so
the core is 214.60 by 195.21 um. The slice's height then fixes the block's:
the queue manager and the egress MACs take what is left to the north and
south.

The 256x64 macro measures 16.72 by 42 um and the 256x34 macro 8.93 by 42 um.
The macros stand in eight columns of three (126 um plus two gaps of 1.08 um)
against the west and east sides of the slice, flipped so that their pins face
the logic. From each side inwards, a column of configuration tables or slot
memories, then the link memories, the high words and the low words of three
node-state banks, so the banks stand nearest the shaper and each link memory
beside its bank. Columns are 4.32 um apart, which leaves channels for the
outer columns' pins on M5 and M6, and cells keep 2.16 um from the columns.

The west columns take 72.05 um of the core's 214.60 um width (59.09 um of
macros and three gaps) and the east columns 64.26 um, and the columns end
129.24 um up. The logic gets a channel 78.3 um wide between the inner
columns and a band 64.9 um tall across the whole width above them, about
23,000 um2 of rows after the 2.16 um keep-outs for 12,500 um2 of cells. The
channel and the band are each about 20 um larger than in the first outline,
which placed at 75.7%, so the column order and the T-shaped logic area stay.

Block
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Figure
   * - Width
     - 6 x 216.76 + 5 x 9.99 (channels) + 2 x 2.16 (margins) = 1,354.81 um
   * - Height
     - 197.37 (slice) + 24.03 (top strip) + 2 x 2.16 (margins) = 225.72 um
   * - Aspect ratio
     - 6.0 to 1
   * - Channels between slices
     - five, 9.99 um each, plain (no cells)
   * - Routing layers
     - top signals to M7, power on M7 to M9

The neighbours fix the height: the queue manager lies to the north and the
egress MACs to the south. The slices sit in a row along the long axis under a
strip 24.03 um tall that holds the top's logic along the whole north edge.

The top's long buses run east and west in the strip on M4 and M6, because M7
is vertical and the slices own M1 to M6 below it. In 24 um the strip offers
24,000 / 48 = 500 tracks on M4 and 24,000 / 64 = 375 on M6, about 870 in
all, against about 400 bus wires that cross its middle. The plan put the
top's 30,000 cells at under 20% of the strip, which leaves room for the bus
repeaters. As placed the top takes about 22% of the strip (run 5t). Each
slice's pin registers (credit inputs, ``mac_credit_resync``, the last
``rst_n`` stage and ``req_ready``) are held in a region 20 rows tall at the
foot of the strip above the slice, because timing-driven placement drew
them towards the middle of the die, 320 to 520 um from the far slice's
pins (run 6t).

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - North
     - queue-manager buses (``qm_*``), within 200 um of the centre, above the
       event router and the command merge
   * - South
     - each port's credit stream (``mac_credit_*``) and its
       ``mac_credit_resync``, under its slice on M7, routed north over it
   * - West
     - AXI4-Lite, ``clk``, ``rst_n``, ``axi_reset_n``, ``cfg_phase``,
       ``scan_en``, ``scan_in``, ``scan_out``, beside the strip

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Budget
     - Derivation
   * - Register to register
     - 870 - 26 (uncertainty) - 65 (clock to output) - 15 (setup) = 764 ps,
       less 5% derate: about 730 ps of logic and wire
   * - After an SRAM read
     - 218 ps typical, 240 ps with the 10% derate: 870 - 26 - 240 - 15 =
       589 ps, less 5%: about 560 ps to a register (estimate)
   * - Long bus, centre to far slice
     - about 600 um of repeated wire at 40 to 60 ps per 100 um, 240 to
       360 ps: one cycle, registered at each end
   * - Core reset to slice 5
     - about 1,200 um from the west pin, 480 to 720 ps of wire: pipelined,
       not timed in one cycle

.. list-table:: Port budgets (the specification's limits)
   :header-rows: 1
   :widths: 25 15 15 45

   * - Ports
     - Outside
     - Inside
     - Consequence
   * - ``qm_*`` in and out
     - 350 ps
     - 520 ps
     - the first and last registers stand at the north pins
   * - ``mac_*``
     - 435 ps
     - 435 ps
     - registered at the south pin under the slice, then carried north
   * - ``axi_*``
     - 870 ps
     - 870 ps of 1.74 ns
     - timed on ``clk_cfg``, every output from a ``clk_cfg`` register
   * - ``rst_n``, ``cfg_phase``
     - 435 ps
     - 435 ps
     - registered at the west pins
   * - ``scan_en``
     - 3 ns
     - 7 ns of 10 ns
     - held low by case analysis in ``func``, timed in ``shift`` to every
       scan flop and clock gate
   * - all ports in ``shift``
     - 3 ns
     - 7 ns of 10 ns
     - 

The inside figures are before the 26 ps setup uncertainty. The slice's
port budgets follow from the top floorplan. Each slice input is driven and
each slice output captured by a bus-stage register of the top in the strip
just above the slice, so the slice gives 200 ps outside to each port (clock
to output or setup, up to 100 um of buffered strip wire, and the skew
between the trees) and keeps 644 ps.

As built, the slice drives ``evt_ready``, ``req_ready`` and
``cfg_req_ready`` from its ``rst_n`` pin through logic, so its timing view
asks for ``rst_n`` early (181 ps after the clock edge in run 6, where slice
5 missed by 192 ps). The last reset stage of each slice is therefore held
in the pin region above that slice (section *Floorplan*, *Block*).
Registering ``rst_n`` at the slice's pin would remove these arcs.

Latency
-------

A port-level request reaches the block boundary as a command in at most 14
cycles when nothing contends. The count starts at the edge at which the
top's request register rises.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register
   * - 0
     - request register of the port level
   * - 1
     - request bus stage, ``req_valid`` high at the slice in its even phase
   * - 2
     - the slice samples ``req_valid``
   * - 3 to 11
     - slice pipeline, ``cmd_valid`` at edge 11 at the latest (nine cycles)
   * - 12
     - command bus stage
   * - 13
     - merge queue, where the port's credit and shaper are charged
   * - 14
     - lane output register, ``qm_cmd_valid`` at the boundary

The budget has no slack at the top. The slice is allowed nine cycles, of
which its plan reserves one as margin. The slice as built raises
``cmd_valid`` seven cycles after it samples the request (*Port slice
micro-architecture*, *Decision pipeline*), so ``qm_cmd_valid`` rises at edge
12, and the ``latency`` run measures 12 cycles (commit 64df772). All slices
have the same stages on each bus, so the latency does not depend on where
the slice sits.

The latency is fixed by structure. The bank schedule takes decision reads in
cycles of one phase and write-backs in cycles of the other, so a request that
arrived in the wrong phase would wait one cycle. Requests are therefore
issued only in the even phase, and the slices and the port level reset their
phase registers from copies of ``rst_n`` of equal depth. The top's stages are
described in *Hearst-HQS top*, *Decision request and command latency*.

Decision rate
-------------

One decision per two cycles per slice is possible because no shared
resource is needed more often than that in ordinary traffic:

- Node-state banks: decision reads use the banks in cycles of one phase and
  write-backs in cycles of the other, five cycles after the read, so
  consecutive decisions do not meet on a bank. Decisions N + 1 and N + 2 read
  before N's write-back and take its result by forwarding. The scheme
  follows the cache arrays that take turns on consecutive cycles in "A 25W
  SoC with Dual 2GHz Power Cores and Integrated Memory and I/O Subsystems"
  (the L2 cache paragraph).
- Profile memory: two reads a decision (the subscriber's and the session's
  profile), so at full rate it is busy in every cycle. Configuration accesses
  to it take decision slots.
- Link and slot memories: decisions do not use them. A park takes one slot
  swap and one link write, and a woken entry one link read. A run in which
  every decision closes both buckets of a session and of its subscriber
  needs about three parks and three wakes every two cycles, which the three
  slot macros, six link memories and two walkers carry, and the park queue
  absorbs bursts of parks. The slice holds off requests rather than lose a
  park.
- High macros: events use the cycles that decisions leave free. A buffer of
  the high words read by the last 32 decisions lets the record that follows
  a dequeue write without reading, so traffic in one session bank needs two
  accesses every two cycles, not three. A record of a session that has left
  the buffer reads first. That read goes to a second port of the intake in
  the cycle in which the record ahead writes, where the two sessions lie in
  different macros. With more sessions in turn than the buffer holds, the
  intake takes one record every two cycles, which still carries a port's
  records at line rate.
- Command lanes: three lanes of one word a cycle carry 3 x 1.15 G = 3.45 G
  commands a second, and six slices issue 6 x 575 M = 3.45 G. The lanes carry
  the six slices exactly, with no slack, so a lane held by ``qm_cmd_ready``
  backs up into the top's command bus stages, which stop their ports'
  requests, and into the slices' command queues.
- Records: at most one per packet, so 3 a cycle against 4 slots.
- Refresh and configuration: a refresh takes one decision slot in 65,536
  cycles, and each configuration access to a table takes one slot.

With one-packet buckets on every node the ``park_heavy`` run gives 2.000
cycles per decision. Three changes made it so. The intake reads the word of
the next record while the record ahead writes, a park's committed bucket
moves one tick later where its slot would share a macro with the peak
bucket's, and a subscriber or session that holds its turn is served on the
quantum that a pass would give it (*Port slice micro-architecture*, *What
was checked*). The sustained ``workload`` run gives 2.000 in every slice. Its search leaves
out the sessions that the two decisions in flight will empty and the nodes
that the write-back of its cycle closes, so a request is not spent on a
session without a class or a bucket that has just closed. The ``burst`` and
``one_bank`` runs hold 2.000.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM
     - Each
     - Per slice
     - Block
   * - ``fakeram_256x64``
     - 1.4 mW
     - 15, 21.0 mW
     - 90, 126.0 mW
   * - ``fakeram7_256x34``
     - 0.8 mW
     - 9, 7.2 mW
     - 54, 43.2 mW
   * - Total
     - 
     - 28.2 mW
     - 169.2 mW

These are the specification's assumed figures. They are estimates, because
the SRAM views are typical only.

The static IR drop is held to 3% per rail, 18.9 mV at 0.63 V. The drop in a
slice adds to the drop in the top's grid that feeds it, so the limit is
shared out: 1% (6.3 mV) inside a slice, from its M6 power pins to its rails,
and 2% (12.6 mV) in the top, from the bump points on M9 to the slice pins.
Sign-off states a drop as a share of the 0.7 V typical supply at which it
computes power, which reads about 10% lower than the same drop as a share
of 0.63 V, so the figures here are given in millivolts as well.

Slice rails are on M1 and M2 with stripes on M5 and M6, and the slice's
power pins are its M6 stripes, 0.288 um wide. The top's grid is a mesh of
2 um straps at 1 um spacing, a ``VDD`` and ``VSS`` pair every 6 um on both
M8 and M9, with M7 straps of 0.544 um in pairs every 5.4 um down to the
strip's rails and to the slices' M6 pins. The six slices draw about 1.1 A.
Sign-off's model of the top's grid takes each slice at the power of its own
sign-off run. Its solver joins all of a slice's pin shapes of a rail to one
node and feeds the slice's current in at the centre of each shape, which for
the slice's abstract is the middle and the two ends of each M6 stripe. From
those points the current climbs through the M6 to M7 cuts or runs along the
0.288 um stripe to the next M7 straps, and that holds most of the top's
drop, so the M7 pitch is set by the slice pins rather than by the mesh. In the chip, the slice's
cells draw their current all along its stripes: fed in 5.4 um pieces along
the stripes, the same layout reads 0.38% (run 36). The bumps stand in six
rows 37.6 um apart, 43.2 um apart along a row with the rails alternating
and the order flipped from row to row, and each 16 um pad feeds the M9
straps of its rail under it. This grid gives 10.7 mV (1.53%) in the top
(run 34), and the slice's own grid 3.0 mV (0.43%, run 34).

Scan
----

All flops are scan flops. Each slice has 4 chains of equal length, and the
top has 4, so there are 28 chains at the boundary (``scan_in[4s+3:4s]`` and
``scan_out[4s+3:4s]`` for slice *s*, bits 27 to 24 for the top). The top's
chain 24 holds only the configuration registers, which are clocked behind
the configuration clock gate and shift through its test enable. Chains are
stitched in placement order after global placement. ASAP7 scan flops have
only an inverted output, so a chain inverts at every flop, and the scan shift
simulation expects that.

In the layout of run 28 the slice chains hold 3,391, 3,391, 3,391 and
3,392 flops (13,565 in all), the top's configuration chain 312 and its
three core chains 2,052 each. A load of the longest chain takes 3,392 x
10 ns = 33.9 us at 100 MHz. The scan shift simulation runs through every
chain of both routed netlists (section *Verification*).

Threshold voltage mix
---------------------

At most 28% of the cells of each level are SLVT. LVT and RVT are not
limited. The limit holds at each level separately because the slice is signed
off as a hard partition.

Size
----

The plan estimated the cells at 512 subscribers a slice. The block is built
at 128, and the figures below are from synthesis at the slow corner, before
the clock tree, and from placement. Run 21 of the run records is the layout
of the frozen RTL of commit 6d7cfc7.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 26 26

   * - Level
     - Plan at 512 subscribers
     - Ceiling
     - Run 15 at 128 (commit 64df772)
     - Run 21 at 128 (commit 6d7cfc7)
   * - Slice
     - 48,000 cells, about 11,000 flops
     - 96,000
     - 58,480 cells, 11,720 registers, 62,434 placed
     - 70,627 cells, 13,565 registers, 75,359 placed
   * - Top
     - 30,000 cells, about 4,000 flops
     - 60,000
     - 23,798 cells, 6,468 registers, 28,227 placed
     - 23,520 cells, 6,468 registers, 28,111 placed
   * - Block
     - 318,000 cells, about 70,000 flops
     -
     - 374,678 cells, 76,788 registers
     - 447,282 cells, 87,858 registers

The slice came out far above its estimate. The first synthesis of the
complete slice RTL at 512 subscribers gave 146,207 cells and 20,035
registers (run 1), with the eligibility bitmaps taking 59% of the cells.
After the bitmap writes were reworked it gave 98,762 to 111,341 cells (runs 3
to 5), above the ceiling of 96,000, and the slice did not place in its
outline (86% to 104% of its free rows). The bitmaps (backlog, open, excess
and turn bits) and their update decoders grow with the number of
subscribers, and at 256 subscribers the slice still gave 81,569 cells.

The block is therefore built with ``SUBSCRIBERS`` = 128, the smallest value
of the planned range. The memories stay at 24 a slice, a quarter of each
node-state bank in use, and the decision rate, latency and field widths do
not change. The slice holds about 47% more cells than the plan's
48,000 and its cells take 12,494 um2 against 8,000 (run 22), so the
outline is derived from the frozen RTL's figures (section *Floorplan*). The
top is within its estimate.

The search and turn changes that close the sustained rate (section
*Decision rate*) added about 3,100 cells to the slice, most of them in the
eligibility unit's masks of the first search stage, and the rebuilt timing
wheel with its 32-entry intake buffer about 8,000 more and 1,845 registers.
The frozen RTL gives 70,627 cells and 24,048 um2 at synthesis (58,480 and
22,351 um2 on the RTL of run 15), and 61.3% utilization at placement in
the derived outline (run 28).

``SUBSCRIBERS`` sets the capacity of a slice, not its decision rate.
Sessions are twice ``SUBSCRIBERS`` and node-state words three times. The RTL
takes any value from 128 to 640. Each bank keeps one access a cycle, and a
bank that needs more than 256 words takes deeper macros by generate. The
link memories take six more macros for every 128 subscribers above 128, 30
a slice above 128, 36 above 256 and 42 above 384. Above 512 the node-state
banks and child lists also grow, to 24 node-state, 30 link and 4 child
macros, 58 a slice. The
bank schedule, the forwarding and the latency do not change, because only the
macro of a word is enabled and its read data pass one mux whose select is
registered with the read. The top and every slice take the size from the
package ``hqs_size_pkg``, because the slice is a level of its own whose bench
must run it without a parameter override, and the top refuses a
``SUBSCRIBERS`` of its own that differs. At 128 the synthesized slice and top
are the netlists of the frozen RTL, byte for byte. The RTL is lint-clean and
elaborates from 128 to 640, and the bench runs at any size outside CI
(``make bench-size``). The synthesis figures and bench results of the larger
sizes are in the run records (*Subscribers 128 to 640*), and the rules of the
memories in *Hearst-HQS node-state bank map*. A larger slice needs its own
floorplan and outline, which have not been made.

Special cases
-------------

Decisions in flight
~~~~~~~~~~~~~~~~~~~

A decision's search does not see the charges of the decisions ahead of it.
Only the picked class is masked from later picks. A repeat pick of the same
session or subscriber takes the forwarded charge, so a bucket can be charged
by the three decisions behind the one that closed it (N + 1 and N + 2 by
forwarding, N + 3 from memory). Decision N + 4 is searched in the cycle in
which N writes back, and that search already leaves out the nodes and the
group that N closes. A node therefore sends at most its rate times the
interval plus its burst plus four packets, the bound that the interface
document states.

Configuration during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access to a profile, a child-list word or a node-state word takes one
decision slot of the slice, so it is ordered with the decisions around it and
sees their forwarded results. A ``NODE`` write sets the node's tokens at its
place in the order of decisions: it replaces what the decisions before it
wrote, and the decisions after it take the preset by forwarding. A ``NODE``
read returns the word that the decisions before it left, without a refill.

Core reset
~~~~~~~~~~

``rst_n`` is registered at its pin and pipelined with equal depth to each
slice and to the top's logic, and the readys stay low until the last stage
releases. The memories keep their contents through a reset, so each slice
then clears its link words, slot words and node-state dynamic fields in a
sweep of 256 cycles, and keeps its readys low until it ends. Without the
sweep, wheel lists from before the reset would wake nodes that are no longer
parked and link to words that now belong to new lists. The reset sets all
buckets open: node-state tokens are swept to 0 and group tokens reset to 0.

The reset clears the backlog bits and the port credit counts, which the queue
manager and the MACs do not know. The block therefore resynchronizes both:

- Queue manager: ``qm_resync`` is raised. Records before the queue manager's
  start marker are discarded, one record follows for each backlogged class,
  and requests are held until the end marker. A reset that finds
  ``qm_resync`` high, during a resynchronization, drops it for one cycle and
  raises it again, so the queue manager starts a complete new stream.
- MACs: ``mac_credit_resync`` is raised per port once the port level has
  left reset, because credit words have no ready and are lost during reset.
  The MAC answers with a word of 0, drains its buffer, returns the whole
  buffer as credit and sends a second word of 0. The port drops the returns
  before the first word of 0, which may still be on their way, and holds its
  requests until the second.

The protocols are given in the interface document.

Configuration reset
~~~~~~~~~~~~~~~~~~~

``axi_reset_n`` clears the AXI slave, the configuration decode and the top
registers. A slice access that is still pending carries a tag, and a
response whose tag predates the reset is dropped. A core reset during a
configuration access completes the access with SLVERR, and the AXI slave
accepts no access until the core is ready again.

Verification
------------

The testbench ``hqs_tb`` drives the top with models of the queue manager, the
MACs and the AXI4-Lite master, and checks each command against a
transaction-level reference model. Each run is one test. The sign-off command
is set up to run the testbench on the RTL and on the netlists and holds the
three figures of its limits (``FIGURE``). Runs that check a rate without such a figure
print it as a measurement (``MEASURE``) and hold it to a bound of their own,
2.0 cycles per decision for the single-slice rates, and 2.02 for the excess
pass alone, whose window can lose a decision to the queue manager's random
gaps.

The results below are those of the RTL with the changes of *Port slice
micro-architecture*, *Changes to the plan* (its last nine rows),
at ``SUBSCRIBERS`` = 128, with the simulator built from Verilator in the
sign-off build and seed 1.

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 30

   * - Run
     - What it checks
     - Result
     - Figure or first failing check
   * - ``workload``
     - sustained traffic on all six ports, 22 backlogged classes a port,
       each command against the model, then excess decisions alone on 16
       subscribers a port, then sessions that park for one tick on every
       decision
     - pass
     - ``slice_cycles_per_decision`` 2.000 against 2.0, all six slices,
       over a window of 980 cycles, and 2.000 in the excess pass alone
   * - ``burst``
     - the parked nodes of every slice (16 subscribers and 32 sessions, in
       rows of the open bitmaps that differ by slice) due in one wheel slot,
       the early ones parked in medium slots, traffic on one subscriber bank
     - pass
     - ``burst_cycles_per_decision`` 2.000, all six slices, every parked
       session served within 30 ticks of the wake (at most 228 cycles)
   * - ``latency``
     - one request with no contention on each port, in the committed pass
       on even ports and the excess pass on odd ones, credit returns in even
       and odd cycles, every trial held to 14
     - pass
     - ``request_latency_cycles`` 12 against 14
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, sweep, both resynchronizations, an
       access in the first cycle after, then a second reset asserted as a
       STATUS read is taken, with zero credit words in its last two cycles,
       and slice 1's intake buffer filled in order up to session 22
     - pass
     - ``PORT_CREDIT`` equals the MAC buffer after the resynchronization
   * - ``cfg_reset``
     - ``axi_reset_n`` alone in mid-traffic and during a slice read, an
       access in the first cycle after
     - pass
     -
   * - ``backpressure``
     - ``qm_cmd_ready`` stalls of 1 to 24 cycles on every lane
     - pass
     -
   * - ``cfg_traffic``
     - writes to node state, profiles, child lists and group registers
       during traffic, register read-back, the ends of the tables
     - pass
     -
   * - ``dual_rate``
     - dual-rate nodes whose buckets empty in turn, the largest rate, burst
       and length, a dual-rate session and a slow dual-rate group of 36
       packets on every port
     - pass
     - longest gap 2,378 cycles, every command of ports 0, 1, 4 and 5
       within its wake bound
   * - ``park_heavy``
     - one-packet buckets on every node of four groups, one in each row of
       the open bitmaps, on every slice
     - pass
     - ``park_heavy_cycles_per_decision`` 2.000, all six slices, no park
       lost
   * - ``one_bank``
     - all traffic in one session bank, then a group whose peak bucket
       closes on every packet beside a busy group, then one session alone
       on ports 0, 2 and 4 with one weighted class beside three of weight 0
     - pass
     - ``one_bank_cycles_per_decision`` 2.000, and 2.000 beside the
       closing group
   * - ``weights``
     - excess weights over the whole tree, then 2:1 between groups and 3:1
       within them and class weights, on every port
     - pass
     - subscriber 0 takes 0.370 to 0.381 of the bytes against 0.375 and the
       others 0.120 to 0.133 against 0.125, session 2 0.712 to 0.808 of its
       subscriber against 0.75, class 2 drawn 0.392 to 0.461 of about 100
       draws
   * - ``single_packet``
     - single-packet queues, one class alone against ten, then traffic on
       every port after the first refresh slot
     - pass
     - 2.000 cycles per decision, one class 28.75, ten classes 2.96

Every run passes. The findings of the design review and the runs that
cover them are listed in *Hearst-HQS design review*.

Nine of the runs are followed in the same simulation by a shorter case,
named by ``+then=`` in the run's arguments, which catches mutants that the
twelve runs miss. Both resets are applied between them and the statistics
are cleared, while the tables keep what the first test wrote. The cases
follow ``latency`` (subscriber shares in groups 8 and 9), ``core_reset``
(subscriber buckets after 600 one-byte refills on every port),
``cfg_reset`` and ``one_bank`` (buckets parked again while listed),
``burst`` (the same parks on a port at full rate, which must cost it no
decision slot),
``backpressure`` (the shares of groups 2 and 3 on every port),
``cfg_traffic`` (refill rounding of a slow committed rate), ``dual_rate``
(a park queue backed up behind busy walkers) and ``park_heavy`` (group 12
held to its peak rate on every port). ``make extra-runs`` runs each of the
eight mutant cases alone, and ``slow_refill`` is a fault case.

The ``workload`` figure is the worst port's cycles per command at the
boundary over a window that opens once every port has issued 60 commands.
The window closes after 1,000 cycles, or earlier at the first even cycle
count at which the queue manager holds packets for a port in fewer than 16
classes. Such a class is queued, in flight or backlogged in the slice. The
run loads 30 packets in each of 20 classes and 6 in each of 4 a port, with
class weights of 4:3:2:1 in two sessions, so the queues run down in the last
10 to 60 cycles of the 1,000. Below about 15 queued classes the record loop
(*Decisions*) can leave the slice a request with no session to search, and
the cycles after that measure the traffic, not the slice. A window shorter
than 500 cycles fails the run.

A thirteenth run, ``refresh``, stands outside the sign-off command's list,
which holds twelve runs at most, and the test command runs it in the
four-state simulator (``make refresh-run``). It covers the first two refresh
slots of slices 0 and 1, 140,816 cycles, and takes 5.5 s there with its
build, or 7.8 s built from Verilator as the sign-off command builds its
runs. Port 0 parks sessions 0 and 1 in the medium wheel across slot 1 and
session 2 across slot 2. Port 1 holds subscribers 0 and 1, 10,000 bytes in
debt, and their four sessions, 20,000 bytes in debt, idle across both slots.
After each slot the run reads back the words of these nodes. A node whose
turn it is must carry the slot's tick and have gained its rate over the
ticks since its earlier stamp, to within a byte, and every other node must
be unchanged. Each parked and idle session must then be served within its
wake bound, and every command is checked against the model. The run fails on
a slice whose refresh slot never comes (``make test-refresh-run``).

The ``wrap`` run, outside the list, crosses the timestamp's wrap, which
a run from reset reaches only after 2^28 cycles. A start module of its own
(``tb/hqs_wrap_start.sv``), bound into every slice and compiled only by
``make wrap-run``, moves each slice's timestamp and its wheel's walk to tick
16,774,216 in the last cycle of the reset, 3,000 ticks before the wrap. The
model starts at the same tick (``+timestamp_start``), and the bench itself
still reaches into no part of the design. The walk must move with the
timestamp. Left at tick 0 it would stand more than half the range behind
``now``, which no slice reaches by counting, and the wheel would place every
park relative to tick 0. In each level of the wheel port 0 parks one
session on its own buckets and one on its subscriber's across the wrap: in
the fine level 99 ticks before the wrap, and in the medium and coarse
levels from the configuration, one of them in the coarse slot that is
walked at the wrap.
Port 1 holds subscribers 0 and 1, 10,000 bytes in debt, and their four
sessions, 20,000 bytes in debt, idle from before the wrap. Refresh slot 1,
1,096 ticks after the wrap, is checked as in the refresh run, and the idle
sessions are then backlogged. Every parked and idle session must be served
after the wrap and within its wake bound, every node read back must carry
the tick that the model expects, and every command is checked against the
model. The run takes 1,162,254 cycles, 16 s with its build. It fails
on a slice whose elapsed time stops at zero where the stamp lies above
``now`` (``make test-wrap-run``), a slice that every other run of the
testbench passes with an unchanged log.

The ``inflight`` run came with release 1.1. It
holds session 4 of port 0 with one or two backlogged classes while as many
decisions in flight draw them, and checks that the search of the decision
behind them does not take the session while other work is eligible
(*Searches and passes* in *Port slice micro-architecture*). It runs in the
committed pass and in the excess pass, in which session 4 is also closed to
the committed pass. The other work is session 5 and the 16 sessions of
group 2, 36 classes open only to the excess pass that the queue manager
refills with one packet after each command, or there is no other work. Each
trial starts from a core reset and loads the other work and class 0 with
the port disabled. It then enables the port and sends the record of the
last class at an offset of 0 to 13 cycles, or of 5 to 8 cycles with one
class, one offset a trial and 72 trials in all. The testbench does not set
the event router's latency, so the sweep reaches both sides of the cycle in
which the record decides the search. With other work every decision slot
must carry a command. Without it a slot may be empty only when no class of
the port has waited 22 cycles since its record was taken, 3 cycles longer
than a lone class takes to its command. Each packet must leave once, and
every command is checked against the model. The run prints each empty slot
with the class that it could have served and the two commands before it,
and gives the lost slots as ``FIGURE inflight_lost_slots``.

The run takes 36,112 cycles, about 3 s in the four-state simulator with
its build (``make inflight-run``) and as long built from Verilator. Because the
sign-off command takes twelve runs at most, release 1.1's list appends it
to another run with ``+then=inflight``, as in
``+test=single_packet +then=inflight``. The block is then reset fully after
the first test, and the run passes only where both pass. The RTL of release 1.0 fails it with
two slots lost, at offsets 6 and 7 of the committed pass with other work.
There the first decision takes class 0 in the committed pass, the second
takes class 1 of the same session in the excess pass, reached through
session 5, and the search of the third takes session 4 and finds no class
(run record *Workload rate over seeds*, *What still fails*). The excess
pass loses no slot in these trials. Release 1.1's eligibility unit passes all
72 trials, alone and after ``single_packet``, on its RTL and on its routed
slice netlist. The test command runs the case on release 1.1
(``make inflight-run``) and on release 1.0's RTL, where it must fail
(``make inflight-run-release``), and ``make inflight-netlist`` runs it on
both routed slice netlists under the top's RTL.

The twelve runs were also made in the four-state simulator from an unknown
start, with no unknown control output after reset. The RTL as the synthesis
reader reads it, which the sign-off mutant check simulates, gives the same
logs as the RTL on all twelve runs in that simulator. It differed
until a run-time part-select on the left side of an assignment in the event
intake was replaced by constant slices, because the reader wrote nothing
there and every head length read back as 0. With every run passing, the
coverage check passes (the top 99.1% of lines and 97.7% of branches, the
slice 99.7% and 97.9%) and the mutant check is judged. The slice passes it,
with 26 of 30 mutants caught against 85% and 16 of 20 in control logic
against 70%. At the top the benches of commit f3cbb83, with the check run
on its own, catch 26 of 30 against 26 and 14 of 20 in control logic against
14, which passes, and the slice then gives 26 of 30 and 15 of 20. The four
survivors at the top change nothing that a functional run can see at the
ports. One is the clock gate's test pin, which is held low outside scan. One
is a group charge without the peak bucket, which no decision makes. One is a
repark queue entry behind the first, which no walk reaches, because a
repark issues in the cycle after it is queued. The last turns every access
to one link macro into a write of zero, which no walk sees, because the read
returns the old word and each link word is read once before a park writes it
again.

The project's checks cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - State
   * - floorplan and scan targets of each placed level (utilization,
       keep-outs, memory columns and orientation, pin sides and layers,
       channels, chains traced pin to pin, full scan, routing layers, Vt mix)
     - in place, run after placement and in CI, seen to fail on a bad
       floorplan (``tests/cases/``). Both levels pass (run 28).
   * - no build names the withdrawn memory shape
     - in place, seen to fail on a netlist that names it (``tests/cases/``)
   * - router violations, unrouted nets, and setup and hold slack of each
       routed level on the flow's extraction, each a miss only where an open
       item lists it (``make check-route``)
     - in place, run in CI, seen to fail on bad logs (``tests/cases/``)
   * - scan shift simulation through every chain of both routed netlists,
       each chain's length and inversion against the netlist
       (``make scan-sim-slice``, ``make scan-sim-top``)
     - in place, run in CI: 4 chains of 3,391 or 3,392 flops a slice, and at
       the top the 24 slice chains, the configuration chain of 312 flops
       and three chains of 2,052 (run 19). Seen to fail on a netlist with a
       chain cut.
   * - four-state simulation of the top's RTL from an unknown start through
       both resets, no control output unknown and each at its stated reset
       value (``make reset-check``)
     - in place, part of the test command, seen to fail on a unit with a
       control register left out of the reset (``tests/cases/``)
   * - flat timing of the top with the six routed slices under their
       instances, both modes, slow and fast corners (``make flat-timing``)
     - in place, seen to fail on bad summaries (``tests/cases/``). Run 33:
       worst setup +12.54 ps (func, slow), worst hold +5.43 ps (shift,
       fast). On the layout of run 31 it failed on port paths, because the
       slices' registers were clocked ahead of the top's (section
       *Clocking*)
   * - clock insertion delay and skew at each level and across the
       hierarchy (``make clock-report``)
     - in place, run with the flow. The figures of runs 28 and 33 are in
       section *Clocking*.

Status
~~~~~~

The RTL is frozen at commit 6d7cfc7. Both levels are synthesized at
``SUBSCRIBERS`` = 128, placed in the outline derived in section
*Floorplan*, given clock trees, routed with no router violation, extracted
and merged to GDS (run 28). The slice places at 61.3% of its core and the
top is 1,354.81 by 225.72 um. Run 31 halved the top's M7 strap pitch, added
two bump rows and let the top's ECO repair setup to 25 ps. Run 33 put a
buffer in front of each slice's clock pin, so that the slices' registers
are clocked with the top's own, and flat timing then passed.

Release 1.0 is signed off by run 35: one ``make signoff`` with the
release bars, from a clean checkout of the release, built both levels,
passed the project's own checks and ran the sign-off command's whole runs,
which gave SIGNOFF PASS at both levels with the figures of run 34, the
release's first build. The slice gives setup +29.62 ps (SS), hold +4.94 ps
(FF), IR drop 0.43%, 136.7 mW, and catches 26 of 30 mutants and 15 of 20 in
control logic. The top gives setup +9.38 ps, hold +8.06 ps, IR drop 1.53%,
829.7 mW with the slices, and catches 26 of 30 mutants and 14 of 20. The
twelve bench runs pass on the RTL and on the synthesis and routed netlists
at both levels, and the project's own scripts pass: the floorplan and scan
check, the routed-design check, flat timing in both modes at both corners,
the scan shift of all 28 chains, the four-state reset check and the clock
report.

Release 1.1 is a functional ECO on release 1.0's routed slice (run record
*Release 1.1: functional ECO of the held-session mask*, runs 37 and 38).
Release 1.0 lost a decision slot where a record brought a class after the
draw in cycle 3 took the only class of a session that the decision in cycle
1 held: the held decision took the new class, and the decision behind it
found none (2.004 cycles a decision on seeds 67 and 99 of 1 to 100 in the
sign-off build and on seed 29 in the four-state simulator). Release 1.1
leaves that session out of the search (*Port slice micro-architecture*,
*Decisions in flight on one session*). The ``inflight`` run fails on release
1.0's RTL and routed slice netlist and passes on release 1.1's, and the
workload gives 2.000 on every seed from 1 to 100 in both builds. The ECO
added 19 cells to the routed slice, removed 2 and resized 13, with the
frozen RTL, testbench and flow scripts unchanged. The ``wrap`` run crosses
the timestamp's wrap and passes on both releases. The ``refresh`` run
covers two refresh slots. Run 38 signs release 1.1 off with its own
configurations: SIGNOFF PASS at both levels, the slice with setup +19.05 ps
(SS), hold +4.94 ps (FF), IR drop 0.43%, 136.7 mW and 26 of 30 and 15 of 20
mutants, and the top with setup +9.38 ps, hold +8.06 ps, IR drop
1.53% (10.7 mV), 829.7 mW with the slices, and 26 of 30 and 14 of 20 mutants. Flat timing
with the six ECO'd slices gives +7.53 ps setup and +5.43 ps hold. One
``make signoff`` with the release bars from a clean checkout of the
release signed off the slice (run 40) but not yet the top, whose power,
IR and levels checks ran before the slice's report existed; they passed
on the same build afterwards, outside the release bars (run 41).

Release 1.2 mends seven faults of release 1.1 in the RTL (the README lists
them with their cases) and lays both levels out again from the RTL (run 47).
It is not signed off.

Release 1.3 mends two faults of release 1.2: a refill of the group
deficits now reaches every enabled group of weight above 0, and each bucket
has a second wheel entry, so that a bucket parked again while listed
reopens by its newest wake tick however many do so (the README lists the
cases). Subscriber and session weights at full rate with 64-byte packets
stay open (``make member-weights-run`` fails). Run 55 lays both levels out
from this RTL: the slice synthesizes to 77,694 cells and places 89,718 at
65.8% of its core. The slice's whole run (run 57) passes every check but
the mutant check (setup +27.15 ps, hold +6.39 ps, IR drop 0.30%, 138.5 mW,
coverage 99.49% of lines and 97.73% of branches), which catches 20 of the
30 mutants drawn from this RTL against 26 asked. The top's whole run (run 59) passes 27 checks (setup +18.84 ps, hold +1.70
ps, IR drop 1.55%, 841.1 mW with the slices), catches 25 of 30 mutants against
26 asked, and leaves its levels check open, since the slice's run failed. Flat timing
misses on port paths by up to 27.77 ps of setup and 16.42 ps of hold (run
55). Release 1.3 is not signed off.

Release 1.4 mends two faults of release 1.3: an excess pick that reaches a
subscriber or session out of its turn is declined only while the quantum of
a pass would still leave the node at or below zero, and the wheel holds the
newest wake ticks of eight buckets whose two entries are both listed and
drops a further such park, so that the bucket waits for the earlier of its
entries (the README lists the cases). Subscriber and session weights at full
rate with 64-byte packets stay open (``make member-weights-run`` fails).
Run 60 lays both levels out from this RTL: the slice synthesizes to 79,447
cells and routes at 66% of its core, the flow closes the slice at +21.21 ps
of setup and +7.09 ps of hold and the top at +23.40 ps and +3.78 ps, and
flat timing passes every hold check and misses setup by 14.40 ps on one
port path. The top's whole sign-off run (run 63) passed every check it
reached but setup (33.9 ps short on the MAC credit inputs in sign-off's
extraction) and the mutant check (25 of 30, and 13 of 20 in control
logic), and was stopped during its DRC check. The slice's whole run (run 64) was stopped after 10 checks had
passed, and its mutant check catches 25 of 30 (run 62). Release 1.4 is not
signed off.

Over its window (*Verification*) the sustained workload gives 2.000 cycles
a decision. Over the whole 1,000 cycles release 1.0 gave 2.004 on 9 of
seeds 1 to 40, because near the end a slice found no session to search once
its port's queues held fewer than 16 classes. The run record *Workload rate
over seeds* gives that sweep. Classes of weight 0 can still cost a slot in
both releases, where the masks count a weight-0 class as one that keeps a
session (design review, rows E2 to E4); no run of the sign-off list uses
them.
