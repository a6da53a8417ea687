The top's clock as a structure
==============================

Cause
-----

The tree builder built the top's clock as one tree from the ``clk`` pin on the
west edge, balanced against the slices' own insertion delay. In the earlier
build that the build folder held (top at +8.63 ps setup and +7.80 ps hold
after its ECO) the tree ran east from the pin to a root near x = 564 um and
out again: 12 buffers to the slices' clock pins and up to 21 to the strip
registers, 442 buffers and 22.9 mm of wire. At the slow corner it reached the
slices' pins at 474 to 487 ps and the strip registers at 726 ps on average.
The top's worst paths were input paths, which are timed from the register
nearest the mean clock arrival. Their launch and capture clocks parted at the
fourth or fifth buffer, 250 to 282 ps from the pin, so they carried 46 to
50 ps of OCV (5% of each side's clock path after the split), not the 75 ps
that 5% on both sides of the whole 760 ps would give::

    slack 8.63  g_slice[0].u_event_stage...skid_data[21] (reference) -> g_slice[0].u_credit_pin.out_data[8]
                clocks part at clkbuf_5_0_0_clk (282 ps), 493 and 420 ps after it, OCV 45.6 ps

Fix
---

``flow/top_clock.tcl``, which ``flow/cts.tcl`` sources for the top only,
builds the distribution that the top's document describes under Clock
distribution: a BUFx24 trunk on M6 with twice the default spacing from the
pin to the middle of the slice row, a branch each way to the middle slice of
its side, and from there a leg of one slice pitch to every slice's column,
out and back to the middle slice, so that all six columns are reached through
the same cells and wire. Each column shares a buffer between the slice and the
strip registers around it. The tree builder builds only the strip registers'
trees under each column's tap, and the trees of the 39 clock gates whose
registers are more or spread wider than a cluster, the gates first, so that
the leaf trees are balanced against them. The configuration clock gate, whose
312 registers spread over 400 um, is moved midway along them and tapped from
the nearest column. Pads then balance every slice's registers, through the
slice's own insertion delay taken from its timing view, against the strip
registers. The repeater pitch (240 um) is derived from the extracted trunk
wire in the same section of the top's document. The script finds the pin,
the slices and the strip by query.

The layouts tried on the way, all from the same placement:

.. list-table::
   :header-rows: 1

   * - Layout
     - Top setup / hold (ps)
     - Flat setup (ps)
     - Slices' spread, slow / fast (ps)
   * - a repeater over every slice's pin, 150 um pitch, pads for the nearer
       columns
     - +7.24 / +5.05
     - +14.43
     - 36.0 / 20.2
   * - the same at 240 um
     - +1.39 / +5.22
     - -23.00
     - 29.0 / 44.3
   * - legs of one length, the slice's insertion taken at the table's
       smallest slew (217.5 ps)
     - +4.04 / +7.62
     - -5.98
     - 31.8 / 22.6
   * - legs of one length, insertion at the pin's slew (224 ps), run 29
     - +4.82 / +5.39
     - +12.42
     - 20.0 / 16.5
   * - taps straight on the legs, no column buffer
     - -0.51 / +3.20
     - +16.91
     - 23.4 / 19.9

In the first two, the pads of the nearer columns (cells) and the branches to
the far ones (wire) drifted apart once routed, most at the fast corner. In the
third, the slices' registers came 8 ps after the strip registers, because the
view's figure at its smallest slew is 7 ps short of the slice's own mean, and
flat timing, which counts the input paths from the mean arrival of all
registers, the slices' included, failed on input paths. The last spread the
strip registers over 67.9 ps, left the top 0.51 ps short after its ECO and
was dropped.

Result
------

Run 29 rebuilt the top from its 3_place stage with the structure, at commit
a6fc067, where it had no switch yet (``make TOP_CLOCK=structure`` now):
``make -o build/hqs_slice/4_cts.odb THREADS=4 build/hqs_top/6_final.odb``,
which leaves the slice as built, then ``make clock-report``,
``make flat-timing`` and ``make check-route``. Before is the earlier build,
reported with the same scripts. OCV is 5% of each side's clock path after the
launch and capture clocks part, over the 3,664 worst setup ends of the top at
the slow corner; cross-die paths are those whose registers stand 300 um or
more apart.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Before
     - Run 29
   * - slice registers from the slice's pin, slow / fast (slice unchanged)
     - 224.6 / 134.8
     - 224.6 / 134.8
   * - slices' pins from ``clk``, slow
     - 474 to 487
     - 525 to 545
   * - strip registers from ``clk``, mean, slow / fast
     - 725.9 / 472.6
     - 750.8 / 520.8
   * - slice registers from ``clk``, mean, slow / fast
     - 704.8 / 456.6
     - 757.2 / 518.7
   * - spread among the six slices, slow / fast
     - 13.5 / 13.1
     - 20.0 / 16.5
   * - spread among the strip registers, slow / fast
     - 46.6 / 31.1
     - 38.8 / 50.0
   * - spread among the port registers, slow / fast
     - 33.0 / 22.4
     - 37.9 / 48.4
   * - OCV of the top's worst path
     - 45.6
     - 47.6
   * - largest OCV of a cross-die path
     - 50.3
     - 48.0
   * - clock cells of the top
     - 442
     - 65 in the structure, 610 in the builder's trees
   * - top, worst setup / hold
     - +8.63 / +7.80
     - +4.82 / +5.39
   * - flat, functional mode, setup slow / hold fast
     - +16.91 / +7.57
     - +12.42 / +5.39
   * - router violations
     - 0
     - 0

The structure balances the slices by construction: the six legs end within
12 ps of each other at the slow corner and 10 ps at the fast one. It does not
lower the OCV of the paths that cross the middle of the die. Every register
or slice west of the middle parts from every one east of it at the middle,
about 270 ps from the pin, and the far slices need 515 um of branch and leg,
two taps and their own 224 ps tree after that point, so both sides of such a
path carry about 480 ps of clock that is not shared. The stock tree parted
its clocks at about the same place. With the structure the strip registers
come 25 ps later and the slices' registers 52 ps later than with the stock
tree, the top uses 675 clock cells against 442, and the strip registers
spread over 50 ps at the fast corner against 31. The top closes with less
margin than before.

Sign-off's timing checks
------------------------

``signoff run signoff/hqs_top.toml --only corners,parasitics,slack,clocks,electrical``
on both layouts, the earlier one from a copy of the project whose
``6_final.def`` was written from the earlier database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Run 29
   * - slack check
     - PASS
     - FAIL
   * - worst setup, functional mode, SS (ps)
     - +3.97
     - -10.73 (109 of 14,228 ends)
   * - worst hold, FF (ps)
     - +7.67
     - +4.31
   * - clock latency (ps)
     - 769
     - 799
   * - clock skew (ps)
     - 48.5
     - 48.5
   * - port skew (ps)
     - 25.4
     - 38.3
   * - clock slew (ps)
     - 28.9
     - 23.0

The clocks, electrical, corners and parasitics checks passed on both. The
failing ends are paths from the configuration clock's registers to
``u_cfg_decode``'s request registers in the westmost column, which hold
repair had lengthened by up to a dozen buffers. Sign-off extracts 31 fF on
a trunk net where the flow extracts 26 fF, and sees the setup 15.5 ps worse
than the flow, against the 10 ps that the ECO's margin allows for.

Decision
--------

The flow keeps the tree builder's single tree for the top by default, and
builds the structure only with ``make TOP_CLOCK=structure``.

Not checked
-----------

- Sign-off's other checks (DRC, LVS, IR drop, power, the record) were not run
  on the structure.
- The wider die (1,355 um with 216.8 um slices) was not built; the legs are
  equal there only if the slices stay evenly spaced.
- Equivalence, the scan shift run and the GDS merge were not run on the new
  netlist; the structure adds buffers on clock nets and moves the
  configuration clock gate.
- Power of the extra 233 clock cells was not measured.
- The default flow, rebuilt with the switch in place from the top's
  placement, gave the earlier build's figures again (top +8.63 ps and
  +7.80 ps, the same clock report, flat +16.91 ps and +7.57 ps); sign-off was
  not run on it again.
