Runs
====

Every layout run that decided something is listed here, newest last, with a
short record below. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV on cells and nets, 10% on the memories (typical views only, so every
figure that passes through them is an estimate), and the specification's
26 ps setup and 8 ps hold uncertainty. Up to run 15 the clocks are ideal and
the wires estimated from the placement. From run 16 on, the clocks are
built trees and the routed figures come from the flow's own extraction at
the slow corner for setup and at both corners for hold. Sign-off runs are
named as such, and their excerpts are in ``signoff_excerpts.rst``.
Sweeps of the testbench outside sign-off have records of their own beside
this one (*Workload rate over seeds*).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS ps
     - TNS ns
     - Hold ps
     - Cells
     - Area um2
     - Utilization
   * - 1
     - hqs_slice
     - first complete slice, 512 subscribers
     - global placement stopped (GPL-0301)
     - -355 (synthesis estimate)
     - n/a
     - n/a
     - 146,207
     - 18,374 cells + 13,909 memories
     - 130% of free rows
   * - 1d
     - hqs_slice, 270 x 243 um trial core
     - as run 1
     - detailed placement
     - -213
     - -772
     - -6.6
     - about 150,000
     - 35,841
     - 55%
   * - 3
     - hqs_slice
     - eligibility writes sharing decoders
     - detailed placement
     - -487
     - -843
     - -8.3
     - 103,153
     - 29,184 with memories
     - 86%
   * - 5
     - hqs_slice
     - second slice round in progress, 512 subscribers
     - global placement stopped (GPL-0301)
     - -58 (synthesis estimate)
     - n/a
     - n/a
     - 111,341
     - 28,611 with memories
     - 104% of free rows
   * - 5t
     - hqs_top, slice views from the slice floorplan
     - top complete
     - detailed placement
     - -17
     - -0.04
     - -5.8
     - 27,844 placed
     - n/a
     - strip
   * - 8
     - hqs_slice, 128 subscribers
     - eligibility in vector form
     - detailed placement
     - -51.05
     - -0.18
     - -8.4
     - 68,772 at synthesis
     - 24,766 with memories
     - 73%
   * - 8t
     - hqs_top, views of the run 8 slice
     - as run 8
     - detailed placement
     - -191.62
     - -2.58
     - -6.2
     - 23,671 at synthesis
     - n/a
     - n/a
   * - 9
     - hqs_slice
     - as run 8
     - repair again after legalization
     - +26.64
     - 0
     - -8.4
     - n/a
     - 24,672
     - 73%
   * - 9t
     - hqs_top
     - as run 8
     - pin registers in regions over their slices
     - +56.66
     - 0
     - -6.5
     - n/a
     - n/a
     - n/a
   * - 10
     - hqs_slice
     - slice round 2 in progress
     - hold repair added
     - +28.68
     - 0
     - +0.36
     - 65,493 at synthesis, 69,171 placed
     - 24,426
     - 71.8%
   * - 13
     - hqs_slice, clean copy, CI flow half
     - slice round 2 complete
     - detailed placement, early sign-off, equivalence
     - +43.75
     - 0
     - +0.98
     - 58,072 at synthesis (11,705 registers)
     - 23,825 with memories
     - 70.04%
   * - 13t
     - hqs_top, clean copy, CI flow half
     - as run 13
     - detailed placement, early sign-off, equivalence
     - +56.36
     - 0
     - +3.10
     - 23,755 at synthesis (6,468 registers)
     - n/a
     - n/a
   * - 14
     - both levels
     - as run 13
     - ``make THREADS=8 flow`` with the open items, pictures; SLVT 21.0% (slice) and 17.8% (top) of placed cells
     - as run 13
     - 0
     - as run 13
     - 61,842 placed (slice), 27,946 placed (top)
     - n/a
     - 70.04%
   * - 15
     - both levels
     - commit 64df772 (weighted excess pass, workload search mask)
     - ``make THREADS=6 flow``, pictures; SLVT 19.4% (slice) and 17.4% (top) of placed cells
     - slice +53.08 (-11.72 on global routes), top +41.36 (+11.78)
     - 0
     - slice +0.86, top +3.39
     - slice 58,480 at synthesis (11,720 registers), 62,434 placed; top 23,798 at synthesis, 28,227 placed
     - slice 23,894 with memories
     - 70.2%

   * - 16
     - hqs_slice
     - commit c0539e3
     - clock tree, global and detailed routing, extraction, GDS
     - +14.08
     - 0
     - +5.87
     - 62,434 placed
     - 24,478 with memories
     - 72%
   * - 17
     - hqs_top, views of the run 16 slice
     - as run 16
     - clock tree, routing, ECO, extraction, GDS
     - -87.07, then +10.15 after the ECO stage
     - -0.42, then 0
     - +2.90, then +8.65
     - 28,077 placed
     - n/a
     - n/a
   * - 18
     - both levels
     - commit adf4aeb (rebuilt wheel, decision search masks)
     - ``make THREADS=8 flow`` to GDS; router violations 0 at both levels
     - slice +16.91 (-8.65 at placement), top +13.41
     - 0
     - slice +7.57, top +8.51
     - slice 69,853 at synthesis (13,565 registers), 74,107 placed; top 28,077 placed
     - slice 26,426 with memories
     - 75.6% placed, 78% routed
   * - 19
     - both levels, flat
     - as run 18, commit 63bf7fb (20 ps more input hold in the top's flow)
     - flow to GDS, flat timing of the top with six routed slices
     - top +8.63; flat func +16.91 (slow), shift +4,730 (slow)
     - 0
     - top +7.80; flat func +7.57 (fast), shift +7.57 (fast)
     - as run 18
     - as run 18
     - as run 18
   * - 20
     - hqs_slice, whole sign-off
     - as run 19
     - ``signoff run``, every check
     - +23.02 (func, SS)
     - 0
     - +2.83 (func, FF)
     - 69,853 at synthesis, 80,665 placed with fill
     - 12,447 cells + 13,909 memories
     - 77.9%
   * - 21
     - both levels
     - frozen RTL of commit 6d7cfc7, layout of commit 6f23980
     - ``make THREADS=6 flow`` to GDS and views, flat timing; router violations 0 at both levels
     - slice +15.42 (+17.87 at placement), top +9.43; flat +15.42
     - 0
     - slice +6.05, top +8.43; flat +6.05
     - slice 70,627 at synthesis (13,565 registers), 75,359 placed; top 23,520 at synthesis, 28,111 placed
     - slice 26,472 with memories
     - 75.7% placed, 78% routed
   * - 22
     - hqs_slice, whole sign-off
     - as run 21
     - ``signoff run --record``: SIGNOFF OPEN, 26 checks pass, mutants open
     - +23.22 (func, SS)
     - 0
     - +3.57 (func, FF)
     - 70,603 at synthesis, 82,512 placed with fill
     - 12,494 cells + 13,909 memories
     - 78.0%
   * - 23
     - hqs_top, whole sign-off
     - as run 21
     - ``signoff run --record``: SIGNOFF FAIL on DRC (V6.S.1-2-3) and levels, mutants open
     - +4.81 (func, SS)
     - 0
     - +8.35 (func, FF)
     - 23,514 at synthesis, 39,280 placed with fill
     - 5,698 cells
     - n/a
   * - 24
     - hqs_top, whole sign-off (stopped at IR)
     - as run 21, grid of commit aa83df9
     - ``signoff run``, the slices' power counted through their own run
     - slack check passed
     - 0
     - slack check passed
     - as run 23
     - n/a
     - n/a
   * - 25
     - hqs_top, grid only
     - as run 21, grid of commit 69cdd01
     - ``--only grid,power,ir``
     - +10.74 (flow)
     - 0
     - +9.48 (flow)
     - 28,111 placed
     - n/a
     - n/a
   * - 26
     - hqs_top, whole sign-off
     - as run 21, grid of commit b1e4d1e
     - ``signoff run --record``
     - +13.26 (func, SS)
     - 0
     - +9.02 (func, FF)
     - 23,514 at synthesis, 39,862 placed with fill
     - n/a
     - n/a
   * - 27
     - both levels, hand-off views
     - as run 21, grid of commit b1e4d1e
     - ``make THREADS=4 gds`` from an empty build folder, then ``make THREADS=4 views``: every view built and read back
     - slice +15.42, top +9.85 (flow); read back +16.51 and +15.52
     - 0
     - slice +6.05, top +9.48
     - as runs 21 and 26
     - as run 21
     - as run 21

   * - 28
     - both levels, flat
     - frozen RTL, outline of 216.76 x 197.37 um (slice) and 1,354.81 x 225.72 um (top)
     - ``make THREADS=8 flow`` to GDS and views, flat timing; router violations 0 at both levels
     - slice +22.81, top +7.28; flat +8.09
     - 0
     - slice +5.44, top +7.61; flat +5.44
     - slice 75,126 placed; top 28,562 placed
     - slice 26,497 with memories
     - 61.3% placed, 63% routed
   * - 29
     - hqs_top, clock structure
     - as run 21 (first outline)
     - top from placement to extraction with the clock structure, flat timing, sign-off's timing checks
     - +4.82 (flow), -10.73 (sign-off, func, SS)
     - 0
     - +5.39 (flow), +4.31 (sign-off, FF)
     - as run 21
     - n/a
     - n/a

   * - 30
     - both levels, whole sign-off
     - commit 1d1250e, layout of run 28
     - ``signoff run --record``: slice OPEN (mutants), top FAIL (slack on 13 port paths)
     - slice +29.62 (SS); top -6.76
     - 0
     - slice +4.94 (FF); top +7.57
     - slice 70,603 at synthesis; top 23,556 at synthesis
     - slice 42,781 die, 12,503 of cells; top 305,807 die
     - 61.3% placed
   * - 31
     - hqs_top, grid and ECO margin
     - commit 1a259b5
     - ``make THREADS=8 flow``, IR study, sign-off slack and IR (whole run stopped in DRC)
     - flow +7.51; sign-off +7.5 (SS); flat -9.27 (listed)
     - 0
     - flow +5.33; sign-off +7.7 (FF); flat -13.67 (listed)
     - as run 28
     - as run 28
     - as run 28

   * - 32
     - both levels, ``make signoff`` from a clean checkout
     - commit cd7811d, layout of run 31
     - flow, flat timing, scan and reset checks, whole sign-off with ``--record``: slice SIGNOFF PASS, top SIGNOFF OPEN (mutants)
     - slice +29.62, top +7.51 (sign-off, SS); flat -9.27 (listed)
     - 0
     - slice +4.94, top +7.73 (sign-off, FF); flat -13.67 (listed)
     - slice 70,603 at synthesis, top 23,556
     - slice 42,781 die, top 305,807 die
     - 61.3% placed, 63.3% routed
   * - 33
     - hqs_top, the slices' clock pins balanced
     - commit 36903c2, slice of run 31
     - ``make flow flat-timing`` (top from the clock tree on), sign-off's timing, layout and deck checks
     - flow +4.25; sign-off +9.38 (SS); flat +12.54
     - 0
     - flow +8.07; sign-off +8.06 (FF); flat +5.43
     - as run 28
     - as run 28
     - as run 28
   * - 34
     - both levels, release 1.0
     - commit f448f23, layout of run 33
     - ``make signoff THREADS=8`` from a clean checkout (flow, views, own checks), then sign-off: slice ``--release``, top ``--record`` and ``--release``
     - slice +29.62, top +9.38 (sign-off, SS); flat +12.54
     - 0
     - slice +4.94, top +8.06 (sign-off, FF); flat +5.43
     - slice 70,603 at synthesis, top 23,556
     - slice 42,781 die, top 305,807 die
     - 61.3% placed, 63.3% routed
   * - 35
     - both levels, release 1.0 checked end to end
     - tag ``v1.0`` (commit 7cf661f), design of f448f23
     - ``make signoff THREADS=8 RELEASE=--release`` from a clean checkout: flow, own checks and both whole sign-off runs: SIGNOFF PASS at both levels
     - slice +29.62, top +9.38 (sign-off, SS); flat +12.54
     - 0
     - slice +4.94, top +8.06 (sign-off, FF); flat +5.43
     - slice 70,603 at synthesis, top 23,556
     - slice 42,781 die, top 305,807 die
     - 61.3% placed, 63.3% routed
   * - 36
     - hqs_top, IR what-ifs
     - layout of run 34
     - the sign-off command's power-grid script run again by hand with changed copies of the slice's abstract
     - n/a
     - n/a
     - n/a
     - as run 34
     - as run 34
     - as run 34
   * - 37
     - hqs_slice ECO, release 1.1
     - patched RTL (``eco/rtl.patch``) on release 1.0's routed slice, build of commit 22c4bfb
     - ``make eco`` and ``make eco-checks``: the ECO stage, final stage, GDS and views; every own check passes; top's layout release 1.0's
     - slice +7.53 (flow); flat +7.53
     - 0
     - slice +5.44 (flow); flat +5.43
     - 19 added, 2 removed, 13 resized; 81,942 routed slice cells
     - slice instances 26,498 (26,497 before), die 42,781
     - 63.1% of the routed slice's cells
   * - 38
     - both levels, release 1.1 sign-off
     - build of run 37
     - ``signoff run signoff/hqs_slice_eco1.toml -j 8 --record``, then the top's: SIGNOFF PASS at both levels
     - slice +19.05, top +9.38 (sign-off, SS)
     - 0
     - slice +4.94, top +8.06 (sign-off, FF)
     - slice 69,648 at sign-off's synthesis, top 23,556
     - slice 42,781 die, top 305,807 die
     - 63.3% routed
   * - 39
     - both levels, release 1.1 checked end to end
     - tag ``v1.1`` (commit bfe753e)
     - ``make signoff THREADS=8 RELEASE=--release`` from a clean checkout: flow, ECO and own checks passed; the sign-off command's runs failed at both levels, 9 checks each unable to run for want of the patched testbench; stopped during the top's run
     - slice +19.05 (sign-off, SS); top not reached
     - 0
     - slice +4.94 (sign-off, FF)
     - slice 69,648 at sign-off's synthesis
     - as run 38
     - 63.3% routed
   * - 40
     - both levels, release 1.1 checked end to end
     - tag ``v1.1.1`` (commit 0d73ca2), design of ``v1.1``
     - ``make signoff THREADS=8 RELEASE=--release`` from a clean checkout: flow, ECO and own checks passed; slice SIGNOFF PASS; top SIGNOFF FAIL in power, IR, levels and record, run beside the slice before its report existed
     - slice +19.05, top +9.38 (sign-off, SS); flat +7.53
     - 0
     - slice +4.94, top +8.06 (sign-off, FF); flat +5.43
     - slice 69,648 at sign-off's synthesis, top 23,556
     - as run 38
     - 63.3% routed
   * - 41
     - hqs_top, release 1.1
     - build of run 40
     - ``signoff run signoff/hqs_top_eco1.toml -j 8 --only power,ir,levels`` after the slice's run: the three checks pass, outside the release bars
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Records
-------

Run 1: the slice does not fit
  The first complete slice synthesized to 146,207 cells with 20,035
  registers, three times the planned 48,000 cells. The eligibility unit held
  59% of them (86,732 cells), because each of its run-time indexed writes
  into the 4,096-bit backlog vector and the open bits decoded its own index
  over every bit. After the scan swap the movable cells needed 20,154 um2
  against 15,504 um2 of free rows, and global placement stopped at 130%.
  Run 1d placed the same netlist on a larger trial core only to read its
  paths (worst -213 ps: the wheel's wake-time adders and the address paths
  of its memories).

Runs 3 to 5: 512 subscribers do not fit
  Shared decoders brought the slice to 98,762 to 111,341 cells as the other
  units filled in, still 86% to 104% of the free rows. The cell area scales
  with the per-subscriber flops (backlog, open and excess bits), and the
  plan's 8,000 um2 of cells cannot hold them at 512 subscribers.

Run 8: the sizing parameter at 128
  The requirements ask for the value of ``SUBSCRIBERS`` within 128 to 640
  that comes nearest 48,000 cells a slice. Synthesis gave 81,569 cells at 256
  and 68,772 at 128 (both from the hierarchical trial of the same RTL), so
  the design is built at 128. The slice placed at 73%. Legalization then
  moved 468 cells by more than 10 um, up to 65.3 um (part of the wheel's
  slot-write logic had been left over the east memory columns), and took
  the slice from +25.9 ps after repair to -51.05 ps (seven ends at
  ``u_wheel.slot_write_word``, 24 levels).

Run 9: repair after legalization
  The placement script now estimates, repairs setup again and legalizes
  again after the first legalization, about 15 s: -51.05 ps became
  +26.64 ps.

Runs 8t and 9t: registers at the far slice's pins
  Every failing end of the top was a register at a far slice's pins that
  timing-driven placement had drawn toward the middle of the die, where its
  other side lies: ``g_slice[5].u_credit_pin`` at x 676.7 um for a pin at
  1,128.3 um (-115.9 ps), ``u_reset_pipeline.rst_n_copy[5]`` at 595.6 um
  for slice 5 at 1,032 to 1,228 um (-191.6 ps), ``req_ready_stage[5]``
  (-126.0 ps). ``flow/top_regions.tcl`` finds the 26 cells between each
  slice's credit, ``rst_n`` and ``req_ready`` pins and their first registers
  by walking the nets, and holds them in a region 20 rows tall at the foot
  of the strip over that slice. The top went from -191.62 ps to +56.66 ps.

Run 10: hold
  On ideal clocks the ports with a zero minimum delay and a few scan hops
  missed hold by up to 8.4 ps. Hold repair after the second setup repair
  adds 21 buffers in the slice and 2 in the top.

Run 13: the flow half of CI on a clean copy
  ``make THREADS=8 flow`` (191 s), the early sign-off of both placed levels
  (SIGNOFF PARTIAL: lock, placement, exceptions, constrained and sdc pass),
  the equivalence proofs (PASS at both levels) and the slack check. The
  slice's utilization, 70.04% against the 63% target, is the one open item
  of the flow.

Run 15: the committed RTL
  The RTL of commit 64df772 placed with the same scripts: the slice at
  +53.08 ps on placement wires (-11.72 ps on the placement-time global
  routes, inside the -44 ps target) and 70.2% utilization, the top at
  +41.36 ps. This is the layout that the README's figures quote.

Run 16: the first clock tree and route of the slice
  The tree builder put the 24 memories on a tree of their own. Hung by
  hand on the nearest register leaf instead, four memories shared one
  BUFx4 leaf, and each memory's clock pin loads 25 fF, so the memories were
  clocked at 453 ps against 212 to 232 ps for the registers, and the slice
  stood at -145 ps after the tree. ``flow/cts.tcl`` now takes the memories'
  clock pins off before the tree and gives each memory a BUFx8 of its own,
  driven from the net above the nearest register leaf, so that a memory is
  as deep in the tree as the registers: memories then came at 301 to 313 ps
  on placement wires and 204 to 280 ps routed. Repair after the tree gave
  +5.85 ps. Detailed routing ended with no violation after five iterations
  (8 s), and the extracted design gave +14.08 ps and +5.87 ps hold.

Run 17: the first route of the top
  Detailed routing left 108 Min Area and 108 Width Table violations on M7,
  all at the credit pins on the south edge: the pins were 64 nm wide, a
  width that the M7 width table does not allow, and off the M7 tracks. They
  are now one wire (32 nm) wide on a track. The extracted top then missed by
  87.07 ps on configuration-bridge paths from ``u_cfg_decode`` across the
  die: a chain of 14 BUFx2 and BUFx3 repeaters, launched at 801 ps and
  captured behind a clock gate at 689 ps. The top's clock runs 1.1 mm from
  its west pin, so its insertion delay is about 760 ps, and 5% OCV on it
  costs cross-die paths about 75 ps. Three changes closed it: slew repair
  before setup repair at each stage, setup repair that keeps the buffers no
  timed path needs (it had removed the scan enable's tree and left 762 ps
  slews at clock-gate test pins), and a timing ECO on the extracted routed
  design (``flow/eco.tcl``) that repairs to a 10 ps setup margin and
  reroutes the touched nets: -87.07 ps became -24.93, then +10.15 ps.

Run 18: the new wheel and search
  With the rebuilt timing wheel and the search masks the slice grew to
  69,853 cells (13,565 registers) and placed at 75.6% (78% routed). It
  routed with no violation at +16.91 ps and +7.57 ps hold, the top at
  +13.41 ps and +8.51 ps. The whole flow took 7 min 33 s on 8 threads.

Run 19: flat timing and the shift mode
  Flat timing of the top with the six routed slices under their instances
  (``flow/flat_timing.tcl``) passed the functional mode and missed hold in
  the shift mode by 9.96 ps at the fast corner, at the AXI inputs: in that
  mode every input counts from the scan clock's mean arrival, later than
  the configuration clock's. The top's flow now asks 20 ps more hold at its
  inputs. Every flat figure then passed (worst func setup +16.91 ps slow,
  worst hold +7.57 ps fast, both inside slice 0), and the top alone gave
  +8.63 ps and +7.80 ps.

Run 20: whole sign-off of the slice
  22 checks passed, among them slack (+23.02 ps setup, +2.83 ps hold at FF),
  clocks (skew 21.4 ps, port skew 13.3 ps, clock slew 22.7 ps), electrical,
  routing, LVS, IR drop (0.28%, 1.94 mV) and power (131.89 mW, 105.89 of it
  in the memories' stated figures). DRC failed with 50 M4.S.2 markers at the
  memories' pins: the GDS merge had drawn each memory's LEF obstruction as
  metal, 24 nm from its own pin. The memories now stay empty in the GDS, as
  the kit has no layout for them, and a rerun of DRC and LVS passed. The
  bench, gate-level simulation, coverage and mutants stay open on
  ``test=park_heavy``, and the record check needs ``runs/signoff.csv``.

Run 21: the frozen RTL
  The RTL of commit 6d7cfc7 (intake read-ahead, park moves, the served
  turn) placed the slice at +17.87 ps and routed both levels with no router
  violation. The slice needed no ECO (+15.42 ps, +6.05 ps hold), the top's
  ECO took it to +9.43 ps and +8.43 ps. The top's own scan outputs are now
  taken off the buffered constant that the RTL ties them to, which had left
  four nets named like the ports with a second driver. Flat timing passed in
  both modes at both corners. The flow took 11 min 20 s on 6 threads beside
  two sign-off runs.

Run 22: whole sign-off of the slice on the frozen RTL
  SIGNOFF OPEN with 26 checks passing and only the mutant check open: slack
  +23.22 ps setup (SS) and +3.57 ps hold (FF), clocks (skew 37.5 ps, port
  skew 22.6 ps, insertion 212 ps, clock slew 28.0 ps), DRC and LVS, IR drop
  0.29% (2.0 mV), power 130.6 mW, coverage 96.60% of lines and 94.96% of
  branches, every bench run and every gate-level run. The benches caught 21
  of 30 mutants (3 more proved equivalent) and 13 of 20 in control logic,
  against 26 and 14.

Run 23: whole sign-off of the top on the frozen RTL
  26 checks passed, among them slack (+4.81 ps setup, +8.35 ps hold), clocks,
  crossings (with the scan inputs into the slices listed as static in the
  functional mode), structure (with the constant command bits and the
  ignored AXI inputs listed), LVS and IR drop. DRC failed with 42,341
  V6.S.1-2-3 markers in the strip: the grid's stacked vias from the M2 rails
  to the M7 straps had their cuts 34 nm apart against 45. The stack now has
  a cut pitch of 80 nm (48 nm spacing). The levels check failed because the
  slice's own run had not yet ended when the top's began, and so the top's
  power (9.9 mW) and IR drop (0.89%) did not count the slices' power. The
  benches caught 18 of 30 mutants and 10 of 20 in control logic.

Run 24: the top's IR drop with the slices' power
  On the corrected via stacks the levels check found the slice's own run,
  and each slice now counted with its 130.6 mW. The static drop then failed:
  5.87% on VDD and 5.12% on VSS against the top's 2%, 41.1 mV at the middle
  of slice 1, where the slice's current enters the top's model. The six
  slices draw about 1.1 A through a grid built for the top's own 10 mW: M8
  and M9 straps of 1.6 um every 21.6 um, so that each M7 strap carried a
  slice's current up to 11 um. The run was stopped there.

Run 25: a mesh for the slices' current
  M8 and M9 straps of 2 um, the widest the layers allow, at 1 um spacing,
  M8 a pair every 6 um and M9 every 12 um, with the bump points taken from
  the routed DEF: 2.39% on VDD and 2.69% on VSS. Moving a bump row over the
  slices' middle made it worse (2.45% and 2.87%) and was dropped.

Run 26: M9 as dense as M8
  With M9 straps a pair every 6 um, each 16 um bump pad lands on three
  straps of its rail, and each strap is fed at five points 4 um apart under
  the pad: 1.96% (13.7 mV), at a total power of 794.3 mW. The layout is
  otherwise that of run 21, and the top's flow gave +9.85 ps and +9.48 ps.
  The whole run ended SIGNOFF OPEN with 27 checks passing, DRC (0 markers in
  the judged rules), LVS, IR drop, slack (+13.26 ps setup, +9.02 ps hold),
  clocks (insertion 796 ps, skew 44.9 ps, port skew 14.6 ps, clock slew
  23.5 ps), coverage (96.76% of lines, 95.49% of branches) and every bench
  and gate-level run among them. The mutant check is open (18 of 30, and 11
  of 20 in control logic), and so is the levels check, because the slice's
  own run is open on its mutants.

Run 27: hand-off views of both levels
  An empty build folder went to GDS with ``make THREADS=4 gds`` in 539 s of
  step time and gave exactly the figures of runs 21 and 26: the slice at
  +15.42 ps and +6.05 ps hold with no ECO, the top at +9.85 ps and +9.48 ps.
  ``make THREADS=4 views`` then built the views of both levels in 31 s, and
  failed the withdrawn-memory check on the copies of the kit set-up script,
  which named the shape in order to leave it out (``kit_setup.tcl:25 names
  fakeram_256x128``). The script now takes the withdrawn shape from the
  Makefile, and the second attempt copied it again and passed every check
  of the views in 93 s. A run from no views at all, the top's abstracts and
  the hand-off netlists and SDC included, took 2 min 39 s. The slow session
  now writes the LEF ahead of its Liberty, so that make finds the views up
  to date afterwards. That rewrote the slice's LEF, and the top was rebuilt
  behind it (7 min 13 s with its views) with the same figures.

  .. list-table::
     :header-rows: 1

     * - View
       - ``hqs_slice``, bytes
       - ``hqs_top``, bytes
     * - GDS
       - 125,142,690
       - 194,693,930
     * - netlist for timing, for LVS
       - 10,494,322 and 16,377,591
       - 4,590,486 and 12,599,824
     * - SPEF
       - 124,626,612
       - 91,059,642
     * - SDC, ``func`` and ``shift``
       - 86,226 and 86,416
       - 289,946 and 273,885
     * - LEF
       - 41,081
       - 112,028
     * - Liberty, slow, typical and fast
       - 522,059, 515,645 and 529,824
       - 1,498,214, 1,491,805 and 1,496,249

  The timer linked each netlist with its own SDC and SPEF at the slow corner
  and read +16.51 ps of setup slack in the slice and +15.52 ps in the top,
  against +15.42 ps and +9.85 ps from the flow's own timing and +13.26 ps
  from sign-off's for the top (run 26). Under a wrapper with zero port
  delays, the Liberty views put the latest output at 174.02, 236.46 and
  416.24 ps (slice) and 680.03, 1,035.42 and 1,715.99 ps (top) at the fast,
  typical and slow corners. KLayout read the same outlines from the LEF and
  the GDS, 196.02 x 177.12 um and 1,230.39 x 205.47 um. None of the 24 views
  and 7 kit lists names the withdrawn shape, and the bank map matched the
  24 macros of the slice's netlist and the six slices of the top's. Every
  bad input failed as it must. The clock report of the same layout
  (``make clock-report``) gave a mean register insertion delay of 759.0 ps
  (slow) and 492.6 ps (fast) at the top and 212.7 ps and 127.6 ps in the
  slice. The LVS netlist has not been through LVS, and sign-off does not
  read the SDC views.

Run 28: the outline at 63% utilization
  The first outline (196.02 x 177.12 um a slice) held the plan's estimate of
  48,000 cells, and the frozen RTL placed in it at 75.7%. The outline is now
  derived from the frozen RTL's 12,494 um2 of cells and 13,909 um2 of
  memories at 63%, with the block at 6:1 (specification, section
  *Floorplan*): a slice core of 214.60 x 195.21 um and a block of
  1,354.81 x 225.72 um. The memory columns and their order are kept. The
  logic's channel between the inner columns grows from 57.5 to 78.3 um and
  the band above them from 46.8 to 64.9 um. Pins, grids, taps, pin-register
  regions and scan groups are found by query and follow the outline, and
  the bump points were generated again from the routed DEF.

  .. list-table::
     :header-rows: 1

     * - Figure
       - Run 21
       - Run 28
     * - slice utilization, placed (floorplan check)
       - 75.7%
       - 61.3%
     * - slice setup / hold after routing, ps
       - +15.42 / +6.05
       - +22.81 / +5.44
     * - slice clock insertion, mean of the registers, SS, ps
       - 212.7 (run 27)
       - 269.0
     * - top setup / hold after routing, ps
       - +9.43 / +8.43
       - +7.28 / +7.61
     * - top clock insertion, mean of the registers, SS, ps
       - 759.0 (run 27)
       - 808.9
     * - flat timing setup / hold, ps
       - +15.42 / +6.05
       - +8.09 / +5.44

  The slice's utilization check now passes and its row left the pending
  list. The top's clock tree is 50 ps deeper on the wider die, and the flat
  setup margin fell to +8.09 ps.

Run 29: the top's clock as a structure
  A trunk, branches and legs of one length to every slice's column balanced
  the slices by construction, but left the paths across the middle of the
  die with the same 46 to 50 ps of OCV as the tree builder's tree, came out
  25 ps deeper and missed sign-off's setup by 10.73 ps on the configuration
  clock's paths. The flow keeps the single tree by default; the run record
  "The top's clock as a structure" has the figures.

Run 30: whole sign-off of both levels on the new outline
  The slice's whole run on the layout of run 28 passed 27 checks and is
  open only on its mutants (21 of 30): setup +29.62 ps (SS), hold +4.94 ps
  (FF), DRC, LVS, IR drop 0.42%, power 132.6 mW, die 42,781 um2 within its
  goal. The top's whole run on the same layout failed one check, slack:
  13 port paths missed setup by up to 6.76 ps (``mac_credit_data[60]`` to
  ``g_slice[3].u_credit_pin.out_data[12]``, and ``rst_n`` to the reset
  pipeline's first stage)::

     fail setup/func/SS: -0.006758 ns (at least 0), mac_credit_data[60] to
     g_slice[3].u_credit_pin.out_data[12]$_DFFE_PP_/D; 13 of 14228 endpoints miss

  The flow read the same path at +11.02 ps. Both time the input from the
  register nearest the mean clock arrival, but sign-off extracts the top's
  clock nets heavier, so that register's clock comes 48 ps later than in the
  flow and the port register's only 36 ps later. The top's ECO now repairs
  setup to 25 ps, which covers the 18 ps measured, against 10 ps in the
  slice, where sign-off reads 7 ps better than the flow. The top's static
  drop was 1.94% (VDD) and 1.77% (VSS) against its 2% share.

Run 31: the top's static drop
  Sign-off's power-grid model gives each slice its own run's power (132.6 mW,
  about 190 mA a rail) and feeds it over the slice's M6 supply pins: the
  largest current in any segment of the top's grid is 4.1 mA. The drop was
  split by layer in the same model (the sign-off tool's power-grid script,
  run outside sign-off on the routed DEF with changed sources or layer
  resistances):

  .. list-table::
     :header-rows: 1

     * - Case, VDD
       - Drop
     * - run 30 as routed: M7 pairs every 10.8 um, four bump rows
       - 1.94%
     * - a source on every M9 strap every 10 um (M9 and the bumps ideal)
       - 1.25%
     * - the same, M8 or M7 without resistance
       - 1.18%
     * - the same, M6 (the slices' pins) without resistance
       - 0.47%
     * - M7 pairs every 5.4 um, four bump rows
       - 1.68%
     * - M7 pairs every 5.4 um, six bump rows (this flow)
       - 1.49% (VSS 1.34%)
     * - M7 pairs every 5.4 um, eight bump rows
       - 1.38%
     * - as this flow, the slices' M6 pins 0.576 um wide
       - 1.00% (VSS 0.90%)

  The slices' own M6 pins, 0.288 um wide at 1.3 ohm/um, carry each slice's
  current to the nearest M7 strap and hold most of the drop. The flow now
  places the M7 pairs every 5.4 um and the bumps in six rows 37.6 um apart.
  A second model of the slice's current, fed only over the middle half of
  each M6 pin (the pins cut to x = 54 to 162 um in a copy of the slice's
  LEF), gives 2.87% with these pins and 1.99% with pins 0.576 um wide. The
  wider pins were built (slice setup +20.18 ps and hold +3.76 ps after its
  ECO), but the top then missed setup by 23.89 ps on paths into
  ``u_slice_0`` and by 13.29 ps on its credit inputs, so they are not in the
  flow: the margin against the second model is an open item.

  On this layout the top's whole run passed 25 checks, among them slack
  (+7.5 ps setup on ``rst_n`` to the reset pipeline's first stage, +7.7 ps
  hold), LVS and IR drop (1.49% on VDD and 1.34% on VSS, at 1,380 source
  points a rail), and was stopped in its DRC check to free the machine for
  run 32, so it gave no verdict. Its mutant check ran on the bench before
  the merged bench changes. Flat timing of the same layout missed on port
  paths only: -9.27 ps setup at ``qm_cmd_data[113]`` (func, slow), -11.72 ps
  hold at ``mac_credit_data[62]`` (func, fast), and -5.95 ps and -13.67 ps
  hold on the credit inputs in mode ``shift``, against +8.09 ps and +5.44 ps
  on run 28's layout. These misses are listed in ``signoff/pending``, and
  their cause is not yet traced.

Run 32: make signoff from a clean checkout
  ``make signoff THREADS=6 RECORD=--record`` on a clean clone of commit
  cd7811d rebuilt both levels from RTL to GDS with their views, ran flat
  timing, the scan shift of all 28 chains, the four-state reset check and
  the whole sign-off runs of the slice and the top. The layout is that of
  run 31: the flow gave the same slacks (slice +22.81 ps and +5.44 ps, top
  +7.51 ps and +5.33 ps) and flat timing the same listed port-path misses.

  The slice's whole run gave SIGNOFF PASS with 28 checks: setup +29.62 ps
  (SS), hold +4.94 ps (FF), DRC, LVS, IR drop 0.43%, 136.7 mW, coverage
  99.69% of lines and 97.95% of branches, mutants 26 of 30 and 15 of 20,
  and the bench, gate-level and equivalence checks. The power rose from
  132.6 mW (run 30) with the merged benches' workload, more than the 2% that
  the record check allows, so the run renewed ``runs/signoff.csv``.

  The top's whole run gave SIGNOFF OPEN with 28 checks passing, among them
  levels on the slice's passing run, slack (+7.51 ps setup on ``rst_n``,
  +7.73 ps hold), DRC with no judged marker, LVS, IR drop 1.53% (10.7 mV at
  829.6 mW, the slices counted with their own 136.7 mW), the die-area goal
  and coverage (99.15% and 97.75%). The mutant check is open at 22 of 30
  against 26 (14 of 20 in control logic passes)::

     SIGNOFF PASS hqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF OPEN hqs_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Run 33: the slices' clock pins balanced with the top's registers
  Flat timing of run 31's layout missed only on port paths, and the clock
  report showed why. The tree builder balances a slice's clock pin with the
  longest clock tree path of the slice's view, 307 ps at the slow corner,
  which carries the late derate, while the slice's registers come a mean of
  269 ps after the pin. The slices' registers were therefore clocked ahead
  of the top's own. Sign-off and the top's views count the port budgets
  from the mean arrival at the top's own registers, but flat timing, where
  six sevenths of the registers are the slices', counted them from a point
  about 30 ps earlier, so it read output setup and input hold that much
  worse.

  After the tree is built, ``flow/balance_slices.tcl`` measures the top's
  mean register arrival and each slice's, through the slice's own mean
  insertion delay from its clock report, and puts BUFx4 cells in front of
  each slice's clock pin until the slice is within half a buffer of the top
  at the slow corner. One buffer a slice was enough.

  .. list-table::
     :header-rows: 1

     * - Figure
       - Run 32
       - Run 33
     * - slices' registers against the top's, mean, SS / FF, ps
       - -35.8 / -13.5
       - -4.6 / +4.2
     * - flat timing, func: setup SS / hold FF, ps
       - -9.27 / -11.72
       - +12.54 / +5.44
     * - flat timing, shift: hold SS / hold FF, ps
       - -5.95 / -13.67
       - +15.69 / +5.43
     * - top, flow after the ECO: setup / hold, ps
       - +7.51 / +5.33
       - +4.25 / +8.07
     * - top, sign-off's slack check: setup SS / hold FF, ps
       - +7.51 / +7.73
       - +9.38 / +8.06

  The slices' later clock cost the paths from slice registers to the top's
  clock gates about 30 ps, and the clock tree stage ended at -31.45 ps
  before routing (run 32: -5.78 ps). Two ECO settings were tried before the
  one kept. With the ECO as in run 32, hold repair padded the configuration
  bridge's paths down to +1.54 ps and sign-off missed setup by 4.6 ps on
  ``u_axi_slave.write_address[17]`` to ``u_cfg_decode.cfg_req_wdata[29]``.
  With hold repair told to keep the setup margin, the flow ended at +3.52
  ps and sign-off missed by 1.1 ps on ``g_slice[0].u_event_stage.out_valid``
  to ``u_slice_0/evt_valid``. With the setup repair's area rate raised as
  well (``tools/eco_options.tcl``), it resized 59 cells and took back its
  buffering step, the routed wiring stayed, and sign-off's timing checks
  (slack, clocks, electrical, sdc, constrained, exceptions, corners,
  parasitics) passed. The worst flow path is now ``mac_credit_valid[4]``
  into the enable of a clock gate that the tree reaches 150 ps before the
  registers, at +4.25 ps. The flow gave the same figures at 6 and at 8
  threads.

Run 34: release 1.0
  ``make signoff THREADS=8 RECORD=--record RELEASE=--release`` on a clean
  clone of commit f448f23 rebuilt both levels from RTL to GDS with their
  views and gave the same layout and flow figures as run 33 (top +4.25 ps
  setup and +8.07 ps hold after the ECO). Every own check passed: the
  floorplan and scan check (61.3%), the routed-design check, the view
  read-back and bank map, flat timing in both modes at both corners (worst
  setup +12.54 ps, worst hold +5.43 ps), the scan shift of all 28 chains and
  the four-state reset check. Its sign-off step then stopped at once, since
  the sign-off command compares a release with the recorded figures and
  will not record in the same run::

     SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The sign-off runs were then made on that build by hand, each named below
  with what it gave.

  .. list-table::
     :header-rows: 1

     * - Run on the build of f448f23
       - Verdict
     * - slice, whole, ``--release`` (its figures lay within 2% of run 32's
         record)
       - SIGNOFF PASS, 29 checks
     * - top, whole, ``--record``, started while the slice's run went on
       - FAIL on levels only, since the slice's run had not yet judged the
         GDS. With no slice run to take power from, it recorded the top's
         own 9.4 mW and an IR drop without the slices' current
     * - top, whole, ``--release``, started beside both
       - stopped by the kernel when the machine ran out of memory
     * - top, ``--only power,record --record``, after the slice's run
       - power 829.7 mW with each slice at the 136.7 mW of its own run,
         written to ``runs/signoff.csv`` (the other figures stay from the
         whole run)
     * - top, whole, ``--release``
       - SIGNOFF PASS, 30 checks: setup +9.38 ps (SS), hold +8.06 ps (FF),
         DRC, LVS, IR drop 1.53% (10.7 mV) at 829.7 mW, mutants 26 of 30
         and 14 of 20, levels on the slice's passing run, record

  The renewed ``runs/signoff.csv`` changes the top's setup slack from 7.51
  to 9.38 ps, hold slack from 7.73 to 8.06 ps, cell area from 5,810.9 to
  5,822.4 um2 and wire length from 694,665 to 690,024 um; the slice's rows
  are those of run 32.


Run 35: release 1.0 from one make signoff
  ``make signoff THREADS=8 RELEASE=--release`` on a clean clone of tag
  ``v1.0`` (commit 7cf661f), with an empty build folder, ran for 122
  minutes and ended with status 0. It rebuilt both levels from RTL to GDS
  with their views and gave run 34's layout and flow figures (slice +22.81
  ps setup and +5.44 ps hold, top +4.25 ps and +8.07 ps after the ECO).
  Every own check passed with run 34's figures: the floorplan and scan
  check (61.3%, 4 chains a level), the routed-design check, the view
  read-back and bank map, flat timing in both modes at both corners (worst
  setup +12.54 ps, worst hold +5.43 ps), the scan shift of all 28 chains
  and the four-state reset check (17 control outputs, no fault). The sign-off
  command then ran whole under the release bars, the slice first and then
  the top with the slice's run:

  - slice: SIGNOFF PASS, 29 checks. Setup +29.62 ps (SS), hold +4.94 ps
    (FF), IR drop 0.43% (2.99 mV), 136.7 mW, coverage 99.69% of lines and
    97.95% of branches, mutants 26 of 30 and 15 of 20.
  - top: SIGNOFF PASS, 30 checks. Setup +9.38 ps, hold +8.06 ps, DRC, LVS,
    IR drop 1.53% (10.7 mV) at 829.7 mW, coverage 99.15% and 97.75%,
    mutants 26 of 30 and 14 of 20, levels on the slice's run, record.

  Every figure matched ``runs/signoff.csv`` as the release bars require, so
  one command now takes the checkout to SIGNOFF PASS at both levels.
  ``signoff_excerpts.rst`` quotes its last lines.

Run 36: how the slices' current enters the top's IR model
  The worst node of the top's IR check is each slice's own supply node, at
  the middle of the slice (run 34: ``u_slice_5`` at 0.68927 V on ``VDD``).
  The sign-off command's power-grid script hands the top's layout to
  OpenROAD's solver, which joins all of a macro's pin shapes of one rail to
  one node and feeds the macro's current in at the centre of each shape
  (read in the published source of OpenROAD's power-grid module, where
  its IR network is built).
  The slice's abstract gives each of its 45 ``VDD`` and 45 ``VSS`` M6
  stripes as one 216.756 um shape and two 0.032 um shapes at the ends, so
  about 4.3 mA a stripe enters at three points, and climbs through the
  M6 to M7 cuts there or runs along the stripe to the next M7 straps. That script, as run 34's top run wrote it, was run
  again by hand outside sign-off with six copies of the slice's abstract,
  each built into the top's database from run 34's DEF (one thread, about
  five minutes a rail):

  .. list-table::
     :header-rows: 1

     * - Slice abstract
       - ``VDD``
       - ``VSS``
     * - as written by the flow (reproduces run 34's sign-off figure)
       - 1.53% (10.7 mV)
       - 1.38% (9.65 mV)
     * - stripes cut to x = 54 to 162 um, end shapes left out (the second
         model of run 31, which gave 2.87% on run 31's layout)
       - 2.96% (20.7 mV)
       - 2.73% (19.1 mV)
     * - each stripe cut into 40 pieces of 5.4 um
       - 0.38% (2.67 mV)
       - 0.40% (2.78 mV)
     * - stripes cut to x = 54 to 162 um, in 20 pieces of 5.4 um
       - 0.48% (3.33 mV)
       - 0.48% (3.36 mV)
     * - stripes 0.576 um wide, the top's vias left as built for 0.288 um
       - 1.10% (7.69 mV)
       - 1.00% (6.97 mV)
     * - the same, cut to x = 54 to 162 um
       - 2.16% (15.1 mV)
       - 1.97% (13.8 mV)

  In the first four rows the metal is the same; only the points where the
  solver feeds the current change. With the abstract as written and M6
  given no resistance, the top read 0.38% on ``VDD``, and with M7 given
  none, 1.28%. About three quarters of the top's drop is therefore the way
  from the three feed points of each stripe up to M7: the cuts there and
  the stripe to the next M7 straps, 5.4 um away. The
  chip's cells draw their current all along the stripes, which the pieces
  stand nearer to, so the second model's 2.96% is set by the point feed as
  much as by the narrower spread. Wider stripes alone, which run 31 built
  (1.99% with the top's vias made for them), leave no margin against the
  point-fed second model either. The flow and sign-off keep the abstract
  as the flow writes it; the margin against the point-fed second model
  stays open.

Runs 37 and 38: release 1.1
  The record *Release 1.1: functional ECO of the held-session mask*
  (``eco1.rst`` beside this one) gives the failing case on release 1.0, the
  fix, the ECO stage and its trials, and the figures before and after. Run 37
  is the build of commit 22c4bfb on a clean clone by that commit's
  continuous integration script (``make flow``, ``make eco`` and their
  checks, 37 min 35 s with the function checks, its steps in series) and
  ``make eco-checks`` on it. The ECO stage added 19 cells, removed 2,
  resized 13 and routed 77 nets again (the sign-off command's frozen check
  counts 114 nets rerouted; ``make eco-net-diff`` on the same build finds
  116 nets changed, 43 of them neighbours that the incremental detailed
  router wired again, and 4 listed nets with their old wires). Run 38 is the sign-off command's
  whole runs on that build with ``--record``, the slice in 84
  minutes and then the top in 97; they wrote the rows of
  ``hqs_slice-eco1`` and ``hqs_top-eco1`` in ``signoff.csv``.

Run 39: release 1.1 from one make signoff, failed
  ``make signoff THREADS=8 RELEASE=--release`` on a clean clone of tag
  ``v1.1`` (commit bfe753e), with an empty build folder. The build of
  release 1.0, the ECO and the project's own checks ran for 46 minutes and
  passed. The sign-off command's run of the slice then ended in SIGNOFF
  FAIL: 21 checks passed (timing +19.05 ps setup and +4.94 ps hold, DRC,
  LVS, routing, frozen, equivalence among them), and design, bench,
  coverage, mutants, gatesim, power, IR, goals and record failed or could
  not run, each for the same cause: ``build/eco1/src/model/hqs_model.sv``
  did not exist. Both ECO configurations name the patched model and
  testbench, and ``make signoff`` did not have them as a prerequisite; the
  build of run 37 had them because its continuous integration script makes
  the patched sources first. The top's run failed in the same checks and
  was stopped. The fix is one prerequisite of ``make signoff``, on a branch
  from ``v1.1`` tagged ``v1.1.1``, whose design, flow, ECO stage, patches
  and sign-off configurations are ``v1.1``'s. ``signoff_excerpts.rst``
  quotes the failing lines.

Runs 40 and 41: release 1.1 from one make signoff, the top's order wrong
  Run 40 is ``make signoff THREADS=8 RELEASE=--release`` on a clean clone
  of tag ``v1.1.1`` (commit 0d73ca2), with an empty build folder, which ran
  for 172 minutes and ended with status 2. The build of release 1.0, the
  ECO and the project's own checks passed in 42 minutes with the figures of
  runs 35 and 37: the floorplan and scan check on the ECO'd slice's cells
  (63.1%, 4 chains), the routed-design check (slice +7.53 ps setup and
  +5.44 ps hold after the ECO, top +4.25 ps and +8.07 ps), the view
  read-back and bank map, flat timing in both modes at both corners (worst
  setup +7.53 ps, worst hold +5.43 ps), the scan shift of all 28 chains,
  the four-state reset check (17 control outputs, no fault), the top's
  layout identical to release 1.0's, and both equivalence proofs. The ECO'd
  slice's final DEF is byte for byte that of run 37, and ``eco/net_diff.py``
  gives the same 116 changed nets on it.

  ``v1.1.1`` ran the two levels' sign-off side by side, on the reading that
  neither reads a file that the other writes. That reading was wrong:

  - slice: SIGNOFF PASS, 30 checks under the release bars, in 118 minutes
    beside the top. Setup +19.05 ps (SS), hold +4.94 ps (FF), IR drop 0.43%
    (2.99 mV), 136.7 mW, coverage 99.69% of lines and 97.95% of branches,
    mutants 26 of 30 and 15 of 20, frozen 7 of 7 (19 cells added, 2
    removed, 13 resized, 3 moved, 114 nets rerouted by its count), goals
    and record.
  - top: SIGNOFF FAIL, 27 checks passed (setup +9.38 ps, hold +8.06 ps,
    DRC, LVS, frozen, bench, gatesim, coverage 99.15% and 97.75%, mutants
    26 of 30 and 14 of 20, goals) and power, IR and levels unable to run:
    they read the slice's sign-off report, which the slice's run had not
    yet written; record failed for the power figure that was not measured.

  Run 41 ran the top's three missing checks on run 40's build once the
  slice's report existed (``signoff run signoff/hqs_top_eco1.toml -j 8
  --only power,ir,levels``, 26 minutes): power 829.74 mW with each slice at
  its run's 136.7 mW, IR drop 1.53% (10.7 mV, at most 2%) and levels, all
  PASS, the figures of run 38. A
  release run may not use ``--only``, so run 41 is outside the release
  bars, and runs 40 and 41 together are not one SIGNOFF PASS of the top.
  Tag ``v1.1.2`` (commit 52f2b0c) puts the top's run after the slice's
  again and keeps the patched testbench as a prerequisite; one ``make
  signoff RELEASE=--release`` from a clean checkout of it, about three
  and a half hours, has not been run.
