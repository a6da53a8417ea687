Sign-off excerpts
=================

Lines from the sign-off command's reports. The build folder is written as
``build/`` wherever a report names it by the machine's path. Runs 39 and
40 are one ``make signoff THREADS=8 RELEASE=--release`` each from a clean
checkout of tags ``v1.1`` and ``v1.1.1``; neither signed off the top (run
39 lacked the patched testbench, run 40 ran the top beside the slice before
the slice's report existed), and run 41 ran the top's three checks that run
40 missed. Run 38 holds
release 1.1's sign-off runs, made on one build with ``--record``. Run 35 is one ``make signoff
THREADS=8 RELEASE=--release`` from a clean checkout of tag ``v1.0``
(commit 7cf661f), which ran every step from RTL to the sign-off command's
whole runs under the release bars; its last lines for each level are
below. Run 34 is release 1.0's first build: ``make signoff THREADS=8`` from
a clean checkout of commit f448f23 built both levels from RTL to GDS and
ran the project's own checks, and the whole runs of the slice and the top
below were made on that build under the release bars (``runs/README.rst``,
run 34, gives the order). Run 32 is one ``make signoff THREADS=6
RECORD=--record`` from a clean checkout of commit cd7811d. The earlier runs
below are on the layout of run 21 (flow scripts of commit 6f23980) and on
the top of run 26 (grid of commit b1e4d1e), from the frozen RTL of commit
6d7cfc7. Long lines are cut, and most notes are left out.

Runs 40 and 41: make signoff from a clean checkout of v1.1.1
------------------------------------------------------------

``make signoff THREADS=8 RELEASE=--release`` on a clean clone of ``v1.1.1``
ran for 172 minutes and ended with status 2. Its own checks on the ECO'd
build printed, among others::

   check: pass utilization 63.1% of the core
   check: pass 4 chains (3391, 3391, 3391, 3392 flops) hold every scan flop
   eco-check-top: PASS, the top's DEF, netlist and SPEF are release 1.0's
   equivalence: PASS for hqs_slice, RTL to synthesis to the last netlist
   check_route: pass hqs_slice worst setup slack 7.53 ps
   check_route: pass hqs_slice worst hold slack 5.44 ps
   check_route: pass hqs_top worst setup slack 4.25 ps
   check_route: pass hqs_top worst hold slack 8.07 ps
   read_layout_views: PASS, 2 levels
   check_bank_map: PASS, 24 macros and 6 slices as the map gives them
   check_flat: pass func slow setup slack 7.53 ps
   check_flat: pass func fast hold slack 5.44 ps
   check_flat: pass shift fast hold slack 5.43 ps
   scan: 28 chains, 0 problems, 14 s
   SCAN CHECK PASS
   reset check: 17 control outputs, 0 faults

The sign-off command then ran on the slice (``signoff run
signoff/hqs_slice_eco1.toml -j 8 --release``)::

   signoff 1.6d: hqs_slice-eco1 (block, asap7); logs in build/signoff/hqs_slice-eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 148 s
   PASS  size         2 of 2 items passed, 159 s
   PASS  structure    7 of 7 items passed, 187 s
   PASS  grid         7 of 7 items passed, 193 s
   PASS  design       14 of 14 items passed, 274 s
   PASS  frozen       7 of 7 items passed, 687 s
           note: placement: frozen.except allows 5 changes
   PASS  electrical   13 of 13 items passed, 784 s
   PASS  parasitics   3 of 3 items passed, 794 s
   PASS  slack        36 of 36 items passed, 822 s
           note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 834 s
   PASS  lvs          7 of 7 items passed, 965 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
   PASS  crossings    2 of 2 items passed, 1088 s
   PASS  bench        15 of 15 items passed, 1562 s
   PASS  equiv        6 of 6 items passed, 1599 s
   PASS  macros       11 of 11 items passed, 1737 s
   PASS  coverage     3 of 3 items passed, 2766 s
   PASS  exceptions   3 of 3 items passed, 2983 s
   PASS  constrained  19 of 19 items passed, 2985 s
   PASS  clocks       10 of 10 items passed, 2986 s
   PASS  sdc          20 of 20 items passed, 2986 s
   PASS  rtl          7 of 7 items passed, 3878 s
           note: not a full proof: 459 of 42315 compare points rest on 20000 random cycles (req_ready, u_wheel.u_slot_2.u_macro/addr_in[0], u_wheel.u_...
   PASS  routing      6 of 6 items passed, 5336 s
   PASS  drc          3 of 3 items passed, 6444 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
           note: the deck ran on 88 of the die's 440 windows; --seed draws others
           note: 75029 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed, 6470 s
           note: the power of fakeram_256x64, fakeram7_256x34 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are est...
   PASS  gatesim      24 of 24 items passed, 6656 s
   PASS  mutants      2 of 2 items passed, 6951 s
   PASS  ir           2 of 2 items passed, 7055 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_slice_cycles_per_decision=2 bench_burst_cycles_per_decision=2 bench_request_latency_cycles=12 bench_inflight_lost_slots=0 synth_cell...
   SIGNOFF PASS hqs_slice-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and, beside it, on the top (``signoff run signoff/hqs_top_eco1.toml -j 8
--release``), whose power, IR and levels checks found no slice report yet::

   signoff 1.6d: hqs_top-eco1 (block, asap7); logs in build/signoff/hqs_top-eco1
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 79 s
   PASS  placement    4 of 4 items passed, 105 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  frozen       4 of 4 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 387 s
   PASS  electrical   13 of 13 items passed, 462 s
   PASS  parasitics   3 of 3 items passed, 467 s
   PASS  slack        36 of 36 items passed, 477 s
   PASS  corners      11 of 11 items passed, 477 s
   PASS  grid         7 of 7 items passed, 533 s
   PASS  crossings    3 of 3 items passed, 1414 s
   PASS  bench        15 of 15 items passed, 1875 s
   PASS  lvs          7 of 7 items passed, 1940 s
   PASS  macros       7 of 7 items passed, 1982 s
           note: fakeram_256x64 is not placed at this level, so its views were not compared
           note: fakeram7_256x34 is not placed at this level, so its views were not compared
   PASS  rtl          6 of 6 items passed, 2124 s
   ERROR power        0 of 1 items passed, 2472 s
           error run: macro.report: there is no file build/signoff/hqs_slice-eco1/report.json
   ERROR ir           0 of 1 items passed, 2472 s
           error run: macro.report: there is no file build/signoff/hqs_slice-eco1/report.json
   PASS  coverage     3 of 3 items passed, 2510 s
   PASS  gatesim      24 of 24 items passed, 2766 s
   PASS  routing      6 of 6 items passed, 2850 s
   PASS  exceptions   3 of 3 items passed, 2868 s
   PASS  constrained  19 of 19 items passed, 2870 s
   PASS  clocks       13 of 13 items passed, 2870 s
   PASS  sdc          20 of 20 items passed, 2871 s
   PASS  mutants      2 of 2 items passed, 4606 s
   PASS  drc          3 of 3 items passed, 8107 s
           note: the deck ran on 626 of the die's 3128 windows; --seed draws others
           note: 1206428 markers lie in 16 rules that stock blocks break too, and are not judged
   ERROR levels       0 of 1 items passed, 0 s
           error run: macro.report: there is no file build/signoff/hqs_slice-eco1/report.json
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       16 of 17 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
   figures: bench_slice_cycles_per_decision=2 bench_burst_cycles_per_decision=2 bench_request_latency_cycles=12 bench_inflight_lost_slots=0 synth_cell...
   SIGNOFF FAIL hqs_top-eco1 (not signed off): 27 passed; failed: power, ir, levels, record; not applicable: antenna, rebuilt, faults

Run 41 ran the top's three missing checks on the same build once the
slice's report existed (``signoff run signoff/hqs_top_eco1.toml -j 8 --only
power,ir,levels``), outside the release bars::

   signoff 1.6d: hqs_top-eco1 (block, asap7); logs in build/signoff_top_rest
   PASS  power        3 of 3 items passed, 748 s
           note: each hqs_slice counts with the 136.7 mW of its own run
   PASS  ir           2 of 2 items passed, 1570 s
           note: static, with ideal supplies: VDD at the 1380 points of power.sources; VSS at the 1380 points of power.sources
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=829.74
   SIGNOFF PARTIAL hqs_top-eco1 (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structu...

Run 39: make signoff from a clean checkout of v1.1, failed
----------------------------------------------------------

``make signoff THREADS=8 RELEASE=--release`` on a clean clone of ``v1.1``
built release 1.0 and the ECO and passed the project's own checks, and then
ran the sign-off command on the slice (``signoff run
signoff/hqs_slice_eco1.toml -j 8 --release``), which could not find the
patched model that the configuration names::

   signoff 1.6d: hqs_slice-eco1 (block, asap7); logs in build/signoff/hqs_slice-eco1
   ERROR gatesim      0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/eco1/src/model/hqs_model.sv
   ERROR coverage     0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/eco1/src/model/hqs_model.sv
   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/eco1/src/model/hqs_model.sv
   N/A   rebuilt      no [[rebuilt]] view is listed
   ERROR mutants      0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/eco1/src/model/hqs_model.sv
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   FAIL  design       8 of 10 items passed, 93 s
           fail files: 1 named files do not exist: build/eco1/src/model/hqs_model.sv
           error bench: the design's bench: there is no file build/eco1/src/model/hqs_model.sv
   PASS  placement    4 of 4 items passed, 100 s
   PASS  size         2 of 2 items passed, 103 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  macros       11 of 11 items passed, 278 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  crossings    2 of 2 items passed, 285 s
   ERROR power        0 of 1 items passed, 364 s
           error run: the design's bench: there is no file build/eco1/src/model/hqs_model.sv
   ERROR ir           0 of 1 items passed, 364 s
           error run: the design's bench: there is no file build/eco1/src/model/hqs_model.sv
   PASS  frozen       7 of 7 items passed, 442 s
           note: placement: frozen.except allows 5 changes
   PASS  electrical   13 of 13 items passed, 622 s
   PASS  parasitics   3 of 3 items passed, 625 s
   PASS  slack        36 of 36 items passed, 629 s
           note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 629 s
   PASS  lvs          7 of 7 items passed, 662 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
   PASS  routing      6 of 6 items passed, 1194 s
   PASS  rtl          7 of 7 items passed, 1313 s
           note: not a full proof: 459 of 42315 compare points rest on 20000 random cycles (req_ready, u_wheel.u_slot_2.u_macro/addr_in[0], u_wheel.u_...
   PASS  drc          3 of 3 items passed, 2034 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
           note: the deck ran on 88 of the die's 440 windows; --seed draws others
           note: 75029 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 2129 s
   PASS  constrained  19 of 19 items passed, 2130 s
   PASS  clocks       10 of 10 items passed, 2131 s
   PASS  sdc          20 of 20 items passed, 2131 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        3 of 4 items passed, 0 s
           error bench_inflight_lost_slots: this run measured no figure bench_inflight_lost_slots; it has all_levels_cells, cell_area_um2, cells_added...
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       12 of 13 items passed, 0 s
           fail measured: 5 recorded figures were not measured: bench_burst_cycles_per_decision, bench_inflight_lost_slots, bench_request_latency_cycl...
   figures: synth_cells=69648 die_area_um2=42781 core_area_um2=41891 cell_area_um2=12505 wire_length_um=7.3137e+05 period_ns=0.87 setup_slack_ns=0.019...
   SIGNOFF FAIL hqs_slice-eco1 (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record; not applicabl...

The top's run failed in the same checks and was stopped. ``runs/README.rst``,
run 39, gives the cause and the fix of tag ``v1.1.1``.

Run 38: release 1.1's sign-off runs
-----------------------------------

Release 1.1's configurations ran whole with ``--record`` on the build of
commit 22c4bfb (run 37), the slice first and then the top. The slice
(``signoff run signoff/hqs_slice_eco1.toml -j 8 --record``)::

   signoff 1.6d: hqs_slice-eco1 (block, asap7); logs in build/signoff/hqs_slice-eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 98 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  structure    7 of 7 items passed, 130 s
   PASS  design       14 of 14 items passed, 242 s
   PASS  frozen       7 of 7 items passed, 494 s
           note: placement: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed, 506 s
   PASS  parasitics   3 of 3 items passed, 569 s
   PASS  electrical   13 of 13 items passed, 569 s
   PASS  slack        36 of 36 items passed, 592 s
           note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 603 s
   PASS  lvs          7 of 7 items passed, 751 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
   PASS  macros       11 of 11 items passed, 1092 s
   PASS  crossings    2 of 2 items passed, 1163 s
   PASS  rtl          7 of 7 items passed, 2427 s
           note: not a full proof: 459 of 42315 compare points rest on 20000 random cycles (req_ready, u_wheel.u_slot_2.u_macro/addr_in[0], u_wheel.u_...
   PASS  exceptions   3 of 3 items passed, 2536 s
   PASS  constrained  19 of 19 items passed, 2538 s
   PASS  clocks       10 of 10 items passed, 2538 s
   PASS  sdc          20 of 20 items passed, 2538 s
   PASS  bench        15 of 15 items passed, 3023 s
   PASS  coverage     3 of 3 items passed, 3137 s
   PASS  routing      6 of 6 items passed, 3453 s
   PASS  power        3 of 3 items passed, 3766 s
           note: the power of fakeram_256x64, fakeram7_256x34 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are est...
   PASS  drc          3 of 3 items passed, 4667 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
           note: the deck ran on 88 of the die's 440 windows; --seed draws others
           note: 75029 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 4748 s
   PASS  ir           2 of 2 items passed, 4749 s
   PASS  mutants      2 of 2 items passed, 5056 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_slice_cycles_per_decision=2 bench_burst_cycles_per_decision=2 bench_request_latency_cycles=12 bench_inflight_lost_slots=0 synth_cell...
   SIGNOFF PASS hqs_slice-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top (``signoff run signoff/hqs_top_eco1.toml -j 8 --record``)::

   signoff 1.6d: hqs_top-eco1 (block, asap7); logs in build/signoff/hqs_top-eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  frozen       4 of 4 items passed, 98 s
   PASS  design       14 of 14 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  crossings    3 of 3 items passed, 334 s
   PASS  parasitics   3 of 3 items passed, 366 s
   PASS  electrical   13 of 13 items passed, 367 s
   PASS  slack        36 of 36 items passed, 368 s
   PASS  corners      11 of 11 items passed, 374 s
   PASS  grid         7 of 7 items passed, 685 s
   PASS  rtl          6 of 6 items passed, 1109 s
   PASS  macros       7 of 7 items passed, 1407 s
           note: fakeram_256x64 is not placed at this level, so its views were not compared
           note: fakeram7_256x34 is not placed at this level, so its views were not compared
   PASS  lvs          7 of 7 items passed, 1443 s
   PASS  bench        15 of 15 items passed, 1586 s
   PASS  exceptions   3 of 3 items passed, 1615 s
   PASS  clocks       13 of 13 items passed, 1615 s
   PASS  constrained  19 of 19 items passed, 1615 s
   PASS  sdc          20 of 20 items passed, 1616 s
   PASS  coverage     3 of 3 items passed, 1632 s
   PASS  power        3 of 3 items passed, 1778 s
   PASS  routing      6 of 6 items passed, 1995 s
   PASS  gatesim      24 of 24 items passed, 2023 s
   PASS  ir           2 of 2 items passed, 2197 s
   PASS  mutants      2 of 2 items passed, 3427 s
   PASS  drc          3 of 3 items passed, 5794 s
           note: the deck ran on 626 of the die's 3128 windows; --seed draws others
           note: 1206428 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_slice_cycles_per_decision=2 bench_burst_cycles_per_decision=2 bench_request_latency_cycles=12 bench_inflight_lost_slots=0 synth_cell...
   SIGNOFF PASS hqs_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Run 35: make signoff from a clean checkout
------------------------------------------

``make signoff THREADS=8 RELEASE=--release`` on a clean clone of ``v1.0``
ran for 122 minutes and ended with status 0. Its own checks printed, among
others::

   check: pass utilization 61.3% of the core
   check: pass 4 chains (3391, 3391, 3391, 3392 flops) hold every scan flop
   check_route: pass hqs_slice worst setup slack 22.81 ps
   check_route: pass hqs_slice worst hold slack 5.44 ps
   check_route: pass hqs_top worst setup slack 4.25 ps
   check_route: pass hqs_top worst hold slack 8.07 ps
   check_flat: pass func slow setup slack 12.54 ps
   check_flat: pass func fast hold slack 5.44 ps
   check_flat: pass shift fast hold slack 5.43 ps
   scan: 28 chains, 0 problems, 8 s
   SCAN CHECK PASS
   reset check: 17 control outputs, 0 faults

The sign-off command then ran on the slice (``signoff run
signoff/hqs_slice.toml -j 8 --release``)::

   signoff 1.6d: hqs_slice (block, asap7); logs in build/signoff/hqs_slice
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 354 s
   PASS  crossings    2 of 2 items passed, 359 s
   PASS  electrical   13 of 13 items passed, 757 s
   PASS  parasitics   3 of 3 items passed, 757 s
   PASS  slack        36 of 36 items passed, 760 s
           note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 760 s
   PASS  coverage     3 of 3 items passed, 809 s
   PASS  bench        15 of 15 items passed, 828 s
   PASS  rtl          7 of 7 items passed, 986 s
   PASS  exceptions   3 of 3 items passed, 1482 s
   PASS  constrained  19 of 19 items passed, 1483 s
   PASS  clocks       10 of 10 items passed, 1483 s
   PASS  sdc          20 of 20 items passed, 1483 s
   PASS  macros       11 of 11 items passed, 1491 s
   PASS  routing      6 of 6 items passed, 1953 s
   PASS  drc          3 of 3 items passed, 2349 s
           note: the deck ran on 88 of the die's 440 windows; --seed draws others
           note: 75024 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed, 2515 s
   PASS  gatesim      24 of 24 items passed, 2528 s
   PASS  mutants      2 of 2 items passed, 2792 s
   PASS  ir           2 of 2 items passed, 2826 s
           note: static, with ideal supplies: VDD over its 135 pin shapes on M6; VSS over its 135 pin shapes on M6
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_slice_cycles_per_decision=2 bench_burst_cycles_per_decision=2 bench_request_latency_cycles=12 synth_cells=70603 die_area_um2=42781 core
   SIGNOFF PASS hqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and on the top (``signoff run signoff/hqs_top.toml -j 8 --release``)::

   signoff 1.6d: hqs_top (block, asap7); logs in build/signoff/hqs_top
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  crossings    3 of 3 items passed, 89 s
   PASS  grid         7 of 7 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 449 s
   PASS  parasitics   3 of 3 items passed, 552 s
   PASS  electrical   13 of 13 items passed, 553 s
   PASS  slack        36 of 36 items passed, 554 s
   PASS  corners      11 of 11 items passed, 556 s
   PASS  macros       7 of 7 items passed, 750 s
   PASS  rtl          6 of 6 items passed, 752 s
   PASS  coverage     3 of 3 items passed, 839 s
   PASS  lvs          7 of 7 items passed, 865 s
   PASS  bench        15 of 15 items passed, 1053 s
   PASS  exceptions   3 of 3 items passed, 1100 s
   PASS  clocks       13 of 13 items passed, 1100 s
   PASS  constrained  19 of 19 items passed, 1100 s
   PASS  sdc          20 of 20 items passed, 1101 s
   PASS  power        3 of 3 items passed, 1257 s
   PASS  gatesim      24 of 24 items passed, 1328 s
   PASS  routing      6 of 6 items passed, 1358 s
   PASS  ir           2 of 2 items passed, 1572 s
           note: static, with ideal supplies: VDD at the 1380 points of power.sources; VSS at the 1380 points of power.sources
   PASS  mutants      2 of 2 items passed, 2414 s
   PASS  drc          3 of 3 items passed, 3789 s
           note: the deck ran on 626 of the die's 3128 windows; --seed draws others
           note: 1206380 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_slice_cycles_per_decision=2 bench_burst_cycles_per_decision=2 bench_request_latency_cycles=12 synth_cells=23556 die_area_um2=3.0581e+05
   SIGNOFF PASS hqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Slice, run 34
-------------

``signoff run signoff/hqs_slice.toml -j 6 --release``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  lvs          7 of 7 items passed, 302 s
   PASS  crossings    2 of 2 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 613 s
   PASS  electrical   13 of 13 items passed, 907 s
   PASS  parasitics   3 of 3 items passed, 910 s
   PASS  corners      11 of 11 items passed, 913 s
   PASS  slack        36 of 36 items passed, 913 s
           note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical only
   PASS  rtl          7 of 7 items passed, 1599 s
   PASS  macros       11 of 11 items passed, 1913 s
   PASS  bench        15 of 15 items passed, 1978 s
   PASS  coverage     3 of 3 items passed, 2266 s
   PASS  exceptions   3 of 3 items passed, 2648 s
   PASS  constrained  19 of 19 items passed, 2649 s
   PASS  clocks       10 of 10 items passed, 2649 s
   PASS  sdc          20 of 20 items passed, 2649 s
   PASS  power        3 of 3 items passed, 2714 s
   PASS  routing      6 of 6 items passed, 2998 s
   PASS  ir           2 of 2 items passed, 3456 s
           note: static, with ideal supplies: VDD over its 135 pin shapes on M6; VSS over its 135 pin shapes on M6
   PASS  gatesim      24 of 24 items passed, 4028 s
   PASS  drc          3 of 3 items passed, 4117 s
           note: the deck ran on 88 of the die's 440 windows; --seed draws others
           note: 75024 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4509 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_slice_cycles_per_decision=2 bench_burst_cycles_per_decision=2 bench_request_latency_cycles=12 synth_cells=70603 die_area_um2=42781 core
   SIGNOFF PASS hqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, run 34
-----------

``signoff run signoff/hqs_top.toml -j 8 --release --out build/signoff/hqs_top_release``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  crossings    3 of 3 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  grid         7 of 7 items passed, 387 s
   PASS  rtl          6 of 6 items passed, 513 s
   PASS  parasitics   3 of 3 items passed, 537 s
   PASS  electrical   13 of 13 items passed, 537 s
   PASS  slack        36 of 36 items passed, 538 s
   PASS  corners      11 of 11 items passed, 538 s
   PASS  bench        15 of 15 items passed, 694 s
   PASS  coverage     3 of 3 items passed, 755 s
   PASS  lvs          7 of 7 items passed, 798 s
   PASS  macros       7 of 7 items passed, 989 s
   PASS  power        3 of 3 items passed, 1136 s
   PASS  routing      6 of 6 items passed, 1241 s
   PASS  exceptions   3 of 3 items passed, 1320 s
   PASS  clocks       13 of 13 items passed, 1320 s
   PASS  constrained  19 of 19 items passed, 1320 s
   PASS  sdc          20 of 20 items passed, 1320 s
   PASS  gatesim      24 of 24 items passed, 1391 s
   PASS  ir           2 of 2 items passed, 1654 s
           note: static, with ideal supplies: VDD at the 1380 points of power.sources; VSS at the 1380 points of power.sources
   PASS  mutants      2 of 2 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 3471 s
           note: the deck ran on 626 of the die's 3128 windows; --seed draws others
           note: 1206380 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_slice_cycles_per_decision=2 bench_burst_cycles_per_decision=2 bench_request_latency_cycles=12 synth_cells=23556 die_area_um2=3.0581e+05
   SIGNOFF PASS hqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Slice, run 32
-------------

``signoff run signoff/hqs_slice.toml -j 6 --record`` (from ``make signoff``)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  crossings    2 of 2 items passed, 150 s
   PASS  macros       11 of 11 items passed, 281 s
   PASS  lvs          7 of 7 items passed, 353 s
   PASS  electrical   13 of 13 items passed, 605 s
   PASS  parasitics   3 of 3 items passed, 607 s
   PASS  slack        36 of 36 items passed, 610 s
           note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 610 s
   PASS  exceptions   3 of 3 items passed, 1629 s
   PASS  constrained  19 of 19 items passed, 1629 s
   PASS  clocks       10 of 10 items passed, 1630 s
   PASS  sdc          20 of 20 items passed, 1630 s
   PASS  equiv        6 of 6 items passed, 2066 s
   PASS  bench        15 of 15 items passed, 2113 s
   PASS  routing      6 of 6 items passed, 2328 s
   PASS  coverage     3 of 3 items passed, 2375 s
   PASS  power        3 of 3 items passed, 2556 s
   PASS  rtl          7 of 7 items passed, 2662 s
   PASS  gatesim      24 of 24 items passed, 3218 s
   PASS  ir           2 of 2 items passed, 3281 s
   PASS  drc          3 of 3 items passed, 3378 s
           note: the deck ran on 88 of the die's 440 windows; --seed draws others
           note: 75024 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3714 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_slice_cycles_per_decision=2 bench_burst_cycles_per_decision=2 bench_request_latency_cycles=12 synth_cells=70603 die_area_um2=42781 core
   SIGNOFF PASS hqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, run 32
-----------

``signoff run signoff/hqs_top.toml -j 6 --record`` (from ``make signoff``)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  crossings    3 of 3 items passed, 69 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  rtl          6 of 6 items passed, 244 s
   PASS  parasitics   3 of 3 items passed, 446 s
   PASS  electrical   13 of 13 items passed, 446 s
   PASS  slack        36 of 36 items passed, 448 s
   PASS  corners      11 of 11 items passed, 453 s
   PASS  coverage     3 of 3 items passed, 539 s
   PASS  lvs          7 of 7 items passed, 637 s
   PASS  macros       7 of 7 items passed, 782 s
   PASS  power        3 of 3 items passed, 970 s
   PASS  bench        15 of 15 items passed, 1089 s
   PASS  exceptions   3 of 3 items passed, 1148 s
   PASS  clocks       13 of 13 items passed, 1148 s
   PASS  constrained  19 of 19 items passed, 1148 s
   PASS  sdc          20 of 20 items passed, 1149 s
   PASS  ir           2 of 2 items passed, 1297 s
   PASS  routing      6 of 6 items passed, 1305 s
   PASS  gatesim      24 of 24 items passed, 1396 s
   OPEN  mutants      1 of 2 items passed, 2646 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent); see build/signoff/hqs_top/mutants/mutants.csv [op
   PASS  drc          3 of 3 items passed, 4194 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_slice_cycles_per_decision=2 bench_burst_cycles_per_decision=2 bench_request_latency_cycles=12 synth_cells=23556 die_area_um2=3.0581e+05
   SIGNOFF OPEN hqs_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record


Slice, whole run (run 22)
-------------------------

``signoff run signoff/hqs_slice.toml --record``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  crossings    2 of 2 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 426 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
   PASS  macros       11 of 11 items passed, 891 s
   PASS  bench        15 of 15 items passed, 910 s
   PASS  coverage     3 of 3 items passed, 1061 s
   PASS  electrical   13 of 13 items passed, 1068 s
   PASS  parasitics   3 of 3 items passed, 1074 s
   PASS  slack        36 of 36 items passed, 1080 s
           note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1080 s
   PASS  rtl          7 of 7 items passed, 1129 s
   PASS  exceptions   3 of 3 items passed, 1832 s
   PASS  constrained  19 of 19 items passed, 1833 s
   PASS  clocks       10 of 10 items passed, 1833 s
   PASS  sdc          20 of 20 items passed, 1833 s
   PASS  routing      6 of 6 items passed, 1998 s
   PASS  power        3 of 3 items passed, 2082 s
   PASS  ir           2 of 2 items passed, 2279 s
           note: static, with ideal supplies: VDD over its 123 pin shapes on M6; VSS over its 123 pin shapes on M6
   PASS  gatesim      24 of 24 items passed, 2297 s
   PASS  drc          3 of 3 items passed, 2555 s
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
   OPEN  mutants      0 of 2 items passed, 2942 s
           fail all: 70 % (at least 85), 21 of 30 caught (3 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN hqs_slice (not signed off): 26 passed; open: mutants

Figures of that run: setup slack 0.023223 ns (func, SS), hold slack
0.003565 ns (func, FF), clock skew 0.0375 ns, port skew 0.0226 ns, clock
insertion 0.212 ns, clock slew 27.95 ps, power 130.6 mW, IR drop 0.285%
(2.0 mV), coverage 96.60% of lines and 94.96% of branches, 70,603 cells at
synthesis, 78.0% utilization, no router or DRC violation.

Top, first whole run (run 23)
-----------------------------

``signoff run signoff/hqs_top.toml --record``, on the slice of run 22::

   PASS  slack        36 of 36 items passed, 546 s
   PASS  bench        15 of 15 items passed, 652 s
   PASS  coverage     3 of 3 items passed, 664 s
   PASS  lvs          7 of 7 items passed, 861 s
           note: traced to their pins, and not checked inside: hqs_slice
   PASS  clocks       13 of 13 items passed, 994 s
   PASS  gatesim      24 of 24 items passed, 1074 s
   PASS  ir           2 of 2 items passed, 1189 s
           note: static, with ideal supplies: VDD at the 174 points of power.sources; VSS at the 174 points of power.sources
   OPEN  mutants      0 of 2 items passed, 2406 s
           fail all: 60 % (at least 85), 18 of 30 caught (0 others proved equivalent)
           fail control: 50 % (at least 70), 10 of 20 caught (0 others proved equivalent)
   FAIL  drc          3 of 4 items passed, 4202 s
           fail rule/V6.S.1-2-3: 42341 of 'Min. spacing between V6 : 45nm' at (620.78, 190.89) in hqs_top, ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail hqs_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL hqs_top (not signed off): 26 passed; failed: drc, levels; open: mutants

The other checks of that run (lock, size, placement, structure, design,
crossings, grid, equiv, parasitics, electrical, corners, rtl, routing,
macros, power, exceptions, constrained, sdc, goals) passed. Setup slack
0.004805 ns, hold slack 0.008349 ns, clock insertion 0.760 ns, clock skew
0.0546 ns, port skew 0.0224 ns.

Run 24 repeated it on the corrected via stacks; with the slices' power now
counted, it stopped at::

   FAIL  ir           0 of 2 items passed, 768 s
           fail drop/VDD: 5.8739 % (at most 2), 41.1 mV at u_slice_1 (306.186, 91.528)
           fail drop/VSS: 5.1236 % (at most 2), 35.9 mV at u_slice_3 (718.218, 91.144)

Top, final whole run (run 26)
-----------------------------

``signoff run signoff/hqs_top.toml --record``, on the rebuilt M8 and M9
mesh and the slice of run 22::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  crossings    3 of 3 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  rtl          6 of 6 items passed, 193 s
   PASS  grid         7 of 7 items passed, 202 s
   PASS  macros       7 of 7 items passed, 214 s
   PASS  bench        15 of 15 items passed, 215 s
   PASS  parasitics   3 of 3 items passed, 234 s
   PASS  electrical   13 of 13 items passed, 234 s
   PASS  slack        36 of 36 items passed, 240 s
   PASS  corners      11 of 11 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 242 s
   PASS  gatesim      24 of 24 items passed, 285 s
   PASS  power        3 of 3 items passed, 426 s
           note: each hqs_slice counts with the 130.6 mW of its own run
   PASS  routing      6 of 6 items passed, 452 s
   PASS  clocks       13 of 13 items passed, 554 s
   PASS  constrained  19 of 19 items passed, 554 s
   PASS  exceptions   3 of 3 items passed, 554 s
   PASS  sdc          20 of 20 items passed, 555 s
   PASS  ir           2 of 2 items passed, 641 s
           note: static, with ideal supplies: VDD at the 860 points of power.sources; VSS at the 860 points of power.sources
   PASS  lvs          7 of 7 items passed, 665 s
   OPEN  mutants      0 of 2 items passed, 832 s
           fail all: 60 % (at least 85), 18 of 30 caught (0 others proved equivalent)
           fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1829 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail hqs_slice: build/signoff/hqs_slice/report.json says OPEN [open: listed at the block's level]
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN hqs_top (not signed off): 27 passed; open: mutants, levels

Figures of that run: setup slack 0.013264 ns (func, SS), hold slack
0.009017 ns (func, FF), clock insertion 0.796 ns, clock skew 0.0449 ns, port
skew 0.0146 ns, clock slew 23.5 ps, power 794.3 mW (783.6 mW in the six
slices), IR drop 1.962% (13.7 mV), coverage 96.76% of lines and 95.49% of
branches, 443,913 cells over all levels.

Run 43: release 1.2, slice
--------------------------

``signoff run signoff/hqs_slice.toml -j 8 --record`` on the build of run
42::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  lvs          7 of 7 items passed, 241 s
   PASS  electrical   13 of 13 items passed, 264 s
   PASS  parasitics   3 of 3 items passed, 268 s
   PASS  slack        36 of 36 items passed, 270 s
   PASS  corners      11 of 11 items passed, 270 s
   PASS  crossings    4 of 4 items passed, 325 s
   PASS  equiv        6 of 6 items passed, 972 s
   PASS  exceptions   3 of 3 items passed, 1011 s
   PASS  constrained  19 of 19 items passed, 1011 s
   PASS  clocks       10 of 10 items passed, 1012 s
   PASS  sdc          20 of 20 items passed, 1012 s
   PASS  macros       11 of 11 items passed, 2181 s
   PASS  bench        15 of 15 items passed, 2403 s
   PASS  coverage     3 of 3 items passed, 2404 s
   PASS  routing      6 of 6 items passed, 2465 s
   PASS  power        3 of 3 items passed, 2591 s
   PASS  rtl          7 of 7 items passed, 2670 s
   PASS  gatesim      24 of 24 items passed, 3006 s
   PASS  drc          3 of 3 items passed, 3029 s
   PASS  ir           2 of 2 items passed, 3084 s
   FAIL  mutants      1 of 2 items passed, 3400 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (3 others proved equivalent); see build/signoff/hqs_slice/mutants/mutants.csv
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hqs_slice (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 44: release 1.2, top
------------------------

``signoff run signoff/hqs_top.toml -j 6`` on the same build, after run 43::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  crossings    5 of 5 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 423 s
   PASS  rtl          6 of 6 items passed, 487 s
   PASS  grid         7 of 7 items passed, 496 s
   PASS  electrical   13 of 13 items passed, 576 s
   PASS  parasitics   3 of 3 items passed, 576 s
   PASS  slack        36 of 36 items passed, 579 s
   PASS  corners      11 of 11 items passed, 581 s
   PASS  lvs          7 of 7 items passed, 669 s
   PASS  macros       7 of 7 items passed, 1102 s
   PASS  bench        15 of 15 items passed, 1168 s
   PASS  exceptions   3 of 3 items passed, 1405 s
   PASS  clocks       13 of 13 items passed, 1405 s
   PASS  constrained  19 of 19 items passed, 1405 s
   PASS  sdc          20 of 20 items passed, 1406 s
   PASS  coverage     3 of 3 items passed, 1640 s
   PASS  power        3 of 3 items passed, 1692 s
   PASS  ir           2 of 2 items passed, 1977 s
   PASS  routing      6 of 6 items passed, 1978 s
   PASS  gatesim      24 of 24 items passed, 2014 s
   FAIL  mutants      1 of 2 items passed, 2995 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent); see build/signoff/hqs_top/mutants/mutants.csv
   PASS  drc          3 of 3 items passed, 4239 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail hqs_slice: build/signoff/hqs_slice/report.json says FAIL
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       13 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_inflight_lost_slots
           fail exceptions: 3, recorded as 4 (within 0.02)
           fail synth_cells: 24173, recorded as 23556 (within 471)
           fail timed_endpoints: 35876, recorded as 28876 (within 578)
   SIGNOFF FAIL hqs_top (not signed off): 27 passed; failed: mutants, levels, record; not applicable: frozen, antenna, rebuilt, faults

CI
--

``.ci/run`` on a clean clone of commit 0b4002a, with an empty home folder,
beside the two sign-off runs (load about 15 on 15 cores)::

   ci: test passed in 65 s
   ci: mutants_top passed in 544 s
   ci: mutants_slice passed in 559 s
   ci: coverage passed in 135 s
   ci: flow passed in 728 s
   ci: early_slice passed in 390 s
   ci: early_top passed in 81 s
   ci: equivalence passed in 44 s
   ci: scan_slice passed in 6 s
   ci: scan_top passed in 11 s
   ci: scan_bad passed in 4 s
   ci: flat passed in 60 s
   ci: passed
   real    22m5.130s

The mutant steps pass as open items, since ``signoff/pending`` lists the
mutant check. A second clean clone, of commit 9930034 (the rebuilt top grid
and the final benches), passed the same steps in 35 min 44 s at low
priority beside the top's whole sign-off run (flow 1,443 s, mutants 920 s
and 880 s).
