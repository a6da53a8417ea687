Hearst-HQS integration notes
============================

Hearst-HQS is delivered as one hard block, ``hqs_top``, that contains six
placed copies of the hard partition ``hqs_slice``. You place one block per
packet pipe, four in the chip, between the queue manager to the north and the
egress MACs to the south. This document tells you what the hand-off contains
and what the chip must provide around the block. The ports, formats and
registers are in the interface document (*Hearst-HQS interface*), and the
figures behind the budgets are derived in the specification.

As built, each port serves 128 subscribers with 256 sessions of four classes.
The queue manager must number sessions 0 to 255 within a port, because the
block drops records for higher sessions.

The block is placed but not yet routed or signed off. One behaviour falls
short of the interface document in the testbench: traffic that closes both
buckets of a session and its subscriber on every decision runs at about one
decision in seven cycles. The sustained rate, 2.008 cycles per decision at
commit 64df772, is 2.000 with the search and turn changes of the slice. The
specification's section *Verification* gives the figures.

Views
-----

Each view is built by ``make`` from a clean checkout and written under
``build/`` (``build/hqs_slice/`` and ``build/hqs_top/``). The slice views are
needed only to re-run the top's steps. The block views are what the chip
uses.

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - View
     - Files
     - Notes
     - Built now
   * - Liberty
     - ``hqs_slice_slow.lib``, ``hqs_slice_fast.lib``,
       ``hqs_slice_typical.lib``
     - timing models at the slow, fast and typical corners, written from
       an SDC without driving cells so that no arc carries a driver's delay
     - slice, from placement (``make abstract``)
   * - LEF
     - ``hqs_slice.lef``
     - outline, pins on the north edge, occupied layers blocked
     - slice, from placement (``make abstract``)
   * - Netlist
     - ``3_place.v`` of each level
     - with scan chains, the slices as instances in the top
     - both levels, placed (``make equivalence`` writes and proves them)
   * - SDC
     - ``constraints/hqs_top.func.sdc``, ``hqs_top.shift.sdc``, and the
       slice's two
     - one file per mode, as used for sign-off
     - in the repository
   * - GDS, SPEF, block LEF and Liberty
     - one per level, SPEF and Liberty per corner
     - from the routed levels
     - not yet: the flow stops after placement, and the Makefile has no
       target for these views

The SRAMs ``fakeram_256x64`` and ``fakeram7_256x34`` are abstracts in the
platform. Their LEF and typical-corner Liberty exist, but they have no
layout, so a GDS of the block holds references to them that the chip's merge
must resolve with the memory vendor's layout. Timing through them is derated
by 10% at both corners and is an estimate, as are the SRAM power and the IR
drop.

Kit set-up and the withdrawn shape
----------------------------------

The new memory release withdraws ``fakeram_256x128``. The block uses only
``fakeram_256x64`` and ``fakeram7_256x34``. The kit set-up script
(``flow/kit_setup.tcl``) reads the platform from ``$FLOW_HOME`` and writes the
lists that the steps of the flow read, under ``build/kit/``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - List
     - Contents
   * - ``lef.list``
     - technology LEF, cell LEF (LVT, SLVT, RVT) and the two SRAM LEF
   * - ``liberty_slow.list``, ``liberty_fast.list``
     - cell Liberty at SS and FF, and the SRAMs' typical Liberty
   * - ``gds.list``
     - cell GDS
   * - ``macros.list``
     - the two SRAM shapes that the block uses
   * - ``release_macros.list``
     - the shapes of the release, without the withdrawn one

The script fails if a shape that the block uses is missing from the release.
The build fails if any netlist, DEF or list names the withdrawn shape. Run the
script again whenever the platform changes. It copies nothing into the
repository.

Port timing
-----------

The block is constrained with the budgets below, as seen from outside. Keep
the chip's side of each path within them.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - Ports
     - Clock
     - Outside
     - Notes
   * - ``qm_*``
     - ``clk``
     - 350 ps
     - north edge; the queue manager is adjacent
   * - ``mac_credit_*``
     - ``clk``
     - 435 ps
     - south edge, under each slice
   * - ``mac_credit_resync``
     - ``clk``
     - 435 ps
     - south edge
   * - ``axi_*``
     - ``clk_cfg``
     - 870 ps of 1.74 ns
     - west edge
   * - ``rst_n``, ``cfg_phase``, ``scan_en``
     - ``clk``
     - 435 ps
     - west edge
   * - ``scan_in``, ``scan_out`` and all inputs in ``shift``
     - ``clk``
     - 3 ns of 10 ns
     - west edge

The queue-manager and MAC ports are registered next to their pins, and
every AXI output comes from a register on ``clk_cfg``, so the budgets do not
depend on the block's internal paths. Hold is constrained with 8 ps of
uncertainty and zero external delay as the early case, and is checked at the
fast corner on the routed and extracted top, with the budgets counted from
the mean arrival of the block's own clock tree. That tree is about 730 ps
deep at the slow corner and 470 ps at the fast corner (the clock enters on
the west edge and reaches the far slice 1.1 mm away), so balance the block's
clock pin against the queue manager's and the MACs' registers with that
insertion delay in mind.

Clock
-----

The block takes one clock, ``clk`` at 1.15 GHz. Balance it to the block's pin
with the queue manager and the MACs. The configuration clock is made inside
the block by gating ``clk`` with a register that samples ``cfg_phase``, so
you must not give the block a separate configuration clock.

``cfg_phase`` is driven by the chip's clock divider that also makes the
AXI4-Lite master's clock. It must be sampled high at the rising edge of
``clk`` one core cycle before each rising edge of the master's clock, and low
at the others. The
block's ``clk_cfg`` then rises together with the master's clock. When the
divider is a divide-by-two flop on ``clk`` whose output is the master's clock,
that flop's output itself meets the rule. Keep ``cfg_phase`` running through
both resets. The block does not reset this path, and the AXI4-Lite interface
depends on it.

Resets
------

Both resets are active low and synchronous. Release ``rst_n`` on ``clk`` and
``axi_reset_n`` on the master's clock. Either may be asserted alone, in any
order, and for any number of cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 45 37

   * - Reset
     - Effect
     - Afterwards
   * - ``rst_n``
     - clears the scheduling state, the port credit counts and the queues
       in flight, and restarts every bucket open. Profiles, child lists,
       group registers and top registers are kept. Outstanding AXI accesses
       complete with SLVERR.
     - a sweep of 256 cycles, then resynchronization with the queue manager
       and the MACs
   * - ``axi_reset_n``
     - clears the AXI slave, the configuration decode and the top
       registers, including ``PORT_ENABLE``
     - software writes the top registers again

While the core is in reset or sweeping, the event and command interfaces
hold their readys and valids low. While the core is in reset the AXI slave
completes each access with SLVERR and takes no new one, and during the sweep
a slice table access waits until the sweep ends. ``STATUS`` shows the
progress.

Resynchronization
-----------------

After a core reset the block raises ``qm_resync`` and, once the reset
has ended, all six bits of ``mac_credit_resync``. The queue manager and each
MAC must answer as the interface document describes:

- The queue manager sends a start marker, then one backlog record for each
  class queue of this block that is backlogged, then an end marker. The block
  discards records before the start marker and issues no command until the
  end marker. ``qm_resync`` falls when the end marker is taken.
- Each MAC stops its ordinary credit returns and sends one word of value 0,
  waits until its buffer has drained, returns the whole buffer size in one or
  more credit words and then sends a second word of value 0. The port drops
  the words before the first word of value 0 and issues no request until the
  second. A MAC must never return an ordinary credit word of value 0, since
  the port would take it for a marker.

Credit words have no ready, and a word that arrives while the block is in
reset is lost. ``mac_credit_resync`` is therefore low during a core reset and
rises only in the first cycle after the port level has left reset, so the MAC
can answer as soon as it sees it high. ``qm_resync`` rises four core cycles
after ``rst_n`` is first sampled low, when the reset has passed the block's
reset pipeline, and the queue manager's answer waits for ``qm_event_ready``.

A queue manager or MAC that does not answer leaves its ports stopped. Neither
protocol has a time-out.

The credit count is charged when a command enters the command merge, at
most 13 cycles after the port's request. Up to seven requests of a port are
therefore decided before the first of their charges is seen, and the count
can fall to 1 - 7 x 16,383 = -114,680 bytes. The MAC buffer must hold 114,680
bytes beyond the credit that the MAC returns, or the MAC must return that
much less than its free space.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. The top's grid is a mesh on M8 and M9 (1.6 um stripes at a pitch of
21.6 um), with M7 straps at a pitch of 10.8 um that feed the strip's rails and
the M6 power pins of the slices. The block's power pins are the M9 stripes.
Connect the chip's bumps to them at the points that sign-off takes as power
sources.

The static IR-drop limit of 3% per rail (18.9 mV) is shared out as 1% inside
each slice and 2% in the top, from the M9 pins to the slice pins. The chip's
own grid must therefore deliver the supply at the M9 pins without further
drop. The SRAMs account for an estimated 169.2 mW of the block (28.2 mW a
slice).

Scan
----

The block has 28 scan chains, 4 per slice and 4 in the top. Slice *s* uses
``scan_in[4s+3:4s]`` and ``scan_out[4s+3:4s]``, and the top uses bits 27 to
24. The top's chain 24 holds only the configuration registers. Shift at
up to 100 MHz on ``clk`` with ``scan_en`` high. ``scan_en`` is also the test
enable of each clock gate, including the one that makes ``clk_cfg``, so all
flops shift on ``clk`` during shift. ASAP7's scan flops have inverted outputs,
so a chain inverts the data at every flop. Hold ``scan_en`` low in
functional mode.

Configuration after power-up
----------------------------

The memories and the slice configuration registers hold random values at
power-up. Configure the block in this order:

1. Start ``clk`` and ``cfg_phase``, assert both resets for at least one cycle
   of their clocks and release them.
2. Read ``STATUS`` until the read answers OKAY (an access during a core
   reset answers SLVERR) and bits [12:7] show no slice sweeping. Let the
   queue manager and the MACs answer the resynchronization.
3. For every slice, write each rate profile in use (``PROFILE[p]``, low half,
   then high half).
4. Write the child-list word (``CHILD[s]``) of every subscriber whose sessions
   the queue manager will report, with the enables, profile indexes and
   weights.
5. Write the four group registers of every group in use (``GROUP_CRATE``,
   ``GROUP_PRATE``, ``GROUP_BURST``, ``GROUP_WEIGHT``).
6. Write ``PORT_RATE`` and ``PORT_BURST`` for each port.
7. Write ``PORT_ENABLE``.

A subscriber or session may be configured later, during traffic, provided
that its child-list word, profiles and group registers are written before the
queue manager first reports one of its queues.

Each slice refreshes one session and its subscriber every 65,536 cycles,
whether they are configured or not. A node whose child word and profiles
were never written is therefore refilled with arbitrary tokens, which is why
its configuration must come first. A write to any of a group's four
registers restarts that group's two buckets at zero tokens, which is open,
so rewriting a group during traffic also resets its shaping.
