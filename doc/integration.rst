Hearst-HQS integration notes
============================

Hearst-HQS is delivered as one hard block, ``hqs_top``, that contains six
placed copies of the hard partition ``hqs_slice``. You place one block per
packet pipe, four in the chip, between the queue manager to the north and the
egress MACs to the south. This guide tells you what the hand-off contains and
what the chip must provide around the block. The ports, formats and registers
are in the interface document (*Hearst-HQS interface*), and the figures behind
the budgets are derived in the specification.

As built, each port serves 128 subscribers with 256 sessions of four classes.
The queue manager must number sessions 0 to 255 within a port, because the
block drops records for higher sessions.

Both levels are routed with no router violation in the outline of run 28 of
the run records, with the top's M7 straps every 5.4 um and six bump rows
(run 31) and a buffer in front of each slice's clock pin (run 33). Release
1.0 signs that layout off (run 35), and release 1.1, a functional ECO on its
routed slice, is signed off by run 38. Release 1.2 laid both levels out
again from its RTL in the same outline, pins and floorplan (run 47),
release 1.3 did so again (run 55), and release 1.4 does so from the RTL
that this guide describes (run 60). ``make views`` builds its views under
``build/views`` with the rules below. Release 1.4 is not signed off: the
top's whole run (run 63) misses setup on the MAC credit inputs and the
mutant check, and the slice's (run 64) was stopped before most of its
checks. The items that stay
open are listed at the end of this guide.

Views
-----

``make views`` builds every view of both levels under ``build/views/LEVEL``,
where ``LEVEL`` is ``hqs_slice`` or ``hqs_top``, and then reads each of them
back (``make check-views``, below). The table names the target that writes
each view's source in the build folder, and the script behind it. A view is
rebuilt when the layout that it comes from changes. You can build one view
alone by naming its file, for example
``make build/views/hqs_top/hqs_top_fast.lib``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - View
     - File in ``build/views/LEVEL``
     - Written by
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - ``make gds``, ``flow/gds.py``
     - the routed level merged with the cell layouts. The top holds the
       slice's layout.
   * - Netlist for timing
     - ``LEVEL.v``
     - ``make final``, ``flow/final.tcl``
     - the routed netlist without fillers, decaps, taps or supply pins. The
       top instantiates the slices as ``hqs_slice``.
   * - Netlist for LVS
     - ``LEVEL.lvs.v``
     - ``make views``, ``flow/handoff.tcl``
     - every cell of the routed level, with the supply pins ``VDD`` and
       ``VSS``
   * - SPEF
     - ``LEVEL.spef``
     - ``make final``, ``flow/final.tcl``
     - parasitics of the routed level, for every corner
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``make views``, ``flow/handoff.tcl`` from ``constraints/``
     - each mode as sign-off times it, written out flat, with the port
       delays referred to a register clock pin at the mean arrival of the
       routed tree
   * - LEF
     - ``LEVEL.lef``
     - ``make abstract`` (slice), ``make views`` (top), ``flow/abstract.tcl``
     - outline, pins, and every layer that the level uses blocked over it
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - as the LEF, one session a corner
     - the level as one cell, timed on its extracted wires without input
       drivers, with the clock pin's insertion delay as clock tree path arcs
   * - Kit set-up
     - ``kit_setup.tcl``
     - ``make views``, copy of ``flow/kit_setup.tcl``
     - see *Kit set-up and the withdrawn shape*
   * - Bank map
     - ``bank_map.rst``
     - ``make views``, copy of ``doc/bank_map.rst``
     - the node-state bank map as built

Each corner's Liberty is written in a session of its own. With several
corners loaded in one session, the fast view would take the slow corner's
clock-to-output delays and hide hold misses at the chip level.

The kit's extraction rules hold a single set, which sign-off also uses at
every corner, so each level has one SPEF. Time it with the slow, typical and
fast Liberty alike.

The SRAMs ``fakeram_256x64`` and ``fakeram7_256x34`` have a typical Liberty
view only. Every Liberty view of both levels says so in its library comment.
Timing through the SRAMs is derated by 10% at every corner and is an
estimate, as are the SRAM power and the IR drop that follows from it. The kit
has no layout for the SRAMs either, so each GDS holds them as empty cells of
those names. Your merge must fill them with the memory vendor's layout. The
sign-off runs of both levels passed DRC and LVS with the cells empty (run
30).

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` runs the checks below on ``build/views``, and ``make
views`` runs it after every build. Each check has a bad input in
``tests/cases`` on which it must fail. ``make test-checks`` runs the first
three bad inputs, and ``make test-bank-map`` the fourth.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - Fails when
     - Bad input
   * - Withdrawn memory (``flow/check_withdrawn.tcl``)
     - any file of ``build/views``, GDS and SPEF included, or any kit list
       names ``fakeram_256x128``
     - ``withdrawn_memory.v``
   * - Timing read-back (``flow/read_timing_views.tcl``)
     - a view is missing or cannot be read, the timer finds no path in a
       level's netlist under its own SDC and SPEF, or the level's outputs do
       not come later from the fast view to the typical view to the slow
       view
     - ``views_bad`` (a Liberty cut short)
   * - Layout read-back (``flow/read_layout_views.py``)
     - a LEF or GDS is missing or cannot be read, has no top cell named
       after its level or no area, or the LEF and GDS outlines differ
     - ``views_bad`` (a LEF cut short, no GDS)
   * - Bank map (``flow/check_bank_map.py``)
     - an instance that the map names is missing from the slice's routed
       netlist or has another master, a macro of the netlist is missing from
       the map, a slice instance is missing from the top's netlist, or the
       map's node counts, address ranges or word fields do not follow from
       ``SUBSCRIBERS`` in the RTL and the macros' word counts in the netlist
     - ``bank_map_wrong_instance.rst``

On the layout of run 34 every check passed, and every bad input failed. The
timer read a worst setup slack of +23.19 ps in the slice's netlist and
+11.33 ps in the top's at the slow corner. The latest output of the
Liberty views came at 158.94, 209.98 and 395.27 ps (slice) and 765.85,
1,162.08 and 1,904.08 ps (top) at the fast, typical and slow corners.

Outline, pins and layers
------------------------

The layout read-back prints each level's outline, as read from its LEF and
its GDS, and counts the LEF's pin shapes by layer and edge. The table gives
what it read on the layout of run 34. The outlines are those of run 28,
derived in the specification (section *Floorplan*), and lie within the
die-area goals of sign-off: 42,781 um2 against 40,800 to 45,000 um2 for the
slice and 305,807 um2 against 293,000 to 320,000 um2 for the block (run
30). Pin positions follow the outline, so take them from ``make
check-views`` on the layout that you receive.

.. list-table::
   :header-rows: 1
   :widths: 14 20 44 22

   * - Level
     - Outline (run 28)
     - Signal pins
     - Layers
   * - ``hqs_slice``
     - 216.76 x 197.37 um
     - 189 on M5 on the north edge, facing the top's strip
     - M1 to M6. Power pins are the M6 stripes.
   * - ``hqs_top``
     - 1,354.81 x 225.72 um
     - north: the queue-manager ports (``qm_*``), 161 on M5 and 122 on M7,
       within 200 um of the centre. South: each port's ``mac_credit_*`` and
       ``mac_credit_resync``, 108 on M7 under its slice. West: AXI4-Lite,
       ``clk``, ``rst_n``, ``axi_reset_n``, ``cfg_phase``, ``scan_en``,
       ``scan_in`` and ``scan_out``, 110 on M4 and 79 on M6, beside the
       strip.
     - signals on M1 to M7, power on M7 to M9. Power pins are the M9
       straps.

Keep chip wiring off M1 to M9 over the block. The LEF blocks every layer
that the block uses, so the router will not cross it.

Clock
-----

The block takes one clock, ``clk`` at 1.15 GHz, on its west edge. The
configuration clock is made inside the block by gating ``clk`` with a
register that samples ``cfg_phase``, so you must not give the block a
separate configuration clock.

``cfg_phase`` is driven by the chip's clock divider that also makes the
AXI4-Lite master's clock. It must be sampled high at the rising edge of
``clk`` one core cycle before each rising edge of the master's clock, and low
at the others. The block's ``clk_cfg`` then rises together with the master's
clock. When the divider is a divide-by-two flop on ``clk`` whose output is
the master's clock, that flop's output itself meets the rule. Keep
``cfg_phase`` running through both resets. The block does not reset this
path, and the AXI4-Lite interface depends on it.

The block's tree runs from the west pin to the far slice 1.2 mm away, so its
insertion delay is large. The clock report (``make clock-report``, which
runs ``flow/report_clocks.tcl``) gives it at each level and across the
hierarchy. The figures below, in ps from the ``clk`` pin, are those of the
layout of run 33. The slices' registers are counted through the slices' own
trees, and a buffer in front of each slice's clock pin lines them up with the
top's own registers.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 16 16 18

   * - Sinks
     - Corner
     - Count
     - Early minimum
     - Late maximum
     - Mean arrival
   * - top registers on ``clk_core``
     - slow
     - 6,156
     - 772.9
     - 933.4
     - 848.6
   * - top registers on ``clk_cfg``
     - slow
     - 312
     - 788.3
     - 907.2
     - 847.9
   * - slice registers, through the slices
     - slow
     - 6 slices
     - 769.1
     - 923.6
     - 844.0
   * - top registers on ``clk_core``
     - fast
     - 6,156
     - 505.8
     - 623.8
     - 558.7
   * - top registers on ``clk_cfg``
     - fast
     - 312
     - 522.8
     - 607.3
     - 566.0
   * - slice registers, through the slices
     - fast
     - 6 slices
     - 508.9
     - 617.0
     - 562.9

Every port budget counts from the mean arrival of its clock at the top's own
registers (848.6 ps slow and 558.7 ps fast on ``clk_core``, 847.9 ps and
566.0 ps on ``clk_cfg``, on the layout of run 33). Balance the block's
``clk`` pin so that this mean arrival lines up with the clock at the queue
manager's and the MACs' registers, and at the AXI4-Lite master's. In other
words, the clock must reach the block's pin that much earlier than it
reaches those registers. The difference between the corners (290 ps on
``clk_core``) comes from the block's own buffers, so a chip
tree built of the same ASAP7 buffers follows most of it, and whatever it
does not follow is skew that the budgets must absorb. The Liberty views of
the block carry the insertion delay as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, so a timer that
reads them counts it at each corner.

Hold at the ports is constrained with zero external delay from the same mean
arrival and 8 ps of uncertainty. A neighbour whose clock arrives before the
block's mean must therefore cover the difference with its own
clock-to-output and wire delay.

Port timing
-----------

The block is constrained with the budgets below, as seen from outside. Keep
the chip's side of each path within them. They assume a
``BUFx4_ASAP7_75t_R`` driving every input, a load of 5 fF on the ``qm_*``
and ``mac_*`` outputs and 10 fF on the ``axi_*`` and ``scan_out`` outputs
(10 fF on every output in mode ``shift``).

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 38

   * - Ports
     - Clock
     - Outside
     - Notes
   * - ``qm_*``
     - ``clk``
     - 350 ps
     - north edge, registered next to the pins
   * - ``mac_credit_*``, ``mac_credit_resync``
     - ``clk``
     - 435 ps
     - south edge under each slice, registered next to the pins
   * - ``rst_n``, ``cfg_phase``, ``scan_in``, ``scan_out``
     - ``clk``
     - 435 ps
     - west edge
   * - ``scan_en``
     - ``clk`` (``clk_scan``)
     - 3 ns of 10 ns
     - west edge, held low in mode ``func``, not registered
   * - ``axi_*``, ``axi_reset_n`` included
     - ``clk_cfg``
     - 870 ps of 1.74 ns
     - west edge, every output from a ``clk_cfg`` register
   * - every port in mode ``shift``
     - ``clk`` (``clk_scan``)
     - 3 ns of 10 ns
     - scan shift at 100 MHz

Setup from ``scan_in`` and to ``scan_out`` is timed in mode ``shift`` only.
``scan_en`` reaches every scan flop and every clock gate's test enable,
the gate of ``clk_cfg`` included, without a register. It is timed as data
in mode ``shift`` at both corners, and mode ``func`` holds it low.
Hold is checked at the fast corner on the routed and extracted top. In run
34 sign-off gave the top +9.38 ps of setup slack at the slow corner and
+8.06 ps of hold slack at the fast corner. Sign-off extracts the top's
clock nets heavier than the flow, so the top's ECO repairs setup to 25 ps and
its hold repair keeps that margin. Flat timing of the top with the six routed
slices passes in both modes at both corners (worst setup +12.54 ps, worst
hold +5.43 ps, run 33).

If you use the slice on its own, its ports have 200 ps outside in mode
``func`` and 3 ns in mode ``shift``, against the same mean arrival of its own
registers (269.0 ps slow and 171.7 ps fast in run 28). Sign-off gave the
slice +29.62 ps of setup slack at the slow corner and +4.94 ps of hold slack
at the fast corner (run 30).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. Its power pins are the M9 straps, 2 um wide and 1 um apart, a
``VDD`` and ``VSS`` pair every 6 um across the whole die. M8 straps of the
same size lie under them. M7 straps, 0.544 um wide in pairs every 5.4 um,
carry the supply down to the strip's M1 and M2 rails and to each slice's M6
stripes, which are the slice's power pins.

Connect the chip's bumps to the M9 straps at the points that sign-off takes
as power sources. The bumps stand in six rows 37.6 um apart, the first
18.8 um above the south edge, and 43.2 um apart along each row. ``VDD`` and
``VSS`` alternate along a row, and the order flips from row to row. Each
16 um pad is centred on the nearest M9 strap of its rail and feeds every
strap of that rail under the pad at five points 4 um apart, which gives
1,380 points a rail on the layouts of runs 31 to 34. ``python3
flow/bump_sources.py build/hqs_top/6_final.def`` prints the points of a
routed top, so take them from the layout that you receive.

The static IR drop is held to 3% per rail from the bump points down. The
limit is shared between the levels as below, so your package and bumps must
deliver the supply at the bump points with no drop that counts against it.
Sign-off states each drop as a share of the 0.7 V typical supply at which it
computes power.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Path
     - Share
     - Measured, worst rail
     - Run
   * - top: from the bump points on M9 to the slices' M6 pins and the
       strip's rails
     - 2%
     - 1.53% (10.7 mV) on ``VDD``, 1.38% on ``VSS``
     - 34, whole sign-off
   * - slice: from its M6 pins to its rails
     - 1%
     - 0.43% (2.99 mV)
     - 34, whole sign-off

Sign-off's model of the top's grid takes each slice at the power of the
slice's own sign-off run (136.7 mW in run 34, about 195 mA a rail). Its
solver joins all of a slice's pin shapes of one rail to a single node and
feeds the slice's current in at the centre of each shape. The slice's
abstract gives each M6 stripe as one shape the width of the slice and two
short ones at its ends, so the current enters at the middle and the ends of
each stripe. From each point the current climbs through the M6 to M7
cuts under it or runs along the stripe, 0.288 um wide at 1.3 ohm/um, to the
next M7 straps, and that holds most of the top's drop: with M6 made ideal
in the same model, the top reads 0.38% (run 36). With the M7 pairs 10.8 um apart and four bump rows the top read
1.94% (run 30), so the M7 pitch was halved and two bump rows were added.

How much of the drop comes from that point feed was measured on run 34's
layout by running the sign-off command's own power-grid script again with
the slice's abstract changed (run 36):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Slice current fed in
     - ``VDD``
     - ``VSS``
   * - at the centres of the pin shapes, as the slice's abstract gives them
       (sign-off's model)
     - 1.53%
     - 1.38%
   * - at the centre of each stripe cut to its middle half (x = 54 to 162
       um), the second model
     - 2.96%
     - 2.73%
   * - at the centres of 5.4 um pieces of each stripe
     - 0.38%
     - 0.40%
   * - at the centres of 5.4 um pieces of each stripe cut to its middle half
     - 0.48%
     - 0.48%

A slice's cells draw their current all along its stripes, so the figures
with the stripes in pieces are the nearer to the chip; with the current so
spread, even the middle half of the stripes leaves the top within its share.
With the current at the stripes' centres, the second model takes the top
over its share (see *Open items*). The flow keeps the slice's abstract as
written from its layout, and sign-off's figure of 1.53% is the one
quoted.

Sign-off put one slice at 132.6 mW under the sustained workload, 105.9 mW of
it in the memories as their typical Liberty views and the specification's
assumed figures give it (run 30). The top's whole run of run 30 put the block
at 805.4 mW, 795.5 mW of it in the six slices.

Resets
------

Both resets are active low and synchronous. Release ``rst_n`` on ``clk``
and ``axi_reset_n`` on the master's clock. Either may be asserted alone, in
any order, and for any number of cycles.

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
       complete with SLVERR, and new ones wait until the reset ends.
     - a sweep of 256 cycles, then resynchronization with the queue manager
       and the MACs
   * - ``axi_reset_n``
     - clears the AXI slave, the configuration decode and the top
       registers, including ``PORT_ENABLE``
     - software writes the top registers again

While the core is in reset or sweeping, the event and command interfaces
hold their readys and valids low. While the core is in reset the AXI slave
completes each outstanding access with SLVERR and holds a new one with its
ready low until the core is ready, so a ``STATUS`` poll waits for as long as
the core reset lasts, and during the sweep
a slice table access waits until the sweep ends. ``STATUS`` shows the
progress.

Resynchronization
-----------------

After a core reset the block raises ``qm_resync`` and, once the reset has
ended, all six bits of ``mac_credit_resync``. The queue manager and each MAC
must answer as the interface document describes:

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
can answer as soon as it sees it high. ``qm_resync`` rises at the third core
edge after the edge that first samples ``rst_n`` low, when the reset has passed the block's
reset pipeline, and the queue manager's answer waits for ``qm_event_ready``.
A reset during a resynchronization finds ``qm_resync`` high, which is then
low for one cycle from that edge and rises at the next. The queue manager
must take that rise as a new request and drop the stream it is sending,
because the block has discarded what it took of it.

A queue manager or MAC that does not answer leaves its ports stopped. Neither
protocol has a time-out.

The credit count is charged when a command enters the command merge, 13
cycles after the port's request or later while ``qm_cmd_ready`` is low. At
most seven commands of a port are decided or requested before their charges
are seen, for any pattern of ``qm_cmd_ready``, and the count can fall to
1 - 7 x 16,383 = -114,680 bytes. The MAC buffer must hold 114,680
bytes beyond the credit that the MAC returns, or the MAC must return that
much less than its free space.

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
2. Read ``STATUS`` until bits [12:7] show no slice sweeping. The read
   waits until the core reset has ended. Let the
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

Kit set-up and the withdrawn shape
----------------------------------

The new memory release withdraws ``fakeram_256x128``. The block uses only
``fakeram_256x64`` and ``fakeram7_256x34``. The kit set-up script reads the
platform from ``$FLOW_HOME`` and writes the lists that the steps of the flow
read. It takes the output folder and the withdrawn shapes as arguments, so
that no file of the hand-off names the withdrawn shape. Run it as
``tclsh kit_setup.tcl build/kit fakeram_256x128`` (the Makefile does so for
``build/kit``), and again whenever the platform changes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - List
     - Contents
   * - ``lef.list``
     - technology LEF, cell LEF (LVT, SLVT, RVT) and the two SRAM LEF
   * - ``liberty_slow.list``, ``liberty_typical.list``, ``liberty_fast.list``
     - cell Liberty at SS, TT and FF, and the SRAMs' typical Liberty in each
   * - ``gds.list``
     - cell GDS
   * - ``macros.list``
     - the two SRAM shapes that the block uses
   * - ``release_macros.list``
     - the shapes of the release, without the withdrawn ones

The script fails if a shape that the block uses is missing from the release
or withdrawn. The build fails if any list, netlist, DEF or view names the
withdrawn shape, so a run of the script without the withdrawn shape is
caught by the next check.

Open items
----------

- Weight-0 classes: where a session holds a class of weight 0 beside
  weighted ones, the search masks can still take it while the decisions
  ahead draw its weighted classes, and a slot goes without a command. This
  holds in both releases (design review, rows E2 to E4). A restore counted
  twice (row E1) is an open case of weighted classes.
- Subscriber and session weights: at full rate with 64-byte packets a node
  whose classes are all in flight loses its turn, so heavy subscribers and
  sessions get about the shares of light ones (``make member-weights-run``
  fails). Group weights hold in the same traffic, because a refill also
  reaches the groups whose classes are all in flight (``make
  flight-groups-run``).
- Re-parked buckets: a bucket parked again while listed takes its second
  wheel entry. A slice holds the new wake ticks of eight buckets whose two
  entries are both listed (a second preset within the wait). A ninth such
  bucket waits for the earlier of its listed entries, so it reopens late if
  its new wake tick lies before both (interface, *Where requests meet*).
- Mutants: on release 1.4's draw the slice's bench catches 25 of 30
  mutants against 26 asked (run 62), and the top's 25 of 30 and 13 of 20 in
  control logic (run 63).
- MAC credit inputs: the top's sign-off misses setup by 33.9 ps on the
  paths from ``mac_credit_data`` to the credit pin registers (run 63),
  while the flow meets them, because the register that the port budgets
  count from is 76 ps later on sign-off's extraction. Budget the MAC credit
  inputs with that margin.
- Flat timing: on run 60's build flat timing misses setup by 14.40 ps on
  the paths from ``mac_credit_valid[0]`` to slice 0's MAC credit pin
  registers, which the top alone meets by 23.40 ps. The two analyses take
  different registers as the port budgets' reference, whose late arrivals
  differ by 37.8 ps at the slow corner while their mean arrivals agree.
  Budget the MAC credit inputs with that margin.
- IR drop: the top reads 1.53% against its 2% share (run 34), with each
  slice's current fed at the centres of its M6 pin shapes as sign-off's
  solver does. Fed at the centres of the stripes cut to their middle half,
  it gives 2.96% (run 36). Fed along the stripes in 5.4 um pieces, it gives
  0.38%, and 0.48% over the middle half only. M6 pins of 0.576 um brought
  the middle-half figure to 1.99%, but the slice built with them left the
  top 23.89 ps short of setup (run 31), so they are not in the flow.
- SRAM views: timing, power and IR drop through the SRAMs rest on
  typical-only views, and the GDS holds the SRAMs as empty cells.
- Parasitics: one SPEF serves every corner, because the kit's extraction
  rules hold one set.
- The LVS netlist and the SDC views are written by the flow and read back
  here, but sign-off runs LVS on its own netlist and times the constraints
  in ``constraints/``, so neither view has been through sign-off itself.
- Clock depth: the top's tree is 848.6 ps deep on average at the slow
  corner (run 33's layout). The 5% OCV on it weighed 46 to 50 ps on the
  paths that cross the middle of the die in run 29, and a clock structure
  built to balance the slices did not reduce it.
