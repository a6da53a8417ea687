# Hearst-HQS

Hearst-HQS is the egress hierarchical QoS scheduler of one packet pipe of a
broadband network gateway chip. Six identical port slices (`hqs_slice`, one
per 400GbE port) each schedule a five-level tree of port, 16 access groups,
subscribers, two sessions per subscriber and four classes per session, in a
committed pass and a weighted excess pass, with dual-rate shapers and a
three-resolution timing wheel. A shared top (`hqs_top`) holds the port level,
routes backlog events, merges dequeue commands and decodes the AXI4-Lite
configuration. Each slice issues one decision every two cycles of the
1.15 GHz core clock. The design is built in ASAP7 at the slow corner (SS,
0.63 V, 100 C) with `SUBSCRIBERS` = 128 a slice; the RTL accepts 128 to 640.

![The block with its six slices, M2 to M7](runs/hqs_top_gds.png)

## Main line after release 1.1

The main line after tag `v1.1.2` folds release 1.1's patches into `rtl/`,
`tb/` and `model/`, so that `make flow` lays out release 1.1's RTL from
the start instead of patching release 1.0's routed slice. The ECO stage,
its patches and its sign-off configurations (`eco/`,
`signoff/*_eco1.toml`, `designs/*_eco1.json`) are kept as a record and run
at tag `v1.1.2`; `make`, the test command and CI no longer build them. CI
runs the floorplan, scan and routing checks on the build that it lays out.
In the shift mode, `scan_en` is timed as data against the tester's budget
at both levels. The final stage fails on an unrouted signal net, and the
flow's own ECO stage fails on a router violation. The new layout of this
line has passed the project's own checks (build of commit 5e9f427, worst
routed setup slack slice +22.51 ps, top +14.93 ps) but has not been signed
off by the sign-off command. The figures and status below are release
1.1's.

Open on this line: eight functional faults of release 1.1 (group deficit
compared unsigned, subscriber and session weights lost at full rate with
64-byte packets, refill held back by a slow committed bucket, a re-parked
bucket waiting for its old wheel entry, two slots for a table access in one
`cfg_phase` alignment, the credit bound broken with a command lane held, a
core reset inside a resynchronization, and a short core reset performing a
write answered SLVERR). None is mended in the tree. A signed compare of the
group deficit made `test=park_heavy` read 2.116 cycles a decision and was
taken out again. Mends of five of the faults and bench cases for them are
kept in the history (commits 89cc897, 3872bc9, d241247, 6fed94c, 46bb459),
not yet laid out or checked.

## Release 1.1

Release 1.1 is tag `v1.1`, a functional ECO on release 1.0's routed slice.
Release 1.0 lost a decision slot where the two decisions ahead of a search
took the last classes of the session that the search picked (2.004 cycles a
decision on seeds 67 and 99 of the sustained workload in the sign-off
build). Release 1.1 leaves such a session out of the search: one term on
the held session's keep signal (`eco/rtl.patch`; the slice
micro-architecture, *Decisions in flight on one session*). The frozen
`rtl/`, `tb/`, `flow/` and `constraints/` are release 1.0's
(`git diff v1.0 -- rtl/ flow/ constraints/` is empty), so `make flow` still
rebuilds release 1.0's databases with its figures; `make eco` applies the
patches to a copy under `build/eco1` and runs the ECO stage on the routed
slice. It added 19 cells, removed 2 and resized 13, routed 77 nets again
and added no register; the top's layout is release 1.0's byte for byte
(`make eco-check-top`). The testbench patch (`eco/tb.patch`) adds the
in-flight case, which loses 2 slots on release 1.0's RTL and routed slice
netlist and none on release 1.1's, and the timestamp-wrap run, which passes
on both.

Release 1.1 has sign-off configurations of its own,
`signoff/hqs_slice_eco1.toml` and `signoff/hqs_top_eco1.toml`, with the
same locked limits, a `[frozen]` table whose start is release 1.0's routed
database, and the ECO's own goals (no slot lost in the in-flight case, at
most 40 cells added). Run 38 made their sign-off runs on the build of commit
22c4bfb and wrote their rows of `runs/signoff.csv`: **SIGNOFF
PASS** at both levels (slice 29 checks, top 30), the slice in 84 minutes
and the top in 97. One `make signoff THREADS=8 RELEASE=--release` from a
clean checkout of `v1.1` (run 39) built release 1.0 and the ECO and passed
every own check, but its sign-off runs failed at both levels: `make
signoff` did not make the patched testbench and model that both
configurations name, so 9 checks a level could not run. Tag `v1.1.1` is
`v1.1` with that prerequisite added and the two levels' sign-off runs side
by side. The same command from a clean checkout of `v1.1.1` (run 40)
passed every own check and gave **SIGNOFF PASS** for the slice under the
release bars (30 checks, the figures of run 38), but the top's power, IR
and levels checks read the slice's report, which the slice's run beside it
had not yet written, so the top ended in SIGNOFF FAIL with 27 checks
passed; those three checks then passed on the same build once the report
existed (run 41, outside the release bars). Tag `v1.1.2` runs the top after
the slice again; the design, flow, ECO stage, patches and sign-off
configurations of `v1.1.1` and `v1.1.2` are `v1.1`'s. One `make signoff
RELEASE=--release` from a clean checkout of `v1.1.2` has not been run.
`runs/eco1.rst` is the ECO's record.

## Release 1.0

Release 1.0 is tag `v1.0`. Its design, constraints, flow and testbench are
those of commit f448f23; the tagged commit adds only run records, documents
and a Makefile comment. Run 35 is one `make signoff THREADS=8
RELEASE=--release` from a clean checkout of `v1.0`, which gave **SIGNOFF
PASS** at both levels under the release bars with the figures of run 34.
`make signoff-frozen` runs release 1.0's own configurations.

## Targets and results

Release 1.1's figures come from run 38, the sign-off command's whole runs
of `signoff/hqs_slice_eco1.toml` and `signoff/hqs_top_eco1.toml` with
`--record` on the build of commit 22c4bfb (`make flow`, `make eco`,
`make eco-checks`), and its flow and own-check figures from that build (run
37). Release 1.0's come from run 35 (tag `v1.0`). `runs/README.rst` lists
every run and `runs/signoff_excerpts.rst` quotes the reports. `test=NAME` is
a run of the testbench `hqs_tb` under the sign-off command's bench check.
Figures through the SRAMs rest on their typical-only views and are
estimates.

| target | specification | release 1.1 (runs 37, 38) | release 1.0 (run 35) |
|---|---|---|---|
| core clock, slow corner | 870 ps | slice +19.05 ps, top +9.38 ps worst setup slack (sign-off) | slice +29.62 ps, top +9.38 ps |
| hold, every corner | met | slice +4.94 ps, top +8.06 ps worst hold slack (sign-off) | slice +4.94 ps, top +8.06 ps |
| flat timing, both modes, slow and fast | met | worst setup +7.53 ps, worst hold +5.43 ps | +12.54 ps, +5.43 ps |
| decision rate, sustained workload | at most 2.0 cycles a decision | 2.000, all six slices, on the RTL and both netlists (`test=workload`); 2.000 on every seed from 1 to 100 in the simulator and in the sign-off build (run 37) | 2.000 on sign-off's seed; 2.004 on seeds 67 and 99 of the sign-off build |
| decisions in flight on one session | a decision every two cycles while a port has eligible work | no slot lost in 72 trials (`test=inflight`), on the RTL and both netlists at both levels | 2 slots lost (`make inflight-run-release`, `make inflight-netlist`) |
| decision rate while a wheel slot comes due | at most 2.0 | 2.000 (`test=burst`) | 2.000 |
| request to command at the boundary | at most 14 cycles | 12, every trial (`test=latency`) | 12 |
| timestamp wrap | the run crosses it | passes (`make wrap-run`; on release 1.0's RTL, `make wrap-run-release`) | no run |
| coverage of all runs | 90% of lines and of branches | slice 99.69% and 97.95%, top 99.15% and 97.75% | slice 99.69% and 97.95%, top 99.15% and 97.75% |
| mutants caught | 85% of 30, 70% of 20 in control logic | slice 26 of 30 and 15 of 20, top 26 of 30 and 14 of 20 | slice 26 of 30 and 15 of 20, top 26 of 30 and 14 of 20 |
| ECO, cells added | at most 40 (the ECO's goal) | 19 added, 2 removed, 13 resized (3 moved), no register | n/a |
| cells, one slice | about 48,000, ceiling 96,000 | 69,648 at sign-off's synthesis of the patched RTL; 81,942 placed | 70,603 at synthesis |
| cells, top | about 30,000, ceiling 60,000 | 23,556 at synthesis | 23,556 |
| SRAMs placed | at least 108, no 256x128 | 144 (24 a slice), withdrawn shape in no list, netlist, DEF, GDS or view | the same |
| slice utilization | 63% | 63.3% routed (sign-off); the outline is release 1.0's | 61.3% placed, 63.3% routed |
| outline | about 6:1, channels at most 10 um | slice 216.76 x 197.37 um, block 1,354.81 x 225.72 um (6.0:1), channels 9.99 um, unchanged | the same |
| SLVT share | at most 28% at each level | slice 15.8% of the routed slice's cells, top 5.3% | slice 17.4% placed, top 5.3% |
| static IR drop | slice 1%, top 2% | slice 0.43%, top 1.53% (10.7 mV) | slice 0.43%, top 1.53% |
| power, sustained workload | reported | slice 136.7 mW, block 829.7 mW (estimates) | 136.7 mW, 829.7 mW |
| router violations, DRC, LVS | none | none; DRC and LVS pass at both levels | the same |
| scan | full scan, 28 chains | all 28 chains shifted on the routed netlists; no register added | the same |
| clock insertion, slow corner | reported | slice 269.0 ps, top 848.6 ps mean (its slices' registers 844.0 ps through their pins); the clock trees are release 1.0's | the same |

## Status

This status is that of the main line after tag `v1.1.2`: release 1.1's
RTL, layout and sign-off configurations, with the `weight0` run added to
the testbench patch (a test-only change) and the `eco-net-diff` report.

Closed in release 1.1:

- The decision slot lost when the decisions ahead of a search draw the
  last classes of its session: the in-flight case (72 trials, one and two
  classes in flight, committed and excess pass, with and without a fallback
  session) checks each slot's command and fails on release 1.0's RTL and
  routed slice netlist; release 1.1 loses no slot on its RTL, its routed
  slice netlist and in both levels' bench and gate-level checks. The
  sustained workload gives 2.000 on every seed from 1 to 100, in the
  four-state simulator and in the sign-off build (run 37).
- The 24-bit timestamp's wrap: `make wrap-run` starts the timestamp 3,000
  ticks before its wrap and crosses it with nodes parked and idle across
  it, checked against the model, and passes on both releases.
- The ECO as a scripted stage on the routed slice (`make eco`), signed off
  at both levels by run 38 (29 and 30 checks), with the
  project's own checks passing on the ECO'd build: floorplan and scan on
  its cells, the routed design, view read-back and bank map, flat timing in
  both modes at both corners (worst setup +7.53 ps, hold +5.43 ps), the
  scan shift of all 28 chains, the four-state reset check, the clock report,
  the ECO'd slice netlist proved equal to the patched RTL, and release
  1.0's routed slice netlist still proved equal to the frozen RTL.
- The view read-back prints no slack from the plain wrapper that times a
  Liberty view with no mode, and the run records name no machine folder.

Closed in release 1.0: both levels signed off by one `make signoff
RELEASE=--release` from a clean checkout (run 35) with every own check
passing; flat timing with a buffer in front of each slice's clock pin (run
33); the top's mutant check with directed cases; the outline at 63%, the
top's static drop with M7 pairs every 5.4 um and six bump rows, the hand-off
views read back, and every `SUBSCRIBERS` value from 128 to 640 in the RTL.

Open and known weaknesses, none of them a failing check:

- Release 1.1 has not yet been signed off by one `make signoff
  RELEASE=--release` from a clean checkout of its tag: run 39 on `v1.1`
  failed for want of the patched testbench, and run 40 on `v1.1.1` signed
  off the slice but not the top, whose power, IR and levels checks ran
  before the slice's report existed (they passed in run 41, outside the
  release bars). The same command on `v1.1.2`, which orders the two runs,
  has not been run; it takes about three and a half hours. Run 38 signed
  release 1.1 off on a build of commit 22c4bfb, whose design, flow and
  sign-off files are the tags'.
- Classes of weight 0: the search masks count classes, not weights, so a
  session that holds a weight-0 class beside weighted ones can still cost a
  slot in both releases (design review, rows E2 to E4). The `weight0` run
  (`make weight0-run`, added after the tag and outside the test command)
  fails on both: 80 slots lost in 224 trials on release 1.1, 84 on release
  1.0. No run of the sign-off list uses weight 0.
- A restore that the draw ahead already counted keeps the session in
  (design review, row E1). The term that closes it drove the held mask's
  128 lines from one new inverter and missed setup by 833 ps in the ECO, so
  it is not in release 1.1. It was worked through cycle by cycle, and no
  simulated setting has reached it.
- The ECO stage's path for a new register (stitched at the end of the
  shortest chain) ran on no design, since this ECO adds none.
- The ECO stage's report lists the 77 nets that it routed, not the 43
  neighbours that the incremental detailed router wired again beside them:
  `make eco-net-diff` finds 116 nets changed against release 1.0's routed
  slice (build of run 37), and the sign-off command's frozen check counts
  114, a figure not matched net for net.
- The mutant checks meet their bars with little to spare (slice 26 of 30
  and 15 of 20, top 26 of 30 and 14 of 20, run 38); the top's control
  figure sits on its bar of 70%.
- The top's static drop against a second model of the slices' current
  (run 36): fed at the centres of the M6 pin shapes over the middle half of
  the stripes only, the top reads 2.96% against its 2% share; fed along the
  stripes in 5.4 um pieces, 0.38%.
- The top's clock is a single tree 849 ps deep at the slow corner. A clock
  structure (`make TOP_CLOCK=structure`, run 29) carried the same OCV
  across the die and missed setup, so it is not the default.
- At 256 subscribers and above, the weights run fails and at 512 and above
  park-heavy reads 2.005, with the frozen scheduling logic; no layout exists
  above 128 (run record *Subscribers 128 to 640*).
- CI is over its 30 minutes: it took 35 min 50 s on a clean clone of
  commit 96c5cd3 with nothing beside it, every step 20% to 70% slower than
  on a clean clone of commit 441da1b (26 min 15 s) on the same machine,
  whose only added step takes a second. Its two paths, the function checks
  (about 32 minutes) and the flow with the ECO (about 36), are both near
  the limit; a shorter CI needs fewer steps in one of them.

The tools that the flow uses and which step each runs are listed in
`tools/README.rst`.


## Using the repository

You need the sign-off command `signoff`, make, tclsh, Python 3, KLayout,
Verilator, Yosys and OpenROAD, and the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` names with their versions. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; the kit set-up
script `flow/kit_setup.tcl` builds the run-time lists under `build/kit`
without the withdrawn `fakeram_256x128`.

| command | what it does |
|---|---|
| `make test` | the test command: sign-off lock, design and testbench checks of both levels for both releases, the reset check, the refresh, late-enable, in-flight and wrap runs, and the project's own checks on bad inputs |
| `make flow` | both levels from RTL to GDS at full size, with the slice's views, the floorplan, withdrawn-memory and routed-design checks and the clock report |
| `make views` | builds the hand-off views of both levels under `build/views` (GDS, netlists for timing and for LVS, SPEF, the SDC of each mode, LEF, Liberty at the slow, typical and fast corners, the kit set-up script and the bank map) and reads each back (`make check-views`), with the bank map held to the routed netlists |
| `make signoff` | release 1.0 rebuilt (`make flow`, flat timing, the scan shift and reset checks), then the ECO of release 1.1 with its own checks (`make eco-checks`) and its patched testbench, and the sign-off command on the ECO'd slice and then the top, whole, since the top's power, IR and levels checks read the slice's report; `RECORD=--record` renews `runs/signoff.csv` from the run; `RELEASE=--release` applies the release bars, which compare the figures with `runs/signoff.csv` and so can't go with `RECORD` |
| `make signoff-frozen` | the same for release 1.0 alone, with its own sign-off configurations |
| `make eco` | release 1.1's ECO on release 1.0's routed slice, into `build/eco1`: the patched sources, their synthesis, the merged netlist, the ECO stage, the final stage, GDS and views of the slice, and the top's GDS and views with it |
| `make eco-checks` | the project's own checks on the ECO'd build, its equivalence with the patched RTL, and release 1.0's routed slice still equal to the frozen RTL |
| `make inflight-run`, `make inflight-run-release`, `make inflight-netlist` | the in-flight case on release 1.1's RTL, on release 1.0's RTL (must fail), and on both routed slice netlists (release 1.0's must fail) |
| `make weight0-run`, `make weight0-run-release` | weight-0 classes beside weighted ones in the in-flight session, on release 1.1's and release 1.0's RTL; both fail today (a listed miss) and stay out of the test command |
| `make wrap-run`, `make wrap-run-release` | the timestamp-wrap run on release 1.1 and on release 1.0's RTL, 1,162,254 cycles from 3,000 ticks before the wrap; the second is not in the test command |
| `make eco-net-diff` | the nets of the ECO'd slice whose pins or wires differ from release 1.0's routed slice, set against the ECO stage's list of rerouted nets |
| `make equivalence` | proves each level's routed netlist equal to its RTL |
| `make flat-timing` | times the top with the six routed slices under their instances, in both modes at the slow and fast corners |
| `make clock-report` | insertion delay and skew at each level and across the hierarchy |
| `make pictures` | the layout pictures of `runs/`, the block's from its merged GDS |
| `make check-route` | holds router violations, unrouted nets and routed slack to the open items in `signoff/pending` |
| `make coverage` | sign-off's coverage check of all testbench runs at both levels |
| `make late-enable-run` | the excess-share run with every port's records sent thousands of cycles before the ports are enabled |
| `make refresh-run` | the testbench's `refresh` run in the simulator: the first two refresh slots of slices 0 and 1 with nodes parked and idle across them, 140,816 cycles |
| `make workload-seeds` | the sustained workload on each seed of `SEEDS` (1 to 40 by default) in the simulator, one line a seed, on the RTL that `RTL` names (release 1.0's by default); not part of CI |
| `make reset-check` | runs the top's RTL in four states from an unknown start through both resets and fails on an unknown or wrong control output |
| `make scan-sim-slice`, `make scan-sim-top` | shifts a random pattern through every scan chain of a level's netlist (`SCAN_SLICE_NETLIST`, `SCAN_TOP_NETLIST`, routed by default) and compares each chain's length and inversion with the netlist |
| `make bench-size SUBSCRIBERS=S` | the bench's twelve runs on the RTL at another slice size, outside CI; `SUBSCRIBERS` (128 to 640) sets the size for `make synth` too, through a copy of `rtl/hqs_size_pkg.sv` in the build folder |
| `.ci/run` | everything that CI runs |

The documents are in `doc/`: the specification, the interface (ports,
registers and what happens where requests meet), the slice and top
micro-architecture, the node-state bank map, the integration notes and the
design-review table. Run records are in `runs/`.
