Hearst-HQS top
==============

The top (``hqs_top``) sits in a strip along the north edge of the block,
above the row of six slices. It takes backlog events from the queue manager
and routes them to the slices, issues decision requests on behalf of the six
ports, merges the slices' dequeue commands into three lanes, and decodes the
AXI4-Lite configuration. Ports, formats and registers are given in the
interface document (Hearst-HQS interface). This document describes how the
top is built.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Job
   * - ``hqs_reset_pipeline``
     - registers ``rst_n`` at its pin and delivers equal-depth copies to every
       slice and to the top's own logic
   * - ``hqs_clock_divider``
     - the configuration clock gate and the decision phase register
   * - ``hqs_axi_slave``
     - AXI4-Lite slave, one outstanding read and one outstanding write
   * - ``hqs_cfg_decode``
     - top registers, address decode, and the bridge that carries slice
       accesses onto the core clock
   * - ``hqs_event_router``
     - splits two event words into four records and queues them per slice
   * - ``hqs_port_level``
     - credit count, port shaper and decision requests for the six ports
   * - ``hqs_cmd_merge``
     - three command lanes, each serving two slices
   * - ``hqs_bus_stage``
     - registered valid/ready stage for the long buses
   * - ``hqs_bus_register``
     - plain pipeline register for buses without back-pressure

Every slice has the same stages on each bus, so all six slices see the same
latency and the same phase, whether the slice sits next to the queue-manager
pins or 600 um away.

Decision request and command latency
------------------------------------

A port requests a decision when it is enabled (``PORT_ENABLE``), its credit
count is above zero, its shaper bucket is open, neither resynchronization is
under way, its slice's ``req_ready`` is high, and its command bus stage is
empty. The port level evaluates
this in the even phase of the decision phase register and sets its request
register at the following edge. The request register is cycle 0 of the
latency budget.

.. list-table:: Request to command, no contention
   :header-rows: 1

   * - Edge
     - Register that changes
   * - 0
     - port level request register rises (decided in the even phase)
   * - 1
     - request stage register, so ``req_valid`` at the slice is high in the
       slice's even phase
   * - 2
     - the slice samples ``req_valid`` (the slice's own budget starts here)
   * - 3 to 11
     - slice pipeline, ``cmd_valid`` rises at edge 11 at the latest
   * - 12
     - command bus stage
   * - 13
     - merge queue entry, and the port's credit and shaper are charged
   * - 14
     - lane output register, ``qm_cmd_valid`` rises

With a slice that takes its full nine cycles, ``qm_cmd_valid`` rises exactly
14 cycles after the request register. A lane adds cycles only when its other
slice has a command ready in the same cycle or ``qm_cmd_ready`` is low.

``req_valid`` is a one-cycle pulse, high only in cycles in which the slice's
phase register is 0. The top's phase register and every slice's phase
register are reset by copies of ``rst_n`` of equal depth, so they agree in
every cycle. The slice's ``req_ready`` returns through one register, so the
port level sees it three cycles late. A request that meets ``req_ready`` low
is not taken by the slice and is not repeated. The port level simply asks
again in a later even phase.

Credit and port shaper
----------------------

The credit count is a signed 24-bit count of bytes. A credit word adds its
value in the cycle after it has passed two registers (one at the pins under
the slice, one on the way to the port level). A command subtracts its length
when it enters its merge queue (edge 13 above). Both can happen in one cycle.
Because a request sees the charge of an earlier command only from edge 14 of
that command on, up to seven requests of a port are decided without seeing
each other's charges. A held lane keeps commands in the slice's queue and in
the command bus stage, where they are not yet charged. The slice's
``req_ready`` limits its decisions and queued commands to six, and the port
level makes no request while the port's command bus stage holds a command, so
no more than seven commands are ever unseen by the count. The count can
therefore fall to 1 - 7 x 16,383 bytes (-114,680) when it stood at one byte.
With ``qm_cmd_ready`` high a command enters the stage at an even edge after
its request (edge 12 above, edge 10 as built) and leaves it at the next edge,
so the stage is empty whenever a request is decided and the rate of one
decision every two cycles is kept. A slice whose latency to ``cmd_valid`` were
an even number of cycles would halve that rate. ``PORT_CREDIT`` reads the count
sign-extended to 32 bits.

The port's resynchronization flag is set by the core reset. The count then
starts at 0, credit words are dropped until the first word of value 0, words
after it add their value, and the second word of value 0 clears the flag. The
port issues no request while the flag is set. ``mac_credit_resync[p]`` is the
flag registered once more near the pins, and that register is held low during
the core reset, so the output rises only once the port level is out of reset
and the MAC's answer cannot be lost.

The port shaper is a token bucket in bytes with 12 fraction bits, 30 bits in
all. Every tick of 16 cycles it adds ``PORT_RATE`` (in 1/4096 byte a tick),
each command subtracts its length, and the sum is capped at ``PORT_BURST``
times 64 bytes. The bucket is open while the count is zero or more. A rate of
0 turns the shaper off and holds the count at 0, so a port that is switched
on again starts from an empty, open bucket. The tick counter is reset by the
core reset and is not aligned with the slices' tick counters.

.. list-table:: Port level registers
   :header-rows: 1

   * - Register
     - Bits
     - Reset (core)
   * - credit count
     - 24, signed bytes
     - 0
   * - MAC resynchronization flag
     - 1
     - 1
   * - shaper tokens
     - 30, signed, 12 fraction bits
     - 0
   * - request
     - 1
     - 0
   * - copies of ``PORT_ENABLE``, ``PORT_RATE``, ``PORT_BURST``
     - 33
     - none

Event router
------------

Both event words are registered at the pins. The next stage splits them into
four records in the order word 0 record 0, word 0 record 1, word 1 record 0,
word 1 record 1, and walks the resynchronization markers in that order. A
record is kept when its kind is 0, its port is 0 to 5, its session is below
2 x ``SUBSCRIBERS``, and either ``qm_resync`` is low or a start marker has
been taken (earlier in the same cycle counts). An end marker that follows a
start marker clears ``qm_resync`` at the next edge. Records after it in the
same cycle are kept as in normal operation. A core reset clears the start
marker taken. If ``qm_resync`` is high when the reset arrives, the router
drops it for the first cycle of the reset and raises it again, so the queue
manager starts a new stream instead of finishing the old one, whose end
marker the router would ignore. The kept records are registered with their
slice number and then written into that slice's queue.

Each slice has a queue of 16 records of 27 bits (session, class and length).
Up to four records enter a queue in one cycle, in record order, and one leaves
towards the slice. The slice receives the record with kind 0 and its own port
number in the port field.

``qm_event_ready`` is a register, so it is decided one cycle ahead, and two
more stages lie between the pins and the queues. Word 0 is offered only when
every queue has room for the sum in the table below plus two records, and
word 1 only when there is room for that sum plus four, so word 1 is never
ready without word 0.

.. list-table:: Room reserved in each slice queue
   :header-rows: 1

   * - Records
     - At most
   * - in the queue
     - 16
   * - registered after the split, entering at this edge
     - 4
   * - in the pin registers, counted by their port field
     - 4
   * - in words accepted in the current cycle (two per ready word)
     - 4

With traffic spread over the slices a queue holds about one record, so the sum
stays near ten and both words are ready in every cycle. A slice whose intake
stalls fills its queue and stops the whole interface, since a word is only
taken whole. ``qm_event_ready`` is also held low from the core reset until
every slice has finished its sweep.

Command merge
-------------

Lane k takes the commands of slices 2k and 2k+1, each through a two-entry
queue. ``cmd_ready`` back to the slice is the ready of the slice's command bus
stage, which follows the queue. When both queues hold a command the lane
alternates between them. The lane output is a two-entry registered stage
(``hqs_bus_stage``), so ``qm_cmd_ready`` reaches only that stage and never the
queues behind it. The port field is filled at the output (2k for the even
slice, 2k+1 for the odd one). Three lanes of one command a cycle carry exactly six
slices at one decision per two cycles, so the queues absorb only jitter. A
lane stalled by ``qm_cmd_ready`` fills its queues and then the bus stages. A
command waiting in a bus stage stops its port's requests, and the slice's own
command queue takes the decisions already made.

Configuration path
------------------

The configuration clock ``clk_cfg`` is ``clk`` through one clock gate whose
enable is a register sampling ``cfg_phase``. The gate's test enable is
``scan_en``. No reset touches the enable register, so ``clk_cfg`` runs
through both resets. Its edges are every other edge of ``clk`` and paths
between the two clocks are timed as synchronous.

.. list-table:: Clock of each part
   :header-rows: 1

   * - Part
     - Clock
     - Reset
   * - AXI slave, address decode, top registers, read data multiplexer
     - ``clk_cfg``
     - ``axi_reset_n``
   * - slice bridge, request tag, status copy
     - ``clk``
     - core copy of ``rst_n``
   * - slice request and response stages
     - ``clk``
     - core copy of ``rst_n``

The AXI slave holds each accepted address and data word until its access is
answered. It serves one access at a time, alternating between a waiting read
and a waiting write. Top registers answer in the same configuration cycle.
Status and credit counts are copied on ``clk`` into registers beside the
decode, so a ``STATUS`` or ``PORT_CREDIT`` read returns values one or two
core cycles old.

A slice access crosses to the core clock as a level. The configuration side
holds the request, with address and data, for as long as the access is
outstanding. The bridge on ``clk`` takes it once (idle to issue), passes it to
the slice with a new 4-bit tag, waits for the response with that tag, and then
holds the response until the configuration side drops the request. The
configuration side samples the response at its next edge, answers on the AXI
bus, and drops the request. The bridge returns to idle at the next core edge,
which comes before the next configuration edge, so a new request can never
meet an old response. Because the request is a level held across several core
edges and the response a level held across at least one configuration edge,
neither side depends on the alignment of the two clocks.

A configuration reset drops the request, and the bridge returns to idle from
any state. A slice access already passed to the slice still completes in the
slice, but its response carries an old tag. The tag counter is reset only by
the core reset, so the next request always carries a different tag and the
late response is dropped. A core reset resets the bridge and the slices
together. After a core reset the bridge starts no slice access until it has
seen the request low with the core ready. The AXI slave withdraws an access
only at the second configuration edge after the core stops being ready, so
after a reset of one or two cycles the bridge would otherwise find the old
request still high and pass to the slice an access that the slave then
answers with SLVERR.

.. list-table:: AXI responses
   :header-rows: 1

   * - Access
     - Response
   * - top register, region 0, mapped word
     - OKAY (a write to ``ID``, ``STATUS`` or ``PORT_CREDIT`` is ignored)
   * - region 0, unmapped word, or region 7
     - SLVERR, read data 0
   * - slice region
     - the slice's error bit as SLVERR, read data 0 with an error
   * - any access while the core is in reset
     - SLVERR, read data 0

Address bits [1:0], ``axi_awprot``, ``axi_arprot`` and ``axi_wstrb`` are
ignored.

Resets
------

``rst_n`` is registered at its pin on the west edge and passes two more
registers on each path, one copy for each slice and one for the top. Every
destination therefore enters and leaves reset at the same edge, the second
after the pin register has sampled ``rst_n``, and the wire to slice 5 (about
1,200 um) is split into three cycles. Registers reset by a copy take their
reset value one edge later, so ``qm_event_ready``, ``qm_cmd_valid`` and the
requests go low, and ``qm_resync`` goes high, at the third edge after the
edge that first samples ``rst_n`` low. A ``qm_resync`` already high goes low
at that edge and high again at the next, so that the queue manager sees a new
rise (see *Event router*). ``mac_credit_resync`` stays low until the port
level has left reset.

The AXI slave sees the core as ready only when every stage of the pipeline
has released. The pipeline reports this one edge after its last stage, and the
slave samples the report again on ``clk_cfg``, so that no core register drives
an AXI output. While it is not ready the slave
completes every held access with SLVERR, withdraws the one under way, and
opens no channel for a new access. It still takes the missing half of a write
whose other half it has already accepted, so that the write can be answered.

The slices sweep their memories after the reset. The top marks a slice as
sweeping from the core reset until its ``req_ready`` is first seen high, and
reports the six marks in ``STATUS`` [12:7]. ``qm_event_ready`` stays low until
no slice is marked.

.. list-table:: Reset behaviour at the top's ports
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Router queues, merge queues, bus stages, credit counts, shapers,
       requests, the bridge and the tag are cleared, ``qm_resync`` (after one
       low cycle if it was high) and the ports' resynchronization flags are
       set, and ``mac_credit_resync`` rises once the port level has left
       reset. Top registers and the AXI
       slave keep their state.
   * - ``axi_reset_n``
     - The AXI slave and the top registers are cleared, and a slice access
       under way is abandoned. All AXI readys and valids are low from the
       first configuration edge that samples the reset low until the first
       edge that samples it high.

Bus stages
----------

.. list-table:: Stages between the top and each slice
   :header-rows: 1

   * - Bus
     - Direction
     - Stage
     - Width
   * - records
     - to the slice
     - ``hqs_bus_stage``, two entries
     - 27
   * - requests
     - to the slice
     - one register
     - 1
   * - ``req_ready``
     - from the slice
     - one register
     - 1
   * - commands
     - from the slice
     - ``hqs_bus_stage``, two entries
     - 42 (bits [44:3])
   * - configuration requests
     - to the slice
     - ``hqs_bus_stage``, one entry
     - 52
   * - configuration responses
     - from the slice
     - ``hqs_bus_register``
     - 37
   * - MAC credit
     - from the south pins
     - two ``hqs_bus_register``
     - 16

The two-entry stage registers valid, data and ready, so no path runs through
it combinationally and it passes one word a cycle. The one-entry stage used
for configuration requests passes one word every two cycles, which is ample
for one access at a time.

Clock distribution
------------------

By default the top's clock is the tree builder's single tree from ``clk``,
balanced against the slices' own insertion delay (the specification's Clock
trees). Once the tree stands, ``flow/balance_slices.tcl`` puts BUFx4 cells in
front of each slice's clock pin until the slice's registers come within
half a buffer of the top's mean register arrival at the slow corner, since
the builder takes a slice's delay from its view's late-derated longest path
and leaves the slices early (one buffer a slice in run 33). You can build a clock structure in its place: remove the top's
``4_cts.odb`` and run ``make TOP_CLOCK=structure``. It is not the default,
because on the layout of run 29 it came out 25 ps deeper, carried the same
46 to 50 ps of OCV across the middle of the die, and missed sign-off's setup
by 10.7 ps on paths from the configuration clock's registers (run record "The
top's clock as a structure").

In the structure the core clock enters at ``clk`` on the west edge. A trunk
of BUFx24 repeaters carries it along the middle of the strip to the middle of
the slice row, where it splits into a west and an east branch. Each branch
ends midway along the three slices of its side, over the middle slice, and
from there a leg of one slice pitch reaches each slice's column: straight on
to the two outer slices, and out half a pitch and back to the middle one.
Every column is therefore reached through the same cells and the same length
of wire, and the six legs stay balanced at both corners by construction. Trunk, branches and
legs run on M6, the top's highest horizontal signal layer, with twice the
default spacing. ``flow/top_clock.tcl`` builds the structure. It finds the
clock pin, the slices and the strip by query, so it follows a change of die
or slice size, but the legs come out equal only where each side's slices are
evenly spaced.

.. list-table:: Parts of the clock structure
   :header-rows: 1

   * - Part
     - Cells
     - On the 1,230 um die
   * - trunk, pin to the middle
     - BUFx24 at most 240 um apart
     - 4 repeaters, 205 um apart
   * - branch, middle to the middle of each side
     - BUFx24 at most 240 um apart
     - 2 repeaters a side, 155 um apart
   * - leg to each slice
     - one BUFx24 half a slice pitch out
     - 206 um of wire
   * - column
     - BUFx12f shared by the slice and its strip registers, then a BUFx12f
       tap to the slice's ``clk`` and one to the registers' tree
     - 6
   * - strip registers
     - the tree builder's tree under each column's register tap, and under
       each clock gate whose registers are more or spread wider than a
       cluster of 20 within 40 um
     - 6 leaf trees, 39 gate trees
   * - configuration clock gate
     - moved midway along its 312 registers, which spread over 400 um, with
       a tap of its own from the nearest column
     - 1

Each column puts a slice and the strip registers around it on one buffer, so
that the paths between them share the clock up to that buffer. The slice's
registers come the slice's own insertion delay after its ``clk`` pin, which
the script takes from the slice's slow timing view (the midpoint of its
shortest and longest clock tree path at the pin's slew, 224 ps). It then pads
with BUFx12f cells (about 24 ps each) until every slice's registers, every
column's strip registers and the configuration gate's registers come within
a pad of the latest of them, at the slow corner on placement wires. Pads go
first in front of the column buffer, which the slice and the registers share,
and only the difference between the two in front of the earlier tap.

Repeater pitch
~~~~~~~~~~~~~~

A stage of a repeated line, a BUFx24 driving a wire of length L into the next
BUFx24, takes about::

    t(L) = t0 + Rb (c L + Cin) + r L Cin + 0.38 r c L^2

and its delay per length t(L)/L is least at L = sqrt((t0 + Rb Cin) / (0.38 r c)).
At the slow corner the BUFx24 has t0 = 26 ps, Rb = 0.26 kOhm (the slope of its
delay table over load) and Cin = 2.27 fF. Extracted under the spacing rule,
the trunk's M6 wire has r = 15 Ohm/um and c = 0.12 fF/um (3.0 to 3.1 kOhm and
23 to 26 fF on each 205 um trunk net of run 29), against the kit's estimate
of 11.9 Ohm/um and 0.176 fF/um, because the wider spacing removes much of
the coupling to the neighbours. That gives L = 200 um and 66 ps a stage. The
delay per length stays within 5% of its least value from 140 to 280 um, so
the repeaters stand at most 240 um apart, which spreads the 615 um from the
pin to the middle over three stages of 205 um. The slew at the next repeater
is then about 70 ps (0.9 r c L^2 for the wire, with the driver's own 25 ps).
Routed, the trunk's stages take 70 to 96 ps at the slow corner with the late
derate, against 72 ps from the model, because the wire jogs between M6 tracks
around the power grid's vias and the last repeater drives both branches.

M6 takes only the widths of its width table, 32 nm or 160 nm and up. A
160 nm wire needs 72 nm to its neighbours and does not pass between the
grid's stacked vias, whose M6 pads are 54 nm tall every 270 nm under each M7
strap and leave 216 nm. The rule therefore keeps the width at 32 nm and
doubles the spacing to 64 nm.

Size
----

Synthesis of the top alone, with the slices as black boxes, gives 23,798
cells, of which 6,468 are registers (run 15 of the run records). The event
router's queues (2,592 bits) and the bus stages are the largest parts. The
plan's estimate for the top is 30,000 cells, with a ceiling of 60,000.
